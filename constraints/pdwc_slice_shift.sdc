# ---------------------------------------------------------------------------
# pdwc_slice_shift.sdc    Slice partition, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ===========================================================================
# Clock clk
# ===========================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their delays get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_*}]

# ===========================================================================
# Mode
# ===========================================================================

# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set port_load 6.0
set_load $port_load [all_outputs]

# The top's registers take the slice outputs with a sharp edge
set_max_transition 150 [all_outputs]

# Abstract views are written with ideal drivers, or the top counts the driving
# cell into every arc of the view a second time.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ===========================================================================
# Port budgets against the mean clock arrival
# ===========================================================================

set outside    [at_mean_arrival clk]
set in_max    3600
set in_min      20
set out_max   3600
set out_min      0

# Scan chains
set_input_delay  {*}$outside -max $in_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $in_min  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {scan_out[*]}]

# Functional ports keep a budget, since paths that do not pass a scan
# multiplexer stay timed while the chains shift
set data_in [get_ports {cmd_valid cmd_kind[*] cmd_key[*] cmd_disk[*] cmd_data[*] out_credit cfg_* rst_n}]
set_input_delay  {*}$outside -max $in_max  $data_in
set_input_delay  {*}$outside -min $in_min  $data_in
set data_out [get_ports {cmd_credit out_valid out_kind[*] out_key[*] out_status[*] out_p[*] out_q[*] sts_*}]
set_output_delay {*}$outside -max $out_max $data_out
set_output_delay {*}$outside -min $out_min $data_out
