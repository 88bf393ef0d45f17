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
# in a new session. The rule and any obstruction are set before pin_access,
# which reads the design into the router: set after it, neither reached the
# router in run k1, and a net routed afresh ran 24 nm from a trunk on M4. Should
# a routed net still come nearer to a trunk than the rule's spacing, the route
# step writes that segment, lengthened by the rule's spacing at both ends, to
# eco_slew_keepout.txt and exits with status 3 as well; the next attempt puts
# a routing obstruction on each such box for its detailed route only.

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join $::env(RESULTS_DIR) .. $::env(HDMC_ECO_FROM)]
set step $::env(HDMC_SLEW_STEP)
set split_db $::env(RESULTS_DIR)/6_0_eco_slew_split.odb
set touched_file $::env(RESULTS_DIR)/eco_slew_touched.txt
set fresh_file $::env(RESULTS_DIR)/eco_slew_fresh.txt
set keepout_file $::env(RESULTS_DIR)/eco_slew_keepout.txt
if {$step eq "split"} {
  file delete -force $split_db $touched_file $fresh_file $keepout_file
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

# ---------------------------------------------------------------------------
# Register clock pins far from their leaf
# ---------------------------------------------------------------------------
# The tree builder can leave one register of a cluster far from the rest: in
# run f3, u_table.weights_e4[107] hung 74 um from the BUFx12 of
# clknet_leaf_27_u_table.clock_e4, whose other loads lie within 16 um of it,
# and its clock pin read 63.8 ps at TT against the specification's 60 ps. A
# register clock pin farther than HDMC_CLOCK_SINK_SPAN um from its leaf
# buffer, and more than twice as far as any other load of that leaf, moves to
# the nearest leaf of the same clock at the same depth below the root (the
# first driver above the leaf that is no BUFx cell: a clock gate or a port).
# Both leaf nets are routed again. The register and every cell stay in place.
proc clock_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}
proc register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* $master] || [string match SDF* $master])}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# root net and depth of a leaf net: the nets above it through BUFx cells
proc clock_root {net} {
  set depth 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![clock_buffer [$driver getInst]]} {
      return [list $net $depth]
    }
    set above ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set above [$iterm getNet] }
    }
    if {$above eq ""} { return [list $net $depth] }
    set net $above
    incr depth
  }
}
set span_limit [expr {$::env(HDMC_CLOCK_SINK_SPAN) * [$block getDbUnitsPerMicron]}]
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![clock_buffer [$driver getInst]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[register_clock $iterm]} { incr registers }
  }
  if {$registers == 0} continue
  lappend leaves [list $net $driver [clock_root $net]]
}
set moves {}
foreach leaf $leaves {
  lassign $leaf net driver root
  set origin [centre [$driver getInst]]
  set spans {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lappend spans [list $iterm [distance $origin [centre [$iterm getInst]]]]
  }
  foreach entry $spans {
    lassign $entry iterm span
    if {![register_clock $iterm] || $span <= $span_limit} continue
    set others 0
    foreach other $spans {
      if {[lindex $other 0] ne $iterm} { set others [expr {max($others, [lindex $other 1])}] }
    }
    if {$span <= 2 * $others} continue
    set at [centre [$iterm getInst]]
    set best ""
    foreach candidate $leaves {
      lassign $candidate other_net other_driver other_root
      if {$other_net eq $net || $other_root ne $root} continue
      set gap [distance $at [centre [$other_driver getInst]]]
      if {$best eq "" || $gap < [lindex $best 1]} { set best [list $other_net $gap] }
    }
    set pin "[[$iterm getInst] getName]/CLK"
    if {$best eq "" || [lindex $best 1] * 2 > $span} {
      fail "$pin is [ord::dbu_to_microns $span] um from its leaf [$net getName] and no leaf of [[lindex $root 0] getName] at depth [lindex $root 1] is within half of that"
    }
    lappend moves [list $iterm $net [lindex $best 0]]
    puts "eco_slew: $pin moves from [$net getName] ([ord::dbu_to_microns $span] um, other loads within [ord::dbu_to_microns $others] um) to [[lindex $best 0] getName] ([ord::dbu_to_microns [lindex $best 1]] um)"
  }
}
puts "eco_slew: [llength $moves] register clock pins to move"
if {[llength $moves] > $max_nets} {
  fail "[llength $moves] clock pins to move, more than the $max_nets that this step is meant for"
}

set added {}
set touched {}
if {[llength $nets] || [llength $moves]} {
  remove_fillers
  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm from to
    set pin "[[$iterm getInst] getName]/CLK"
    puts "eco_slew: $pin slew before the move [format %.1f [get_property [get_pins $pin] slew_max]] ps (slow and fast corners)"
    $iterm disconnect
    $iterm connect $to
    foreach net [list $from $to] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$net ni $touched} { lappend touched $net }
    }
  }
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
  if {[llength $added]} {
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
set keepouts {}
if {[file exists $keepout_file]} {
  set handle [open $keepout_file]
  set keepouts [split [string trim [read $handle]] "\n"]
  close $handle
}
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
  # Every change to the database comes before pin_access, which reads the
  # design into the router: the router of run k1 did not see a rule or an
  # obstruction set after it.
  foreach net $touched {
    if {[lsearch -exact $ruled_nets $net] >= 0} {
      fail "[$net getName] is a ruled clock net"
    }
    $net setNonDefaultRule $trunk_rule
  }
  puts "eco_slew: rule [$trunk_rule getName] on [llength $touched] routed nets for the route"

  set obstructions {}
  foreach line $keepouts {
    lassign $line layer_name x1 y1 x2 y2 owner
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
      fail "cannot read the keepout line '$line' of $keepout_file"
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    puts "eco_slew: obstruction on $layer_name ($x1 $y1 $x2 $y2) for the route, beside a trunk ($owner in an earlier attempt)"
  }

  # A routed net with a pin that now has no access point is routed afresh in
  # the next attempt.
  pin_access
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        puts "eco_slew: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
        if {[lsearch -exact $ruled_nets $net] >= 0 || [$net getName] in $fresh} {
          fail "[$net getName] is a ruled clock net or was routed afresh already"
        }
        lappend missing [$net getName]
        break
      }
    }
  }
  if {[llength $missing]} {
    set handle [open $fresh_file a]
    puts $handle [join $missing "\n"]
    close $handle
    puts "eco_slew: RETRY [llength $missing] nets with a pin without an access point will be routed afresh: [join $missing]"
    exit 3
  }

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_slew_drc.rpt \
    -no_pin_access -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    # Every pin that the router names without an access point
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      fail "detailed route: $message"
    }
    set nets {}
    foreach {- pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        fail "no instance for $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[lsearch -exact $ruled_nets $net] >= 0 || [$net getName] in $fresh} {
        fail "$pin_name stopped the route again, or is on a ruled clock net"
      }
      if {[$net getName] ni $nets} { lappend nets [$net getName] }
    }
    set handle [open $fresh_file a]
    puts $handle [join $nets "\n"]
    close $handle
    puts "eco_slew: RETRY the route stopped at [expr {[llength $pins] / 2}] pins without an access point; [join $nets] will be routed afresh"
    exit 3
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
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
  set new_keepouts {}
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
          # the segment, lengthened by the rule's spacing at both ends
          lassign $shape layer_name x1 y1 x2 y2
          set spacing [$layer_rule getSpacing]
          if {$x2 - $x1 >= $y2 - $y1} {
            set x1 [expr {$x1 - $spacing}]
            set x2 [expr {$x2 + $spacing}]
          } else {
            set y1 [expr {$y1 - $spacing}]
            set y2 [expr {$y2 + $spacing}]
          }
          set keepout [list $layer_name $x1 $y1 $x2 $y2 [$net getName]]
          if {$keepout ni $new_keepouts} { lappend new_keepouts $keepout }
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
    puts "eco_slew: [llength $close] new wire segments nearer to a trunk than the rule's spacing: [join [lrange $close 0 9] {, }]"
    # A box that overlaps one of an earlier attempt means the obstruction did
    # not serve, and the step fails.
    foreach keepout $new_keepouts {
      foreach old $keepouts {
        if {[lindex $old 0] eq [lindex $keepout 0]
            && [lindex $old 1] < [lindex $keepout 3] && [lindex $keepout 1] < [lindex $old 3]
            && [lindex $old 2] < [lindex $keepout 4] && [lindex $keepout 2] < [lindex $old 4]} {
          fail "[lindex $keepout 5] came near a trunk again at an obstruction of an earlier attempt: $keepout"
        }
      }
    }
    set handle [open $keepout_file a]
    foreach keepout $new_keepouts {
      puts $handle $keepout
    }
    close $handle
    puts "eco_slew: RETRY [llength $new_keepouts] segments beside a trunk get an obstruction in the next attempt"
    exit 3
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# extract_parasitics drops the router's patches (min-area and via enclosure)
# from the database, as run k2 showed at sign-off (14,053 min-area markers on
# M2), so the database is written before the extraction and kept only if the
# check below passes.
set filled $::env(RESULTS_DIR)/6_0_eco_slew_filled.odb
write_db $filled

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
# the worst load slew of each rerouted clock net, for the run record
foreach net $touched {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0
  set where ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "eco_slew: %s worst load slew %.1f ps at %s (slow and fast corners)" [$net getName] $worst $where]
}
set left [llength [slew_pins]]
report_worst_slack -max
report_worst_slack -min
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] r13_slew_*]]
puts "eco_slew: $added buffers added, $left pins over the Liberty slew limit"
if {$left > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  fail "slew or timing missed after the split"
}
file rename -force $filled $::env(RESULTS_DIR)/6_1_fill.odb
