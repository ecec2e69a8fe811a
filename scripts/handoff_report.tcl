# worst setup and hold slack of every signal port, and whether a clocked check or a bounded delay sets it
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {none -}
    }
    set kind [expr {[$worst is_path_delay] ? "bound" : "clocked"}]
    return [list $kind [format %.4f [get_property $worst slack]]]
}

proc write_port_slacks {channel} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $channel [format "port %s %s %s %s %s" [get_full_name $port] {*}[port_slack $port max] {*}[port_slack $port min]]
    }
}

# rising-edge arrivals by clock at register and sram clock pins, as {pin macro early late}; clock gates are no sinks
proc sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set gate 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        set macro [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] isBlock]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
            dict lappend arrivals $clock [list $pin $macro $early $late]
        }
    }
    return $arrivals
}

# the register whose arrival, midway between early and late, lies nearest the mean over the clock's registers
proc mean_register {sinks} {
    set registers [lsearch -all -inline -index 1 $sinks 0]
    set middle [lmap sink $registers {expr {([lindex $sink 2] + [lindex $sink 3]) / 2}}]
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set ranked [lmap sink $registers offset $middle {list [expr {abs($offset - $mean)}] [lindex $sink 0]}]
    return [lindex [lsort -real -index 0 $ranked] 0 1]
}
