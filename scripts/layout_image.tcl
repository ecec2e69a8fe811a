set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob build/views/*.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# drawn at 2 um a pixel, the coarsest at which the cells still show; the grid would cover them
save_image -resolution 2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
