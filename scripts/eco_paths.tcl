# the worst setup and hold path through each output of the cells that release 1.2's eco connected (the
# spares in use and the added buffer), on a sign-off run's layout with its parasitics of one corner and
# one mode's constraints; read the same way as scripts/path_classes.tcl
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
    puts stderr "eco paths: expected one $corner parasitics file, found [llength $spef]"
    exit 1
}
read_spef [lindex $spef 0]
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef [lindex $spef 0]

# the cells: one name a line, # starts a comment
set cells {}
set list [open $::env(ECO_CELLS)]
while {[gets $list line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend cells $line
    }
}
close $list
if {[llength $cells] == 0} {
    puts stderr "eco paths: no cells in $::env(ECO_CELLS)"
    exit 1
}

set out [open $::env(REPORT_FILE).part w]
set details [open $::env(REPORT_FILE).paths w]
puts $out "# worst paths through the eco's cells: mode $::env(MODE), corner $corner, [lindex $spef 0]"
puts $out "# pin\tsetup slack (ns)\thold slack (ns)\tsetup endpoint\thold endpoint"
foreach cell $cells {
    set instance [get_cells -quiet $cell]
    if {[llength $instance] != 1} {
        puts stderr "eco paths: no cell $cell in the layout"
        exit 1
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set row [list [get_full_name $pin]]
        # a tie output is a constant and starts no path
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            puts $out [join [concat $row {constant constant - -}] \t]
            continue
        }
        set ends {}
        foreach side {max min} {
            set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
            if {[llength $paths] == 0} {
                lappend row "unconstrained"
                lappend ends "-"
                continue
            }
            set path [lindex $paths 0]
            # in the library's time unit, ns
            lappend row [format %.4f [get_property $path slack]]
            lappend ends [get_full_name [get_property $path endpoint]]
            with_output_to_variable text {
                report_checks -path_delay $side -through $pin -format full_clock_expanded -digits 4
            }
            puts $details "### [dict get {max setup min hold} $side] [get_full_name $pin]"
            puts $details $text
        }
        puts $out [join [concat $row $ends] \t]
    }
}
close $details
close $out
# written whole or not at all
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
