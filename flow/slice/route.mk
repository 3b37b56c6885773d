# ---------------------------------------------------------------------------
# route.mk    Slice routing and final stage
# ---------------------------------------------------------------------------

# Partitions route signals on M2 to M6
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Timing and limit ECO on the routed slice, before fill.  Routing left
# buffers on the long lane buses over the slew limit at the slow corner
# (run R12), and the flow has no other repair after it.
export POST_DETAIL_ROUTE_TCL = tools/post_route.tcl

# Slack of each corner from the extracted parasitics
export POST_FINAL_REPORT_TCL = flow/slice/final_report.tcl
