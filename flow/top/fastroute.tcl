# ---------------------------------------------------------------------------
# fastroute.tcl    Routing layers of the top level
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M6 carries the crossing of the index column and M7 the runs north and
# south over the centre, straight wires with no cell pins to reach, so less
# of them is held back.
set_global_routing_layer_adjustment M6 $::env(TOP_UPPER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(TOP_UPPER_ADJUSTMENT)
