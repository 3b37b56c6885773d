# ---------------------------------------------------------------------------
# guides_release.tcl    Side regions taken off after global placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

foreach name {side_west side_east} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        continue
    }
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    utl::info FLW 973 "Region $name taken off"
}
