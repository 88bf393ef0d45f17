# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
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

# Up the west half of a group by height, then down the east half, so that a
# chain starts and ends near the south edge.
proc serpentine {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up   [lrange $by_x 0 [expr {$half - 1}]]
  set down [lrange $by_x $half end]
  set up   [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $up]
  set down [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $down]
  return [concat $up $down]
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# scan_in may have a port buffer; the chain starts behind it.
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# The RTL ties every scan output low. The tie cell is removed and the chain's
# last flop drives the port, through the port buffer where there is one.
proc drive_scan_output {block port net} {
  set bterm    [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver   [net_driver $port_net]
  if {$driver eq "NULL"} {
    utl::error FLW 921 "scan_stitch: $port has no driver to replace"
  }
  set driver_inst [$driver getInst]
  set driver_name [[$driver_inst getMaster] getName]

  if {[string match BUF* $driver_name]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } elseif {[string match TIE* $driver_name]} {
    set tie_net $port_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[string map {[ _ ] _} $port]_scan_buffer"]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    odb::dbInst_destroy $driver_inst
    return
  } else {
    utl::error FLW 922 "scan_stitch: $port is driven by $driver_name, not by a tie"
  }

  set tie [net_driver $tie_net]
  if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
set core_flops {}
set pkt_flops  {}
foreach clock {core_clk pkt_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match *sync_stage* [$inst getName]]} {
      utl::error FLW 923 "scan_stitch: synchronizer stage [$inst getName] is a scan flop"
    }
    if {$clock eq "core_clk"} {
      lappend core_flops $inst
    } else {
      lappend pkt_flops $inst
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $core_flops] + [llength $pkt_flops]} {
  utl::error FLW 924 "scan_stitch: $scan_flops scan flops, but [llength $core_flops] on core_clk and [llength $pkt_flops] on pkt_clk"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Chains 0 to 6 take the core flops in seven strips of equal count from west to
# east, and chain 7 takes every packet flop.
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last  [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $pkt_flops]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length; the path inverts at every flop (QN to SI)"
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain < 7 ? "core_clk" : "pkt_clk"}]
  if {![llength $flops]} {
    utl::error FLW 925 "scan_stitch: chain $chain is empty"
  }

  set previous [scan_input_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  drive_scan_output $block "scan_out\[$chain\]" $previous

  puts $report "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
}
close $report
