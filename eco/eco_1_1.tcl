# ============================================================================
# eco_1_1.tcl : release 1.1 netlist change on the 1.0 database
# ============================================================================
# Runs under the flow as variant release_1_1. It reads the signed-off 1.0
# database, applies the gate edits that eco/netlist_change.py derived from the
# two syntheses, places and repairs the new cells, stitches the new flop into
# a scan chain and gives the touched nets new guides. eco_1_1_route.tcl then
# routes them.

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join $::env(RESULTS_DIR) .. $::env(HDMC_ECO_FROM)]
load_design [file join .. $::env(HDMC_ECO_FROM) 6_final.odb] [file join .. $::env(HDMC_ECO_FROM) 6_final.sdc]
set_propagated_clock [all_clocks]

# Every net gets a placement estimate, and the 1.0 nets then take the 1.0
# extraction over it. New nets keep their estimate. On the 1.0 database this
# gives the setup slack that sign-off reported for 1.0 (8.82 ps at SS).
estimate_parasitics -placement
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]
source $::env(HDMC_ECO_EDITS)
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set db    [ord::get_db]
set prefix r11_

proc eco_fail {message} {
  puts "eco_1_1: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Name lookup
# ---------------------------------------------------------------------------
# The flow keeps synthesis names, with brackets escaped, and the 1.0 ECO
# turned bare brackets into underscores.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {[ _ ] _} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

set tie_count 0
proc resolve {reference} {
  global new_net block prefix tie_count
  lassign $reference kind value
  switch $kind {
    new {
      return $new_net($value)
    }
    const {
      set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "${prefix}tie_[incr tie_count]"]
      set net [odb::dbNet_create $block "${prefix}tie_net_$tie_count"]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend ::eco_placed $tie
      return $net
    }
    old {
      foreach candidate $value {
        lassign $candidate where name pin
        if {$where eq "port"} {
          set bterm [$block findBTerm $name]
          if {$bterm ne "NULL"} { return [port_net [$bterm getNet]] }
        } elseif {$where eq "net"} {
          set net [$block findNet $name]
          if {$net ne "NULL"} { return $net }
        } elseif {$where eq "const"} {
          return [resolve [list const $name]]
        } else {
          set inst [find_inst $name]
          if {$inst ne "NULL"} {
            set net [[find_iterm $inst $pin] getNet]
            if {$net ne "NULL"} { return $net }
          }
        }
      }
      eco_fail "no net in the database for $value"
    }
  }
}

# An input port reaches the logic through the buffer that the flow put at
# the port (input<n>), so new loads go behind it too. Hold repair may have put
# its own buffers between the port and that buffer (hold10687 on
# cmd_in_data[2] in run e3), so the walk follows buffers until it passes the
# port buffer.
proc port_net {net} {
  set port $net
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        if {[regexp {^input\d+$} [$inst getName]]} { return [[$inst findITerm Y] getNet] }
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  eco_fail "no port buffer behind [$port getName]"
}

# the driver of a net, looked for behind the buffers that the flow inserted
proc source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------
puts "eco_1_1: [llength $eco_new_cells] gates, [llength $eco_new_registers] registers, [llength $eco_rewires] rewires"
set eco_placed {}
foreach name $eco_new_nets {
  set new_net($name) [odb::dbNet_create $block "${prefix}[string trim $name _]"]
}

foreach cell $eco_new_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { eco_fail "no master $master_name" }
  set inst [odb::dbInst_create $block $master "${prefix}[string trim $name _]"]
  foreach connection $connections {
    lassign $connection pin reference
    [find_iterm $inst $pin] connect [resolve $reference]
  }
  lappend eco_placed $inst
}

# A new register is a scan flop on the clock leaf and scan enable of a 1.0
# neighbour, the register named in HDMC_ECO_NEIGHBOUR.
set neighbour NULL
foreach inst [$block getInsts] {
  if {[string match "$::env(HDMC_ECO_NEIGHBOUR)\$_*" [$inst getName]]} {
    set neighbour $inst
    break
  }
}
if {$neighbour eq "NULL"} { eco_fail "no neighbour register $::env(HDMC_ECO_NEIGHBOUR)" }
set new_registers {}
foreach cell $eco_new_registers {
  lassign $cell name master_name connections
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
    eco_fail "new register $name is $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFH${size}_ASAP7_75t_${flavor}"] $name]
  foreach connection $connections {
    lassign $connection pin reference
    if {$pin eq "CLK"} continue
    [find_iterm $inst $pin] connect [resolve $reference]
  }
  foreach pin {CLK SE} {
    [find_iterm $inst $pin] connect [[find_iterm $neighbour $pin] getNet]
  }
  lappend eco_placed $inst
  lappend new_registers $inst
}

# A clone of a placed gate starts on its site, with its cell and its input
# nets, so that the cloned path times as the old one. A synthesis buffer that
# the flow removed needs no clone: its new net is the clone net in front of it.
set eco_cloned {}
foreach clone $eco_clones {
  lassign $clone name clone_name master_name connections
  set original [find_inst $name]
  if {$original eq "NULL"} {
    if {![regexp {^BUF} $master_name]} { eco_fail "no instance $name to clone" }
    foreach connection $connections {
      lassign $connection pin reference
      if {$pin eq "A"} { set source [resolve $reference] }
    }
    foreach connection $connections {
      lassign $connection pin reference
      if {$pin eq "Y"} {
        odb::dbNet_destroy [resolve $reference]
        set new_net([lindex $reference 1]) $source
      }
    }
    puts "eco_1_1: $name is not placed, its clone net is [$source getName]"
    set unplaced($clone_name) 1
    continue
  }
  set inst [odb::dbInst_create $block [$original getMaster] $clone_name]
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [find_iterm $inst [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  foreach connection $connections {
    lassign $connection pin reference
    if {[[$inst getMaster] findMTerm $pin] ne "NULL" && [[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      [find_iterm $inst $pin] connect [resolve $reference]
    }
  }
  $inst setLocation {*}[$original getLocation]
  $inst setPlacementStatus PLACED
  lappend eco_placed $inst
  lappend eco_cloned $inst
}
puts "eco_1_1: [llength $eco_cloned] gates cloned"

# Each rewire names the old net that the pin reads. Timing repair may have
# put a buffer in front of the pin or swapped it with a like pin, so the pin
# is found by the source of its net.
set touched_nets {}
set rewired_nets {}
foreach rewire $eco_rewires {
  lassign $rewire name pin old_reference target
  if {[info exists unplaced($name)]} continue
  set inst [find_inst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name to rewire" }
  set expected [source_net [resolve $old_reference]]
  set iterm [find_iterm $inst $pin]
  if {[source_net [$iterm getNet]] ne $expected} {
    set iterm ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [source_net [$other getNet]] eq $expected} {
        set iterm $other
        break
      }
    }
    if {$iterm eq ""} { eco_fail "$name/$pin does not read [$expected getName]" }
    puts "eco_1_1: $name pin $pin found as [[$iterm getMTerm] getName]"
  }
  lappend touched_nets [[$iterm getNet] getName]
  lappend rewired_nets [[$iterm getNet] getName]
  $iterm disconnect
  set net [resolve $target]
  $iterm connect $net
  lappend rewired_nets [$net getName]
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
while {[llength $touched_nets]} {
  set net [$block findNet [lindex $touched_nets 0]]
  set touched_nets [lrange $touched_nets 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
      eco_fail "[$inst getName] ([$master getName]) would be swept"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend touched_nets [[$input getNet] getName]
        lappend rewired_nets [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco_1_1: [llength $eco_placed] cells added, [llength $removed] cells removed"
set report [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $report [join [lsort $removed] "\n"]
close $report

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
# The flow keeps slew a margin below the cells' Liberty limit of 320 ps, and
# 1.0 missed that margin on one scan enable net. The tighter limit is set in
# this session only, so that repair aims at it at both corners. The database
# keeps the 1.0 constraints.
set slew_limit [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set_max_transition $slew_limit [current_design]

proc slew_nets {} {
  set nets {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
    set found 0
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} continue
      incr found
      set inst [find_inst $name]
      if {$inst eq "NULL"} { eco_fail "slew report names $name, which is not in the database" }
      set net [[find_iterm $inst $pin] getNet]
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    if {$found != [regexp -all {\(VIOLATED\)} $text]} {
      eco_fail "read $found of [regexp -all {\(VIOLATED\)} $text] slew violators at $corner"
    }
  }
  if {[llength $nets] == 0 && [sta::max_slew_violation_count] > 0} {
    eco_fail "[sta::max_slew_violation_count] slew violations, none read from the report"
  }
  return $nets
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer whose net is over the limit gets a twin on the same input, which
# takes the half of the loads farther from it along the net's longer side.
set twin_count 0
foreach net [slew_nets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    eco_fail "[$net getName] is over the slew limit and has no buffer as its driver"
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set origin [lindex [pin_centre $driver] $axis]
  set ranked {}
  foreach load $loads {
    lappend ranked [list [expr {abs([lindex [pin_centre $load] $axis] - $origin)}] $load]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $loads] / 2 - 1}]]

  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set twin [odb::dbInst_create $block [$driver_inst getMaster] "${prefix}slew_[incr twin_count]"]
  set twin_net [odb::dbNet_create $block "${prefix}slew_net_$twin_count"]
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  foreach entry $far {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $twin_net
  }
  lappend eco_placed $twin
  lappend rewired_nets [$net getName] [$input_net getName]
  puts "eco_1_1: [$net getName] split, [llength $far] of [llength $loads] loads to [$twin getName]"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Any other new cell starts at the mean of the pins that it connects to. The
# detailed placer then moves only new cells, since every 1.0 cell is locked,
# and keeps a free site on each side of a new cell so that the pin access of
# its 1.0 neighbours stays as routed.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $eco_placed {
    if {[lsearch -exact $eco_cloned $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc legalize {cells} {
  foreach inst $cells { set new($inst) 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set names [lmap inst $cells {string map {[ \\[ ] \\]} [$inst getName]}]
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $eco_placed

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The new flop goes between the two neighbours of a core_clk chain whose link
# it lengthens least. The chain list of 1.0 is written again with it.
proc read_chains {path} {
  set chains {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
      dict set chains $index clock $clock
      dict set chains $index flops {}
      set current $index
    } else {
      dict with chains $current { lappend flops [string trim $line] }
    }
  }
  close $file
  return $chains
}

proc distance {a b} {
  lassign [pin_centre [lindex [$a getITerms] 0]] ax ay
  lassign [pin_centre [lindex [$b getITerms] 0]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [read_chains $::env(HDMC_ECO_CHAINS)]
foreach flop $new_registers {
  set best ""
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne "core_clk"} continue
    set flops [dict get $chain flops]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set previous [$block findInst [lindex $flops [expr {$position - 1}]]]
      set next [$block findInst [lindex $flops $position]]
      if {$previous eq "NULL" || $next eq "NULL"} { eco_fail "chain $index names a missing flop" }
      set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position $next]
      }
    }
  }
  lassign $best cost index position next
  set scan_input [find_iterm $next SI]
  [find_iterm $flop SI] connect [$scan_input getNet]
  lappend rewired_nets [[$scan_input getNet] getName]
  $scan_input disconnect
  $scan_input connect [[find_iterm $flop QN] getNet]
  dict with chains $index { set flops [linsert $flops $position [$flop getName]] }
  puts "eco_1_1: [$flop getName] in chain $index before [$next getName], link [expr {$cost / 1000.0}] um longer"
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length; the path inverts at every flop (QN to SI)"
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  puts $report "chain $index [dict get $chain clock] [llength $flops]"
  foreach flop $flops { puts $report "  $flop" }
}
close $report

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Repair may resize and swap the threshold voltage of new cells. Every 1.0
# instance and every untouched net is dont_touch for it. It must not buffer,
# clone or swap pins either, since each of those moves a pin of a 1.0 cell
# (ODB-0370). Hold is repaired to zero slack: the 1.0 paths keep the margin
# that they were routed with.
proc touched_nets {cells rewired_names} {
  foreach inst $cells { set new($inst) 1 }
  foreach name $rewired_names { set rewired($name) 1 }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set fresh [expr {[string match "${::prefix}*" [$net getName]] || [info exists rewired([$net getName])]}]
    if {!$fresh} {
      foreach iterm [$net getITerms] {
        if {[info exists new([$iterm getInst])]} { set fresh 1; break }
      }
    }
    if {$fresh} { lappend nets $net }
  }
  return $nets
}

proc report_eco_timing {title} {
  puts "eco_1_1: timing $title"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  puts "eco_1_1: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

foreach inst $eco_placed { set new($inst) 1 }
foreach net [touched_nets $eco_placed $rewired_nets] { set free($net) 1 }
foreach inst [$block getInsts] {
  set kept($inst) [$inst isDoNotTouch]
  if {![info exists new($inst)]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  set kept($net) [$net isDoNotTouch]
  if {![info exists free($net)]} { $net setDoNotTouch 1 }
}

# The edits leave the estimator with stale nets, which repair refuses
# (EST-0104). A fresh estimate with the 1.0 extraction over it clears that.
estimate_parasitics -placement
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]
report_eco_timing "before repair"
repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0
report_eco_timing "after repair"

# Repair adds cells with names of its own, so the change is every cell that
# was new before it or did not exist.
set eco_placed {}
foreach inst [$block getInsts] {
  if {[info exists new($inst)] || ![info exists kept($inst)]} {
    lappend eco_placed $inst
  } else {
    $inst setDoNotTouch $kept($inst)
  }
}
foreach net [$block getNets] {
  if {[info exists kept($net)]} { $net setDoNotTouch $kept($net) }
}
legalize $eco_placed
puts "eco_1_1: [llength $eco_placed] cells added after repair"

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------
# Every net with a new or moved pin loses its wires, and the incremental
# global route gives it new guides for the detailed router.
set rerouted {}
foreach net [touched_nets $eco_placed $rewired_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco_1_1: [llength $rerouted] nets to route"
global_route -end_incremental
report_eco_timing "after global route, 1.0 nets extracted"

set report [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $report [join [lsort $rerouted] "\n"]
close $report
set report [open $::env(RESULTS_DIR)/eco_added.txt w]
foreach inst $eco_placed {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/6_0_eco.odb
