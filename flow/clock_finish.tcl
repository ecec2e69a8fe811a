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
            if {[regexp {__(clk)?(buf|inv)_} $master]} {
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

proc output_net_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# a pin far from every leaf gets a driver of its own beside it, fed from the input of the nearest leaf's driver
# so that it stays level with that leaf's registers: a clkbuf_8 behind a buffer, a clkinv_8 behind an inverter.
# Fed two inverters up instead, the pins came 0.27 ns ahead of their leaves' registers, which drew their tap's
# window centre early, and the balance then delayed the whole tap (run 024)
set leaves [leaf_nets [output_net [clock_inst u_hclk_mux.u_nand_out]]]
foreach copy {hclk_mux_copy_nand_out hclk_mux_copy_nand_out_1 hclk_mux_copy_nand_out_2} {
    set leaves [concat $leaves [leaf_nets [output_net [clock_inst $copy]]]]
}
set dbu [$block getDefUnits]
# constraints of every mode, with the trees' latencies, for the sram gate feeds and the balance below
source [file join [file dirname [info script]] modes.tcl]
load_modes
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# an sram gate's clock input is fed from a stage above the nearest leaf, through a driver of its own, so that
# the gate's delay is taken out of the tree and its pin stays near the leaf's registers: fed at the leaf, the
# pins came about 0.4 ns after them. Of the stages up to SRAM_GATE_LEVELS above the leaf, the feed is the one
# whose arrival plus the driver and the gate (SRAM_FEED_NS, and SRAM_FEED_NS_PER_MM for each mm from the
# stage to the gate) comes nearest SRAM_FEED_LEAD_NS ahead of the leaf's own arrival. The driver and the
# gate took 0.73 ns at 395 um (run 042) and 0.99 ns at 1,100 um (run 044). Two stages up for every gate put
# the pins of a deep tree 0.4 ns after their leaves' registers (run 040). The lead leaves the pins early
# rather than late, since the balance on the routed database can delay a pin at its driver but cannot take
# delay out
foreach pin $::sram_clock_pins {
    lassign $pin iterm x y
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        set best {}
        foreach leaf $leaves {
            set distance [driver_distance $leaf $x $y]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
        set target [late_arrival [pin_name [output_net_iterm [driver_of [lindex $best 0]]]] slow]
        set feed [lindex $best 0]
        set inverted 0
        set choice {}
        for {set level 0} {$level < $::env(SRAM_GATE_LEVELS)} {incr level} {
            set driver [driver_of $feed]
            if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} break
            set inverted [expr {$inverted ^ [string match *clkinv* [[$driver getMaster] getName]]}]
            set feed [[$driver findITerm A] getNet]
            set source [driver_of $feed]
            if {$source eq "NULL"} break
            lassign [xy $source] source_x source_y
            set reach [expr {abs($source_x - $x) + abs($source_y - $y)}]
            set far [expr {$reach > $::env(SRAM_FEED_SPLIT_UM) * $dbu}]
            set arrival [late_arrival [pin_name [output_net_iterm $source]] slow]
            if {$arrival eq "" || $target eq ""} continue
            set estimate [expr {$arrival + $::env(SRAM_FEED_NS) + $::env(SRAM_FEED_NS_PER_MM) * $reach / (1000.0 * $dbu)}]
            set miss [expr {abs($estimate - $target + $::env(SRAM_FEED_LEAD_NS))}]
            if {![llength $choice] || $miss < [lindex $choice 0]} {
                set choice [list $miss $feed $inverted $far $source_x $source_y [expr {$level + 1}] $estimate]
            }
        }
        if {![llength $choice]} {
            utl::error FLW 985 "no timed feed for [[$iterm getInst] getName]"
        }
        lassign $choice - feed inverted far source_x source_y level estimate
        # a gate far from the stage that feeds it gets its driver beside that stage, in the larger size, so that
        # the stage drives no long wire besides its own branch: stages that drove such wires to two to five gates
        # took 0.50 to 0.72 ns on sign-off's extraction, against 0.13 to 0.38 ns for the other stages (run 040)
        if {$far} {
            set master [expr {$inverted ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
            set place_x $source_x
            set place_y $source_y
        } else {
            set master [expr {$inverted ? "sky130_fd_sc_hd__clkinv_8" : "sky130_fd_sc_hd__clkbuf_8"}]
            set place_x $x
            set place_y $y
        }
        set buffer_name [string map {. _ / _} [[$iterm getInst] getName]]_feed
        set buffer [add_clock_cell $master $buffer_name [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
        [$buffer findITerm A] connect $feed
        set net [odb::dbNet_create $block ${buffer_name}_net]
        $net setSigType CLOCK
        [output_net_iterm $buffer] connect $net
        $iterm connect $net
        $buffer setDoNotTouch 1
        utl::info FLW 983 [format "%s on its own %s at %.0f, %.0f um, fed %d stages above %s from %s (%.3f ns against %.3f ns)" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [string range $master 17 end] \
            [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}] $level [[lindex $best 0] getName] [$feed getName] \
            $estimate $target]
        continue
    }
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
        set leaf_driver [driver_of $leaf]
        set parent [[$leaf_driver findITerm A] getNet]
        if {[string match *clkinv* [[$leaf_driver getMaster] getName]]} {
            set master sky130_fd_sc_hd__clkinv_8
        } else {
            set master sky130_fd_sc_hd__clkbuf_8
        }
        set buffer_name [string map {. _ / _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_leaf
        set buffer [add_clock_cell $master $buffer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block ${buffer_name}_net]
        $net setSigType CLOCK
        [output_net_iterm $buffer] connect $net
        $iterm connect $net
        $buffer setDoNotTouch 1
        utl::info FLW 982 [format "%s on its own %s, fed from %s" $name [string range $master 17 end] [$parent getName]]
    } else {
        $iterm connect $leaf
        utl::info FLW 981 [format "%s on %s, driver %.0f um away" $name [$leaf getName] [expr {$distance / double($dbu)}]]
    }
}

# the root buffer of each fifo entry tree moves beside its gate. The tree builder left it up to 185 um away, and
# the gate cell drives that wire itself: on sign-off's parasitics entry 8's gate took 0.53 ns in shift against 0.44 ns
# where the buffer stood 28 um off, and its registers were the latest in shift (run 026)
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_ingress.u_fifo.g_entry* [$inst getName]] || ![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match *clkbuf* [[[lindex $loads 0] getMaster] getName]]} continue
    set box [$inst getBBox]
    [lindex $loads 0] setLocation [$box xMax] [$box yMin]
    incr moved
}
detailed_placement
utl::info FLW 990 "$moved fifo entry root buffers beside their gates"

estimate_parasitics -placement

# trunk balance in mode W: the trees below the taps and gates differ in depth by up to three stages, so each
# trunk chain gets delay cells at its head until the windows of its registers line up with the latest
set groups {}
foreach end $::trunk_ends {
    lassign $end pin index
    set head [[clock_inst hclk_branch_${index}_0] findITerm A]
    lappend groups [list $index $head [sinks_below $pin]]
}
balance_groups hclk $groups slow $::env(CTS_BALANCE_TOLERANCE)

# ingress balance in mode W: the tap of the ungated ingress registers comes about 0.4 ns ahead of the fifo
# entry gates' trees, which differ by up to 0.3 ns among themselves (run 023), so the tap and each gate get
# delay cells at their input in the same way, and the root's window narrows in every mode, shift included.
# It is not repeated on the routed database, where the delay of added cells cannot be measured and the rounds
# moved the latest centre 0.09 to 0.2 ns later (run 024)
balance_groups ingress [ingress_groups] slow $::env(CTS_BALANCE_TOLERANCE)

# shift balance: the hclk tree, the ingress root and the raw-root copies each take scan_clk from their own
# scan mux input, which only shift uses, so delay there moves a whole root in shift alone. The roots' latest
# sinks are brought together rather than their centres, since insertion in shift has the least margin of any
# mode, and the widest window (about 0.45 ns) keeps shift skew within 0.6 ns. The delays here are sized on
# placement estimates and leave SHIFT_BALANCE_RESERVE of the gap to the balance on the routed database: sized
# to the whole gap, the raw roots' cells ended 0.2 ns late on extracted wires, and every other root was
# delayed after them (run 033: shift 4.53 ns)
set_mode scan_shift
set groups {}
foreach {name mux} {hclk u_hclk_mux ingress u_ingress.u_root_mux raw_w raw_w_copy raw_n raw_n_copy} {
    set pin [scan_input $mux]
    lappend groups [list $name $pin [sinks_below $pin]]
}
balance_groups shift $groups scan_shift_slow $::env(CTS_BALANCE_TOLERANCE) latest $::env(SHIFT_BALANCE_RESERVE)
set_mode func_w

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
