# ---------------------------------------------------------------------------
# post_cts.tcl    Slice scan order and repair after the tree
# ---------------------------------------------------------------------------

# The scan chains are put in the order of the tree's leaves before hold
# repair, so that few scan hops cross between clock nets.
source flow/common/scan_order.tcl
source flow/common/post_cts.tcl
