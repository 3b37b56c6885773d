# ---------------------------------------------------------------------------
# pdwc_slice_func.sdc    Slice partition, functional mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ===========================================================================
# Clock clk
# ===========================================================================

create_clock -name clk -period 833 [get_ports clk]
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

# Scan controls are static in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Every slice port is registered at the pin edge, and the top places its own
# registers just outside it, so each side of a port path gets 36% of the period.
set outside    [at_mean_arrival clk]
set in_max     300
set in_min      20
set out_max    300
set out_min      0

# Command
set command_in [get_ports {cmd_valid cmd_kind[*] cmd_key[*] cmd_disk[*] cmd_data[*]}]
set_input_delay  {*}$outside -max $in_max  $command_in
set_input_delay  {*}$outside -min $in_min  $command_in
set_output_delay {*}$outside -max $out_max [get_ports cmd_credit]
set_output_delay {*}$outside -min $out_min [get_ports cmd_credit]

# Line out
set line_out [get_ports {out_valid out_kind[*] out_key[*] out_status[*] out_p[*] out_q[*]}]
set_output_delay {*}$outside -max $out_max $line_out
set_output_delay {*}$outside -min $out_min $line_out
set_input_delay  {*}$outside -max $in_max  [get_ports out_credit]
set_input_delay  {*}$outside -min $in_min  [get_ports out_credit]

# Configuration and status
set config_in  [get_ports {cfg_*}]
set status_out [get_ports {sts_*}]
set_input_delay  {*}$outside -max $in_max  $config_in
set_input_delay  {*}$outside -min $in_min  $config_in
set_output_delay {*}$outside -max $out_max $status_out
set_output_delay {*}$outside -min $out_min $status_out

# Reset, registered by the top and again at the pin edge
set_input_delay  {*}$outside -max $in_max  [get_ports rst_n]
set_input_delay  {*}$outside -min $in_min  [get_ports rst_n]

# Scan data, timed here because the last flop of each chain also drives its
# scan output in functional mode
set_input_delay  {*}$outside -max $in_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $in_min  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {scan_out[*]}]
