# port slacks and clock insertion of the flat routed block at one mode and corner, on its extracted wires
set mode $::env(HANDOFF_MODE)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source [file join [file dirname [info script]] handoff_report.tcl]

# insertion: the range over every sink, and the register nearest the mean, which the views carry
set out [open $::env(HANDOFF_REPORT) w]
write_port_slacks $out
puts $out [format "worst %.4f %.4f" [worst_slack -max] [worst_slack -min]]
dict for {clock sinks} [sink_arrivals] {
    set reference [mean_register $sinks]
    set entry [lsearch -inline -index 0 $sinks $reference]
    set least [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
    set most [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
    puts $out [format "insertion %s %.4f %.4f %.4f %.4f %s" $clock {*}[lrange $entry 2 3] $least $most [get_full_name $reference]]
}
close $out
