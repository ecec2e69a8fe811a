# the timing model of the block at one mode and corner, with only that corner loaded
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

set model $::env(HANDOFF_LIB)
write_timing_model -library_name wimble_cli_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER) -cell_name wimble_cli $model

source [file join [file dirname [info script]] handoff_report.tcl]

set channel [open $model]
set text [read $channel]
close $channel

# clock tree paths
# the written tables lie up to 140 ps off the session's own arrivals at the slow corner, so each clock's
# insertion is measured again at every transition of the table's index: early and late at the register nearest
# the mean arrival, to which the port budgets and the chip's tree balance
dict for {clock sinks} [sink_arrivals] {
    set reference [mean_register $sinks]
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set start [string first "pin(\"$port\") \{" $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0 || $end < 0} {
        error "the model has no pin $port"
    }
    set group [string range $text $start $end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)} $group -> template]
        || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
        error "the model has no clock tree path on $port"
    }

    set falling [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set rows {}
    foreach slew [split $index ,] {
        set_input_transition $slew [get_ports $port]
        with_output_to_variable arrival [list report_arrival -digits 5 $reference]
        if {![regexp [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $clock] $arrival -> rise_early rise_late]
            || ![regexp [format {\(%s v\) r \S+ f ([0-9.]+):([0-9.]+)} $clock] $arrival -> fall_early fall_late]} {
            error "no $clock arrival at [get_full_name $reference]"
        }
        foreach key {rise_early rise_late} {
            dict lappend rows $key [set $key]
        }
        foreach key {fall_early fall_late} {
            dict lappend rows $key [format %.5f [expr {[set $key] - $falling}]]
        }
    }
    set_input_transition 0 [get_ports $port]

    foreach {side kind} {min early max late} {
        set pattern [format {(timing_type : %s_clock_tree_path;\s*cell_rise\(%s\) \{\s*values\(")[^"]+("\);\s*\}\s*cell_fall\(%s\) \{\s*values\(")[^"]+(")} $side $template $template]
        set replacement "\\1[join [dict get $rows rise_$kind] ,]\\2[join [dict get $rows fall_$kind] ,]\\3"
        if {![regsub $pattern $group $replacement group]} {
            error "the model has no ${side}_clock_tree_path on $port"
        }
    }
    set text [string replace $text $start $end $group]
    puts [format "%s: insertion at %s, %s to %s ns early and %s to %s ns late" $clock [get_full_name $reference] \
        [lindex [dict get $rows rise_early] 0] [lindex [dict get $rows rise_early] end] \
        [lindex [dict get $rows rise_late] 0] [lindex [dict get $rows rise_late] end]]
}

set channel [open $model w]
puts -nonewline $channel $text
close $channel
