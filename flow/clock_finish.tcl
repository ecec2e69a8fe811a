set block [ord::get_db_block]

# every sram clock pin joins the ungated leaf net whose driver stands nearest the pin, in the local tree of its region
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__clk(buf|inv)_} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![string match *lclkp* $master]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        }
    }
    return 1e12
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# a pin far from every leaf gets a clkbuf_8 of its own beside it, fed one buffer (or two inverters) up the
# tree so that it stays level with the leaf
set root_net [output_net [clock_inst u_hclk_mux.u_nand_out]]
set leaves [leaf_nets $root_net]
set dbu [$block getDefUnits]
foreach pin $::sram_clock_pins {
    lassign $pin iterm x y
    set best {}
    foreach leaf $leaves {
        set distance [driver_distance $leaf $x $y]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    lassign $best leaf distance
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$distance > 150 * $dbu} {
        set parent [[[driver_of $leaf] findITerm A] getNet]
        if {[string match *clkinv* [[[driver_of $leaf] getMaster] getName]]} {
            set parent [[[driver_of $parent] findITerm A] getNet]
        }
        set buffer_name [string map {. _ / _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_leaf
        set buffer [add_clock_cell sky130_fd_sc_hd__clkbuf_8 $buffer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block $buffer_name]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $iterm connect $net
        $buffer setDoNotTouch 1
        utl::info FLW 982 [format "%s on its own leaf buffer, fed from %s" $name [$parent getName]]
    } else {
        $iterm connect $leaf
        utl::info FLW 981 [format "%s on %s, driver %.0f um away" $name [$leaf getName] [expr {$distance / double($dbu)}]]
    }
}

# constraints of every mode, with the tree's latencies
source [file join [file dirname [info script]] modes.tcl]
load_modes
estimate_parasitics -placement

# trunk balance: each region tap and clock gate whose registers the clock reaches at least one clkbuf_8
# stage earlier than the latest group gets one more clkbuf_8 ahead of it, round by round, so that no group
# overtakes the latest; the trees below the taps and gates differ in depth by up to three stages
proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] && [llength $found] < 40} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__clk(buf|inv)_|lclkp} $master]} {
                lappend pending [output_net [$iterm getInst]]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[[$iterm getInst] getName]/CLK"
            }
        }
    }
    return $found
}

proc group_latency {pin} {
    set total 0.0
    set count 0
    foreach name [registers_below [output_net [$pin getInst]]] {
        with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $name]}
        if {[regexp {\(hclk \^\) r [-0-9.]+:(-?[0-9][0-9.]*)} $text -> late]} {
            set total [expr {$total + $late}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

for {set round 0} {$round < 6} {incr round} {
    set latencies {}
    foreach end $::trunk_ends {
        lappend latencies [group_latency [lindex $end 0]]
    }
    set latest [tcl::mathfunc::max {*}$latencies]
    set added 0
    foreach end $::trunk_ends latency $latencies {
        lassign $end pin index
        if {$latest - $latency < $::env(CTS_BALANCE_STEP)} continue
        lassign [xy [$pin getInst]] x y
        set net [$pin getNet]
        set cell [add_clock_cell sky130_fd_sc_hd__clkbuf_8 hclk_balance_${index}_$round \
            [expr {$x / double($dbu) - 6}] [expr {$y / double($dbu)}]]
        [$cell findITerm A] connect $net
        set balanced [odb::dbNet_create $block hclk_balance_${index}_$round]
        $balanced setSigType CLOCK
        [$cell findITerm X] connect $balanced
        reconnect $pin $balanced
        $cell setDoNotTouch 1
        incr added
    }
    utl::info FLW 983 [format "trunk balance round %d: latest group %.3f ns, earliest %.3f ns, %d stages added" \
        $round $latest [tcl::mathfunc::min {*}$latencies] $added]
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# setup and hold in every mode from the sign-off constraints
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing by mode and the stage def
source [file join [file dirname [info script]] clock_report.tcl]
dict for {mode scenes} $::mode_scenes {
    set_mode $mode
    report_by_clock [file join $::env(REPORTS_DIR) 4_cts_$mode.rpt] {*}$scenes
}
set_mode func_w
write_def $::env(RESULTS_DIR)/4_cts.def
