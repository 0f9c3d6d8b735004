# ---------------------------------------------------------------------------
# route_layers.tcl : signal layers and global routing capacity
# ---------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry only the
# power grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Less capacity on the crowded lower layers gives the detailed router room
# at the cell pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
