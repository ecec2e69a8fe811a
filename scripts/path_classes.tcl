# the selected worst paths on a sign-off run's layout, with its parasitics of one corner and one mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CORNER)
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SIGNOFF_OUT)/layout/final.def

set spef [glob -nocomplain $::env(SIGNOFF_OUT)/parasitics/${corner}_*.spef]
if {[llength $spef] != 1} {
    puts stderr "path classes: expected one $corner parasitics file, found [llength $spef]"
    exit 1
}

# the spef is read before the constraints, whose port delays count from the mean clock arrival, and again after
# them, since a load set after the first read does not reach the reduced nets
read_spef [lindex $spef 0]
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef [lindex $spef 0]

proc endpoint_args {option name} {
    if {[string first / $name] < 0} {
        return [list $option [get_ports $name]]
    }
    return [list $option [get_pins $name]]
}

set selection [open $::env(SELECTION_FILE)]
set out [open $::env(REPORT_FILE) w]
while {[gets $selection line] >= 0} {
    lassign [split $line \t] check name start end
    set side [dict get {setup max hold min} $check]
    if {[string first / $start] < 0} {
        set from [endpoint_args -from $start]
    } else {
        set from [endpoint_args -through $start]
    }
    with_output_to_variable text {
        report_checks -path_delay $side {*}$from {*}[endpoint_args -to $end] -format full_clock_expanded -digits 4
    }
    puts $out "### $check $name"
    puts $out $text
}
close $out
close $selection
