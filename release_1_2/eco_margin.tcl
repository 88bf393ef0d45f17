# ============================================================================
# eco_margin.tcl : signal wires kept inside the core's east edge
# ============================================================================

# Runs after flow/eco.tcl in the same variant. The hand-off LEF takes its
# obstructions from the extent of the routed block, and in 1.0 no wire
# crossed the core's east edge. The 1.2 router took one net into the 1.35 um
# margin beyond it (run e5), which widened every obstruction of the LEF by
# 0.059 um. Such nets are routed again with the margin blocked, and the
# blockage is then removed. No pin stands on the east edge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
set die [$block getDieArea]

# nets with a wire point east of the core, from the routed DEF
set def_file $::env(RESULTS_DIR)/eco_margin.def
write_def $def_file
set handle [open $def_file]
set in_nets 0
set net_name ""
set outside {}
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^ *- (\S+)} $line -> name]} {
    set net_name $name
  }
  foreach {point x} [regexp -all -inline {\( (\d+) [\d*]+ \)} $line] {
    if {$x > $core_right && [lsearch -exact $outside $net_name] < 0} {
      lappend outside $net_name
    }
  }
}
close $handle
file delete $def_file
if {!$in_nets} {
  puts "eco_margin: FAIL no NETS section in the written DEF"
  exit 1
}
puts "eco_margin: [llength $outside] nets with wires east of the core: [join $outside]"

if {[llength $outside]} {
  set blockages {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend blockages [odb::dbObstruction_create $block $layer $core_right [$die yMin] [$die xMax] [$die yMax]]
    }
  }

  # Read back from the database, the routed clock trunks break their own
  # double-spacing rule against the rails, and the router would rip them up
  # for it (483 violations after its first pass in run g5), so the rule is
  # taken off, as in the 1.1 ECO.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  pin_access
  global_route -start_incremental
  foreach name $outside {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      puts "eco_margin: FAIL no net $name in the database"
      exit 1
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_margin_drc.rpt -droute_end_iter 64 -verbose 1

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {[[$block getBBox] xMax] > $core_right} {
    puts "eco_margin: FAIL the routed block still reaches [[$block getBBox] xMax] against the core's $core_right"
    exit 1
  }
  global_connect
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
