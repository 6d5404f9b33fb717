# Before global routing: layers and their capacity

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Signals on met1 to met4, clocks on met3 and met4. met5 carries power only.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on each layer, set here rather than at the floorplan
# because the placer reads it too and would inflate cells for it.
set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTE_ADJUST_MET4)
