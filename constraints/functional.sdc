# clocks
create_clock -name hclk -period 10.000 [get_ports hclk]
create_clock -name clk_w -period 16.276 [get_ports clk_w]
create_clock -name clk_n -period 21.701 [get_ports clk_n]

set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -setup 0.50 [get_clocks clk_w]
set_clock_uncertainty -setup 0.65 [get_clocks clk_n]
set_clock_uncertainty -hold 0.05 [get_clocks {hclk clk_w clk_n}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# functional modes run with every scan mux on its functional clock and the scan enables low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# hclk interfaces, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set hclk_outside [at_mean_arrival hclk]

set_input_delay -max 5.5 {*}$hclk_outside [concat $ahb_inputs [get_ports ahb_hresetn]]
set_input_delay -min 0.0 {*}$hclk_outside [concat $ahb_inputs [get_ports ahb_hresetn]]
set_output_delay -max 5.0 {*}$hclk_outside $ahb_outputs
set_output_delay -min 0.0 {*}$hclk_outside $ahb_outputs

set_input_delay -max 4.0 {*}$hclk_outside $ssb_inputs
set_input_delay -min 0.0 {*}$hclk_outside $ssb_inputs
set_output_delay -max 4.0 {*}$hclk_outside $ssb_outputs
set_output_delay -min 0.0 {*}$hclk_outside $ssb_outputs

set_input_delay -max 4.5 {*}$hclk_outside $report_inputs
set_input_delay -min 0.0 {*}$hclk_outside $report_inputs
set_output_delay -max 4.5 {*}$hclk_outside $report_outputs
set_output_delay -min 0.0 {*}$hclk_outside $report_outputs

# ingress, from the front end's clock edge at the pin
set_input_delay -max $ingress_valid_ns -clock $ingress_clock $ingress_inputs
set_input_delay -min 1.0 -clock $ingress_clock $ingress_inputs

# front-end reset
# fe_rst_n is asynchronous and reaches only the reset synchronizers of the ingress clocks,
# so its wire is bounded and its hold is not checked
set_max_delay 5.0 -ignore_clock_latency -from [get_ports fe_rst_n]
set_false_path -hold -from [get_ports fe_rst_n]

# clock crossings
# fifo gray pointers, phase and token handshakes, fifo words and mux enables cross between hclk and the ingress clocks
# only through synchronizers or words held behind them, so each path is bounded to one hclk period and hold is not checked
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {clk_w clk_n}] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_w clk_n}]
set_false_path -hold -from [get_clocks {clk_w clk_n}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_w clk_n}]

# the gate enables of the glitch-free mux interlock through a synchronizer in the other raw clock,
# so these paths are bounded to one clk_w period and hold is not checked
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_n]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_w]
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_w]

# scan ports
# scan data is neither shifted in nor observed in functional modes, so the scan ports are only bounded and their hold
# is not checked; a false path would leave the chains that cross into the ingress clock unbounded.
# the input delay gives the chain inputs an arrival, and an output delay would tie ingress chains to hclk.
# the ports meet logic only once the layout flow has stitched the chains
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]
if {[llength $scan_loads]} {
  set_input_delay 0.0 -clock hclk $scan_inputs
  set_max_delay 10.0 -ignore_clock_latency -from $scan_inputs
  set_max_delay 10.0 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}
