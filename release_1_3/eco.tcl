# ============================================================================
# eco.tcl : slew and name repair on the routed database, release 1.3
# ============================================================================
# The 1.0 script, except that the slew report covers both corners, as STA's
# count of violators does (run a7: a pin left over the limit at FF alone
# stopped the 1.0 script's check of its report against that count).
# Runs under the flow as variant eco. It reads the routed design of variant
# base with its extracted parasitics, and writes 6_1_fill.odb of variant eco,
# from which the flow's final report and GDS steps make the sign-off database.

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join $::env(RESULTS_DIR) .. $::env(HDMC_ECO_FROM)]
load_design [file join .. $::env(HDMC_ECO_FROM) 6_final.odb] [file join .. $::env(HDMC_ECO_FROM) 6_final.sdc]
set_propagated_clock [all_clocks]
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]

# ---------------------------------------------------------------------------
# Instance names
# ---------------------------------------------------------------------------
# A bare bracket in an instance name reads as a bus index in SPEF, and the
# pins of that instance then lose their parasitics.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|[^\\])[][]} $name]} continue
  set fixed [string map {[ _ ] _} $name]
  if {![$inst rename $fixed]} {
    puts "eco: FAIL cannot rename $name"
    exit 1
  }
  puts "eco: renamed $name to $fixed"
  incr renamed
}

# ---------------------------------------------------------------------------
# Slew at the slow corner
# ---------------------------------------------------------------------------
# A driver whose net breaks the Liberty slew limit is swapped for its SLVT
# twin. The twins share footprint and pins, so no wire moves and only the
# GDS is written again.
proc slew_violators {} {
  set text [with_output_to_variable report \
    {report_check_types -max_slew -violators}]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  set expected [sta::max_slew_violation_count]
  if {[llength $pins] != $expected} {
    puts "eco: FAIL read [llength $pins] slew violators from the report, STA counts $expected"
    puts $report
    exit 1
  }
  return $pins
}

proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return ""
}

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  puts "eco: round $round, [llength $violators] slew violators"
  if {[llength $violators] == 0} break
  set drivers {}
  foreach pin $violators {
    set inst [net_driver $pin]
    if {$inst eq ""} {
      puts "eco: no driver found for $pin"
      continue
    }
    if {$inst ni $drivers} { lappend drivers $inst }
  }
  set changed 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
      puts "eco: [$inst getName] is $master already, left as it is"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "eco: [$inst getName] $master to $twin"
    incr swapped
    incr changed
  }
  if {$changed == 0} break
}
set left [llength [slew_violators]]
puts "eco: $renamed names fixed, $swapped drivers swapped, $left slew violators left"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $base 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file join $base 6_final.sdc] $::env(RESULTS_DIR)/6_final.sdc
