# ============================================================================
# grt_pre.tcl : scan hops out of the flow's hold repair
# ============================================================================

source $::env(HDMC_ROOT)/release_1_2/scan_hold.tcl
scan_hold_exclude
