# the final global route of the repaired placement, by OpenROAD's global router
#
# The flow's router ends its rip-up rounds once no gcell edge is short of real tracks, and so leaves
# single edges over the capacity that the layer adjustments hold back for detailed routing (7 on run
# 025, 1 to 10 on every placement tried). OpenROAD's global router goes on until no edge is over that
# capacity. The repaired and antenna-repaired placement is written as DEF, routed globally there with
# the same adjustments and layers (route_setup.tcl), and its guides replace the flow's; detailed
# routing follows them. That route stops with an error when any edge stays over the capacity.
set open_def [file join $::env(RESULTS_DIR) 5_1_open.def]
set open_guides [file join $::env(RESULTS_DIR) 5_1_open.guide]
set open_report [file join $::env(REPORTS_DIR) congestion_open.rpt]
set open_log [file join $::env(LOG_DIR) 5_1_open.log]
file delete -force $open_def $open_guides $open_report $open_log
write_def $open_def
set ::env(OPEN_ROUTE_DEF) $open_def
set ::env(OPEN_ROUTE_GUIDES) $open_guides
set ::env(OPEN_ROUTE_REPORT) $open_report
set open_script [file join [file dirname [info script]] global_route_open.tcl]
if {[catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $open_script >$open_log 2>@1} message]} {
    error "open global route failed, see $open_log: $message"
}
# the last congestion table of that route must end with a total overflow of zero
set log_file [open $open_log]
set log_text [read $log_file]
close $log_file
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$} $log_text]
if {![llength $totals]} {
    error "open global route: no congestion table in $open_log"
}
lassign [lrange $totals end-2 end] overflow_h overflow_v overflow_total
if {$overflow_h != 0 || $overflow_v != 0 || $overflow_total != 0} {
    error "open global route: overflow $overflow_h / $overflow_v / $overflow_total in $open_log"
}
if {![file exists $open_guides] || [file size $open_guides] == 0} {
    error "open global route: no guides in $open_guides"
}
puts "open global route: total overflow 0, guides $open_guides"
read_guides $open_guides
