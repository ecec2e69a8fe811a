set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# rows as built
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# sram top edges sit 0.8 um above a global routing cell line (6.9 um), which routed clean where 2.5 and 3.6 um overflowed
set ::gcell 6.9
set ::gcell_offset 0.8
set ::core_left $core_left
set ::site_width $site_width

proc top_edge_near {y} {
    return [expr {round(($y - $::gcell_offset) / $::gcell) * $::gcell + $::gcell_offset}]
}

proc on_site {x} {
    return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

# the rows end on the 2.72 um row grid, which never meets that line exactly, so the top map row is flush
# with the core if the core's top edge lies within 0.3 um of it
if {abs([top_edge_near $core_top] - $core_top) > 0.3} {
    utl::error FLW 901 "core top $core_top is too far from a routing cell line plus $::gcell_offset um for a flush top map row"
}

proc find_macro {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {[regexp "^${name_pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 902 "[llength $found] macros of $master_pattern match $name_pattern"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    utl::info FLW 903 [format "%-40s %-4s x %8.2f .. %8.2f  y %8.2f .. %8.2f" [$inst getName] $orientation \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# hierarchy separators in names are either dots or slashes
set sep {[./]}

# tracker and signature srams along the north edge of the west part
set small_master sky130_sram_1kbyte_1rw1r_32x256_8
set north_channel 40
set small_gap 60
set metrics [find_macro $small_master "u_tracker${sep}u_metrics${sep}u_macro"]
set survivors [find_macro $small_master "u_tracker${sep}u_survivors${sep}u_macro"]
set signature [find_macro $small_master "u_estimator${sep}u_signature${sep}u_macro"]
set small_width [um [[$metrics getMaster] getWidth]]
set small_height [um [[$metrics getMaster] getHeight]]
set small_bottom [expr {[top_edge_near [expr {$core_top - $north_channel}]] - $small_height}]

# the metrics sram is mirrored so that its read port faces the tracker and its write port the channel
set x $core_left
place_sram $metrics $x $small_bottom MX
set x [on_site [expr {$x + $small_width + $small_gap}]]
place_sram $survivors $x $small_bottom R0
set x [on_site [expr {$x + $small_width + $small_gap}]]
place_sram $signature $x $small_bottom R0

# map banks in two columns of four rows in the east part
# rows from the north: R0 (pins south), channel A, MX (pins north), gap, R0, channel B, MX, south strip,
# so that port 0 of every bank faces a channel; the east column is flush with the core's east edge
set map_master sky130_sram_2kbyte_1rw1r_32x512_8
set map_left 1650
set map_channel 150
set map_gap 60
set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend banks [find_macro $map_master "u_map${sep}u_bank_${bank}${sep}u_macro"]
}
set map_width [um [[[lindex $banks 0] getMaster] getWidth]]
set map_height [um [[[lindex $banks 0] getMaster] getHeight]]
set columns [list [on_site $map_left] [expr {$core_right - $map_width}]]

set top $core_top
set spaces [list $map_channel $map_gap $map_channel]
for {set row 0} {$row < 4} {incr row} {
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    for {set column 0} {$column < 2} {incr column} {
        place_sram [lindex $banks [expr {2 * $row + $column}]] [lindex $columns $column] \
            [expr {$top - $map_height}] $orientation
    }
    if {$row < 3} {
        set top [top_edge_near [expr {$top - $map_height - [lindex $spaces $row]}]]
    }
}
utl::info FLW 904 [format "map south strip %.2f um, column gap %.2f um" \
    [expr {$top - $map_height - $core_bottom}] \
    [expr {[lindex $columns 1] - [lindex $columns 0] - $map_width}]]

# every sram inside the core and clear of the others
set placed [concat [list $metrics $survivors $signature] $banks]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 905 "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            utl::error FLW 906 "[$inst getName] overlaps [$other getName]"
        }
    }
}
