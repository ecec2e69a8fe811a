# the region of release 1.2's eco: its spare groups, the added buffer and the nets that it routed again,
# highlighted on the eco layout with every other net hidden; made in the layout viewer, which selects only
# with its window (offscreen)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob build/views/*.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set cells {}
set list [open $::env(ECO_CELLS)]
while {[gets $list line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend cells $line
    }
}
close $list

set block [ord::get_db_block]
foreach cell $cells {
    set instance [$block findInst $cell]
    if {$instance eq "NULL"} {
        puts stderr "eco image: no cell $cell in the layout"
        exit 1
    }
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            select -type Net -name [$net getName] -highlight 0
        }
    }
}
select -type Inst -name [join $cells |] -highlight 1

# the box of the groups 1_3, 2_4 and 2_5, the buffer and the drop path's inverter below group 1_3, in um
save_image -area {880 260 1500 700} -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(LAYOUT_PNG)
