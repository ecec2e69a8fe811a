# release 1.2 on release 1.1's routed database: spare gates reconnected by the plan of
# scripts/eco_plan.py, and only the nets that they touch routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release_1_1.odb 6_0_release_1_1.sdc
source $::env(ECO_PLAN)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 961 "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 962 "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            utl::error FLW 963 "eco: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# a net whose pins change is routed again, the nets that it left included
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# a net that only gains a load keeps its wires, and the router adds the branch to the new pin
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        dict set ::lost_pins [$old getName] 1
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $kept
}

# routing layers: met1 to met3. The ID read and close_merged_n nets already run on met3, and on met1
# and met2 alone one pin of the trial route stayed walled in
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_routing_layers -signal met1-met3

# metal fill is taken out while routing and put back where it keeps its spacing to the new wires
set fills {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend fills [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    odb::dbFill_destroy $fill
}
utl::info FLW 964 "eco: [llength $fills] fill shapes taken out"

global_route -start_incremental

# new buffers, each in the filler run nearest its driver: the fillers that its width covers go, and
# new fillers take what is left of them
proc place_in_fill {name master_name driver_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set box [[find_inst $driver_name] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [$box yMin]
    set reach [expr {40 * $dbu}]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__fill_* $cell]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $dx) > $reach || abs($y - $dy) > $reach} continue
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    set best {}
    dict for {y fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        for {set first 0} {$first < [llength $fillers]} {incr first} {
            set start [lindex $fillers $first 0]
            set end $start
            set covered {}
            for {set next $first} {$next < [llength $fillers]} {incr next} {
                lassign [lindex $fillers $next] x w inst
                if {$x != $end} break
                lappend covered $inst
                set end [expr {$x + $w}]
                if {$end - $start >= $width} break
            }
            if {$end - $start < $width} continue
            set cost [expr {abs($start + $width / 2 - $dx) + abs($y - $dy)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $start $y $end $covered]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 971 "eco: no filler run within 40 um of $driver_name takes $master_name"
    }
    lassign $best cost x y end covered
    set orient [[lindex $covered 0] getOrient]
    foreach filler $covered {
        odb::dbInst_destroy $filler
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # the rest of the covered run takes fillers again, widest first
    set left [expr {$end - $x - $width}]
    set at [expr {$x + $width}]
    foreach size {8 4 2 1} {
        set filler_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$size]
        while {$left >= [$filler_master getWidth]} {
            set filler [odb::dbInst_create $block $filler_master ${name}_fill_[incr ::eco_fillers]]
            $filler setOrient $orient
            $filler setLocation $at $y
            $filler setPlacementStatus PLACED
            incr at [$filler_master getWidth]
            incr left -[$filler_master getWidth]
        }
    }
    utl::info FLW 972 "eco: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um, [llength $covered] fillers taken"
    return $inst
}

set ::eco_fillers 0
set ::touched [dict create]
set ::lost_pins [dict create]
foreach buffer $eco_buffers {
    lassign $buffer name master net_in net_out driver
    set inst [place_in_fill $name $master $driver]
    reconnect [find_iterm $inst A] [eco_net $net_in]
    reconnect [find_iterm $inst X] [eco_net $net_out]
}
global_connect

# gates and moved loads
foreach {name pins} $eco_gates {
    set inst [find_inst $name]
    foreach {pin net_name} $pins {
        reconnect [find_iterm $inst $pin] [eco_net $net_name]
    }
}
foreach move $eco_moves {
    lassign $move name pin net_name
    reconnect [find_iterm [find_inst $name] $pin] [eco_net $net_name]
}

# outputs left open once every load has moved; the emptied net goes
foreach open $eco_opens {
    lassign $open name pin
    set iterm [find_iterm [find_inst $name] $pin]
    set net [$iterm getNet]
    touch $net
    dict set ::lost_pins [$net getName] 1
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
    }
}

set touched_nets {}
foreach name [lsort [dict keys $::touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $::lost_pins $name]} {
        odb::dbWire_destroy $wire
    }
    lappend touched_nets $net
}
utl::info FLW 966 "eco: [llength $touched_nets] nets routed again: [lsort [dict keys $::touched]]"

# every other net is made special while the router runs, so that it routes around their wires and
# moves none of them; dont_touch does not hold wires
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]] || [$net getWire] eq "NULL"} continue
    $net setSpecial
    lappend held_nets $net
}
utl::info FLW 968 "eco: [llength $held_nets] nets held"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_release_1_2.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_release_1_2_drc.rpt -verbose 1 \
    -bottom_routing_layer met1 -top_routing_layer met3

foreach net $held_nets {
    $net clearSpecial
}
set check_report $::env(REPORTS_DIR)/6_eco_release_1_2_check.rpt
file delete -force $check_report
detailed_route -check_only -output_drc $check_report
if {![file exists $check_report]} {
    utl::error FLW 969 "eco: the routing check wrote no report"
}
set report [open $check_report]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
    utl::error FLW 970 "eco: $violations routing violations with every net released, see $check_report"
}

# new wire shapes of the touched nets, by layer, grown by the fill's spacing to other shapes
set dbu [$block getDefUnits]
set keep_out [expr {round(3.0 * $dbu)}]
set grid [expr {20 * $dbu}]
set boxes [dict create]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set box [list [expr {[$shape xMin] - $keep_out}] [expr {[$shape yMin] - $keep_out}] \
            [expr {[$shape xMax] + $keep_out}] [expr {[$shape yMax] + $keep_out}]]
        for {set gx [expr {[lindex $box 0] / $grid}]} {$gx <= [lindex $box 2] / $grid} {incr gx} {
            for {set gy [expr {[lindex $box 1] / $grid}]} {$gy <= [lindex $box 3] / $grid} {incr gy} {
                dict lappend boxes "[$layer getName],$gx,$gy" $box
            }
        }
    }
}

set restored 0
set dropped 0
foreach fill $fills {
    lassign $fill layer opc mask x0 y0 x1 y1
    set clear 1
    set key_x0 [expr {$x0 / $grid}]
    set key_x1 [expr {$x1 / $grid}]
    set key_y0 [expr {$y0 / $grid}]
    set key_y1 [expr {$y1 / $grid}]
    set name [$layer getName]
    for {set gx $key_x0} {$gx <= $key_x1 && $clear} {incr gx} {
        for {set gy $key_y0} {$gy <= $key_y1 && $clear} {incr gy} {
            if {![dict exists $boxes "$name,$gx,$gy"]} continue
            foreach box [dict get $boxes "$name,$gx,$gy"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    set clear 0
                    break
                }
            }
        }
    }
    if {$clear} {
        odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
        incr restored
    } else {
        incr dropped
    }
}
utl::info FLW 967 "eco: $restored fill shapes put back, $dropped left out beside the new wires"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
