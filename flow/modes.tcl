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

# test_mode and scan_en hold one value in each mode, so repair would see no edge on them and leave their wide
# nets unbuffered; they are freed while the design is repaired and held again for timing
set ::test_port_values {
    func_w     0
    func_n     0
    scan_shift 1
}

proc free_test_ports {modes} {
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
    set_mode [lindex $modes 0]
}

proc hold_test_ports {modes} {
    foreach mode $modes {
        set_mode $mode
        set_case_analysis [dict get $::test_port_values $mode] [get_ports {test_mode scan_en}]
    }
    set_mode [lindex $modes 0]
}
