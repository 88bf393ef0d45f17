# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

if {![info exists ::env(HDMC_CHECK_ODB)] || ![file exists $::env(HDMC_CHECK_ODB)]} {
  puts "check_floorplan: FAIL no database (HDMC_CHECK_ODB)"
  exit 1
}
read_db $::env(HDMC_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area   [expr {$core_width * $core_height}]

# The outline is fixed at freeze (HDMC Specification, section 8.1).
source [file join [file dirname [info script]] outline.tcl]
set die [$block getDieArea]
set expected [list \
  core_left   $::hdmc_outline(core_margin) \
  core_bottom $::hdmc_outline(core_margin) \
  core_right  [expr {$::hdmc_outline(core_margin) + $::hdmc_outline(core_width)}] \
  core_top    [expr {$::hdmc_outline(core_margin) + $::hdmc_outline(core_height)}] \
  die_left    0.0 \
  die_bottom  0.0 \
  die_right   [expr {2 * $::hdmc_outline(core_margin) + $::hdmc_outline(core_width)}] \
  die_top     [expr {2 * $::hdmc_outline(core_margin) + $::hdmc_outline(core_height)}]]
set measured [list \
  core_left $core_left core_bottom $core_bottom core_right $core_right core_top $core_top \
  die_left [um [$die xMin]] die_bottom [um [$die yMin]] die_right [um [$die xMax]] die_top [um [$die yMax]]]
set outline_ok 1
foreach {edge want} $expected {
  set have [dict get $measured $edge]
  if {abs($have - $want) > 0.0005} {
    fail [format "%s at %.3f um, the fixed outline has %.3f um" $edge $have $want]
    set outline_ok 0
  }
}
if {$outline_ok} {
  pass [format "outline die %.3f x %.3f um, core %.3f x %.3f um, as fixed at freeze" \
    [um [$die xMax]] [um [$die yMax]] $core_width $core_height]
}

set cell_property  [odb::dbDoubleProperty_find $block hdmc_cell_area]
set macro_property [odb::dbDoubleProperty_find $block hdmc_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "no synthesized area recorded by the floorplan"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  # A later release in the frozen outline names its own starting point, so
  # that the check still holds it (release 1.3: 49.0%, against the 47% that
  # sized the outline at freeze; an open item in the README).
  set target $::hdmc_outline(target_utilization)
  if {[info exists ::env(HDMC_CHECK_UTILIZATION)] && $::env(HDMC_CHECK_UTILIZATION) ne ""} {
    set target $::env(HDMC_CHECK_UTILIZATION)
  }
  if {abs($start - $target) > 1.0} {
    fail [format "utilization at floorplan %.1f%%, target %.1f%%" $start $target]
  } else {
    pass [format "utilization at floorplan %.1f%% of synthesized cells and macros, target %.1f%%" $start $target]
  }
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "check_floorplan: info utilization now %.1f%%" [expr {100.0 * $area / $core_area}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set before [llength $failures]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}

set bank1_left {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    fail "$name is a [[$inst getMaster] getName]"
    continue
  }
  if {![regexp {b(?:ank)?([01])_c(?:ol)?([0-3])} $name -> bank column]} {
    fail "$name has no bank and column in its name"
    continue
  }
  set box [$inst getBBox]
  set place($bank,$column) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set orient [$inst getOrient]
  set wanted [expr {$bank == 0 ? "MY" : "R0"}]
  if {$orient ne $wanted} {
    fail "$name is $orient, bank $bank wants $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}

for {set column 0} {$column < 4} {incr column} {
  if {![info exists place(0,$column)] || ![info exists place(1,$column)]} {
    fail "pair $column is incomplete"
    continue
  }
  lassign $place(0,$column) x0 y0 x1 y1
  lassign $place(1,$column) u0 v0 u1 v1
  if {abs($u1 - $core_right) > 0.5} {
    fail [format "bank 1 column %d ends %.2f um from the east core edge" $column [expr {$core_right - $u1}]]
  }
  if {abs(($u0 - $x1) - 12.0) > 0.5} {
    fail [format "channel of pair %d is %.2f um, not 12" $column [expr {$u0 - $x1}]]
  }
  if {abs($y0 - $v0) > 0.3} {
    fail "pair $column banks are not level"
  }
  if {$column > 0 && [info exists place(0,[expr {$column - 1}])]} {
    set pitch [expr {$y0 - [lindex $place(0,[expr {$column - 1}]) 1]}]
    if {abs($pitch - 36.0) > 0.3} {
      fail [format "pair %d stands %.2f um above pair %d, not 36" $column $pitch [expr {$column - 1}]]
    }
  }
}
if {[llength $failures] == $before} {
  pass "four macro pairs south to north on a 36 um pitch, bank 0 MY, bank 1 R0 at the east edge, 12 um channels"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
set halo_x 1.5
set halo_y 1.08
set overlaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[um [$box xMax]] > [um [$macro xMin]] - $halo_x + 0.01 && [um [$box xMin]] < [um [$macro xMax]] + $halo_x - 0.01 &&
        [um [$box yMax]] > [um [$macro yMin]] - $halo_y + 0.01 && [um [$box yMin]] < [um [$macro yMax]] + $halo_y - 0.01} {
      incr overlaps
    }
  }
}
if {$overlaps} {
  fail "$overlaps rows reach into a macro halo"
} else {
  pass "no row within the macro halos ($halo_x um by $halo_y um)"
}

set edge_band 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
      abs([um [$box xMin]] - $core_left) < 0.1 && [um [$box xMax]] - $core_left >= 20.0 &&
      [um [$box yMax]] - [um [$box yMin]] >= 0.99 * $core_height} {
    set edge_band 1
    pass [format "pin edge band %.1f um wide at %.0f%% density" [expr {[um [$box xMax]] - $core_left}] [$blockage getMaxDensity]]
  }
}
if {!$edge_band} {
  fail "no partial-density blockage on the west pin edge"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc bits {name first count} {
  set list {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend list "$name\[$i\]"
  }
  return $list
}

set west_order {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    lappend west_order smp_in_valid core_clk smp_out_valid
  }
  lappend west_order {*}[bits smp_in_data [expr {12 * $lane}] 12] {*}[bits smp_out_data [expr {12 * $lane}] 12]
}
lappend west_order {*}[bits cmd_in_data 0 16] cmd_in_valid cmd_in_ready \
  {*}[bits cmd_out_data 0 16] cmd_out_valid cmd_out_ready pkt_clk
set south_pins [concat core_rst_n pkt_rst_n scan_en test_mode [bits scan_in 0 8] [bits scan_out 0 8]]

set die [$block getDieArea]
set west {}
set south {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[$box xMin] == [$die xMin]} {
    lappend west [list [$box yMin] $name]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] $name]
  } else {
    fail "$name is not on the west or south edge"
  }
}
set west_names [lmap entry [lsort -integer -index 0 $west] {lindex $entry 1}]
if {$west_names ne $west_order} {
  set index 0
  while {[lindex $west_names $index] eq [lindex $west_order $index]} {
    incr index
  }
  fail "west pin order differs from position $index: [lindex $west_names $index] where [lindex $west_order $index] belongs"
} else {
  pass "[llength $west_names] west pins in lane order, valids and core_clk between lanes 3 and 4, command channel and pkt_clk north"
}
if {[lsort [lmap entry $south {lindex $entry 1}]] ne [lsort $south_pins]} {
  fail "south edge holds [lsort [lmap entry $south {lindex $entry 1}]]"
} else {
  pass "resets, test controls and scan ports on the south edge"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through tree buffers and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return none
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Scan inputs and the chain end reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[string match *sync_stage* [$inst getName]]} {
      fail "synchronizer stage [$inst getName] is a scan flop"
    }
  } elseif {[string match DFF* $master] && ![string match *sync_stage* [$inst getName]]} {
    fail "[$inst getName] is an unscanned $master"
  }
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "core_clk" : "pkt_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set ended ""
  set wrong_clock 0
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    incr length
    if {[clock_of [$item findITerm CLK]] ne $wanted} {
      incr wrong_clock
    }
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set loads [scan_loads [[$item findITerm QN] getNet]]
  }
  if {$ended ne ""} {
    if {$ended ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at $ended"
    } elseif {$wrong_clock} {
      fail "chain $chain has $wrong_clock flops not on $wanted"
    } else {
      pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops on $wanted"
    }
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flops in the design"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set before [llength $failures]
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $settings -> value] || $value ne $wanted} {
    fail "flow sets no $name = $wanted"
  }
}
proc level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}
set top_signal [level M7]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        fail "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal} {
        incr high_signal
      }
    }
  }
}
if {$high_signal} {
  fail "$high_signal signal wire segments above M7"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {[lsearch -exact $layers $layer] < 0} {
      fail "$supply has no $layer straps"
    }
  }
}
if {[llength $failures] == $before} {
  pass "signals on M2 to M7 in the flow settings and the database, supply mesh on M8 and M9"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures] findings)"
  exit 1
}
puts "check_floorplan: PASS"
