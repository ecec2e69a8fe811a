set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock roots of the chains; the raw roots clock only plain flops
set roots {
    hclk    u_hclk_mux.u_nand_out
    ingress u_ingress.u_root_mux.u_nand_out
}

proc root_of {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [string map {/ .} [$inst getName]]
        dict for {root root_name} $::scan_roots {
            if {$name eq $root_name} {
                return $root
            }
        }
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {lclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}
set ::scan_roots $roots

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by root
set flops [dict create hclk {} ingress {}]
set unrooted 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set root [root_of [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::warn FLW 951 "scan flop [$inst getName] reaches no chain root"
        incr unrooted
        continue
    }
    lassign [centre $inst] x y
    dict lappend flops $root [list $inst $x $y]
}
if {$unrooted} {
    utl::error FLW 952 "$unrooted scan flops outside the chain roots"
}

# chains for each root in proportion to its flops
set chain_count 16
set total [expr {[llength [dict get $flops hclk]] + [llength [dict get $flops ingress]]}]
set ingress_chains [expr {max(1, round($chain_count * [llength [dict get $flops ingress]] / double($total)))}]
set shares [dict create ingress $ingress_chains hclk [expr {$chain_count - $ingress_chains}]]

# a chain is a band of flops by height, walked as a loop that leaves and returns on the east side:
# the lower half from east to west, the upper half back, each in columns taken alternately up and down
set column_width [expr {30 * $dbu}]
proc walk_half {members direction} {
    set columns [dict create]
    foreach member $members {
        dict lappend columns [expr {[lindex $member 1] / $::column_width}] $member
    }
    set order {}
    set up 1
    foreach column [lsort -integer -$direction [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$up} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set up [expr {!$up}]
    }
    return $order
}
set ::column_width $column_width

# a synchronizer stage may not end a chain, since its output would then meet the scan port; reset
# synchronizers such as u_core_reset carry no "sync" in their name, so the stage register names decide
proc is_synchronizer {inst} {
    return [regexp {[./]stage(_[0-9]|\\?\[)} [$inst getName]]
}

set chains {}
dict for {root share} $shares {
    set members [lsort -integer -index 2 [dict get $flops $root]]
    set count [llength $members]
    for {set band 0} {$band < $share} {incr band} {
        set first [expr {$band * $count / $share}]
        set last [expr {($band + 1) * $count / $share - 1}]
        set band_members [lsort -integer -index 2 [lrange $members $first $last]]
        set half [expr {[llength $band_members] / 2}]
        set order [concat \
            [walk_half [lrange $band_members 0 [expr {$half - 1}]] decreasing] \
            [walk_half [lrange $band_members $half end] increasing]]
        set tail [llength $order]
        while {[is_synchronizer [lindex $order end 0]]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            if {[incr tail -1] == 0} {
                utl::error FLW 953 "every flop of a $root chain is a synchronizer stage"
            }
        }
        set y_sum 0
        foreach member $order {
            incr y_sum [lindex $member 2]
        }
        lappend chains [list [expr {$y_sum / double([llength $order])}] $root $order]
    }
}

# chains go to the scan ports from south to north, as the ports stand on the east edge
set chains [lsort -real -index 0 $chains]

proc q_net {inst} {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    return [$output getNet]
}

set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set listing {}
set order_lines {}
set index 0
foreach chain $chains {
    lassign $chain y root order
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

    # stitch
    set previous $in_net
    foreach member $order {
        set inst [lindex $member 0]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [q_net $inst]
        lappend order_lines "$index [$inst getName]"
    }

    # the rtl ties the scan outputs low; the tie gives way to a port buffer behind the last flop
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match *__conb_* [[$tie getMaster] getName]]} {
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_${index}_driver"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $order end 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend listing [list $index [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName] $root]
    incr index
}
global_connect

# chain list for the hand-off and the shift simulation
set handoff [file join $::env(RESULTS_DIR) handoff]
file mkdir $handoff
set out [open [file join $handoff $::env(DESIGN_NAME).scan_chains] w]
puts $out [format "%-6s %-7s %-8s %-60s %s" chain length root first last]
foreach entry $listing {
    lassign $entry chain length first last root
    puts $out [format "%-6d %-7d %-8s %-60s %s" $chain $length $root $first $last]
}
close $out
set out [open [file join $handoff $::env(DESIGN_NAME).scan_order] w]
puts $out [join $order_lines \n]
close $out

set lengths [lmap entry $listing {lindex $entry 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 954 [format "%d scan chains, %d in the ingress root, %d to %d flops (%.1f%% apart)" \
    [llength $listing] $ingress_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
