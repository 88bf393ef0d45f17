# ============================================================================
# cts_post.tcl : macro clocks, branch balance, scan order, repair
# ============================================================================

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Root of a clock net through the tree buffers: the port name, or "gated"
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "none"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc late_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 970 "cts_post: no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 971 "cts_post: no clock arrival at $name"
  }
  return $arrival
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(SDFH|DFF|DHL|DLL)} $master] && [$inst findITerm CLK] ne "NULL"}]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

set ::clock_tree_built 1
source $::env(HDMC_FLOW_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Macro clock gates
# ---------------------------------------------------------------------------
# Buffers of the ungated core_clk tree with their output arrival: those that
# drive registers or gates, or every level with all set
proc tree_leaves {{all 0}} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_sinks 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![string match clkbuf* [[$load getInst] getName]]} {
        set drives_sinks 1
        break
      }
    }
    if {($drives_sinks || $all) && [clock_root $net] eq "core_clk"} {
      lappend leaves [list $inst [late_arrival "[$inst getName]/Y"]]
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 972 "cts_post: no leaf net of the core_clk tree"
  }
  return $leaves
}

# tree net whose arrival plus the wire to the point is nearest the wanted
# arrival, the wire taken at 0.2 ps a um (M5, one gate pin)
proc best_leaf {leaves x y wanted {reach 1e9}} {
  set units [[ord::get_db_block] getDefUnits]
  set best ""
  set best_cost 1e18
  foreach leaf $leaves {
    lassign $leaf inst leaf_arrival
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $units}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($leaf_arrival + $::leaf_distance_charge * $distance - $wanted)}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

# In 1.2 each gate took the nearest leaf that clocked stage gates, and the
# one nearest the column-3 pins was the end of a long branch, about 60 ps
# (FF) after those of the other columns. Each gate now takes the leaf that
# reaches its pin first, which keeps the read path short and the macro input
# hold easy.
set ::leaf_distance_charge 0.2
set leaves [tree_leaves]
set gap [expr {[$block getDefUnits] / 2}]
foreach entry $::macro_clock_gates {
  lassign $entry macro_name pin gate_name
  set macro [$block findInst $macro_name]
  set gate  [$block findInst $gate_name]

  set box [[$macro findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chosen [best_leaf $leaves $x $y 0.0]
  set feed [[$chosen findITerm Y] getNet]
  [$gate findITerm CLK] connect $feed

  set master [$gate getMaster]
  set macro_box [$macro getBBox]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set gate_x [expr {[$macro_box xMax] + $gap}]
  } else {
    set gate_x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  }
  $gate setLocation $gate_x [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "cts_post: %s/%s gated by %s from %s (%.1f ps)" $macro_name $pin $gate_name [$feed getName] \
    [late_arrival "[$chosen getName]/Y"]]
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
# The tree builder leaves the stage gates' branches up to 40 ps before or
# after the ungated registers (33.7 ps of spread between branch means at FF
# in 1.2). In the first round a branch off by more than the tolerance moves
# its gate to the tree net, at any level, whose arrival brings its mean
# nearest the ungated registers' mean, and a branch still early then gets
# delay buffers ahead of its gate.
proc branch_means {} {
  set block [ord::get_db_block]
  set ungated {}
  array set gate_arrivals {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    set arrival [late_arrival "[$inst getName]/CLK"]
    if {$root eq "core_clk"} {
      lappend ungated $arrival
      continue
    }
    if {$root ne "gated"} {
      continue
    }
    # the gate behind the leaf buffers
    while {1} {
      set driver [[net_driver $net] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[clock_root [[$driver findITerm CLK] getNet]] eq "core_clk"} {
      lappend gate_arrivals([$driver getName]) $arrival
    }
  }
  set means {}
  foreach gate [lsort [array names gate_arrivals]] {
    lappend means $gate [mean $gate_arrivals($gate)] [llength $gate_arrivals($gate)]
  }
  return [list [mean $ungated] [llength $ungated] $means]
}

proc report_branches {title} {
  lassign [branch_means] target count means
  set low 1e18
  set high -1e18
  foreach {gate value flops} $means {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  puts [format "cts_post: %s, ungated mean %.1f ps (%d registers), gated branch means %.1f to %.1f ps" \
    $title $target $count $low $high]
  return [list $target $means]
}

set balance_cell  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_tolerance 5.0
set balance_step  15.0
# A gate joins only a tree net that passes within this many um, since a long
# new stub on a trunk delays every sink below it (run a5: the ungated mean
# moved by 40 ps).
set balance_reach 25.0
set balance_count 0
set moves {}
for {set round 0} {$round < 4} {incr round} {
  lassign [report_branches "balance round $round"] target means

  # A move that left its branch further from the mean is undone, since the
  # wire model of the move does not see the net's other loads (run a7: one
  # branch 114 ps late).
  if {$round == 1 && [llength $moves]} {
    set undone 0
    foreach {gate_name old_net old_deficit} $moves {
      set index [lsearch -exact $means $gate_name]
      if {$index < 0} {
        continue
      }
      set deficit [expr {$target - [lindex $means [expr {$index + 1}]]}]
      if {abs($deficit) > abs($old_deficit)} {
        set clock_pin [[$block findInst $gate_name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $old_net
        incr undone
      }
    }
    puts "cts_post: [expr {[llength $moves] / 3}] gates moved, $undone moves undone"
    if {$undone} {
      estimate_parasitics -placement
      lassign [report_branches "balance round $round after undoing"] target means
    }
  }
  set inserted 0
  set leaves [tree_leaves 1]
  foreach {gate_name value flops} $means {
    set deficit [expr {$target - $value}]
    if {abs($deficit) <= $balance_tolerance} {
      continue
    }
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [late_arrival "$gate_name/CLK"]
    set feed_driver [net_driver [$clock_pin getNet]]
    if {$round == 0 && [string match clkbuf* [[$feed_driver getInst] getName]]} {
      lassign [$gate getLocation] gate_x gate_y
      set leaf [best_leaf $leaves $gate_x $gate_y [expr {$gate_arrival + $deficit}] $balance_reach]
      if {$leaf ne "" && $leaf ne [$feed_driver getInst]} {
        lappend moves $gate_name [$clock_pin getNet] $deficit
        $clock_pin disconnect
        $clock_pin connect [[$leaf findITerm Y] getNet]
        incr inserted
        continue
      }
    }
    if {$deficit <= $balance_tolerance} {
      continue
    }
    set buffers [expr {max(1, int(floor(($deficit - $balance_tolerance) / $balance_step + 0.5)))}]
    lassign [$gate getLocation] gate_x gate_y
    for {set index 0} {$index < $buffers} {incr index} {
      set feed [$clock_pin getNet]
      set name "clkbalance_$balance_count"
      set buffer [odb::dbInst_create $block $balance_cell $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      $buffer setLocation $gate_x $gate_y
      $buffer setPlacementStatus PLACED
      incr balance_count
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
lassign [report_branches "balanced with $balance_count buffers and the moves kept"] target means
foreach {gate_name value flops} $means {
  puts [format "cts_post: branch %-40s %4d flops, mean %6.1f ps, %+6.1f ps from the ungated mean" \
    $gate_name $flops $value [expr {$value - $target}]]
}

# ---------------------------------------------------------------------------
# Scan order from the clock arrivals
# ---------------------------------------------------------------------------
source $::env(HDMC_ROOT)/release_1_3/scan_order.tcl

# ---------------------------------------------------------------------------
# Timing repair with the built tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(HDMC_ROOT)/release_1_2/scan_hold.tcl
scan_hold_exclude
repair_timing_helper
scan_hold_repair
detailed_placement
check_placement -verbose

source $::env(HDMC_ROOT)/flow/vt_share.tcl
limit_slvt_share $::env(HDMC_SLVT_LIMIT) $::env(HDMC_SLVT_SWAP_MARGIN)

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# supplies of the tree and repair buffers
global_connect
