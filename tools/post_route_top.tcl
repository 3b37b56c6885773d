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

# A net behind a constant carries no slew in the timer: with scan_mode held,
# the ECO read 223 ps at u_slice2/scan_mode where sign-off, which times the
# pin free, read 399 ps against 320 ps (run R14).  The ECO therefore runs
# with the port free, and the port is held again for the stage's slack and
# the saved constraints.  Freeing it adds only the scan-mode leg of the reset
# synchronizers' bypass, which the constraints bound like the gate's leg.
unset_case_analysis [get_ports scan_mode]
source tools/post_route.tcl
set_case_analysis 0 [get_ports scan_mode]

# Slack with the port held, which the flow's check reads as the stage's
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Pins over their slew limit with the port free, on the extracted parasitics
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_mode]
