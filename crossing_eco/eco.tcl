# ============================================================================
# eco.tcl : the command crossing mend as an ECO on a signed-off database
# ============================================================================
# Runs under the flow in a variant of its own (crossing_eco/crossing.mk). It
# reads the signed-off database of the release named by HDMC_ECO_FROM, makes
# the gate edits that carry crossing_eco/rtl.patch into that netlist, places
# and repairs the new cells, takes u_cross_core.dropped_q out of its scan
# chain and gives the touched nets new guides. route.tcl then routes them.
#
# The edits follow the patch register by register (HDMC Specification,
# section 12.6). With prc for pkt_reset_in_core, the output of
# u_pkt_reset_to_core.sync_stage[1]:
#   readback_pending_q  D = D_old & ~prc          (the drop of a waiting readback)
#   busy_q              D = D_old & ~prc          (finish also on prc: busy_q is
#                                                  only set by take, which already
#                                                  needs ~prc)
#   answer_timeout      D = (busy_q & prc) ? readback_timeout : D_old
#                                                 (loaded on finish, which now
#                                                  holds on busy_q & prc too)
#   acknowledge_q       dropped_q read as 0       (the patch removes dropped_q;
#                                                  on prc the acknowledge is
#                                                  cleared in either form)
#   u_gate_readback     ENA = readback_capture_q  (no core_reset term)
# Sign-off's equivalence check compares the result with the patched copy.

source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(HDMC_ECO_FROM)
set base [file join $::env(RESULTS_DIR) .. $from]
load_design [file join .. $from 6_final.odb] [file join .. $from 6_final.sdc]
set_propagated_clock [all_clocks]

# Every net gets a placement estimate, and the signed-off nets then take the
# signed-off extraction over it. New nets keep their estimate.
estimate_parasitics -placement
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix eco_crossing_
set flavor $::env(HDMC_ECO_FLAVOR)

proc eco_fail {message} {
  puts "crossing_eco: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Lookup
# ---------------------------------------------------------------------------
# Registers keep their synthesis names with the mapping suffix ($_SDFF_PP0_
# and the like). The 1.0 ECO stage turned bare brackets into underscores, so
# names are compared with brackets and escapes folded to underscores.
proc folded {name} {
  return [string map {\\ "" [ _ ] _} $name]
}

proc register {name} {
  set want "[folded $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $want [folded [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { eco_fail "[llength $found] registers named $name" }
  return [lindex $found 0]
}

proc instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[folded [$inst getName]] eq [folded $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { eco_fail "[llength $found] instances named $name" }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_fail "[$inst getName] has no connected pin $name" }
  return $iterm
}

# the output net of a register and whether it carries the inverted state
proc register_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [expr {$name eq "QN"}]]
    }
  }
  eco_fail "[$inst getName] has no connected output"
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------
set eco_placed {}
set touched {}
proc gate {role kind connections} {
  global prefix flavor eco_placed touched
  set master [[ord::get_db] findMaster "${kind}_ASAP7_75t_$flavor"]
  if {$master eq "NULL"} { eco_fail "no master ${kind}_ASAP7_75t_$flavor" }
  set inst [odb::dbInst_create [ord::get_db_block] $master "${prefix}$role"]
  set out [odb::dbNet_create [ord::get_db_block] "${prefix}${role}_net"]
  foreach {name net} $connections {
    [$inst findITerm $name] connect $net
    lappend touched [$net getName]
  }
  [$inst findITerm Y] connect $out
  lappend eco_placed $inst
  return $out
}

# the true or the inverted state of a register, with an inverter where the
# register gives only the other one
proc state_net {inst want_inverted role} {
  lassign [register_output $inst] net inverted
  if {$inverted == $want_inverted} { return $net }
  return [gate $role INVx1 [list A $net]]
}

# a register's D pin moved to a new net; the old net is returned
proc move_input {inst name net} {
  global touched
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  lappend touched [$old getName]
  $iterm disconnect
  $iterm connect $net
  return $old
}

set prc_flop     [register u_pkt_reset_to_core.sync_stage\[1\]]
set busy_flop    [register u_cross_core.busy_q]
set pending_flop [register u_table.readback_pending_q]
set timeout_flop [register u_cross_core.answer_timeout]
set expired_flop [register u_table.readback_timeout]
set capture_flop [register u_table.readback_capture_q]
set dropped_flop [register u_cross_core.dropped_q]
set readback_gate [instance u_table.u_gate_readback.u_icg]

set prc_n  [state_net $prc_flop  1 prc_n]
set busy_n [state_net $busy_flop 1 busy_n]

# readback_pending_q and busy_q are cleared while prc is high
foreach {flop role} [list $pending_flop pending $busy_flop busy] {
  set old [[pin $flop D] getNet]
  set drop_net [gate ${role}_drop AND2x2 [list A $old B $prc_n]]
  move_input $flop D $drop_net
}

# answer_timeout takes readback_timeout on busy_q & prc
set overtaken   [gate overtaken NOR2x1 [list A $busy_n B $prc_n]]
set overtaken_n [gate overtaken_n OR2x2 [list A $busy_n B $prc_n]]
set expired     [state_net $expired_flop 0 expired]
set old [[pin $timeout_flop D] getNet]
set load_net [gate timeout_load AO22x1 [list A1 $overtaken A2 $expired B1 $overtaken_n B2 $old]]
move_input $timeout_flop D $load_net

# the readback gate opens on a capture alone
set capture [state_net $capture_flop 0 capture]
move_input $readback_gate ENA $capture

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# A gate left without loads goes, and then its inputs are looked at again.
# A register, clock gate, tie cell or macro left without loads stops the run.
set removed {}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

proc sweep {names} {
  global removed touched
  set block [ord::get_db_block]
  set queue $names
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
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
          lappend queue [[$input getNet] getName]
          lappend touched [[$input getNet] getName]
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      set touched [lsearch -all -inline -not -exact $touched [$net getName]]
      odb::dbNet_destroy $net
    }
  }
}

# the driver's net of a net, looked for behind the buffers that the flow
# inserted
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
# Scan chains
# ---------------------------------------------------------------------------
# The chain list of the base release is read, and written again without
# dropped_q.
set file [open $::env(HDMC_ECO_CHAINS)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set chains {}
set header ""
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
  } elseif {[string match "#*" $line]} {
    set header $line
  } elseif {[string trim $line] ne ""} {
    if {![llength $chains]} { eco_fail "flop before the first chain in $::env(HDMC_ECO_CHAINS)" }
    lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
  }
}
if {$header eq "" || ![llength $chains]} { eco_fail "no chain header or chain in $::env(HDMC_ECO_CHAINS)" }

# ---------------------------------------------------------------------------
# dropped_q
# ---------------------------------------------------------------------------
# The scan path skips the register: the flop after it in its chain takes the
# scan input that dropped_q had, and the buffers of the old hop go. Every
# logic load then reads the constant that the register held once it could no
# longer be set.
set dropped_name [$dropped_flop getName]
set scan_next ""
set found 0
set kept_chains {}
foreach chain $chains {
  lassign $chain index clock flops
  set position [lsearch -exact [lmap flop $flops {folded $flop}] [folded $dropped_name]]
  if {$position >= 0} {
    incr found
    if {$position == [llength $flops] - 1} { eco_fail "$dropped_name ends chain $index" }
    set scan_next [instance [lindex $flops [expr {$position + 1}]]]
    set flops [lreplace $flops $position $position]
    puts "crossing_eco: $dropped_name leaves chain $index, now [llength $flops] flops"
  }
  lappend kept_chains [list $index $clock $flops]
}
if {$found != 1} { eco_fail "$dropped_name is in $found chains of $::env(HDMC_ECO_CHAINS)" }

lassign [register_output $dropped_flop] dropped_net dropped_inverted
set next_scan [pin $scan_next SI]
set hop_net [$next_scan getNet]
if {[source_net $hop_net] ne $dropped_net} {
  eco_fail "[$scan_next getName]/SI does not read $dropped_name"
}
move_input $scan_next SI [[pin $dropped_flop SI] getNet]
sweep [list [$hop_net getName]]

set tie_kind [expr {$dropped_inverted ? "TIEHIx1" : "TIELOx1"}]
set tie [odb::dbInst_create $block [$db findMaster "${tie_kind}_ASAP7_75t_L"] "${prefix}dropped_tie"]
set tie_net [odb::dbNet_create $block "${prefix}dropped_tie_net"]
[$tie findITerm [expr {$dropped_inverted ? "H" : "L"}]] connect $tie_net
lappend eco_placed $tie
set tied 0
foreach iterm [$dropped_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $tie_net
  incr tied
}
if {[llength [$dropped_net getBTerms]]} { eco_fail "$dropped_name drives a port" }
if {$tied == 0} { eco_fail "$dropped_name has no logic load" }
lappend touched [$tie_net getName]

lappend removed "$dropped_name [[$dropped_flop getMaster] getName]"
set dropped_inputs {}
foreach iterm [$dropped_flop getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$iterm isInputSignal]} {
    lappend dropped_inputs [$net getName]
    lappend touched [$net getName]
  }
}
odb::dbInst_destroy $dropped_flop
if {[$block findNet [$dropped_net getName]] ne "NULL"} { odb::dbNet_destroy $dropped_net }
puts "crossing_eco: $dropped_name removed, [$scan_next getName] takes its scan input, $tied logic loads tied"

sweep $touched
puts "crossing_eco: [llength $eco_placed] cells added, [llength $removed] cells removed"
set report [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $report [join [lsort $removed] "\n"]
close $report

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report $header
foreach chain $kept_chains {
  lassign $chain index clock flops
  puts $report "chain $index $clock [llength $flops]"
  foreach flop $flops { puts $report "  $flop" }
}
close $report

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# A new cell that feeds a register or a clock gate starts on that cell, so
# that the new gate in front of its D or ENA pin drives a short wire and the
# old driver keeps about the wire that it was routed with (run x4: with the
# AND of readback_pending_q started at the mean of its pins, the AND and the
# old driver each drove about 4 fF, and sign-off read -5.9 ps at SS). Any
# other new cell starts at the mean of the pins that it connects to. The
# detailed placer then moves only new cells, since every other cell is
# locked, and keeps a free site on each side of a new cell so that the pin
# access of its neighbours stays as routed.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the input pin of a register or clock gate that a new cell drives, if any
proc register_load {inst} {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return "" }
  foreach iterm [[$out getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$iterm isInputSignal] && [$load isPlaced]
        && [regexp {^(SDF|DFF|ICG)} [[$load getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $eco_placed {
    set load [register_load $inst]
    if {$load ne ""} {
      lassign [pin_centre $load] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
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
    if {[llength $xs] == 0} { eco_fail "[$inst getName] connects to no placed cell" }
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
# Timing repair
# ---------------------------------------------------------------------------
# Setup is repaired to a margin of 20 ps rather than the flow's 5 ps: the
# old nets that the edits split keep their signed-off extraction here, and
# on the path into readback_pending_q of run x4 that read 14.8 ps better than
# sign-off did after the route.
set eco_setup_margin 20
# Repair may resize and swap the threshold voltage of new cells and buffer
# the new nets for hold. Every other instance and net is dont_touch for it,
# and it may not clone or swap pins, since each of those moves a pin of a
# signed-off cell. Hold is repaired to zero slack: the signed-off paths keep
# the margin that they were routed with, and a hold repair to the flow's
# 20 ps margin, which reaches them too, stopped on a new net (RSZ-3009).
proc touched_nets {cells names} {
  foreach inst $cells { set new($inst) 1 }
  foreach name $names { set named($name) 1 }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set fresh [info exists named([$net getName])]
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
  puts "crossing_eco: timing $title"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  puts "crossing_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

foreach inst $eco_placed { set new($inst) 1 }
foreach net [touched_nets $eco_placed $touched] { set free($net) 1 }
foreach inst [$block getInsts] {
  set kept($inst) [$inst isDoNotTouch]
  if {![info exists new($inst)]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  set kept($net) [$net isDoNotTouch]
  if {![info exists free($net)]} { $net setDoNotTouch 1 }
}

# The edits leave the estimator with stale nets, which repair refuses
# (EST-0104). A fresh estimate with the signed-off extraction over it clears
# that.
estimate_parasitics -placement
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]
report_eco_timing "before repair"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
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
puts "crossing_eco: [llength $eco_placed] cells added after repair"

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------
# Every net with a new or moved pin loses its wires, and the incremental
# global route gives it new guides for the detailed router.
set rerouted {}
foreach net [touched_nets $eco_placed $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "crossing_eco: [llength $rerouted] nets to route"
global_route -end_incremental
report_eco_timing "after global route, signed-off nets extracted"

set report [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $report [join [lsort $rerouted] "\n"]
close $report
set report [open $::env(RESULTS_DIR)/eco_added.txt w]
foreach inst $eco_placed {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/6_0_eco.odb
