# stand-alone constraints of one mode at one corner, with the port budgets that count from the mean
# clock arrival written out as numbers measured on the routed layout
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# early and late arrival of a clock's rising edge at a pin, which is a fall behind an inverting stage
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock] $text -> rise_early rise_late fall_early fall_late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    if {[string is double -strict $rise_early]} {
        return [list $rise_early $rise_late]
    }
    return [list $fall_early $fall_late]
}

# the clock network from a register's clock pin back to the clock's source
proc clock_path {pin} {
    set path [list $pin]
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $path
        }
        lappend path [lindex $driver 0]
        set pin ""
        foreach input [get_pins -of_objects [[lindex $driver 0] instance] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                set pin $input
            }
        }
        if {$pin eq ""} {
            return $path
        }
        lappend path $pin
    }
}

# the last pin that two registers' clock paths share, where the timer takes back their early and late spread
proc shared_pin {first second} {
    set shared ""
    foreach a [lreverse [clock_path $first]] b [lreverse [clock_path $second]] {
        if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
            break
        }
        set shared $a
    }
    return $shared
}

# the constraint files, with their own sources read in line
proc inline {file} {
    set text ""
    set channel [open $file]
    foreach line [split [string trimright [read $channel] \n] \n] {
        if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
            append text [inline $inner]
        } else {
            append text $line\n
        }
    }
    close $channel
    return $text
}

set text [inline constraints/$mode.sdc]

# the helper that sets the reference pins belongs to the sign-off installation, so it goes
set text [regsub -line {^source /opt/signoff/\S+\n} $text ""]

# the layout has its tree, so the clocks are propagated unconditionally
set text [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock [^\n]*)\n\}} $text {\1}]

# budgets from the mean arrival become numbers
set measured {}
foreach {match name clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set reference [lindex [at_mean_arrival $clock] end]
    lassign [rising_arrival $reference $clock] early late
    set lines {}
    foreach line [split $text \n] {
        if {[regexp [format {^(set_(?:input|output)_delay) -(max|min) ([0-9.]+) \{\*\}\$%s (.*)$} $name] $line -> command side budget ports]} {
            if {$command eq "set_input_delay"} {
                set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
            } else {
                # an output's register and the mean register share part of the tree, which is never early and
                # late at once; the least such credit over the group is given back to its budget
                set credit ""
                foreach port [uplevel #0 [list subst $ports]] {
                    set start [get_property [lindex [find_timing_paths -to $port -path_delay $side] 0] startpoint]
                    lassign [rising_arrival [shared_pin $start $reference] $clock] shared_early shared_late
                    set spread [expr {$shared_late - $shared_early}]
                    if {$credit eq "" || $spread < $credit} {
                        set credit $spread
                    }
                }
                set delay [expr {$side eq "max" ? $budget - $early - $credit : $budget - $late + $credit}]
                dict lappend measured $clock [format "%s %s credit %.3f" [string trimleft $ports {$}] $side $credit]
            }
            set line [format "%s -%s %.3f -clock %s %s" $command $side $delay $clock $ports]
        } elseif {$line eq $match} {
            set line [join [list \
                [format "# the register nearest the mean %s arrival (%s) is reached at %.3f ns early and %.3f ns late" \
                    $clock [get_full_name $reference] $early $late] \
                "# at $corner. Inputs add that arrival to their budget and outputs take it off. An output also gets back the" \
                "# spread of the tree that its registers share with that register, which the timer credits as well"] \n]
        }
        lappend lines $line
    }
    set text [join $lines \n]
    dict lappend measured $clock [format "reference %s early %.3f late %.3f" [get_full_name $reference] $early $late]
}
if {[regexp {at_mean_arrival|/opt/} $text]} {
    error "constraints of $mode still refer to the sign-off helper"
}

set header "# generated by make handoff-timing (scripts/handoff_constraints.tcl) from constraints/$mode.sdc"
if {[dict size $measured]} {
    append header " on the routed layout at $corner"
}
set channel [open $::env(HANDOFF_SDC) w]
puts $channel $header\n
puts -nonewline $channel $text
close $channel

# the views are written without the board driver on the clock ports, which would enter every arc
set model_text [regsub -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]}]
if {$model_text eq $text} {
    error "no set_driving_cell on all inputs in the constraints of $mode"
}
set channel [open $::env(HANDOFF_MODEL_SDC) w]
puts $channel $header\n
puts -nonewline $channel $model_text
close $channel

dict for {clock items} $measured {
    foreach item $items {
        puts "$mode $corner $clock: $item"
    }
}
