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
# Leaf nets of the ungated tree, each with the place of its buffer
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_flops 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [clock_root $net] eq "core_clk"} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 932 "cts_post: no leaf net of the ungated core_clk tree"
}

# Each macro clock pin joins the nearest leaf net of the register tree.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin old_net
  set inst [$block findInst $inst_name]
  if {[clock_root [$block findNet $old_net]] ne "core_clk"} {
    utl::error FLW 933 "cts_post: $inst_name/$pin was not on the ungated core_clk"
  }
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm $pin] connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
    [expr {double($best_distance) / [$block getDefUnits]}]]
}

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
