# setup and hold in every mode on the global routes
source [file join [file dirname [info script]] modes.tcl]
load_modes
estimate_parasitics -global_routing
free_test_ports [dict keys $::mode_scenes]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
hold_test_ports [dict keys $::mode_scenes]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# timing by mode
source [file join [file dirname [info script]] clock_report.tcl]
dict for {mode scenes} $::mode_scenes {
    set_mode $mode
    report_by_clock [file join $::env(REPORTS_DIR) 5_grt_$mode.rpt] {*}$scenes
}
set_mode func_w

# the final global route, whose guides detailed routing follows
source [file join [file dirname [info script]] route_open.tcl]
