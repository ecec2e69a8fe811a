# port groups
set ingress_inputs [get_ports {ing_valid ing_sym_start ing_data[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set ssb_inputs [get_ports {ssb_valid ssb_frame[*] ssb_slot[*] ssb_symbol[*]}]
set ssb_outputs [get_ports ssb_ready]
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# board
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram macros have a typical view only, so their own delays take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# transition limit
# the timer takes transition limits only on the design, ports and clocks, so the sram address and mask pins,
# whose own 0.04 ns limit no cell meets at the slow corner, are held to this one
set_max_transition 1.0 [current_design]
