# ---------------------------------------------------------------------------
# pdwc.sdc    Top constraints read by the layout flow
# ---------------------------------------------------------------------------

source constraints/pdwc_func.sdc

# Scan enable is left free in the flow, so that the shift paths between
# flops are timed next to the functional ones and get their hold repair.
# Sign-off holds it by case analysis in each mode.  It changes only at shift
# speed, so it arrives with the clock edge here, which keeps the test enables
# of the clock gates timed without a budget that no wire across the die could
# meet.  Scan mode is static in every mode and stays held.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]


# The APB registers' scan enable counts from their own clock.  The tester
# moves scan_en with the shift clock of each chain, so a change launched for
# the core chains is never captured by an apb_pclk register in the same
# cycle, and the path between the clocks through scan_en is false.
set_input_delay {*}$apb_clock -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_pclk]
set_false_path -from [get_clocks apb_pclk] -through [get_ports scan_en] -to [get_clocks clk]

# The scan ports carry shift data only, which functional sign-off leaves out.
# With scan_en free here, the flow times them as shift does (a 10 ns period
# with 3 ns at the tester), so that the chain heads and tails get the hold
# repair that shift needs and no setup repair at the core clock.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_max_delay 7000 -from [get_ports {scan_in[*]}]
set_max_delay 7000 -to [get_ports {scan_out[*]}]

# The layout tools count an input without an arrival as unconstrained, so
# the reset pins arrive at their own clock's ideal edge here, which their
# maximum delays ignore the latency of.  Sign-off bounds them by those
# maximum delays alone.
set_input_delay -clock clk      -max 0 [get_ports rst_n]
set_input_delay -clock clk      -min 0 [get_ports rst_n]
set_input_delay -clock apb_pclk -max 0 [get_ports apb_presetn]
set_input_delay -clock apb_pclk -min 0 [get_ports apb_presetn]
