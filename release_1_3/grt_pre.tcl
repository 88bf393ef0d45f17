# ============================================================================
# grt_pre.tcl : scan hops out of hold repair, east margin blocked
# ============================================================================

source $::env(HDMC_ROOT)/release_1_2/grt_pre.tcl

# The hand-off LEF takes its obstructions from the extent of the routed
# block. The 1.2 router took one net into the margin east of the core, and
# its ECO rerouted it with the clock trunks' rule taken off. The margin is
# blocked on every routing layer until detailed routing has ended
# (route_post.tcl), so that no later reroute is needed.
set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
set die [$block getDieArea]
set margin_blockages 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $core_right [$die yMin] [$die xMax] [$die yMax]
    incr margin_blockages
  }
}
puts "grt_pre: east margin blocked on $margin_blockages routing layers"
