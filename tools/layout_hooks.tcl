# the layout tool's own command for a layer range on chosen nets, which OpenROAD lacks
proc route_on_layer {layer nets} {
    set_net_routing -layers $layer $nets
}

# extraction handed to the timer at once; the layout tool takes an option for it instead of a spef round trip
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
