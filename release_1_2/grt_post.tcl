# ============================================================================
# grt_post.tcl : scan hop hold repair, then the 1.0 steps
# ============================================================================

source $::env(HDMC_ROOT)/release_1_2/scan_hold.tcl
estimate_parasitics -global_routing
global_route -start_incremental
scan_hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt

# The flow wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(HDMC_ROOT)/flow/grt_post.tcl
