# ---------------------------------------------------------------------------
# cts.mk    Slice clock tree and repair after it
# ---------------------------------------------------------------------------

export PRE_CTS_TCL            = flow/common/pre_cts.tcl
export POST_CTS_TCL           = flow/slice/post_cts.tcl

# Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {$(CTS_BUF_LIST)}

# Margins in ps.  Hold inside the slice reads a few ps worse in flat timing.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10
