# ============================================================================
# eco_slew.tcl : slew repair by a buffer and a local reroute, release 1.3
# ============================================================================

# Runs after the Vt steps of release_1_3/eco_timing.tcl, in the same variant.
# A pin whose slew is within HDMC_SLEW_SPLIT_MARGIN of the Liberty limit, at
# SS or FF, on the flow's extraction, sits at the far end of a long wire: in
# run a7, _43849_/C2 read 0.3201 ns against 0.32 ns at FF behind a BUFx5 that
# is SLVT already and drives only 16 ps at its own pin, so a larger driver
# would not mend it. Each such net gets one buffer, at the centre of its far
# loads, which drives those loads. Only the buffer and its neighbours in the
# row may move, and only the two nets are routed again.
#
# The router reads the clock trunks back without the taper of their pin ends
# and then finds some 437 breaks of their double-spacing rule that the kit's
# spacing does not have (HDMC Design Review, finding F4). The rule is
# therefore taken off every ruled net for the detailed route and put back
# after it, so the trunks are not rerouted and the final database keeps the
# rule. The nets that are routed carry the same rule meanwhile, so that they
# keep its spacing from the trunks, and the step fails on a new wire nearer to
# a trunk than the rule's spacing.
#
# The script runs as two steps (HDMC_SLEW_STEP). The split step places the
# buffers, routes them globally and writes 6_0_eco_slew_split.odb. The route
# step routes in detail, extracts the routed design, and fails unless no pin
# is over the Liberty slew limit and setup and hold are met at both corners;
# it then writes 6_1_fill.odb. The router can stop on a pin of an untouched
# net that it finds without an access point (DRT-1231), as ECOs of other
# blocks on this kit did, and a second route in the same session ran out of
# memory. The route step then adds that net to eco_slew_fresh.txt, whose nets
# are routed afresh, and exits with status 3, so that its caller runs it again
# in a new session.

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join $::env(RESULTS_DIR) .. $::env(HDMC_ECO_FROM)]
set step $::env(HDMC_SLEW_STEP)
set split_db $::env(RESULTS_DIR)/6_0_eco_slew_split.odb
set touched_file $::env(RESULTS_DIR)/eco_slew_touched.txt
set fresh_file $::env(RESULTS_DIR)/eco_slew_fresh.txt
if {$step eq "split"} {
  file delete -force $split_db $touched_file $fresh_file
  load_design 6_1_fill.odb 6_1_fill.sdc
} elseif {$step eq "route"} {
  if {![file exists $touched_file]} {
    puts "eco_slew: FAIL $touched_file is missing: run the split step first"
    exit 1
  }
  if {![file exists $split_db]} {
    puts "eco_slew: no net was split, 6_1_fill.odb stands"
    exit 0
  }
  load_design [file tail $split_db] 6_1_fill.sdc
} else {
  puts "eco_slew: FAIL unknown step $step"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]
set block [ord::get_db_block]

proc fail {text} {
  puts "eco_slew: FAIL $text"
  exit 1
}

# Pins over a slew limit at either corner, read from the report and checked
# against STA's own count.
proc slew_pins {} {
  set text [with_output_to_variable report {report_check_types -max_slew -violators}]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [regexp -all {\(VIOLATED\)} $report]} {
    fail "read [llength $pins] of [regexp -all {\(VIOLATED\)} $report] slew violation lines"
  }
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    fail "no slew violation line read, STA counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Segments of a routed net as boxes {layer xMin yMin xMax yMax}: each run
# between two points on one layer, widened by half the layer's width. Vias
# and patches are left out.
proc wire_boxes {net} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        set half [expr {[$layer getWidth] / 2}]
        lappend boxes [list [$layer getName] \
          [expr {min([lindex $previous 0], [lindex $point 0]) - $half}] \
          [expr {min([lindex $previous 1], [lindex $point 1]) - $half}] \
          [expr {max([lindex $previous 0], [lindex $point 0]) + $half}] \
          [expr {max([lindex $previous 1], [lindex $point 1]) + $half}]]
      }
      set previous $point
    }
  }
  return $boxes
}

# ---------------------------------------------------------------------------
# Split step: nets to split
# ---------------------------------------------------------------------------
set liberty_limit 320
if {$step eq "split"} {
set margin $::env(HDMC_SLEW_SPLIT_MARGIN)
set max_nets $::env(HDMC_SLEW_SPLIT_NETS)
set_max_transition [expr {$margin * $liberty_limit}] [current_design]
set nets {}
foreach name [slew_pins] {
  # An output port's slew comes from the SDC's load on the buffer beside it
  if {[get_ports -quiet $name] ne ""} {
    puts "eco_slew: port $name over [expr {$margin * $liberty_limit}] ps left as it is"
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "$name over [expr {$margin * $liberty_limit}] ps is not a cell pin"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni $nets} { lappend nets $net }
}
puts "eco_slew: [llength $nets] nets with a pin over [expr {$margin * $liberty_limit}] ps: [join $nets]"
if {[llength $nets] > $max_nets} {
  fail "[llength $nets] nets to split, more than the $max_nets that this step is meant for"
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------
# The far loads are those more than half the largest distance from the
# driver, and at least the farther half of all loads, so that the driver's own
# load falls too. The buffer is the driver's own cell and sits at their centre.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set added {}
set touched {}
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  set count 0
  foreach net_name $nets {
    set net [get_nets $net_name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "$net_name has [llength $drivers] drivers"
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set origin [centre $driver]
    set loads {}
    set far 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set at [centre [sta::sta_to_db_inst [get_cells -of_objects $load]]]
      lappend loads [list $load $at]
      set far [expr {max($far, [distance $origin $at])}]
    }
    set chosen {}
    set x 0
    set y 0
    set ranked [lsort -integer -decreasing -index 2 \
      [lmap entry $loads {list {*}$entry [distance $origin [lindex $entry 1]]}]]
    set half [expr {([llength $ranked] + 1) / 2}]
    foreach entry $ranked {
      lassign $entry load at span
      if {$span > $far / 2 || [llength $chosen] < $half} {
        lappend chosen $load
        set x [expr {$x + [lindex $at 0]}]
        set y [expr {$y + [lindex $at 1]}]
      }
    }
    set n [llength $chosen]
    set location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]]
    set name r13_slew_[incr count]
    set master [[$driver getMaster] getName]
    insert_buffer -buffer_cell $master -net $net -load_pins $chosen -location $location \
      -buffer_name $name -net_name ${name}_net
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "${name}*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      fail "[llength $found] instances named $name*"
    }
    set buffer [lindex $found 0]
    lappend added $buffer
    set old [sta::sta_to_db_net $net]
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    lappend touched $old
    foreach iterm [$buffer getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && $other ni $touched} {
        lappend touched $other
      }
    }
    puts "eco_slew: [$buffer getName] ($master) at $location um drives $n of [llength $loads] loads of $net_name, the farthest [ord::dbu_to_microns $far] um from [$driver getName]"
  }

  # Only the buffers are placed, a site apart from their neighbours: every
  # other cell is locked meanwhile.
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  write_db $split_db
}
set report [open $touched_file w]
puts $report [join [lmap net $touched {$net getName}] "\n"]
close $report
exit 0
}

# ---------------------------------------------------------------------------
# Route step
# ---------------------------------------------------------------------------
set touched {}
set handle [open $touched_file]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name of $touched_file"
  }
  lappend touched $net
}
close $handle
set fresh {}
if {[file exists $fresh_file]} {
  set handle [open $fresh_file]
  set fresh [split [string trim [read $handle]] "\n"]
  close $handle
}

if {1} {
  # The rule comes off for the route and goes back after it (see above).
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco_slew: rule taken off [llength $ruled] clock nets for the route"

  # The tree builder gives each trunk a rule of its own, all alike. The routed
  # nets take the first of them for the route only.
  set tech [ord::get_db_tech]
  set layers [lsearch -all -inline -exact -index 1 \
    [lmap layer [$tech getLayers] {list $layer [$layer getType]}] ROUTING]
  set signatures {}
  foreach pair $ruled {
    set signature {}
    foreach entry $layers {
      set layer_rule [[lindex $pair 1] getLayerRule [lindex $entry 0]]
      if {$layer_rule ne "NULL"} {
        lappend signature [[lindex $entry 0] getName] [$layer_rule getWidth] [$layer_rule getSpacing]
      }
    }
    lappend signatures $signature
  }
  if {[llength [lsort -unique $signatures]] != 1 || [lindex $signatures 0] eq ""} {
    fail "the clock nets' rules differ in width or spacing: [lsort -unique $signatures]"
  }
  set trunk_rule [lindex [lindex $ruled 0] 1]
  puts "eco_slew: [llength $ruled] clock nets share one rule (layer, width, spacing): [lindex $signatures 0]"

  # Nets that stopped an earlier attempt, and nets whose pin lost its access
  # point beside a new cell, are routed afresh.
  set ruled_nets [lmap pair $ruled {lindex $pair 0}]
  foreach name $fresh {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsearch -exact $ruled_nets $net] >= 0} {
      fail "$name of $fresh_file is no net or a ruled clock net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
    puts "eco_slew: $name routed afresh (an earlier attempt)"
  }
  pin_access
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        puts "eco_slew: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point, [$net getName] routed afresh"
        if {[lsearch -exact $ruled_nets $net] >= 0} {
          fail "[$net getName] is a ruled clock net"
        }
        odb::dbWire_destroy [$net getWire]
        lappend touched $net
        break
      }
    }
  }
  foreach net $touched {
    if {[lsearch -exact $ruled_nets $net] >= 0} {
      fail "[$net getName] is a ruled clock net"
    }
    $net setNonDefaultRule $trunk_rule
  }
  puts "eco_slew: rule [$trunk_rule getName] on [llength $touched] routed nets for the route"

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_slew_drc.rpt \
    -no_pin_access -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      fail "detailed route: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      fail "no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $ruled_nets $net] >= 0 || [$net getName] in $fresh} {
      fail "$pin_name stopped the route again, or is on a ruled clock net"
    }
    set handle [open $fresh_file a]
    puts $handle [$net getName]
    close $handle
    puts "eco_slew: RETRY the route stopped at $pin_name without an access point; [$net getName] will be routed afresh"
    exit 3
  }
  foreach net $touched {
    $net setNonDefaultRule NULL
  }
  foreach pair $ruled {
    [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
  }
  puts "eco_slew: rule put back on [llength $ruled] clock nets"
  write_db $::env(RESULTS_DIR)/6_0_eco_slew_routed.odb

  # -------------------------------------------------------------------------
  # Distance of the new wires from the trunks
  # -------------------------------------------------------------------------
  # The nearest same-layer gap is reported, and a gap under the rule's
  # spacing on its layer fails.
  set trunk_boxes {}
  foreach pair $ruled {
    lappend trunk_boxes {*}[wire_boxes [lindex $pair 0]]
  }
  set nearest ""
  set close {}
  foreach net $touched {
    if {[$net getWire] eq "NULL"} {
      fail "[$net getName] has no wire after the route"
    }
    foreach shape [wire_boxes $net] {
      foreach box $trunk_boxes {
        if {[lindex $box 0] ne [lindex $shape 0]} continue
        set dx [expr {max(0, max([lindex $box 1] - [lindex $shape 3], [lindex $shape 1] - [lindex $box 3]))}]
        set dy [expr {max(0, max([lindex $box 2] - [lindex $shape 4], [lindex $shape 2] - [lindex $box 4]))}]
        set gap [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap [lindex $shape 0] [$net getName]]
        }
        set layer_rule [$trunk_rule getLayerRule [$tech findLayer [lindex $shape 0]]]
        if {$layer_rule ne "NULL" && $gap < [$layer_rule getSpacing]} {
          lappend close "[$net getName] [format %.3f [expr {$gap / double([$tech getDbUnitsPerMicron])}]] um on [lindex $shape 0]"
        }
      }
    }
  }
  if {$nearest eq ""} {
    puts "eco_slew: no new wire shares a layer with a trunk"
  } else {
    puts [format "eco_slew: nearest gap from a new wire to a trunk %.3f um on %s (%s)" \
      [expr {[lindex $nearest 0] / double([$tech getDbUnitsPerMicron])}] \
      [lindex $nearest 1] [lindex $nearest 2]]
  }
  if {[llength $close]} {
    fail "[llength $close] new wire segments nearer to a trunk than the rule's spacing: [join [lrange $close 0 9] {, }]"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# ---------------------------------------------------------------------------
# Check on the extracted design
# ---------------------------------------------------------------------------
# The extraction is that of eco/eco_1_1_route.tcl, written again here since
# that file is an input of the recorded 1.1 database.
define_process_corner -ext_model_index 0 X
set flow_folder [pwd]
cd [file dirname $::env(RCX_RULES)]
extract_parasitics -ext_model_file [file tail $::env(RCX_RULES)]
cd $flow_folder
set spef $::env(RESULTS_DIR)/6_0_eco_slew.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $spef
read_spef -corner fast $spef
set_max_transition $liberty_limit [current_design]
set left [llength [slew_pins]]
report_worst_slack -max
report_worst_slack -min
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] r13_slew_*]]
puts "eco_slew: $added buffers added, $left pins over the Liberty slew limit"
if {$left > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  fail "slew or timing missed after the split"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
