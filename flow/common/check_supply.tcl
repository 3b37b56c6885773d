# ---------------------------------------------------------------------------
# check_supply.tcl    Supply connectivity of the placed level
# ---------------------------------------------------------------------------

# Every placed cell and macro must reach the grid before routing starts.
foreach supply {VDD VSS} {
    check_power_grid -net $supply
}
