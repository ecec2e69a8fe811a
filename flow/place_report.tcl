# stage def
write_def $::env(RESULTS_DIR)/3_place.def

# timing by clock
source [file join [file dirname [info script]] clock_report.tcl]
report_by_clock [file join $::env(REPORTS_DIR) 3_place_func_w.rpt]
