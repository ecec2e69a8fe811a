# the three sign-off modes as timing scenes of one session, func_w on the flow's own slow and fast scenes
proc load_modes {} {
    set ::clock_tree_built 1
    set_mode func_w
    read_sdc constraints/func_w.sdc
    foreach mode {func_n scan_shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
        read_sdc -mode $mode constraints/$mode.sdc
    }
    set_mode func_w
}

set ::mode_scenes {
    func_w     {slow fast}
    func_n     {func_n_slow func_n_fast}
    scan_shift {scan_shift_slow scan_shift_fast}
}
