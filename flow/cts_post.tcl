# ============================================================================
# cts_post.tcl : macro clocks on the register tree, then repair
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

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# Leaf buffers of the ungated tree that clock the clock gates
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_gates 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match ICG* [[[$load getInst] getMaster] getName]]} {
      set drives_gates 1
      break
    }
  }
  if {$drives_gates && [clock_root $net] eq "core_clk"} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 932 "cts_post: no leaf net of the core_clk clock gates"
}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# nearest leaf net of the clock gates. The macro is then clocked with the gate
# outputs, about one gated subtree ahead of the flops that drive its inputs,
# which covers most of its 50 ps input hold and adds to the read path. A leaf
# net stretched out to the macro had cost about 180 ps of wire.
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin old_net
    if {$inst_name eq [$inst getName] && [clock_root [$block findNet $old_net]] ne "core_clk"} {
      utl::error FLW 933 "cts_post: $inst_name/$pin was not on the ungated core_clk"
    }
  }

  set box [[$inst findITerm rclk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm Y] getNet]

  # buffer in the channel on the pin side of the macro
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$macro_count"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm rclk] connect $net
  [$inst findITerm wclk] connect $net
  set macro_box [$inst getBBox]
  set gap [expr {[$block getDefUnits] / 2}]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$macro_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s clocked by clkbuf_macro_%d from %s" [$inst getName] $macro_count [$feed getName]]
  incr macro_count
}
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair with the built tree
# ---------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(HDMC_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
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
