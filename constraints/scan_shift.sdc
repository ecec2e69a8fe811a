# clock
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.00 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# shift runs every root on scan_clk through its scan mux and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds both resets released while it shifts, and test_mode takes them past the synchronizers
set_case_analysis 1 [get_ports ahb_hresetn]
set_case_analysis 1 [get_ports fe_rst_n]

source constraints/common.sdc

# scan chains, from the scan clock edge at the pin
set_input_delay -max 16.0 -clock scan_clk $scan_inputs
set_input_delay -min 0.0 -clock scan_clk $scan_inputs
set_output_delay -max 16.0 -clock scan_clk $scan_outputs
set_output_delay -min 0.0 -clock scan_clk $scan_outputs

# functional ports
set functional_inputs [concat $ingress_inputs $ahb_inputs $ssb_inputs $report_inputs]
set functional_outputs [concat $ahb_outputs $ssb_outputs $report_outputs]

set_input_delay -max 16.0 -clock scan_clk $functional_inputs
set_input_delay -min 0.0 -clock scan_clk $functional_inputs
set_output_delay -max 16.0 -clock scan_clk $functional_outputs
set_output_delay -min 0.0 -clock scan_clk $functional_outputs

# while scan_en selects the scan data no register captures a functional input and no functional output is observed,
# so these paths are only bounded to one scan_clk period and their hold is not checked
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
