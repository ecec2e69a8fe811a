# where the clock insertion goes: the latest and earliest sink of every root in every mode, traced stage by stage
# back to the clock pin, and the groups of the hclk trunk with their windows, on a layout and its slow-corner spef
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[env_var_exists_and_non_empty DEF_FILE]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
} else {
    read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir modes.tcl]
load_modes
if {[env_var_exists_and_non_empty SPEF_FILE]} {
    if {![file readable $::env(SPEF_FILE)]} {
        puts stderr "clock breakdown: no parasitics file $::env(SPEF_FILE)"
        exit 1
    }
    read_spef $::env(SPEF_FILE)
    set parasitics $::env(SPEF_FILE)
} elseif {[env_var_equals PARASITICS extract]} {
    foreach {layer ohms} $::env(CLOCK_CUT_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    source $::env(LAYOUT_HOOKS)
    extract_as_signoff $::env(CLOCK_RC_RULES)
    set parasitics "extracted as sign-off extracts, with $::env(CLOCK_RC_RULES)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "no instance $name"
    }
    return $inst
}
source [file join $flow_dir clock_balance.tcl]

# late arrival of the clock's rising edge at a pin, either transition; empty where no clock arrives
proc arrival {name scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $name]}
    if {[regexp {\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
        if {[string is double -strict $rise]} {
            return $rise
        }
        if {[string is double -strict $fall]} {
            return $fall
        }
    }
    return ""
}

proc stage_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    switch -regexp -- $name {
        {^hclk_pin_} {return "hclk pin buffer"}
        {^scan_clk_trunk_} {return "scan_clk centre trunk buffer"}
        {^scan_clk_west_delay} {return "scan_clk west delay"}
        {^scan_clk_west_} {return "scan_clk west trunk buffer"}
        {^u_hclk_mux\.} {return "hclk scan mux"}
        {^hclk_mux_copy} {return "hclk scan mux"}
        {^u_ingress\.u_root_mux\.} {return "ingress scan mux"}
        {^u_ingress\.u_raw_} {return "raw scan mux"}
        {^raw_[wn]_copy} {return "raw-root copy mux"}
        {^raw_[wn]_ahead} {return "raw-root delay ahead"}
        {^raw_[wn]_behind} {return "raw-root buffer behind"}
        {^hclk_branch_[0-9]+_0$} {return "trunk chain head"}
        {^hclk_branch_[0-9]+_1$} {return "trunk chain repeater"}
        {^hclk_delay_} {return "balance delay, tree stage"}
        {^hclk_eco_delay_} {return "balance delay, routed eco"}
        {^shift_delay_} {return "shift delay, tree stage"}
        {^shift_eco_delay_} {return "shift delay, routed eco"}
        {^ingress_delay_} {return "ingress balance delay"}
        {^ingress_tap} {return "ingress tap"}
        {^hclk_tap_} {return "region tap"}
        {_leaf$} {return "sram leaf driver"}
    }
    if {[string match *dlclkp* $master]} {
        return "clock gate"
    }
    if {[regexp {__(or|nor|nand|and|inv|clkinv)} $master] && [string match u_ingress.* $name]} {
        return "glitch-free mux"
    }
    if {[regexp {__(clk)?(buf|inv)_} $master]} {
        return "local tree"
    }
    return "other"
}

# the chain of stages from the clock pin to a sink, each with its input and output arrival
proc trace {sink scene} {
    set block [ord::get_db_block]
    set stages {}
    set pin_name $sink
    set sink_arrival [arrival $sink $scene]
    set iterm [$block findITerm $sink]
    set current_in $sink_arrival
    for {set hops 0} {$hops < 40} {incr hops} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            set stages [linsert $stages 0 [list $port port - 0 0 0 0 $current_in]]
            return $stages
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [linsert $stages 0 [list "(no driver)" - - 0 0 0 0 $current_in]]
        }
        set inst [$driver getInst]
        set out [arrival "[$inst getName]/[[$driver getMTerm] getName]" $scene]
        set upstream NULL
        set in ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {![sta::is_clock [get_pins "[$inst getName]/[[$input getMTerm] getName]"]]} continue
            set time [arrival "[$inst getName]/[[$input getMTerm] getName]" $scene]
            if {$time ne ""} {
                set upstream $input
                set in $time
                break
            }
        }
        lassign [xy $inst] x y
        set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] [stage_kind $inst] \
            [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] \
            $in $out $current_in]]
        if {$upstream eq "NULL"} {
            return [linsert $stages 0 [list "(no clocked input)" - - 0 0 0 0 $in]]
        }
        set iterm $upstream
        set current_in $in
    }
    return $stages
}

proc print_trace {out sink scene} {
    puts $out [format "    %-44s %-32s %-30s %9s %8s %8s %8s" stage cell kind "x,y um" wire_ns cell_ns out_ns]
    set previous_out 0
    foreach stage [trace $sink $scene] {
        lassign $stage name master kind x y in outputs load_in
        if {$master eq "port"} {
            puts $out [format "    %-44s %-32s %-30s %9s %8s %8s %8.3f" $name port "clock pin" "" "" "" 0]
            set previous_out 0
            continue
        }
        if {$in eq "" || $outputs eq ""} {
            puts $out [format "    %-44s %s" $name "arrival not reported"]
            continue
        }
        puts $out [format "    %-44s %-32s %-30s %4.0f,%4.0f %8.3f %8.3f %8.3f" $name [string map {sky130_fd_sc_hd__ ""} $master] \
            $kind $x $y [expr {$in - $previous_out}] [expr {$outputs - $in}] $outputs]
        set previous_out $outputs
    }
    set last [arrival $sink $::scene_now]
    puts $out [format "    %-44s %-32s %-30s %9s %8.3f %8s %8.3f" $sink sink "" "" [expr {$last - $previous_out}] "" $last]
}

# sinks: register and sram clock pins, without the clock gates' latches
set sinks {}
foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks [get_full_name $pin]
    }
}

set out [open $::env(REPORT_FILE) w]
puts $out "parasitics: $parasitics"
puts $out "layout: [expr {[env_var_exists_and_non_empty DEF_FILE] ? $::env(DEF_FILE) : $::env(STAGE_DB)}]"
puts $out "slow corner, late arrivals with the derates of the constraints; wire_ns is from the driver's output to this stage's input"
# the roots: the hclk tree behind the centre mux, the ingress root behind its mux, and the raw-root registers
# behind the copies of the raw muxes
set root_of {}
foreach {root mux} {hclk u_hclk_mux.u_nand_out hclk hclk_mux_copy_nand_out hclk hclk_mux_copy_nand_out_1 hclk hclk_mux_copy_nand_out_2 ingress u_ingress.u_root_mux.u_nand_out raw_w raw_w_copy_nand_out \
        raw_n raw_n_copy_nand_out} {
    foreach sink [sinks_below [[clock_inst $mux] findITerm A]] {
        dict set root_of [string map {\\ ""} $sink] $root
    }
}
set late_by_mode {}
foreach {mode scene} {func_w slow func_n func_n_slow scan_shift scan_shift_slow} {
    set_mode $mode
    set ::scene_now $scene
    set by_root {}
    foreach sink $sinks {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $sink]}
        foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:(-?[0-9][0-9.]*)} $text] {
            set root [expr {[dict exists $root_of $sink] ? [dict get $root_of $sink] : "unknown"}]
            dict lappend by_root "$clock $root" [list $sink $late]
        }
    }
    dict set late_by_mode $mode $by_root
    foreach key [lsort [dict keys $by_root]] {
        lassign $key clock root
        set entries [dict get $by_root $key]
        set sorted [lsort -real -index 1 $entries]
        lassign [lindex $sorted 0] first first_time
        lassign [lindex $sorted end] last last_time
        puts $out ""
        puts $out [format "== %s %s, %s root: %d sinks, earliest %.3f ns, latest %.3f ns, window %.3f ns" $mode $clock \
            $root [llength $entries] $first_time $last_time [expr {$last_time - $first_time}]]
        puts $out "  latest sink"
        print_trace $out $last $scene
        puts $out "  earliest sink"
        print_trace $out $first $scene
    }
}

# the groups of the hclk trunk in mode W: each chain's sinks, window, the depth of the local tree to the latest
# sink and the distance from the tap or gate to its farthest sink
set_mode func_w
set ::scene_now slow
set hclk_late {}
foreach entry [dict get $late_by_mode func_w "hclk hclk"] {
    dict set hclk_late [lindex $entry 0] [lindex $entry 1]
}
set shift_late {}
foreach entry [dict get $late_by_mode scan_shift "scan_clk hclk"] {
    dict set shift_late [lindex $entry 0] [lindex $entry 1]
}
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^hclk_branch_(\d+)_0$} [$inst getName] -> index]} continue
    set chain_end $inst
    if {[$block findInst hclk_branch_${index}_1] ne "NULL"} {
        set chain_end [$block findInst hclk_branch_${index}_1]
    }
    set group_sinks [lmap sink [sinks_below [$inst findITerm A]] {string map {\\ ""} $sink}]
    set times {}
    foreach sink $group_sinks {
        if {[dict exists $hclk_late $sink]} {
            lappend times [list $sink [dict get $hclk_late $sink] [dict get $shift_late $sink]]
        }
    }
    if {![llength $times]} continue
    set sorted [lsort -real -index 1 $times]
    lassign [lindex $sorted end] latest latest_time latest_shift
    lassign [lindex $sorted 0] earliest earliest_time

    # the tap or gate that the chain ends on, and the delay cells before it
    set head_net [output_net $chain_end]
    set owner "-"
    set owner_inst NULL
    set delays 0
    set pending [list $head_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            set kind [stage_kind $load_inst]
            if {[string match "balance delay*" $kind]} {
                incr delays
                lappend pending [output_net $load_inst]
            } elseif {$kind eq "clock gate" || $kind eq "region tap"} {
                set owner [$load_inst getName]
                set owner_inst $load_inst
            }
        }
    }
    set delays_before 0
    foreach name [lmap stage [trace $latest slow] {lindex $stage 0}] {
        if {[regexp {^hclk(_eco)?_delay_} $name]} {
            incr delays_before
        }
    }

    # local tree stages between the tap or gate and the latest sink
    set depth 0
    set counting 0
    foreach stage [trace $latest slow] {
        if {[lindex $stage 0] eq $owner} {
            set counting 1
        } elseif {$counting && [lindex $stage 2] in {"local tree" "sram leaf driver"}} {
            incr depth
        }
    }
    set farthest 0
    if {$owner_inst ne "NULL"} {
        lassign [xy $owner_inst] owner_x owner_y
        foreach sink $group_sinks {
            set sink_inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $sink]]]
            if {$sink_inst eq "NULL"} continue
            lassign [xy $sink_inst] sink_x sink_y
            set farthest [expr {max($farthest, abs($sink_x - $owner_x) + abs($sink_y - $owner_y))}]
        }
    }
    lassign [xy $inst] head_x head_y
    set reach 0
    if {$owner_inst ne "NULL"} {
        lassign [xy $owner_inst] owner_x owner_y
        set reach [expr {(abs($owner_x - $head_x) + abs($owner_y - $head_y)) / double($dbu)}]
    }
    lappend rows [list $index $owner [llength $times] $earliest_time $latest_time [expr {($earliest_time + $latest_time) / 2}] \
        $latest_shift $delays_before $depth [expr {$farthest / double($dbu)}] $reach $latest]
}
puts $out ""
puts $out "== hclk trunk groups in func_w, latest first (mid is the window centre that the tree-stage balance aligns)"
puts $out [format "%5s %-44s %6s %8s %8s %8s %8s %6s %6s %9s %9s  %s" chain "tap or gate" sinks first_ns last_ns mid_ns shift_ns delays depth far_um reach_um "latest sink"]
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row index owner count first last mid shift delays depth far reach latest
    puts $out [format "%5d %-44s %6d %8.3f %8.3f %8.3f %8.3f %6d %6d %9.0f %9.0f  %s" $index $owner $count $first $last $mid $shift $delays $depth $far $reach $latest]
}
close $out
puts [exec cat $::env(REPORT_FILE)]
