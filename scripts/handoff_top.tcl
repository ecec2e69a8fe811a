# a top that holds the block as one cell of its timing model, under the block's port budgets
set work $::env(HANDOFF_WORK)
file mkdir $work

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_liberty $::env(HANDOFF_MODEL)

# ports of the model, buses by their widest bit
set channel [open $::env(HANDOFF_MODEL)]
set model [read $channel]
close $channel
set ports {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $model] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $ports $base] ? max([lindex [dict get $ports $base] 1], $bit + 1) : $bit + 1}]
        dict set ports $base [list $direction $width]
    } else {
        dict set ports $name [list $direction 0]
    }
}

set declarations {}
set connections {}
dict for {name port} $ports {
    lassign $port direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
}
set netlist [file join $work top.v]
set channel [open $netlist w]
puts $channel "module wimble_cli_top (\n[join $declarations ,\n]\n);"
puts $channel "  wimble_cli u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design wimble_cli_top

# the model's arcs from the clock are written without the derates, so the top keeps the design-wide ones; the
# derates on the sram cells and the case analysis on inner pins are already in the model
set channel [open $::env(HANDOFF_SDC)]
set lines {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate .*get_lib_cells|^set_case_analysis .*get_pins} $line]} continue
    lappend lines $line
}
close $channel
set constraints [file join $work top.sdc]
set channel [open $constraints w]
puts $channel [join $lines \n]
close $channel
read_sdc $constraints

source [file join [file dirname [info script]] handoff_report.tcl]

# a table of the model with one index, read at a transition
proc lookup {model template values slew} {
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $model -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# insertion of each clock from the top's port to the block's registers: the arrival at the block's pin and the
# model's clock tree path at the pin's transition
set insertion {}
foreach clock [all_clocks] {
    set name [get_full_name [lindex [get_property $clock sources] 0]]
    set pin [get_pins u_block/$name]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    regexp [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} [get_name $clock]] $text -> early late
    regexp [format {pin\("%s"\) \{(.*?)\n    \}} $name] $model -> group
    set row [list [get_name $clock]]
    foreach {side arrival} [list min $early max $late] {
        if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $side] $group -> template values]} {
            error "the model has no ${side}_clock_tree_path on $name"
        }
        set tree [lookup $model $template $values [get_property $pin slew_${side}_rise]]
        lappend row [format %.4f [expr {$arrival + $tree}]]
    }
    lappend insertion $row
}

set out [open $::env(HANDOFF_REPORT) w]
write_port_slacks $out
foreach row $insertion {
    puts $out "insertion [join $row]"
}
close $out
