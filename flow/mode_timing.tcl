# placed design with the mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing by clock
source [file join [file dirname [info script]] clock_report.tcl]
report_by_clock [file join $::env(REPORTS_DIR) 3_place_$::env(MODE).rpt]
