# ============================================================================
# scan_order.tcl : scan chains ordered by clock arrival and hop length
# ============================================================================

# The chains keep the flops that global placement gave them. Each chain is
# ordered by clock gate, later-clocked gates first, then by leaf net of the
# tree within a gate, later first, and by location within a leaf, as in 1.2,
# except that gates within the tolerance of each other follow by distance.
# The jumps between groups left hops of up to 113 um in 1.2. A flop at the
# end of a hop longer than the bound is then moved to the place in its chain
# where it adds the least wire, with both new hops within the bound and
# neither capturing more than the tolerance after it launches.

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock gate of a flop, or the clock port for an ungated flop
proc scan_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
}

proc scan_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 950 "scan_order: no clock pin on [$inst getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# Buffers that served only a scan input are removed with their nets.
proc scan_prune {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      return
    }
    set input [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    set net $input
  }
}

# nearest neighbour walk from a start point
proc scan_walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

proc scan_hop {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# longest hop and the hops over the bound, in database units
proc scan_hop_figures {order bound} {
  set longest 0
  set over 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set hop [scan_hop [lindex $order [expr {$index - 1}]] [lindex $order $index]]
    set longest [expr {max($longest, $hop)}]
    if {$hop > $bound} {
      incr over
    }
  }
  return [list $longest $over]
}

proc scan_bound_hops {order bound tolerance arrivals} {
  upvar $arrivals arrival
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set from [lindex $order [expr {$index - 1}]]
      set inst [lindex $order $index]
      if {[scan_hop $from $inst] <= $bound} {
        continue
      }
      set rest [lreplace $order $index $index]
      set best -1
      set best_cost 1e18
      for {set place 1} {$place <= [llength $rest]} {incr place} {
        set before [lindex $rest [expr {$place - 1}]]
        set after  [lindex $rest $place]
        set into [scan_hop $before $inst]
        if {$into > $bound || $arrival($inst) - $arrival($before) > $tolerance} {
          continue
        }
        if {$after eq ""} {
          set cost $into
        } else {
          set out [scan_hop $inst $after]
          if {$out > $bound || $arrival($after) - $arrival($inst) > $tolerance} {
            continue
          }
          set cost [expr {$into + $out - [scan_hop $before $after]}]
        }
        if {$cost < $best_cost} {
          set best $place
          set best_cost $cost
        }
      }
      if {$best >= 0} {
        set order [linsert $rest $best $inst]
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  return $order
}

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------
# Each chain is traced from its scan input through the database, so that the
# order of a chain list written by an earlier run plays no part.

# scan input pins reached from a net, through buffers
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set chains {}
set clocks {}
set first_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set loads [scan_loads $net]
  if {[llength $loads] != 1} {
    utl::error FLW 951 "scan_order: scan_in\[$chain\] reaches [llength $loads] scan inputs"
  }
  lappend first_nets [[[lindex $loads 0] findITerm SI] getNet]
  while {[llength $loads]} {
    if {[llength $loads] != 1 || [llength $flops] > 2000} {
      utl::error FLW 952 "scan_order: chain $chain forks or loops after [llength $flops] flops"
    }
    set inst [lindex $loads 0]
    lappend flops $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  lappend chains $flops
  lappend clocks [expr {$chain < 7 ? "core_clk" : "pkt_clk"}]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
set hop_bound     [expr {$::env(HDMC_SCAN_HOP_BOUND) * [$block getDefUnits]}]
set hop_tolerance $::env(HDMC_SCAN_HOP_TOLERANCE)
set ordered {}
foreach flops $chains {
  array unset gate_flops
  foreach inst $flops {
    lappend gate_flops([scan_clock_gate $inst]) $inst
    set arrival($inst) [scan_arrival $inst]
  }

  # gates by mean arrival, later first
  set gates {}
  foreach gate [array names gate_flops] {
    set sum 0.0
    foreach inst $gate_flops($gate) {
      set sum [expr {$sum + $arrival($inst)}]
    }
    lappend gates [list $gate [expr {$sum / [llength $gate_flops($gate)]}]]
  }
  set gates [lsort -real -decreasing -index 1 $gates]

  # The next gate is the nearest of those whose mean lies within the
  # tolerance of the latest one left, since balanced branches leave most
  # gates within a few ps of each other.
  set order {}
  lassign [[lindex $flops 0] getLocation] x y
  while {[llength $gates]} {
    set latest [lindex $gates 0 1]
    set best 0
    set best_distance 1e18
    set index 0
    foreach candidate $gates {
      if {[lindex $candidate 1] < $latest - $hop_tolerance} {
        break
      }
      foreach inst $gate_flops([lindex $candidate 0]) {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set entry [lindex $gates $best]
    set gates [lreplace $gates $best $best]
    array unset leaf_flops
    foreach inst $gate_flops([lindex $entry 0]) {
      lappend leaf_flops([[[$inst findITerm CLK] getNet] getName]) $inst
    }
    set leaves {}
    foreach leaf [array names leaf_flops] {
      set sum 0.0
      foreach inst $leaf_flops($leaf) {
        set sum [expr {$sum + $arrival($inst)}]
      }
      lappend leaves [list $leaf [expr {$sum / [llength $leaf_flops($leaf)]}]]
    }
    foreach leaf [lsort -real -decreasing -index 1 $leaves] {
      set walk [scan_walk $leaf_flops([lindex $leaf 0]) $x $y]
      set order [concat $order $walk]
      lassign [[lindex $walk end] getLocation] x y
    }
  }
  lassign [scan_hop_figures $order $hop_bound] longest_before over_before
  set order [scan_bound_hops $order $hop_bound $hop_tolerance arrival]
  lassign [scan_hop_figures $order $hop_bound] longest over
  puts [format "scan_order: chain %d, longest hop %.1f um and %d over the bound before, %.1f um and %d after" \
    [llength $ordered] [expr {double($longest_before) / [$block getDefUnits]}] $over_before \
    [expr {double($longest) / [$block getDefUnits]}] $over]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 954 "scan_order: ordering lost flops"
  }
  lappend ordered $order
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length; ordered by clock arrival after the tree, hops within $::env(HDMC_SCAN_HOP_BOUND) um where the arrivals allow; the path inverts at every flop (QN to SI)"
set later 0
set later_2ps 0
set hops 0
set worst 0.0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $ordered $chain]

  # first scan input net, and the scan output driver's input
  set first_net [lindex $first_nets $chain]
  set port_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver [scan_driver $port_net]
  if {$out_driver eq "NULL"} {
    utl::error FLW 955 "scan_order: scan_out\[$chain\] has no driver"
  }
  set out_input [[$out_driver getInst] findITerm A]
  if {$out_input eq "NULL"} {
    utl::error FLW 956 "scan_order: scan_out\[$chain\] is not driven by a buffer"
  }

  # The first input keeps its scan_in net, so only flop-to-flop nets change.
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  lappend old_nets [$out_input getNet]
  $out_input disconnect

  set previous $first_net
  set previous_inst ""
  set chain_later 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    if {$previous_inst ne ""} {
      set difference [expr {$arrival($inst) - $arrival($previous_inst)}]
      incr hops
      if {$difference > 0} {
        incr chain_later
        incr later
      }
      if {$difference > 2.0} {
        incr later_2ps
      }
      set worst [expr {max($worst, $difference)}]
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
  }
  $out_input connect $previous

  foreach net [lsort -unique $old_nets] {
    if {$net ne "NULL" && $net ne $first_net} {
      scan_prune $block $net
    }
  }

  puts $report "chain $chain [lindex $clocks $chain] [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts [format "scan_order: chain %d on %s, %d flops, %d hops capture later than they launch" \
    $chain [lindex $clocks $chain] [llength $flops] $chain_later]
}
close $report
puts [format "scan_order: %d of %d hops capture later than they launch, %d by over 2 ps, by at most %.1f ps" \
  $later $hops $later_2ps $worst]
