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

