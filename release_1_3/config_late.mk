# ============================================================================
# config_late.mk : ORFS settings of release 1.3 from the clock tree on
# ============================================================================

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export PRE_CTS_TCL  = $(HDMC_ROOT)/release_1_2/cts_pre.tcl
export POST_CTS_TCL = $(HDMC_ROOT)/release_1_3/cts_post.tcl

# ---------------------------------------------------------------------------
# Scan order and hold of the scan hops
# ---------------------------------------------------------------------------
export HDMC_SCAN_HOP_BOUND     = 40
export HDMC_SCAN_HOP_TOLERANCE = 10
export HDMC_SCAN_HOLD_MARGIN   = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(HDMC_ROOT)/release_1_3/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HDMC_ROOT)/release_1_2/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(HDMC_ROOT)/release_1_3/route_post.tcl
