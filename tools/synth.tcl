# settings come from tools/flow.mk

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "synth.tcl: $name is not set"
        exit 2
    }
    return $::env($name)
}

set_thread_count [need SYNTH_THREADS]

# libraries
read_liberty -dont_use {*probe* *lpflow* *__sdf* *__sedf*} [need SYNTH_SLOW_LIB]
foreach lib [need SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
read_lef [need SYNTH_TECH_LEF]
read_lef [need SYNTH_CELL_LEF]
foreach lef [need SYNTH_MACRO_LEFS] {
    read_lef $lef
}

# registers stay as written, so that the register check and the scan swap see them all
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top [need SYNTH_TOP] -parameter PAIRS=[need SYNTH_PAIRS] {*}[need SYNTH_RTL]
link_design

# the hand-placed clock gates stay, including those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*lclkp*"]

read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

synthesize -effort medium
report_results
report_cell_usage > [need SYNTH_STAT]
write_netlist [need SYNTH_NETLIST]
