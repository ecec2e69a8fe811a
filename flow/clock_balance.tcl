# clock sinks below a pin: register and sram clock pins, through clock buffers, inverters, mux gates and clock gates
proc sinks_below {iterm} {
    set found {}
    set pending [list [output_net [$iterm getInst]]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            set pin [[$load getMTerm] getName]
            if {[$master getType] eq "BLOCK"} {
                if {[string match clk* $pin]} {
                    lappend found "[$inst getName]/$pin"
                }
            } elseif {[regexp {__(clk(buf|inv|dlybuf)|buf_|nand2|s?dlclkp)} [$master getName]]} {
                lappend pending [output_net $inst]
            } elseif {$pin eq "CLK"} {
                lappend found "[$inst getName]/$pin"
            }
        }
    }
    return $found
}

proc late_arrival {name scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $name]}
    if {[regexp {\(\S+ \^\) r [-0-9.]+:(-?[0-9][0-9.]*)} $text -> late]} {
        return $late
    }
    return ""
}

# earliest and latest arrival over a group's sinks: every sram pin and up to 80 registers spread over the list
proc group_window {sinks scene} {
    set step [expr {max(1, [llength $sinks] / 80)}]
    set times {}
    set index 0
    foreach name $sinks {
        if {$index % $step == 0 || [string match *u_macro/clk* $name]} {
            set time [late_arrival $name $scene]
            if {$time ne ""} {
                lappend times $time
            }
        }
        incr index
    }
    if {![llength $times]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# each group is a name, the pin where delay goes in, and its sinks. Round by round, a group whose window centre
# lies more than the tolerance ahead of the latest centre gets up to three delay cells that together do not
# overshoot the gap, so that the centres meet from below. With the aim "latest" the windows' latest sinks meet
# instead, so that no group ends later than the latest one already does; a cell's delay is taken from the cells already placed,
# or else from the first guess with a margin, since an overshoot raises the target of every other group. The
# guesses are the delays measured at the slow corner on placement estimates, one load each.
# The aim "bounded" moves the centres up as "centre" does, but no further than brings a group's latest sink level
# with the latest sink of all groups. Centres alone raised wide groups by their half width, and on sign-off's
# parasitics an sram clock pin behind such a group came 0.13 ns after every other hclk sink (run 026). With
# either latest bound, a cell may not overshoot the gap at all. A fixed target, where given, stands in for the
# latest centre, for groups that follow others rather than set the aim; the last target is returned
set ::delay_guess {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.89
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.42
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.39
    sky130_fd_sc_hd__clkbuf_1 0.26
    sky130_fd_sc_hd__clkbuf_2 0.22
}

proc balance_groups {label groups scene tolerance {aim centre} {reserve 0} {fixed_target ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    for {set round 0} {$round < 10} {incr round} {
        set windows {}
        foreach group $groups {
            lassign $group name pin sinks
            lappend windows [group_window $sinks $scene]
        }
        if {$aim eq "latest"} {
            set centres [lmap window $windows {lindex $window 1}]
        } else {
            set centres [lmap window $windows {expr {([lindex $window 0] + [lindex $window 1]) / 2.0}}]
        }
        set target [expr {$fixed_target eq "" ? [tcl::mathfunc::max {*}$centres] : $fixed_target}]
        set latest [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 1}]]
        set overshoot [expr {$aim eq "centre" ? $tolerance / 2 : 0}]
        set added 0
        foreach group $groups centre $centres window $windows {
            lassign $group name pin sinks
            set deficit [expr {$target - $reserve - $centre}]
            if {$aim eq "bounded"} {
                set deficit [expr {min($deficit, $latest - [lindex $window 1])}]
            }
            set count 0
            while {$deficit >= $tolerance && $count < 3} {
                set master ""
                foreach {cell delay} $::delay_guess {
                    if {![dict exists $::delay_measured $cell]} {
                        set delay [expr {$::guess_scale * $delay}]
                    }
                    if {$delay <= $deficit + $overshoot} {
                        set master $cell
                        break
                    }
                }
                if {$master eq ""} {
                    # a gap smaller than the fastest delay cell is taken by a weaker chain head
                    set head [$pin getInst]
                    if {![regexp {^hclk_branch_\d+_0$} [$head getName]] || $deficit < $::head_step / 2 \
                            || [[$head getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} break
                    $head setDoNotTouch 0
                    $head swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
                    $head setDoNotTouch 1
                    lappend ::delay_cells [$head getName]
                    set deficit [expr {$deficit - $::head_step}]
                    incr count
                    incr added
                    continue
                }
                set deficit [expr {$deficit - [dict get $::delay_guess $master]}]
                lassign [xy [$pin getInst]] x y
                set cell_name ${label}_delay_${name}_${round}_$count
                set cell [add_clock_cell $master $cell_name [expr {$x / double($dbu) - 8 - 6 * $count}] \
                    [expr {$y / double($dbu)}]]
                [$cell findITerm A] connect [$pin getNet]
                set net [odb::dbNet_create $block ${cell_name}_net]
                $net setSigType CLOCK
                [$cell findITerm X] connect $net
                reconnect $pin $net
                $cell setDoNotTouch 1
                lappend ::delay_cells $cell_name
                incr count
                incr added
            }
        }
        set latest_group [expr {$fixed_target eq "" ? [lindex [lindex $groups [lsearch -exact -real $centres $target]] 0] : "fixed"}]
        set listed {}
        foreach group $groups window $windows {
            lappend listed [format "%s %.3f-%.3f" [lindex $group 0] {*}$window]
        }
        utl::info FLW 991 "$label round $round windows: [join $listed {, }]"
        utl::info FLW 984 [format "%s balance round %d: latest %s %.3f ns (group %s), earliest %.3f ns, %d delay cells added" \
            $label $round $aim $target $latest_group [tcl::mathfunc::min {*}$centres] $added]
        if {!$added} break
        eval $::balance_refresh
        update_delay_guess $scene
    }
    return $target
}

# measured delay of each kind of delay cell placed so far
proc update_delay_guess {scene} {
    set sums {}
    foreach name $::delay_cells {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        set in [late_arrival $name/A $scene]
        set out [late_arrival $name/X $scene]
        if {$in eq "" || $out eq ""} continue
        dict lappend sums $master [expr {$out - $in}]
    }
    set guess {}
    foreach {master delay} $::delay_guess {
        if {[dict exists $sums $master]} {
            set values [dict get $sums $master]
            set delay [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set ::delay_measured $master 1
        }
        lappend guess $master $delay
    }
    set ::delay_guess $guess

    # a kind not yet placed is scaled like the slowest measured kind against its first guess. On extracted
    # wires a clkdlybuf4s18_1 took 0.57 ns against its guess of 0.42, and a clkdlybuf4s15_1 chosen at 0.41
    # took 0.55 ns (a trial build before run 027)
    foreach {master delay} $guess {
        if {[dict exists $::delay_measured $master]} {
            set ::guess_scale [expr {max($::guess_scale, $delay / [dict get $::delay_initial $master])}]
        }
    }
    utl::info FLW 989 "delay cells as measured: $guess"
}
set ::delay_cells {}
set ::delay_measured {}
# a chain head taken from clkbuf_16 to clkbuf_8 arrives about this much later with 0.15 to 0.25 pF of trunk wire
set ::head_step 0.15
set ::delay_initial $::delay_guess
set ::guess_scale 1.05
set ::balance_refresh {detailed_placement; estimate_parasitics -placement}

# the ingress root's groups, each at its input on the root mux's output: the tap of the ungated registers and
# every fifo entry gate (or the delay cells already placed in front of them)
proc ingress_groups {} {
    set groups {}
    set index 0
    foreach iterm [[output_net [clock_inst u_ingress.u_root_mux.u_nand_out]] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend groups [list $index $iterm [sinks_below $iterm]]
        incr index
    }
    if {$index < 17} {
        utl::error FLW 983 "the ingress root drives $index groups, not the tap and sixteen fifo gates"
    }
    return $groups
}

# the input of a scan mux's scan side that scan_clk drives, on the mux itself or on a raw-root copy
proc scan_input {mux} {
    set block [ord::get_db_block]
    set inst [$block findInst $mux.u_nand_1]
    if {$inst eq "NULL"} {
        set inst [clock_inst ${mux}_nand_1]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] eq "scan_clk"} {
            return $iterm
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(scan_clk|shift)_} [[$driver getInst] getName]]} {
                return $iterm
            }
        }
    }
    utl::error FLW 985 "no scan_clk input on [$inst getName]"
}
