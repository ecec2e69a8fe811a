# routing resources
# met1 and met2 are taken down hardest, since cell pins and the rails crowd them; met3 and met4 keep
# most of their tracks for the long ingress and sram buses
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
