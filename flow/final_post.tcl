# ============================================================================
# final_post.tcl : extracted timing at each corner
# ============================================================================

# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few picoseconds off. Each corner gets its own copy here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner {slow fast} {
  foreach check {max min} {
    puts $report [format "%-5s %-4s worst %9.2f ps   total %11.2f ps" $corner $check \
      [sta::worst_slack -$check -corner $corner] [sta::total_negative_slack -$check -corner $corner]]
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/6_final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/6_final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/6_final_hold_slow.rpt
