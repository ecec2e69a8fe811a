foreach lef $::env(EQUIV_LEFS) {
    read_lef $lef
}
read_def $::env(EQUIV_DEF)

# taps, fillers, decaps and antenna diodes carry no logic, so they are left out of the netlist
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "physical cells left out: $removed"

write_verilog $::env(EQUIV_VERILOG)
