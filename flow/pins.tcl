set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
            lappend found [list $index $bterm_name]
        }
    }
    if {![llength $found]} {
        utl::error FLW 911 "no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc ports {args} {
    set names {}
    foreach name $args {
        if {$name eq "-"} {
            lappend names -
        } else {
            lappend names {*}[bits $name]
        }
    }
    return $names
}

# a run of pins from a start point along an edge, "-" leaves a slot empty
proc place_run {names layer edge start pitch} {
    set position $start
    foreach name $names {
        if {$name ne "-"} {
            switch $edge {
                west  { set location [list 0 $position] }
                east  { set location [list $::pin_die_width $position] }
                south { set location [list $position 0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

set ::pin_die_width $die_width
set spacer [lrepeat 4 -]

# ingress on the west edge, centred on the die, with the clocks in the middle
set west_pitch 2.72
set west [concat \
    [lrange [bits ing_data] 0 95] \
    [ports ing_sym_start ing_valid] $spacer [ports clk_w] $spacer [ports clk_n] $spacer [ports fe_rst_n] \
    [lrange [bits ing_data] 96 191]]
set west_start [expr {$die_height / 2 - ([llength $west] - 1) * $west_pitch / 2}]
place_run $west met3 west $west_start $west_pitch

# ssb link, report stream and ahb on the south edge, ending at hclk below the die centre
set south_pitch 4.6
set south [concat \
    [ports ssb_valid ssb_ready ssb_frame ssb_slot ssb_symbol] $spacer \
    [ports rpt_valid rpt_ready rpt_data] $spacer \
    [ports ahb_hresetn ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_haddr ahb_hwdata] \
    [ports ahb_hreadyout ahb_hresp ahb_hrdata] $spacer]
set centre_x [expr {$die_width / 2}]
place_run $south met2 south [expr {$centre_x - [llength $south] * $south_pitch}] $south_pitch
place_pin -pin_name hclk -layer met2 -location [list $centre_x 0] -force_to_die_boundary

# scan on the east edge, at the ends of the map channels
# the map column on the east edge gives the channels: the spaces between its banks, from the north
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getBBox] xMax] == [[$block getCoreArea] xMax]} {
        lappend column [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
if {[llength $column] != 4} {
    utl::error FLW 912 "expected four srams on the core's east edge, found [llength $column]"
}
set column [lsort -integer -decreasing -index 0 $column]
set spaces {}
for {set row 0} {$row < 3} {incr row} {
    set low [expr {[lindex $column [expr {$row + 1}] 1] / double($dbu)}]
    set high [expr {[lindex $column $row 0] / double($dbu)}]
    lappend spaces [list $low $high]
}
lassign $spaces channel_a gap channel_b

set east_pitch 5.44
proc channel_start {space count pitch} {
    lassign $space low high
    return [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]
}
set upper [concat [lrange [bits scan_in] 8 15] [lrange [bits scan_out] 8 15]]
set lower [concat [lrange [bits scan_in] 0 7] [lrange [bits scan_out] 0 7]]
place_run $upper met3 east [channel_start $channel_a [llength $upper] $east_pitch] $east_pitch
place_run $lower met3 east [channel_start $channel_b [llength $lower] $east_pitch] $east_pitch

# scan_clk goes into the gap between map rows 2 and 3 as near the die centre as the keep-out allows,
# so that its trunk to the hclk root at the centre stays straight and short
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set scan_clk_y [expr {max($die_height / 2, [lindex $gap 0] + $halo_y + 5)}]
place_run [ports scan_clk - - - - test_mode - - - - scan_en] met3 east $scan_clk_y 2.72

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 913 "port [$bterm getName] is not placed"
    }
}

# pin order for the hand-off, by edge, west and east from the south, south from the west
set edges {W {} S {} E {} N {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        dict lappend edges W [list $y [$bterm getName]]
    } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges E [list $y [$bterm getName]]
    } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend edges S [list $x [$bterm getName]]
    } else {
        dict lappend edges N [list $x [$bterm getName]]
    }
}
set order_file [file join $::env(RESULTS_DIR) handoff $::env(DESIGN_NAME).pin_order]
file mkdir [file dirname $order_file]
set out [open $order_file w]
dict for {edge entries} $edges {
    puts $out "#$edge"
    foreach entry [lsort -integer -index 0 $entries] {
        puts $out [lindex $entry 1]
    }
}
close $out
utl::info FLW 914 "pin order written to $order_file"
