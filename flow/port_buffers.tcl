# input port buffers beside their pins
# a port buffer that global placement pulls toward its loads leaves the whole wire on the port net, where
# a block model sees it only as pin capacitance; beside the pin, the wire is timed inside the block
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^input\d+$} [$inst getName]] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
utl::info FLW 947 "$moved input port buffers placed beside their pins"
