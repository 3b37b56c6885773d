# ---------------------------------------------------------------------------
# fastroute.tcl    Slice routing layers and global route capacity
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back on each layer.  M4 and M6 carry the lane buses in long
# straight runs across the macro columns and keep back less than the stock
# 25%, which left 1,750 tracks for the 1,900 wires that cross a column.  M6
# keeps none back: it holds no pins but the slice's own at the pin edge, and
# over the macros, where it is the only layer that crosses them, the router
# can fill each of its tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.00
