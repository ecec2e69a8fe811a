# rows are cut one keep-out away from every sram, so the keep-out holds no cells and no short row is left without a tap
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y \
    -row_min_width 14
