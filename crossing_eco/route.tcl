# ============================================================================
# route.tcl : detailed route of the command crossing mend
# ============================================================================
# Reads 6_0_eco.odb of eco.tcl and routes the nets that it left with guides
# only, then places fillers and writes 6_1_fill.odb, from which the flow's
# final report and GDS steps make the sign-off database.

source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(HDMC_ECO_FROM)
load_design 6_0_eco.odb [file join .. $from 6_final.sdc]
set block [ord::get_db_block]

proc eco_fail {message} {
  puts "crossing_eco: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Clock rules
# ---------------------------------------------------------------------------
# Read back from the database, the routed clock trunks break their own
# double-spacing rule in some hundreds of places where the kit's spacing
# holds (HDMC Design Review, finding F4), and the router would rip them up.
# The rule is taken off the trunks for the route and put back after it, so
# no trunk is rerouted and the database keeps the rule. The rerouted nets
# carry the trunks' rule meanwhile, so that they keep its spacing from the
# trunks. The rules are set before pin_access, which reads the design into
# the router. The 1.1 database carries no rule, and then nothing is set.
set file [open $::env(RESULTS_DIR)/eco_rerouted.txt]
set rerouted [split [string trim [read $file]] "\n"]
close $file
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
set rules [lsort -unique [lmap pair $ruled {[lindex $pair 1] getName}]]
puts "crossing_eco: rule taken off [llength $ruled] clock nets ([join $rules])"
# The tree builder gives each trunk a rule of its own, all alike; one of them
# serves the rerouted nets.
proc rule_signature {rule} {
  set signature {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend signature [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]
    }
  }
  return $signature
}
set signatures [lsort -unique [lmap pair $ruled {rule_signature [lindex $pair 1]}]]
if {[llength $signatures] > 1} { eco_fail "the clock nets' rules differ: $signatures" }
set routed_with_rule {}
if {[llength $ruled]} {
  puts "crossing_eco: the clock nets' rules are alike (layer, width, spacing): [lindex $signatures 0]"
  set trunk_rule [lindex [lindex $ruled 0] 1]
  set ruled_nets [lmap pair $ruled {lindex $pair 0}]
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} { eco_fail "$name of eco_rerouted.txt is not in the database" }
    if {[lsearch -exact $ruled_nets $net] >= 0} { eco_fail "$name is a ruled clock net" }
    $net setNonDefaultRule $trunk_rule
    lappend routed_with_rule $net
  }
  puts "crossing_eco: rule [$trunk_rule getName] on [llength $routed_with_rule] nets for the route"
}

# ---------------------------------------------------------------------------
# Pin access
# ---------------------------------------------------------------------------
# The router stops (DRT-1231) when it rips up a routed net at a pin that has
# lost its access point beside a new cell. Such nets are routed afresh. Macro
# pins keep no preferred access point in the database and are skipped.
pin_access
set cleared {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      puts "crossing_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
      break
    }
  }
}
puts "crossing_eco: [llength $cleared] routed nets cleared for pin access"
set report [open $::env(RESULTS_DIR)/eco_cleared.txt w]
puts $report [join [lsort $cleared] "\n"]
close $report

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1

foreach net $routed_with_rule {
  $net setNonDefaultRule NULL
}
foreach pair $ruled {
  [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
}
puts "crossing_eco: rule put back on [llength $ruled] clock nets"

set unrouted {}
foreach name [concat $rerouted $cleared] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { eco_fail "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set base [file join $::env(RESULTS_DIR) .. $from]
file copy -force [file join $base 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file join $base 6_final.sdc] $::env(RESULTS_DIR)/6_final.sdc
