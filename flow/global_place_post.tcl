# ============================================================================
# global_place_post.tcl : after global placement, legalization and scan
# ============================================================================

# The pin-edge density limit steers global placement only. The detailed placer
# treats a partial blockage as a full one and cannot legalize the port cells
# under it, so it is made soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

source $::env(HDMC_ROOT)/flow/scan_stitch.tcl
