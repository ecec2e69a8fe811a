# OpenROAD's global route of the repaired placement (route_open.tcl writes the DEF and reads the guides)
# Without -allow_congestion the route ends in an error if any gcell edge stays over the adjusted
# capacity. Nets are routed without timing weights: the repair before it and the eco stage after
# detailed routing time the wires.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(OPEN_ROUTE_DEF)
source [file join [file dirname [info script]] route_setup.tcl]
global_route -congestion_iterations 50 -congestion_report_file $::env(OPEN_ROUTE_REPORT) -verbose
write_guides $::env(OPEN_ROUTE_GUIDES)
