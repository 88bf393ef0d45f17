# ============================================================================
# eco_timing.tcl : setup and hold repair by Vt swap, release 1.3
# ============================================================================

# The 1.2 script, run with more setup steps (setup_2 before the hold step,
# setup_3 after it), each of which takes the cells of the paths still under
# the margin to their next Vt, and with the slew report checked against its
# own violation lines. In run a5 the hold step's RVT flops took 3 ps from a
# path that setup_2 had left at -4.1 ps. sta::max_slew_violation_count also
# counts pins that the report of the slow corner leaves out (run a5: 17
# against 15 listed).

# Runs after flow/eco.tcl in the same variant, once for each step (setup,
# hold, check). Every swap keeps the cell's footprint and pins, so no wire
# moves and the extraction of the routed design still holds. Path ends read
# after a swap, or after a later search, crashed the session (signal 6 in
# OpenSTA's edge table, signal 11), so each step reads its paths whole,
# swaps, and writes the database, and the next step reads it anew.
source $::env(SCRIPTS_DIR)/load.tcl
set base [file join $::env(RESULTS_DIR) .. $::env(HDMC_ECO_FROM)]
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow [file join $base 6_final.spef]
read_spef -corner fast [file join $base 6_final.spef]
report_worst_slack -max
report_worst_slack -min
set step $::env(HDMC_ECO_STEP)
set setup_margin $::env(SETUP_SLACK_MARGIN)

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
# The cells of a path that misses the setup margin take their next faster
# twin (RVT to LVT, LVT to SLVT), except the flops. The resizer's own Vt
# swap crashed on this database (signal 11 in repair_timing -sequence
# vt_swap).
proc faster_twin {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

if {[string match setup* $step]} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
  puts "eco_timing: [llength $paths] endpoints below $setup_margin ps of setup slack"
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend cells $inst
      }
    }
  }
  # Drivers of pins over 90% of the Liberty slew limit at SS or FF take their
  # faster twin too, as the flow repaired slew to that margin before the
  # route. The scan order leaves some long hops (113 um in run g3), whose
  # flop drives 0.3199 ns at SS against 0.32 ns. Hold buffers keep their Vt.
  set slew_limit [expr {0.9 * 320}]
  set_max_transition $slew_limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set slew_pins 0
  set slew_lines [regexp -all {\(VIOLATED\)} $text]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      continue
    }
    incr slew_pins
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[string match HB* [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      # A driver that is SLVT already gets a sharper input edge from the
      # cells that drive it (run a7: 320.04 ps at FF behind a BUFx5 SLVT).
      if {[faster_twin [[$inst getMaster] getName]] eq ""} {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
            set source_inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
            if {![string match HB* [[$source_inst getMaster] getName]]} {
              lappend cells $source_inst
            }
          }
        }
      }
    }
  }
  if {$slew_pins != $slew_lines || ($slew_lines == 0 && [sta::max_slew_violation_count] > 0)} {
    puts "eco_timing: FAIL read $slew_pins of $slew_lines violations over $slew_limit ps in the report, STA counts [sta::max_slew_violation_count]"
    exit 1
  }
  puts "eco_timing: $slew_pins pins over $slew_limit ps of slew at SS or FF"

  set swapped 0
  foreach inst [lsort -unique $cells] {
    set master [[$inst getMaster] getName]
    set twin [faster_twin $master]
    if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "eco_timing: [$inst getName] $master to $twin"
    incr swapped
  }
  puts "eco_timing: $swapped cells swapped to a faster Vt"
}

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Routing takes a few ps from the hold slack of the scan hops, which the flow
# repaired to 10 ps. The launching flop of a hop that is left with less than
# 5 ps takes its RVT twin, whose later output restores it, where its own
# paths keep four times the setup margin.
if {$step eq "hold"} {
  set paths [find_timing_paths -path_delay min -slack_max 5 -group_path_count 10000 -endpoint_path_count 1]
  puts "eco_timing: [llength $paths] endpoints below 5 ps of hold slack"
  # The path ends are freed by the next search, so the start points are
  # read first.
  set starts {}
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend starts $pin
    }
  }
  set flops {}
  foreach pin $starts {
    set launch [find_timing_paths -path_delay max -from $pin]
    if {[llength $launch] && [get_property [lindex $launch 0] slack] < 4 * $setup_margin} {
      puts "eco_timing: [get_full_name $pin] has too little setup slack to slow"
      continue
    }
    lappend flops [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  set swapped 0
  foreach inst [lsort -unique $flops] {
    set master [[$inst getMaster] getName]
    if {![regsub {^(SDFH.*)_ASAP7_75t_L$} $master {\1_ASAP7_75t_R} twin]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "eco_timing: [$inst getName] $master to $twin"
    incr swapped
  }
  puts "eco_timing: $swapped launching flops swapped to RVT"
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
if {$step eq "check"} {
  if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0} {
    puts "eco_timing: FAIL setup or hold missed after the swaps"
    exit 1
  }
  source $::env(HDMC_ROOT)/flow/vt_share.tcl
  limit_slvt_share $::env(HDMC_SLVT_LIMIT) $::env(HDMC_SLVT_SWAP_MARGIN)
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
