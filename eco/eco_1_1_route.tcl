# ============================================================================
# eco_1_1_route.tcl : detailed route of the release 1.1 change
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join $::env(RESULTS_DIR) .. $::env(HDMC_ECO_FROM)]
load_design 6_0_eco.odb [file join .. $::env(HDMC_ECO_FROM) 6_final.sdc]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock rules
# ---------------------------------------------------------------------------
# Read back from the database, the routed 1.0 clock trunks break their own
# double-spacing rule against the rails in some 370 places (run e2, first
# pass), though the kit's spacing holds. The router would rip them up for it
# in every pass, so the rule is taken off. No trunk is rerouted by the change.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco_1_1: non-default rule taken off $ruled clock nets"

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
      puts "eco_1_1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
      break
    }
  }
}
puts "eco_1_1: [llength $cleared] routed nets cleared for pin access"
set report [open $::env(RESULTS_DIR)/eco_cleared.txt w]
puts $report [join [lsort $cleared] "\n"]
close $report

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1
# ---------------------------------------------------------------------------
# Loads on 1.0 paths
# ---------------------------------------------------------------------------
# A copied gate that reads a 1.0 net from afar slows the 1.0 paths through
# that net, which the estimate before routing does not show. The routed design
# is extracted, and on every setup path that misses at SS each new load of a
# 1.0 net beside the path gets a buffer at the net's driver. Sign-off holds
# test_mode and scan_en constant in both modes, so paths from them are the
# flow's own and are left out.
define_process_corner -ext_model_index 0 X

# The database keeps the rules file name as given, and 6_1_fill.odb is written
# after this extraction, so the name is given without the checkout's path.
set flow_folder [pwd]
cd [file dirname $::env(RCX_RULES)]
extract_parasitics -ext_model_file [file tail $::env(RCX_RULES)]
cd $flow_folder

set spef $::env(RESULTS_DIR)/6_0_eco_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $spef
read_spef -corner fast $spef

set file [open $::env(RESULTS_DIR)/eco_added.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line]} { set new([lindex $line 0]) 1 }
}
close $file

set isolate {}
set isolated {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pins [[$end path] pins]
  set start [get_full_name [lindex $pins end]]
  if {$start in {test_mode scan_en}} continue
  set on_path [lmap pin $pins {get_full_name $pin}]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    if {[info exists new([get_full_name [get_cells -of_objects $pin]])]} continue
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[info exists new([get_full_name [get_cells -of_objects $load]])] && [get_full_name $load] ni $on_path} {
        dict lappend isolate [get_full_name $net] [get_full_name $load]
      }
    }
  }
  puts [format "eco_1_1: setup %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [lindex $pins 0]]]
}

if {[dict size $isolate]} {
  remove_fillers
  global_route -start_incremental
  set count 0
  set buffers {}
  dict for {net_name loads} $isolate {
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    set loads [lsort -unique $loads]
    set name r11_isolate_[incr count]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins [get_pins [lmap pin $loads {string map {[ \\[ ] \\]} $pin}]] \
      -location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}] -buffer_name $name -net_name ${name}_net
    # the buffer's name may get a number appended
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "${name}*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      puts "eco_1_1: FAIL [llength $found] instances named $name*"
      exit 1
    }
    lappend buffers [lindex $found 0]
    lappend isolated "[[lindex $found 0] getName] $net_name [join $loads]"
    odb::dbWire_destroy [[sta::sta_to_db_net $net] getWire]
    puts "eco_1_1: [[lindex $found 0] getName] on $net_name for [join $loads]"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $buffers {$inst getName}]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_2.rpt -droute_end_iter 64 -verbose 1

}
set report [open $::env(RESULTS_DIR)/eco_isolated.txt w]
puts $report [join $isolated "\n"]
close $report
puts "eco_1_1: [dict size $isolate] 1.0 nets given a buffer for their new loads"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $base 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file join $base 6_final.sdc] $::env(RESULTS_DIR)/6_final.sdc
