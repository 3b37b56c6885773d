# ---------------------------------------------------------------------------
# pdwc_shift.sdc    Scan shift mode constraints of pdwc
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

set shift_period 10000
set apb_period   10000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period   [get_ports apb_pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging and log index macros come with a typical view only, so their
# own delays are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_2048x39}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_2048x39}]

# The slice's views hold its own derates in their setup and hold arcs only,
# which no derate here reaches.  Their clock to output arcs are written
# without derates, so the cell derates above apply to them, as flat timing
# applies them to the slices' own cells.

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan_en high, so every flop takes its scan data input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode high bypasses both reset synchronizers, so shift cannot
# disturb them.
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_pclk]

# ---------------------------------------------------------------------------
# clk: scan chains 0 to 38
# ---------------------------------------------------------------------------

set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set apb_scan_input    [get_ports {scan_in[39]}]
set apb_scan_output   [get_ports {scan_out[39]}]

set_input_delay  {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs

# ---------------------------------------------------------------------------
# apb_pclk: scan chain 39
# ---------------------------------------------------------------------------

set_input_delay  {*}$apb_clock -max 3000 $apb_scan_input
set_input_delay  {*}$apb_clock -min 0    $apb_scan_input
set_output_delay {*}$apb_clock -max 3000 $apb_scan_output
set_output_delay {*}$apb_clock -min 0    $apb_scan_output

# ---------------------------------------------------------------------------
# clk: host write beats, north edge
# ---------------------------------------------------------------------------

set host_inputs  [get_ports {host_valid host_data[*] host_meta[*]}]
set host_outputs [get_ports host_ready]

set_input_delay  {*}$core_clock -max 333 $host_inputs
set_input_delay  {*}$core_clock -min 0   $host_inputs
set_output_delay {*}$core_clock -max 333 $host_outputs
set_output_delay {*}$core_clock -min 0   $host_outputs

# ---------------------------------------------------------------------------
# clk: read return and write port, south edge
# ---------------------------------------------------------------------------

set south_inputs  [get_ports {rd_valid rd_data[*] rd_meta[*] wr_ready}]
set south_outputs [get_ports {rd_ready wr_valid wr_data[*] wr_meta[*]}]

set_input_delay  {*}$core_clock -max 375 $south_inputs
set_input_delay  {*}$core_clock -min 0   $south_inputs
set_output_delay {*}$core_clock -max 375 $south_outputs
set_output_delay {*}$core_clock -min 0   $south_outputs

# ---------------------------------------------------------------------------
# clk: core reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous, and with scan mode high it passes the bypassed
# synchronizer to every reset gate. Its arrival is bounded to one shift
# period, and hold is not checked because the input has no clock.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# apb_pclk: APB and interrupt, west edge
# ---------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# apb_presetn is asynchronous, and with scan mode high it passes both
# bypassed synchronizers. Its arrival is bounded to one shift period, and
# hold is not checked because the input has no clock.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ---------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ---------------------------------------------------------------------------

# The clocks are asynchronous, and no scan chain mixes them. The functional
# crossings that remain are synchronizers and handshake data, each bounded
# to one shift period, with hold between the clocks not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
