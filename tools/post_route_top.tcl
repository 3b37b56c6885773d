# ---------------------------------------------------------------------------
# post_route_top.tcl    Routed ECO of the top, without noise buffering
# ---------------------------------------------------------------------------

# The repair buffers nets into and over the slices against switching
# neighbours, which no limit asks for.  At the top that put 10,646 buffers
# into each round, and 46 rounds did not converge; without it one round met
# setup, hold and every limit (run R13).
set_signoff_parts -noise_cures 0

# scan_mode is held by case analysis, so the limit repair passes its net by
# unless told.  After routing it reached u_slice2 at 0.337 ns of slew
# (sign-off's electrical check on run R13).
set ::post_route_design_args {-case_ports}

source tools/post_route.tcl
