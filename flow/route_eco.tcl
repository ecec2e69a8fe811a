# clock balance, design and hold repair on the routed database, timed on its extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_modes
set block [ord::get_db_block]

# the procs of the tree hooks that the balance uses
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

proc add_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# only the cells that the round adds may move, so the routes of the rest stay valid
proc place_new_cells {} {
    set block [ord::get_db_block]
    set movable {}
    foreach name [concat $::eco_cells $::delay_cells] {
        dict set movable $name 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# wires of every net that an added cell touches are rebuilt by the incremental routes
proc release_wires {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $::eco_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

proc eco_route {label} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${label}_drc.rpt -verbose 1
}

# every round times the layout as sign-off extracts it at the slow corner: the kit's slow-corner rules and its
# resistance per via cut, through OpenROAD's extractor. With the platform's rules the repair left an AHB input
# 0.021 ns short of its setup budget on sign-off's parasitics (a trial build on run 027's placement)
source $::env(LAYOUT_HOOKS)
proc extract {} {
    extract_as_signoff $::env(CLOCK_RC_RULES)
}

source [file join [file dirname [info script]] clock_balance.tcl]
set ::eco_cells {}
proc track_cells {} {
    set ::eco_cells [concat $::eco_cells $::delay_cells]
}

# round 0: an input port whose nearest cell stands more than PORT_BUFFER_REACH_UM from its pin gets a buffer
# beside the pin, since the repairs after placement had removed the port buffers of the scan inputs and
# ssb_valid and left up to 640 um of wire on the port net, which a block model sees only as pin load (run 034:
# a model 22 ps off flat timing on scan_in[3]). So does a port that meets logic with no buffer, inverter or
# delay cell between, which sign-off's electrical check refuses: fe_rst_n, whose only load became the gate
# that joins the two resets (run 046); counted as logic, the ports' hold delay cells had drawn 232 buffers.
# A raw-root copy whose net reaches more than RAW_COPY_REACH_UM gets a nand2_8 at its output: its nand2_4
# drove 520 um to a group's buffer with a 1.014 ns edge (run 034)
set dbu [$block getDefUnits]
global_route -start_incremental
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e12
    set logic 0
    foreach iterm [$net getITerms] {
        lassign [xy [$iterm getInst]] x y
        set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
        if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$nearest <= $::env(PORT_BUFFER_REACH_UM) * $dbu && !$logic} continue
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    foreach iterm [$net getITerms] {
        lappend ::eco_cells [[$iterm getInst] getName]
        [$iterm getInst] setDoNotTouch 1
    }
    incr port_buffers
}
set raw_copies 0
foreach side {w n} {
    set copy [$block findInst raw_${side}_copy_nand_out]
    if {$copy eq "NULL"} continue
    lassign [xy $copy] copy_x copy_y
    set reach 0
    foreach iterm [[output_net $copy] getITerms] {
        lassign [xy [$iterm getInst]] x y
        set reach [expr {max($reach, abs($x - $copy_x) + abs($y - $copy_y))}]
    }
    if {$reach <= $::env(RAW_COPY_REACH_UM) * $dbu} continue
    $copy setDoNotTouch 0
    $copy swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_8]
    $copy setDoNotTouch 1
    lappend ::eco_cells [$copy getName]
    incr raw_copies
}
place_new_cells
utl::info FLW 978 "port eco: $port_buffers port buffers, $raw_copies raw-root copies made stronger, [release_wires] nets to route again"
eco_route ports
set ::eco_cells {}

# round 1: clock balance on the extracted trees, hclk trunk chains in mode W and the roots in shift. The platform's
# rules had read the shift insertion 0.19 ns short (run 026). The cuts get their own values back at the end
set tech [ord::get_db_tech]
set cut_ohms {}
foreach {layer ohms} $::env(CLOCK_CUT_OHMS) {
    lappend cut_ohms $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
}
extract
global_route -start_incremental
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^hclk_branch_(\d+)_0$} [$inst getName] -> index]} {
        set head [$inst findITerm A]
        lappend groups [list $index $head [sinks_below $head]]
    }
}
set ::balance_refresh {place_new_cells}

# delay guesses from the tree stage's own delay cells on these wires. The placement guesses had put a
# clkdlybuf4s15_1 at 0.41 ns where it took 0.55 ns, and the sram pin behind it became the latest hclk sink
# in every mode (a trial build before run 027)
foreach inst [$block getInsts] {
    if {[regexp {^(hclk|ingress|shift)_delay_} [$inst getName]]} {
        lappend ::delay_cells [$inst getName]
    }
}
update_delay_guess slow
set ::delay_cells {}

# a delay cell of the tree stage, sized on placement estimates, may leave its chain past the latest chain
# without one (run 027: four chains behind delay cells ended within 0.05 ns of the latest sink); such chains
# get their last delay cell swapped for the next faster kind, up to three times
proc delay_driver {pin pattern} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp $pattern [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc trim_delays {label groups scene pattern offset} {
    set delay_masters [dict keys $::delay_guess]
    set faster {}
    foreach slower [lrange $delay_masters 0 end-1] master [lrange $delay_masters 1 end] {
        dict set faster $slower $master
    }
    set plain_latest 0
    foreach group $groups {
        lassign $group name pin sinks
        if {[delay_driver $pin $pattern] eq "NULL"} {
            set plain_latest [expr {max($plain_latest, [lindex [group_window $sinks $scene] 1])}]
        }
    }
    set swapped 0
    foreach group $groups {
        lassign $group name pin sinks
        for {set step 0} {$step < 3} {incr step} {
            set latest [lindex [group_window $sinks $scene] 1]
            if {$latest < $plain_latest + $offset} break
            set cell [delay_driver $pin $pattern]
            if {$cell ne "NULL" && [dict exists $faster [[$cell getMaster] getName]]} {
                set master [dict get $faster [[$cell getMaster] getName]]
            } else {
                # with no faster delay cell left, a chain head is made stronger
                set cell [$pin getInst]
                if {![regexp {^hclk_branch_\d+_0$} [$cell getName]]} break
                set heads {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16}
                if {![dict exists $heads [[$cell getMaster] getName]]} break
                set master [dict get $heads [[$cell getMaster] getName]]
            }
            $cell setDoNotTouch 0
            $cell swapMaster [[ord::get_db] findMaster $master]
            $cell setDoNotTouch 1
            lappend ::eco_cells [$cell getName]
            utl::info FLW 996 [format "%s trim: %s latest %.3f ns against %.3f ns, %s now %s" $label $name $latest \
                $plain_latest [$cell getName] $master]
            incr swapped
        }
    }
    if {$swapped} {
        place_new_cells
    }
}
# the tree stage weakens a chain head, or gives a chain a delay cell, where its group comes out early on
# placement estimates, and on the routed layout such a chain may end latest of all (run 048: the latest
# twenty chains were behind a clkbuf_8 head or a delay cell, and came out 0.25 to 0.39 ns later than
# estimated). The latest chain's last delay cell is swapped for the next faster kind, or, with none left,
# its head is made stronger, one step at a time, until the latest chain has the fastest delay cell, or
# none, and the strongest head.
proc lower_latest {groups scene} {
    set delay_masters [dict keys $::delay_guess]
    set faster {}
    foreach slower [lrange $delay_masters 0 end-1] master [lrange $delay_masters 1 end] {
        dict set faster $slower $master
    }
    set stronger {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16}
    set swapped 0
    for {set step 0} {$step < 3 * [llength $groups]} {incr step} {
        set latest 0
        set top {}
        foreach group $groups {
            lassign $group name pin sinks
            set end [lindex [group_window $sinks $scene] 1]
            if {$end > $latest} {
                set latest $end
                set top $group
            }
        }
        lassign $top name pin sinks
        set cell [delay_driver $pin {^hclk_(eco_)?delay_}]
        if {$cell ne "NULL" && [dict exists $faster [[$cell getMaster] getName]]} {
            set table $faster
        } else {
            set cell [$pin getInst]
            set table $stronger
            if {![regexp {^hclk_branch_\d+_0$} [$cell getName]]} break
        }
        set master [[$cell getMaster] getName]
        if {![dict exists $table $master]} break
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster [dict get $table $master]]
        $cell setDoNotTouch 1
        lappend ::eco_cells [$cell getName]
        utl::info FLW 997 [format "latest: chain %s ended at %.3f ns, %s now %s" $name $latest [$cell getName] \
            [dict get $table $master]]
        incr swapped
    }
    if {$swapped} {
        place_new_cells
    }
}
lower_latest $groups slow
trim_delays hclk $groups slow {^hclk_(eco_)?delay_} $::env(CTS_BALANCE_TOLERANCE)

# the routed balance keeps the target that the routed chains first give: a delay cell on routed wires takes
# more than its guess, and with the target taken again each round every overshoot raised it (run 048: 4.08
# to 4.47 ns in ten rounds)
set first_centres {}
foreach group $groups {
    lassign [group_window [lindex $group 2] slow] early late
    lappend first_centres [expr {($early + $late) / 2.0}]
}
set hclk_target [balance_groups hclk_eco $groups slow $::env(CTS_BALANCE_TOLERANCE) bounded 0 \
    [tcl::mathfunc::max {*}$first_centres]]

# then each sram gate's own driver is a group of its own, so that a pin that the tree stage left early is
# delayed at that driver's input: on run 042 pins fed from a region tap came up to 0.37 ns ahead of their
# tap's registers, and the hclk window reached 0.631 ns. Each pin is raised towards SRAM_FEED_RESERVE_NS
# short of the trunk chains' last target, and these groups set no target of their own, since a pin behind a
# chain moves with it: balanced together with the chains, every round raised the target again (4.16 to 5.20
# ns in four rounds, run 043). A delay cell ahead of a feed driver took up to a third more than its guess, since its
# slow edge also slows the driver and the gate: aimed at the target itself, a pin ended 0.14 ns past it (run 045)
set feed_groups {}
foreach inst [$block getInsts] {
    if {[string match *_feed [$inst getName]]} {
        set input [$inst findITerm A]
        lappend feed_groups [list [$inst getName] $input [sinks_below $input]]
    }
}
balance_groups hclk_eco $feed_groups slow $::env(CTS_BALANCE_TOLERANCE) latest $::env(SRAM_FEED_RESERVE_NS) $hclk_target
set_mode scan_shift
set groups {}
foreach {name mux} {hclk u_hclk_mux ingress u_ingress.u_root_mux raw_w raw_w_copy raw_n raw_n_copy} {
    set pin [scan_input $mux]
    lappend groups [list $name $pin [sinks_below $pin]]
}

# shift trim: the tree stage sizes the shift delay cells on placement estimates, and on extracted wires the raw
# roots then ended as the latest in shift (a trial build before run 027). A root behind delay cells whose latest
# sink lies past the latest sink of the roots without them, or within the tolerance of it, has its last delay
# cell swapped for the next faster kind, up to three times; the balance below adds back what a swap took too much
trim_delays shift $groups scan_shift_slow {^shift_} [expr {-$::env(CTS_BALANCE_TOLERANCE)}]

# The balance aims every root's latest sink at SHIFT_ECO_RESERVE short of the latest one as the trim leaves it,
# and keeps that target through its rounds. A delay cell ahead of a scan mux input took up to twice its guess
# on routed wires, and with a target taken again in each round the roots raised one another from 4.23 to
# 4.59 ns in three rounds (run 057)
set shift_latest [tcl::mathfunc::max {*}[lmap group $groups {lindex [group_window [lindex $group 2] scan_shift_slow] 1}]]
balance_groups shift_eco $groups scan_shift_slow $::env(CTS_BALANCE_TOLERANCE) latest $::env(SHIFT_ECO_RESERVE) \
    $shift_latest
set_mode func_w
track_cells
utl::info FLW 986 "clock eco: [llength $::eco_cells] delay cells, [release_wires] nets to route again"
eco_route balance

# round 2: slew, capacitance, setup and hold in every mode on the new wires. Pins are not swapped and gates
# not cloned, so a net changes only where a cell is added or resized, and those nets are routed again
extract
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set loads {}
foreach net [$block getNets] {
    dict set loads [$net getName] [llength [$net getITerms]]
}
free_test_ports [dict keys $::mode_scenes]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
hold_test_ports [dict keys $::mode_scenes]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -verbose

# power: cells on paths with slack beyond RECOVER_POWER_MARGIN are made smaller. At the setup margin itself
# nothing was resized (run 036), since the port paths already stand there
if {$::env(RECOVER_POWER_PERCENT) > 0} {
    repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(RECOVER_POWER_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
}
set ::eco_cells {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend ::eco_cells $name
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend ::eco_cells $name
        incr resized
    }
}
place_new_cells
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $loads $name] || [dict get $loads $name] != [llength [$net getITerms]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::info FLW 987 "repair eco: $added cells added, $resized resized, [release_wires] nets of theirs and $changed changed nets to route again"
eco_route repair

# antennas of the new wires
if {[repair_antennas -iterations 5 -ratio_margin 30]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_antenna_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 988 "the eco left nets unrouted"
}
check_placement -verbose

# timing by mode on the final wires
extract
source [file join [file dirname [info script]] clock_report.tcl]
dict for {mode scenes} $::mode_scenes {
    set_mode $mode
    report_by_clock [file join $::env(REPORTS_DIR) 5_eco_$mode.rpt] {*}$scenes
}
set_mode func_w
foreach {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
