# wns, tns and failing endpoints by clock (setup at the slow scene, hold at both), then the worst paths
proc clock_figures {clock corner delay} {
    set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay]
    set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    return [list $wns $total [llength $paths]]
}

proc report_by_clock {file {setup_scene slow} {hold_scene fast}} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set out [open $file w]
    puts $out [format "%-10s %-6s %-16s %10s %12s %10s" clock check scene wns_ns tns_ns failing]
    foreach clock $clocks {
        foreach {check corner delay} [list setup $setup_scene max hold $setup_scene min hold $hold_scene min] {
            lassign [clock_figures $clock $corner $delay] wns tns failing
            puts $out [format "%-10s %-6s %-16s %10s %12.3f %10d" $clock $check $corner $wns $tns $failing]
        }
    }
    close $out
    foreach clock $clocks {
        report_checks -path_group $clock -corner $setup_scene -path_delay max -group_path_count 10 \
            -endpoint_path_count 1 -format end >> $file
        report_checks -path_group $clock -corner $setup_scene -path_delay max -group_path_count 3 \
            -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 3 >> $file
    }
    report_design_area >> $file
}
