set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set ::clock_cells {}

proc clock_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "no instance $name"
    }
    return $inst
}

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

# a clock cell of the designed structure, placed in um and kept out of repair
proc add_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_cells $inst
    return $inst
}

# moves a pin to another net; kept cells are released for the move only
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# a chain of cells from a driving net to the given load pins; with several masters the last one serves the
# rest of the chain
proc chain {from_net loads masters prefix points} {
    set block [ord::get_db_block]
    set net $from_net
    set index 0
    foreach {x y} $points {
        set master [lindex $masters [expr {min($index, [llength $masters] - 1)}]]
        set cell [add_clock_cell $master "${prefix}_$index" $x $y]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "${prefix}_${index}_net"]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        incr index
    }
    foreach load $loads {
        reconnect $load $net
    }
    return $net
}

# loads behind the buffers and inverters that placement put on a clock port net; those cells are removed
proc clear_port_net {net} {
    set loads {}
    set removed {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] current inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
                lappend pending [list [output_net $inst] [expr {$inverted ^ [string match *inv_* $master]}]]
                lappend removed $inst
            } elseif {$inverted} {
                utl::error FLW 972 "[[$iterm getInst] getName] sees [$net getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach load $loads {
        reconnect $load $net
    }
    foreach inst $removed {
        set inner [output_net $inst]
        odb::dbInst_destroy $inst
        if {$inner ne "NULL" && [llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} {
            odb::dbNet_destroy $inner
        }
    }
    return $loads
}

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc port_xy {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set um [expr {1.0 / $dbu}]

# a gate that clocks only sram pins stands beside them, and its clock input joins the local tree later
proc macro_gate {inst} {
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# each clock gate moves to the middle of the registers that it clocks, since placement leaves it at the
# edge of their spread, and the gated tree would then reach across the whole of it
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set x_sum 0
    set y_sum 0
    set count 0
    if {[macro_gate $inst]} {
        # beside the first clock pin, the one whose port is timed: a map bank's port 1 takes the same
        # gated clock only to register its deselect, on the far side of the macro
        set first {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getMTerm] getName]
            if {![llength $first] || [string compare $name [lindex $first 0]] < 0} {
                set first [list $name $iterm]
            }
        }
        set box [[lindex $first 1] getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [xy [$iterm getInst]] x y
        incr x_sum $x
        incr y_sum $y
        incr count
    }
    if {$count} {
        $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    }
}

# an hclk clock gate whose registers spread wider than the split radius is cloned, each clone on the gate's
# own enable and test enable, at the centre of one cluster of its registers and with a trunk chain of its own.
# The tree builder gave the widest gates five levels below them, and the latest of them set the balance
# target of every hclk branch (run 027: the value gate's 425 registers within 784 um, 3.816 ns)
proc clusters {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set seed [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]]
        lappend centres [lrange $seed 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [dict create]
        foreach point $points {
            dict lappend members [nearest $centres [lindex $point 0] [lindex $point 1]] $point
        }
        set centres {}
        foreach index [lsort -integer [dict keys $members]] {
            set group [dict get $members $index]
            set x_sum 0
            set y_sum 0
            foreach point $group {
                incr x_sum [lindex $point 0]
                incr y_sum [lindex $point 1]
            }
            lappend centres [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
        }
    }
    set radius 0
    set groups {}
    foreach index [lsort -integer [dict keys $members]] centre $centres {
        set group [dict get $members $index]
        foreach point $group {
            set radius [expr {max($radius, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
        }
        lappend groups [list $centre $group]
    }
    return [list $radius $groups]
}

proc nearest {centres x y} {
    set best 0
    set best_distance -1
    set index 0
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set split_radius [expr {$::env(CLOCK_GATE_SPLIT_UM) * $dbu}]
set split_count 0
foreach iterm [[output_net [clock_inst u_hclk_mux.u_nand_out]] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$gated_net getITerms] {
        if {[$load isOutputSignal]} continue
        lappend points [list {*}[xy [$load getInst]] $load]
    }
    for {set count 1} {$count <= 6} {incr count} {
        lassign [clusters $points $count] radius groups
        if {$radius <= $split_radius} break
    }
    if {[llength $groups] < 2} continue
    set part 0
    foreach group $groups {
        lassign $group centre members
        lassign $centre x y
        if {$part == 0} {
            $gate setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$part"]
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
                }
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_split_$part"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach member $members {
                reconnect [lindex $member 2] $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr split_count
        }
        incr part
    }
    utl::info FLW 976 [format "%s split in %d, each within %.0f um of its registers" [$gate getName] \
        [llength $groups] [expr {$radius / double($dbu)}]]
}
utl::info FLW 977 "$split_count clock gate clones"

# hclk trunk: from the south pin straight up to the centre mux, one buffer at the pin. The long trunk stages
# take the trunk buffer, a buf_16, which drives 0.1 to 0.35 pF about 0.06 ns sooner than a clkbuf_16 at the slow
# corner. The chain heads at the centre mux stay clkbuf_16, whose input loads the mux half as much, and so does
# the centre scan_clk trunk's buffer, which shares the pin with the west trunk: as a buf_16 it slowed the pin's
# edge and took 0.50 ns against 0.48 ns (a trial build on run 027's placement)
set hclk_x [lindex [port_xy hclk] 0]
set hclk_loads [clear_port_net [port_net hclk]]
set hclk_x [expr {$hclk_x * $um}]
chain [port_net hclk] $hclk_loads $::env(TRUNK_BUFFER) hclk_pin [list $hclk_x 14]

# scan_clk trunks, both from clkbuf_16 cells beside the east pin: the centre trunk on met4 along the gap
# between map rows 2 and 3 to the centre mux in one stage of 1,550 um, and the west trunk to the ingress scan
# muxes on the west edge in two such stages; a clkbuf_16 drives 1,600 um in about 0.46 ns, while each further
# repeater adds about 0.3 ns of its own (run 021: three stages on the west trunk took 1.46 ns)
lassign [port_xy scan_clk] scan_x scan_y
set scan_x [expr {$scan_x * $um}]
set scan_y [expr {$scan_y * $um}]
set scan_loads [clear_port_net [port_net scan_clk]]
set centre_loads {}
set west_loads {}
foreach load $scan_loads {
    if {[string match u_hclk_mux.* [[$load getInst] getName]]} {
        lappend centre_loads $load
    } else {
        lappend west_loads $load
    }
}
set east_net [chain [port_net scan_clk] $centre_loads sky130_fd_sc_hd__clkbuf_16 scan_clk_trunk \
    [list [expr {$scan_x - 20}] [expr {$scan_y + 3}]]]
set west_x [expr {[lindex [xy [clock_inst u_ingress.u_root_mux.u_nand_1]] 0] * $um}]
set west_y [expr {[lindex [xy [clock_inst u_ingress.u_root_mux.u_nand_1]] 1] * $um}]
set step [expr {($scan_x - 26 - $west_x) / 2}]
set west_net [chain [port_net scan_clk] $west_loads [list sky130_fd_sc_hd__clkbuf_16 $::env(TRUNK_BUFFER)] scan_clk_west \
    [list [expr {$scan_x - 26}] [expr {$scan_y - 3}] [expr {$scan_x - 26 - $step}] $scan_y]]
set trunk_nets [list [port_net scan_clk] $east_net]
set west_nets [list $west_net [$block findNet scan_clk_west_0_net]]

# delay cells on the west branch, if any; the shift balance after the trees adds what the built trees need
set points {}
for {set index 0} {$index < $::env(SCAN_WEST_DELAY_CELLS)} {incr index} {
    lappend points [expr {$west_x + 10 + 5 * $index}] [expr {$west_y + 3}]
}
if {[llength $points]} {
    chain $west_net $west_loads $::env(SCAN_WEST_DELAY_CELL) scan_clk_west_delay $points
}
# the west trunk runs along the rows, across the met4 straps of the grid; on met4 alone it stepped down to met3
# at each strap and took 1,600 um of wire for 1,050 um of way (run 018), so it may use met3 as well. The
# centre trunk stays on met4: with met3 as well it put shift 0.03 ns later (run 054)
source $::env(LAYOUT_HOOKS)
foreach net [lsort -unique $trunk_nets] {
    route_on_layer met4 [get_nets [$net getName]]
}
foreach net $west_nets {
    route_on_layer met3-met4 [get_nets [$net getName]]
}

# raw roots: the raw flops take their clock from a copy of their raw scan mux whose functional input comes
# through delay cells, while the glitch-free gate stays on the original mux. The functional delay brings the
# raw flops level with the ingress root, which the gate, the OR and the ingress scan mux put later; the
# copy's scan_clk input has no such delay, because scan_clk reaches the west edge late already.
set ahead $::env(RAW_ROOT_AHEAD_CELLS)
set behind $::env(RAW_ROOT_BEHIND_CELLS)
foreach side {w n} {
    set mux u_ingress.u_raw_${side}_mux
    set raw_net [output_net [clock_inst $mux.u_nand_out]]
    set flops {}
    foreach iterm [$raw_net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                && ![string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops $iterm
        }
    }
    lassign [xy [clock_inst $mux.u_nand_out]] x y
    set x [expr {$x * $um}]
    set y [expr {$y * $um + ($side eq "w" ? -6 : 6)}]

    # functional input through the delay cells
    set points {}
    for {set index 0} {$index < $ahead} {incr index} {
        lappend points [expr {$x - 12 + 5 * $index}] [expr {$y + ($side eq "w" ? -3 : 3)}]
    }
    set pin_net [[clock_inst $mux.u_nand_0] findITerm A]
    set pin_net [$pin_net getNet]
    set copy_0 [add_clock_cell sky130_fd_sc_hd__nand2_4 raw_${side}_copy_nand_0 [expr {$x + 4}] $y]
    set copy_1 [add_clock_cell sky130_fd_sc_hd__nand2_4 raw_${side}_copy_nand_1 [expr {$x + 8}] $y]
    set copy_out [add_clock_cell sky130_fd_sc_hd__nand2_4 raw_${side}_copy_nand_out [expr {$x + 12}] $y]
    if {$ahead} {
        chain $pin_net {} $::env(RAW_ROOT_DELAY_CELL) raw_${side}_ahead $points
        [$copy_0 findITerm A] connect [$block findNet raw_${side}_ahead_[expr {$ahead - 1}]_net]
    } else {
        [$copy_0 findITerm A] connect $pin_net
    }
    [$copy_0 findITerm B] connect [[[clock_inst $mux.u_nand_0] findITerm B] getNet]
    [$copy_1 findITerm A] connect [[[clock_inst $mux.u_nand_1] findITerm A] getNet]
    [$copy_1 findITerm B] connect [[[clock_inst $mux.u_nand_1] findITerm B] getNet]
    foreach {cell name} [list $copy_0 0 $copy_1 1] {
        set net [odb::dbNet_create $block raw_${side}_copy_$name]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        [$copy_out findITerm [expr {$name ? "B" : "A"}]] connect $net
    }
    set copy_net [odb::dbNet_create $block raw_${side}_copy]
    $copy_net setSigType CLOCK
    [$copy_out findITerm Y] connect $copy_net

    # flops behind the copy, through buffers at the centre of each group of them, which keep the clock edge
    # sharp over the distance that placement leaves between the flops and the mux; placement keeps the reset
    # synchronizer by the mux and the rest by the hclk logic, so flops more than 100 um apart form groups
    set groups {}
    foreach flop $flops {
        lassign [xy [$flop getInst]] flop_x flop_y
        set joined 0
        set index 0
        foreach group $groups {
            lassign [lindex $group 0] first_x first_y
            if {abs($flop_x - $first_x) + abs($flop_y - $first_y) < 100 / $um} {
                lset groups $index end+1 [list $flop_x $flop_y $flop]
                set joined 1
                break
            }
            incr index
        }
        if {!$joined} {
            lappend groups [list [list $flop_x $flop_y $flop]]
        }
    }
    set group_index 0
    foreach group $groups {
        set x_sum 0
        set y_sum 0
        set members {}
        foreach member $group {
            lassign $member flop_x flop_y flop
            incr x_sum $flop_x
            incr y_sum $flop_y
            lappend members $flop
        }
        set points {}
        for {set index 0} {$index < $behind} {incr index} {
            lappend points [expr {$x_sum / [llength $group] * $um + 5 * $index}] [expr {$y_sum / [llength $group] * $um}]
        }
        if {$behind} {
            chain $copy_net $members $::env(RAW_ROOT_BEHIND_CELL) raw_${side}_behind_$group_index $points
        } else {
            foreach flop $members {
                reconnect $flop $copy_net
            }
        }
        incr group_index
    }
}

# a root mux's output nand drives the trunk itself, as a nand2_8: a clkbuf_16 behind a nand2_4 took 0.5 ns where
# the stronger nand alone takes about 0.3 ns (run 018), and that time counts in every mode, shift included
proc strong_mux_output {mux} {
    set inst [clock_inst $mux.u_nand_out]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_8]
    $inst setDoNotTouch $kept
    return [output_net $inst]
}

# ingress root: the mux output drives the sixteen fifo entry gates and one tap for the ungated registers, so
# that the gates, whose trees span the fifo, are reached one stage before the others
set ingress_trunk [strong_mux_output u_ingress.u_root_mux]
set ungated {}
set x_sum 0
set y_sum 0
foreach iterm [$ingress_trunk getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
        continue
    } else {
        lappend ungated $iterm
        lassign [xy [$iterm getInst]] sink_x sink_y
        incr x_sum $sink_x
        incr y_sum $sink_y
    }
}
set ingress_tap_net [chain $ingress_trunk $ungated sky130_fd_sc_hd__clkbuf_16 ingress_tap \
    [list [expr {$x_sum / [llength $ungated] * $um}] [expr {$y_sum / [llength $ungated] * $um}]]]

# hclk sinks: the register clock pins on the root net go to the region taps; the clock gates stay on the
# root net as taps of their own, so that the trunk reaches them as early as the region taps; the sram clock
# pins and the clock inputs of the sram gates leave the net now and join the local tree of their region once
# it is built
set root_net [output_net [clock_inst u_hclk_mux.u_nand_out]]
set sinks {}
set gates 0
set ::sram_clock_pins {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] getType] eq "BLOCK"
            || ([string match *sdlclkp* [[$inst getMaster] getName]] && [macro_gate $inst])} {
        lappend ::sram_clock_pins [list $iterm $x $y]
        $iterm disconnect
    } elseif {[string match *lclkp* [[$inst getMaster] getName]]} {
        incr gates
    } else {
        lappend sinks [list $iterm $x $y]
    }
}

# regions: k-means over the sink places, seeded on a 4 x 4 grid of the core
set core [$block getCoreArea]
set centres {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        lappend centres [list [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / 8}] \
            [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / 8}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    set members [dict create]
    foreach sink $sinks {
        dict lappend members [nearest $centres [lindex $sink 1] [lindex $sink 2]] $sink
    }
    set moved {}
    dict for {index group} $members {
        set x_sum 0
        set y_sum 0
        foreach sink $group {
            incr x_sum [lindex $sink 1]
            incr y_sum [lindex $sink 2]
        }
        lappend moved [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    }
    set centres $moved
}

# a tap buffer per region, at the sink nearest its centre so that it never falls on a macro
set ::tap_nets {}
set region 0
dict for {index group} $members {
    lassign [lindex $centres $region] x y
    set best [lindex $group 0]
    foreach sink $group {
        if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) < abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)} {
            set best $sink
        }
    }
    set tap [add_clock_cell $::env(TRUNK_BUFFER) hclk_tap_$region \
        [expr {[lindex $best 1] * $um}] [expr {[lindex $best 2] * $um}]]
    [$tap findITerm A] connect $root_net
    set tap_net [odb::dbNet_create $block hclk_tap_${region}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach sink $group {
        reconnect [lindex $sink 0] $tap_net
    }
    lappend ::tap_nets [list $tap_net [lindex $best 1] [lindex $best 2] [llength $group]]
    incr region
}
utl::info FLW 973 "hclk: $region region taps over [llength $sinks] registers and $gates clock gates on the trunk,\
    [llength $::sram_clock_pins] sram clock pins held apart"

# hclk trunk: from the centre mux's output nand, one chain of clkbuf_16 to each region
# tap and each clock gate: a head at the centre and, towards a tap, a repeater halfway along the way out
# (x first, then y). A gate is reached one stage earlier than a tap, because the gate and its own tree,
# which spans a whole unit, take more than a tap's local tree; the rest is balanced after the trees are built.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# a point inside a macro and its keep-out moves to the nearer of the macro's lower and upper edges
proc clear_of_macros {x y} {
    set keep_out [expr {15 * [[ord::get_db_block] getDefUnits]}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 - $keep_out : $y1 + $keep_out}]
        }
    }
    return [list $x $y]
}

set endpoints {}
foreach tap $::tap_nets {
    set tap_inst [[lindex [[lindex $tap 0] getITerms] 0] getInst]
    foreach iterm [[lindex $tap 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tap_inst [$iterm getInst]
        }
    }
    lappend endpoints [list [$tap_inst findITerm A] {*}[xy $tap_inst] tap]
}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal] && [string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend endpoints [list $iterm {*}[xy [$iterm getInst]] gate]
    }
}

lassign [xy [clock_inst u_hclk_mux.u_nand_out]] mux_x mux_y
set trunk_net [strong_mux_output u_hclk_mux]

# the mux's output nand is made four, each driving the chains of one quarter of the die by x, and the two
# input nands are made nand2_8 to drive them. A single nand2_8 took 0.48 ns with 48 chain heads on its
# output against 0.36 ns with 39 (trial builds on run 027's placement), and two took 0.27 to 0.36 ns with
# 30 each on run 049, time that counts on every hclk path and in shift
set original [clock_inst u_hclk_mux.u_nand_out]
set side_nets [list]
foreach part {0 1 2} {
    set copy [add_clock_cell sky130_fd_sc_hd__nand2_8 hclk_mux_copy_nand_out[expr {$part == 0 ? "" : "_$part"}] \
        [expr {$mux_x * $um}] [expr {$mux_y * $um + 2.72 * ($part + 1)}]]
    foreach input {A B} {
        [$copy findITerm $input] connect [[$original findITerm $input] getNet]
    }
    set copy_net [odb::dbNet_create $block hclk_mux_copy[expr {$part == 0 ? "" : "_$part"}]]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    lappend side_nets $copy_net
}
lappend side_nets $trunk_net
foreach part {u_nand_0 u_nand_1} {
    set inst [clock_inst u_hclk_mux.$part]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_8]
    $inst setDoNotTouch $kept
}
set endpoints [lsort -integer -index 1 $endpoints]
set quarter [expr {([llength $endpoints] + 3) / 4}]

set ::trunk_ends {}
set index 0
foreach endpoint $endpoints {
    lassign $endpoint pin x y kind
    set part [expr {$index / $quarter}]
    set side_net [lindex $side_nets $part]
    set side [expr {$part < 2 ? -1 : 1}]
    set slot [expr {$index - ($part < 2 ? 0 : 2) * $quarter}]
    set dx [expr {$x - $mux_x}]
    set dy [expr {$y - $mux_y}]
    set half [expr {(abs($dx) + abs($dy)) / 2}]
    if {abs($dx) >= $half} {
        set middle [clear_of_macros [expr {$mux_x + ($dx < 0 ? -$half : $half)}] $mux_y]
    } else {
        set middle [clear_of_macros $x [expr {$mux_y + ($dy < 0 ? -1 : 1) * ($half - abs($dx))}]]
    }
    set head_x [expr {$mux_x * $um + $side * (22 + 6 * ($slot % 4))}]
    set head_y [expr {$mux_y * $um + 2.72 * ($slot / 4 - 3)}]
    set points [list $head_x $head_y]
    # a gate far from the centre takes a repeater as a tap does: on run 030 a head alone drove 1,220 um to
    # a covariance gate in 0.85 ns, and the gate took 0.57 ns behind that edge against 0.46 ns elsewhere
    if {$kind eq "tap" || abs($dx) + abs($dy) > $::env(GATE_REPEATER_UM) * $dbu} {
        lappend points [expr {[lindex $middle 0] * $um}] [expr {[lindex $middle 1] * $um}]
    }
    chain $side_net [list $pin] [list sky130_fd_sc_hd__clkbuf_16 $::env(TRUNK_BUFFER)] hclk_branch_$index $points
    lappend ::trunk_ends [list $pin $index]
    incr index
}
utl::info FLW 975 "hclk trunk: $index chains to the taps and clock gates"

foreach inst $::clock_cells {
    $inst setDoNotTouch 1
}

# trees are built below each tap, on the ingress root and behind every clock gate
set clock_nets {}
foreach tap $::tap_nets {
    lappend clock_nets [[lindex $tap 0] getName]
}
lappend clock_nets [$ingress_tap_net getName]
# the sram gates drive their pins directly, with no tree that would balance the far pin against the near one
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![macro_gate $inst]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -max_skew $::env(CTS_MAX_SKEW) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 974 "trees on [llength $clock_nets] clock nets"
