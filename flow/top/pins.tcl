# ---------------------------------------------------------------------------
# pins.tcl    Port sides and regions of the top level
# ---------------------------------------------------------------------------
# Sourced at the end of the floorplan step, before the slices are placed, so
# the centre is found from the core and the slice abstract.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {double([$die dx]) / $units}]
set core_left   [expr {double([$core xMin]) / $units}]
set core_right  [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

set slice_master [[ord::get_db] findMaster pdwc_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# North and south ports stay over the centre, where no slice lies below
# them, and inside the middle third of the edge that the neighbours face.
# The log index macros stand in the middle of the centre, almost as tall as
# the core, so no port lies over them: the low halves of the data buses
# enter west of them and the high halves east.
set centre_left  [expr {max($core_left + $slice_width, $die_width / 3.0)}]
set centre_right [expr {min($core_right - $slice_width, 2.0 * $die_width / 3.0)}]
set centre_mid   [expr {($core_left + $slice_width + $core_right - $slice_width) / 2.0}]
set index_width  [expr {double([[[ord::get_db] findMaster fakeram7_2048x39] getWidth]) / $units}]
set edge_margin  2.0
set index_margin 6.0

set west_half [format "%.3f-%.3f" [expr {$centre_left + $edge_margin}] [expr {$centre_mid - $index_width - $index_margin}]]
set east_half [format "%.3f-%.3f" [expr {$centre_mid + $index_width + $index_margin}] [expr {$centre_right - $edge_margin}]]

# West ports enter at the mouth of the west channel.
set channel_bottom [expr {$core_bottom + $slice_height}]
set channel_top    [expr {$core_top - $slice_height}]
set west_mouth     [format "%.3f-%.3f" [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]]

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ---------------------------------------------------------------------------
# North edge: host write beats
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names [concat host_valid host_ready [bits host_meta 64] \
                                      [lrange [bits host_data 512] 0 255]] -region top:$west_half
set_io_pin_constraint -pin_names [lrange [bits host_data 512] 256 511] -region top:$east_half

# ---------------------------------------------------------------------------
# South edge: read return, write port, clock and reset
# ---------------------------------------------------------------------------

# Handshakes, metadata and reset stay on the west with the control.
set_io_pin_constraint -pin_names [concat rd_valid rd_ready [bits rd_meta 32] \
                                      wr_valid wr_ready [bits wr_meta 64] rst_n] \
    -region bottom:$west_half

# The data buses take each quarter of their half of the edge in bit order,
# so that their wires reach the staging stacks spread over the width of
# the half, not in one bundle under the stack.
set quarters 4
foreach {half first} [list $west_half 0 $east_half 256] {
    lassign [split $half -] start end
    set step [expr {($end - $start) / $quarters}]
    for {set quarter 0} {$quarter < $quarters} {incr quarter} {
        set low  [expr {$first + $quarter * 256 / $quarters}]
        set high [expr {$low + 256 / $quarters - 1}]
        set_io_pin_constraint \
            -pin_names [concat [lrange [bits rd_data 512] $low $high] [lrange [bits wr_data 512] $low $high]] \
            -region [format "bottom:%.3f-%.3f" [expr {$start + $quarter * $step}] [expr {$start + ($quarter + 1) * $step}]]
    }
}

# The core clock enters at the middle of the south edge, where the trunks
# to the four slices start.
place_pin -pin_name clk -layer M5 -location [list $centre_mid 0.0] -force_to_die_boundary

# ---------------------------------------------------------------------------
# West edge: APB, interrupt and scan
# ---------------------------------------------------------------------------

set west_ports [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
                    [bits apb_paddr 12] [bits apb_pwdata 32] [bits apb_prdata 32] \
                    apb_pready apb_pslverr irq scan_en scan_mode \
                    [bits scan_in 40] [bits scan_out 40]]
set_io_pin_constraint -pin_names $west_ports -region left:$west_mouth
