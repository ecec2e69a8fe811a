# the sram capture flops held through global placement are free again for legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 944 "$released held cells released"

source [file join [file dirname [info script]] port_buffers.tcl]

# scan chains by location, now that every flop has its place
source [file join [file dirname [info script]] scan_stitch.tcl]
