# ---------------------------------------------------------------------------
# final_report.tcl    Routed slack of each corner
# ---------------------------------------------------------------------------

# The stock report reads the extracted parasitics once, which left hold at
# the fast corner a few ps away from sign-off.  They are read again for each
# corner, and setup is reported at the slow corner, hold at both.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ===========================================================================
# Setup at the slow corner
# ===========================================================================

report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew capacitance fanout}
report_tns -max -digits 1

# ===========================================================================
# Hold at both corners
# ===========================================================================

report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay min -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -group_path_count 1
report_tns -min -digits 1
