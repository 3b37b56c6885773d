# ---------------------------------------------------------------------------
# pdwc.sdc    Top constraints read by the layout flow
# ---------------------------------------------------------------------------

source constraints/pdwc_func.sdc

# Scan enable and scan mode are left free in the flow, so that the shift
# paths between flops are timed next to the functional ones and get their
# hold repair.  Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Freed, they take the north edge's budget, so that the test enables of the
# clock gates behind them are timed endpoints.
set_input_delay {*}$core_clock -max 333 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0   [get_ports {scan_en scan_mode}]
