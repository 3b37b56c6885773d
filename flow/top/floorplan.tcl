# ---------------------------------------------------------------------------
# floorplan.tcl    Slice, macro and blockage placement of the top
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $units}]
set core_right  [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

set channel_limit [expr {$::env(TOP_CHANNEL_UM)}]
set keepout       [expr {$::env(TOP_KEEPOUT_UM)}]

# Instances are found by master and by the name of their wrapper, so the
# script follows the netlist's hierarchy separator.
proc find_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set units  [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# A mirrored slice whose pins cannot all meet the top's tracks is placed
# exactly where asked, with a warning, so that the floorplan can still be
# judged; its off-track pins are then left to the router.
proc place {inst x y orientation} {
    if {[catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation} message]} {
        utl::warn FLW 941 "[$inst getName] $orientation: $message; placed exactly"
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    }
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Slices in the corners, pin edges facing the centre
# ---------------------------------------------------------------------------

set slice0 [find_instance pdwc_slice u_slice0]
set slice1 [find_instance pdwc_slice u_slice1]
set slice2 [find_instance pdwc_slice u_slice2]
set slice3 [find_instance pdwc_slice u_slice3]
lassign [size_of $slice0] slice_width slice_height

set slice_east  [expr {$core_right - $slice_width}]
set slice_north [expr {$core_top - $slice_height}]

place $slice0 $core_left  $slice_north R0
place $slice1 $core_left  $core_bottom MX
place $slice2 $slice_east $slice_north MY
place $slice3 $slice_east $core_bottom R180

set channel [expr {$slice_north - $core_bottom - $slice_height}]
if {$channel > $channel_limit + 0.001 || $channel < 0} {
    error "floorplan: channel of $channel um between the north and south slices (at most $channel_limit)"
}

# ---------------------------------------------------------------------------
# Centre macros
# ---------------------------------------------------------------------------

set centre_left  [expr {$core_left + $slice_width}]
set centre_right $slice_east
set centre_mid   [expr {($centre_left + $centre_right) / 2.0}]
set core_mid     [expr {($core_bottom + $core_top) / 2.0}]

# Log index back to back on the centre line, pins facing west and east
set index0 [find_instance fakeram7_2048x39 *u_index0*]
set index1 [find_instance fakeram7_2048x39 *u_index1*]
lassign [size_of $index0] index_width index_height
set index_bottom [expr {$core_mid - $index_height / 2.0}]

place $index0 [expr {$centre_mid - $index_width}] $index_bottom R0
place $index1 $centre_mid $index_bottom MY

# Staging stacks stand beside the index macros, a channel for the index
# pins apart, and face outward into the region in front of the slice pin
# edges, which keeps at least the keep-out free of macros.  The low halves
# of P and Q go west, the high halves east.
set stage_p_lo [find_instance fakeram7_64x256 *u_stage_p_lo*]
set stage_q_lo [find_instance fakeram7_64x256 *u_stage_q_lo*]
set stage_p_hi [find_instance fakeram7_64x256 *u_stage_p_hi*]
set stage_q_hi [find_instance fakeram7_64x256 *u_stage_q_hi*]
lassign [size_of $stage_p_lo] stage_width stage_height
set index_channel [expr {$::env(TOP_INDEX_CHANNEL_UM)}]

set stage_west [expr {$centre_mid - $index_width - $index_channel - $stage_width}]
set stage_east [expr {$centre_mid + $index_width + $index_channel}]
if {$stage_west < $centre_left + $keepout || $stage_east + $stage_width > $centre_right - $keepout} {
    error "floorplan: centre too narrow for the staging stacks and the $keepout um keep-outs"
}

# A gap parts the P stack from the Q stack below it.  The SRAM's lowest pin
# (rd_out[0]) lies 48 nm above its bottom edge, and on an abutting stack its
# wire broke M4 spacing to the neighbour's obstruction (router violations at
# y = 89.1 um in the CI layouts of 6cc89af and 503d434).
set stage_gap [expr {$::env(TOP_STAGE_GAP_UM)}]
set stage_p_bottom [expr {$core_mid + $stage_gap / 2.0}]
set stage_q_bottom [expr {$core_mid - $stage_gap / 2.0 - $stage_height}]

place $stage_p_lo $stage_west $stage_p_bottom R0
place $stage_q_lo $stage_west $stage_q_bottom R0
place $stage_p_hi $stage_east $stage_p_bottom MY
place $stage_q_hi $stage_east $stage_q_bottom MY

utl::info FLW 942 [format "Slices %.3f x %.3f um, channels %.2f um, centre %.2f um, %.2f um free of macros in front of each pin edge" \
                      $slice_width $slice_height $channel [expr {$centre_right - $centre_left}] [expr {$stage_west - $centre_left}]]

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# The channels carry the grid, APB and scan. Soft blockages keep logic out
# of them during global placement, and let repair put buffers there.
foreach x [list $core_left $slice_east] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x * $units)}] [expr {round(($core_bottom + $slice_height) * $units)}] \
        [expr {round(($x + $slice_width) * $units)}] [expr {round($slice_north * $units)}]]
    $blockage setSoft
}

# ---------------------------------------------------------------------------
# Bands beside the index column
# ---------------------------------------------------------------------------

# The wires that cross the column change to M6 and shift to a free M6 track
# beside it.  A band free of logic outside each halo leaves them the tracks
# and vias for that, which the gcells at the column edges lacked.  The
# bands are soft, because the rows' end caps and taps lie in them.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set band [expr {$::env(TOP_INDEX_BAND_UM)}]
set halo_left  [expr {$centre_mid - $index_width - $halo}]
set halo_right [expr {$centre_mid + $index_width + $halo}]
foreach {left right} [list [expr {$halo_left - $band}] $halo_left $halo_right [expr {$halo_right + $band}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $units)}] [$core yMin] \
        [expr {round($right * $units)}] [$core yMax]]
    $blockage setSoft
}
