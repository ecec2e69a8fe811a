set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 921 "no net on port $name"
    }
    return [$bterm getNet]
}

# raw roots: the glitch-free mux's own flops are clocked straight from the raw scan muxes and stay out of the chains
set raw_roots {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ingress[./]u_raw_[wn]_mux[./]u_nand_out$} [$inst getName]]} {
        lappend raw_roots [[$inst findITerm Y] getNet]
    }
}
if {[llength $raw_roots] != 2} {
    utl::error FLW 922 "found [llength $raw_roots] raw clock roots, expected two"
}

# clock nets of the raw roots, through any buffers that synthesis put on them
set raw_nets {}
set pending $raw_roots
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend raw_nets $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# every other flop becomes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp and so on)
set scan_enable [port_net scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    if {[$clock getNet] in $raw_nets} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster ${library}s${cell}]
    if {$twin eq "NULL"} {
        utl::error FLW 923 "no scan twin for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }

    # until the chains are stitched each flop shifts its own output back in
    [$scan_flop findITerm SCE] connect $scan_enable
    set output [$scan_flop findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$scan_flop findITerm Q_N]
    }
    [$scan_flop findITerm SCD] connect [$output getNet]
    incr swapped
}

utl::info FLW 924 "scan flops: $swapped swapped, [llength $kept] raw-root flops kept plain"
foreach name $kept {
    utl::info FLW 925 "kept plain: $name"
}
