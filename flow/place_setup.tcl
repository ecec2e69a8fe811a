# soft blockages over the narrow gaps inside the tracker row and the map block: between the tracker srams,
# between the map columns and between map rows 2 and 3. Global placement otherwise fills them with logic and
# routing overflows at their mouths; repair and legalization may still use them.
set block [ord::get_db_block]
set widest [expr {100 * [$block getDefUnits]}]

proc overlap {low_a high_a low_b high_b} {
    return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams $inst
    }
}

set count 0
foreach first_inst $srams {
    foreach second_inst $srams {
        if {[$first_inst getMaster] ne [$second_inst getMaster] || $first_inst eq $second_inst} continue
        set first [$first_inst getBBox]
        set second [$second_inst getBBox]
        set beside [overlap [$first yMin] [$first yMax] [$second yMin] [$second yMax]]
        set above [overlap [$first xMin] [$first xMax] [$second xMin] [$second xMax]]
        if {$beside > 0 && [$second xMin] > [$first xMax] && [$second xMin] - [$first xMax] < $widest} {
            set box [list [$first xMax] [expr {max([$first yMin], [$second yMin])}] \
                [$second xMin] [expr {min([$first yMax], [$second yMax])}]]
        } elseif {$above > 0 && [$second yMin] > [$first yMax] && [$second yMin] - [$first yMax] < $widest} {
            set box [list [expr {max([$first xMin], [$second xMin])}] [$first yMax] \
                [expr {min([$first xMax], [$second xMax])}] [$second yMin]]
        } else {
            continue
        }
        set blockage [odb::dbBlockage_create $block {*}$box]
        $blockage setSoft
        incr count
    }
}
utl::info FLW 931 "$count soft blockages between srams"

# the wide channels between map rows open to the west, where every net of their bank logic enters; the sram
# edge there takes tracks, and placement packed logic right up to the mouth, so that global routing ran one
# track over on the gcell edges in front of it (run 017). With only the 60 um in front of the mouth kept
# free, the tightest gcells moved to the sram corners beside it, where nets from the north and south run down
# the sram's west edge into the mouth (run 025). The area 100 um deep in front of each mouth, and 60 um
# beyond it along the sram edge on either side, is kept free of logic in global placement, like the narrow
# gaps.
set mouth_depth [expr {100 * [$block getDefUnits]}]
set mouth_reach [expr {60 * [$block getDefUnits]}]
set mouths 0
set west_edge {}
foreach inst $srams {
    set x [[$inst getBBox] xMin]
    if {[string match *32x512* [[$inst getMaster] getName]] && (![llength $west_edge] || $x < $west_edge)} {
        set west_edge $x
    }
}
foreach first_inst $srams {
    foreach second_inst $srams {
        if {[$first_inst getMaster] ne [$second_inst getMaster] || $first_inst eq $second_inst} continue
        set first [$first_inst getBBox]
        set second [$second_inst getBBox]
        if {[$first xMin] != $west_edge || [$second xMin] != $west_edge || [$second yMin] <= [$first yMax]} continue
        set gap [expr {[$second yMin] - [$first yMax]}]
        if {$gap < $widest || $gap > 2 * $widest} continue
        set blockage [odb::dbBlockage_create $block [expr {[$first xMin] - $mouth_depth}] \
            [expr {[$first yMax] - $mouth_reach}] [$first xMin] [expr {[$second yMin] + $mouth_reach}]]
        $blockage setSoft
        incr mouths
    }
}
utl::info FLW 932 "$mouths soft blockages in front of channel mouths"

# sram read data is caught on the rising edge after the macro drives it at the falling edge, so its flop
# must stand within 150 um of the pin; global placement pulls these flops towards their loads and buffers
# the long wire instead. The address and mask pins get a buf_12 each, because the macro's typical view
# asks for a 0.04 ns transition there that only the strongest buffer right at the pin comes near.
# Flops and buffers go into the row nearest their pin outside the sram's keep-out, and are held there
# (FIRM) through global placement; detailed placement then legalizes them.
set ::row_boxes [lmap row [$block getRows] {
    set row_box [$row getBBox]
    list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]
}]

proc hold_beside {inst pin} {
    set shape [$pin getBBox]
    set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row_box $::row_boxes {
        lassign $row_box x0 y0 x1 y1
        if {$x1 - $x0 < $width} continue
        set x [expr {min(max($pin_x - $width / 2, $x0), $x1 - $width)}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y0]
        }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus FIRM
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set moved 0
set missed 0
set buffered 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} continue
    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
        set pin_name [[$pin getMTerm] getName]

        # capture flops
        if {[$pin isOutputSignal]} {
            set found 0
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {$flop eq $sram || [[$load getMTerm] getName] ne "D" || [$flop findITerm CLK] eq "NULL"} continue
                hold_beside $flop $pin
                incr moved
                incr found
            }
            if {!$found && [llength [$net getITerms]] > 1} {
                incr missed
            }
            continue
        }

        # address and mask drivers, where the pin is not tied
        if {![regexp {^(addr[01]|wmask0)\[} $pin_name]} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        set name "[$sram getName]_[string map {[ _ ] {}} $pin_name]_driver"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set driven [odb::dbNet_create $block ${name}_net]
        $pin disconnect
        $pin connect $driven
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        hold_beside $buffer $pin
        set_dont_touch [get_cells $name]
        incr buffered
    }
}
global_connect
utl::info FLW 941 "$moved sram capture flops and $buffered address and mask buffers held beside their pins"
if {$missed} {
    utl::warn FLW 943 "$missed sram outputs in use drive no flop directly"
}

source [file join [file dirname [info script]] clock_cells.tcl]
