# ---------------------------------------------------------------------------
# route.mk    Slice routing and final stage
# ---------------------------------------------------------------------------

# Partitions route signals on M2 to M6
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Slack of each corner from the extracted parasitics
export POST_FINAL_REPORT_TCL = flow/slice/final_report.tcl
