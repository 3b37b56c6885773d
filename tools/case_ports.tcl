# ---------------------------------------------------------------------------
# case_ports.tcl    Buffers for ports held by case analysis
# ---------------------------------------------------------------------------

# The stage's repair leaves the nets of ports under case analysis unbuffered.
# scan_mode is held at 0 in the layout's constraints and reaches the four
# slices and the reset logic straight from its pin: its slew was 3.9 ns at
# the slices (sign-off's electrical check on run R13).
repair_design -case_ports
