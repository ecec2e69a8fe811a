# a saved stage with one mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[env_var_exists_and_non_empty STAGE_DB] ? $::env(STAGE_DB) : "3_place.odb"}]
read_db $::env(RESULTS_DIR)/$stage
if {$stage ne "3_place.odb"} {
    set ::clock_tree_built 1
}
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_equals PARASITICS extract]} {
    source $::env(LAYOUT_HOOKS)
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# timing by clock
source [file join [file dirname [info script]] clock_report.tcl]
report_by_clock [file join $::env(REPORTS_DIR) [file rootname $stage]_$::env(MODE).rpt]
