# ---------------------------------------------------------------------------
# pdwc_func.sdc    Functional mode constraints of pdwc
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

set core_period 833
set apb_period  10000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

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

# Scan controls are held low in functional operation, so the scan data
# pins of every flop are deselected.
set_case_analysis 0 [get_ports scan_en]
# Scan mode low keeps both reset synchronizers in the path of their resets.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_pclk]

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

# rst_n is asynchronous and reaches only the first stages of the reset
# synchronizers of both domains. Its arrival is bounded to one core period,
# and hold is not checked because the input has no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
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

# apb_presetn is asynchronous and reaches only the first stages of the two
# APB-domain reset synchronizers. Its arrival is bounded to one core period,
# and hold is not checked because the input has no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ---------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ---------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchronizer or data held
# by the four-phase request and acknowledge, so each path is bounded to one
# core period, which is less than the two synchronizer stages that the data
# waits for, and hold between the clocks is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

# Chain 39 shifts on apb_pclk, so its ports count from that clock
set_input_delay  {*}$core_clock -max 333  $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 333  $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs
set_input_delay  {*}$apb_clock  -max 5000 [get_ports {scan_in[39]}]
set_input_delay  {*}$apb_clock  -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$apb_clock  -max 5000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[39]}]

# With scan_en held low, scan_in reaches only deselected scan data pins and
# scan_out carries no information, so neither has a functional path. The
# mode shift times both.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
