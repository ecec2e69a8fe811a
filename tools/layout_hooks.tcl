# the layout tool's own command for a layer range on chosen nets, which OpenROAD lacks
proc route_on_layer {layer nets} {
    set_net_routing -layers $layer $nets
}
