# ============================================================================
# outline.tcl : the block outline fixed at RTL freeze
# ============================================================================
# HDMC Specification, section 8.1. Derived once, in run s3, from the
# synthesized cells (5,372.8 um2) and macros (1,872.6 um2) of the frozen RTL at
# 47% starting utilization and height:width 3:2, rounded to the 0.054 um site
# and the 0.270 um row. Die 104.058 x 154.710 um = 16,098.8 um2.
# Read by floorplan.tcl, which draws it, and check_floorplan.tcl, which fails
# on any other outline.
array set ::hdmc_outline {
  core_margin 1.35
  core_width  101.358
  core_height 152.010
  target_utilization 47.0
}
