# the flow's synthesis, with the inner stages kept as hints for the proof;
# the stages do not change the netlist
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
