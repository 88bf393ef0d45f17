# ============================================================================
# cts_post.tcl : macro clock gates on the tree, scan order, repair
# ============================================================================

set block [ord::get_db_block]

# These two procs repeat those of flow/cts_post.tcl, which stays as release
# 1.0 ran it.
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
# Macro clock gates
# ---------------------------------------------------------------------------
# Leaf nets of the ungated tree that clock the stage gates
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_gates 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match ICGx1_* [[[$load getInst] getMaster] getName]]} {
      set drives_gates 1
      break
    }
  }
  if {$drives_gates && [clock_root $net] eq "core_clk"} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 944 "cts_post: no leaf net of the core_clk clock gates"
}

# Each gate stands in the channel beside its macro clock pin and is fed from
# the nearest leaf net of the stage gates, as the BUFx12 of release 1.0 was.
# The macro is then clocked about one gated subtree ahead of the flops that
# drive its inputs, which covers most of its 50 ps input hold and keeps the
# read path as short as in 1.0.
set gap [expr {[$block getDefUnits] / 2}]
foreach entry $::macro_clock_gates {
  lassign $entry macro_name pin gate_name
  set macro [$block findInst $macro_name]
  set gate  [$block findInst $gate_name]

  set box [[$macro findITerm $pin] getBBox]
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
  puts [format "cts_post: %s/%s gated by %s from %s" $macro_name $pin $gate_name [$feed getName]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Scan order from the clock arrivals
# ---------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(HDMC_FLOW_SDC)
estimate_parasitics -placement
source $::env(HDMC_ROOT)/release_1_2/scan_order.tcl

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
