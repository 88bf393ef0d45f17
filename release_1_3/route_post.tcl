# ============================================================================
# route_post.tcl : east margin opened again, supplies joined
# ============================================================================

set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
set die [$block getDieArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $core_right && [$box xMax] == [$die xMax]
      && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 975 "route_post: no margin blockage found"
}
if {[[$block getBBox] xMax] > $core_right} {
  utl::error FLW 976 "route_post: the routed block reaches [[$block getBBox] xMax], east of the core at $core_right"
}
puts "route_post: $removed margin blockages removed"

source $::env(HDMC_ROOT)/flow/supply_connect.tcl
