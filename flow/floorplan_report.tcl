# supply nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# figures and stage def
report_design_area
write_def $::env(RESULTS_DIR)/2_floorplan.def
