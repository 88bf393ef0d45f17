# ============================================================================
# count.tcl : failing setup endpoints at 800 ps, by stage and kind
# ============================================================================
# Times one database at the slow corner with the release 1.3 functional SDC
# (core_clk at 800 ps) and counts the endpoints with negative setup slack by
# stage (E0 to E9 of HDMC Specification, section 3), by loop (the LMS update
# loop and the two halves of the offset loop) and by the packet crossing. For
# the worst path of each group it gives the start and end, the slack, the
# estimated share of the data delay that the wires cause and the path's
# length, and calls the group wire-bound when wires take a third or more of
# that delay.
#
# A placed database is timed with ideal clocks and placement parasitics, a
# routed one with propagated clocks and the SPEF that is given, and one with
# a built tree but no SPEF (HDMC_COUNT_TREE=1) with propagated clocks and
# placement parasitics. An endpoint
# that fits no group stops the count, as does a missing file.

proc count_fail {reason} {
  puts "count: FAIL ($reason)"
  exit 1
}

proc count_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    count_fail "$name is not set"
  }
  return $::env($name)
}

proc count_file {name} {
  set path [count_setting $name]
  if {![file isfile $path]} {
    count_fail "$name: no file $path"
  }
  return $path
}

set root     [file normalize [file join [file dirname [info script]] ..]]
set database [count_file HDMC_COUNT_DB]
set sdc      [count_file HDMC_COUNT_SDC]
set platform [count_setting HDMC_COUNT_PLATFORM]
set report   [count_setting HDMC_COUNT_REPORT]
set spef     ""
if {[info exists ::env(HDMC_COUNT_SPEF)] && $::env(HDMC_COUNT_SPEF) ne ""} {
  set spef [count_file HDMC_COUNT_SPEF]
}

set ::env(HDMC_VIEWS_WORK) [file join [file dirname $report] work_[pid]]
source [file join $root flow views_common.tcl]

if {[catch {views_read_liberty $platform SS} message]} {
  count_fail "Liberty: $message"
}
if {[catch {read_db $database} message]} {
  count_fail "read_db: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  count_fail "no block in $database"
}
if {$spef ne ""} {
  set ::clock_tree_built 1
  if {[catch {read_spef $spef} message]} {
    count_fail "read_spef: $message"
  }
} else {
  if {[info exists ::env(HDMC_COUNT_TREE)] && $::env(HDMC_COUNT_TREE) eq "1"} {
    set ::clock_tree_built 1
  }
  source [file join $platform setRC.tcl]
  if {[info exists ::clock_tree_built]} {
    # the clock-tree stage's own wire model (release_1_2/cts_pre.tcl)
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
if {[catch {read_sdc $sdc} message]} {
  count_fail "read_sdc: $message"
}
set period [get_property [get_clocks core_clk] period]
if {abs($period - 800.0) > 0.01} {
  count_fail "core_clk period is $period ps, not 800"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Loops first, then the stage of the capturing register. Register names are
# those of the flat synthesis: a bit index and the flop suffix are dropped.
proc count_register {pin} {
  regsub {/[A-Za-z0-9_]+$} $pin {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

proc count_group {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} {
    return [list "packet crossing" crossing]
  }
  if {$start_clock eq "pkt_clk"} {
    return [list "packet domain" feed-forward]
  }
  set from [count_register $start]
  set to   [count_register $end]
  if {[regexp {^u_lms\.(update_word|field_saturated_q|update_column\.update_slice_q)$} $to]} {
    if {[regexp {^u_lms\.} $from]} {
      return [list "LMS loop (U to U)" loop]
    }
    return [list "LMS update, other inputs" feed-forward]
  }
  if {[regexp {^u_config\.(offset_q|status_q)$} $to]
      && [regexp {^(u_config\.|g_slice\.u_cancel\.(cancel_e6|offset_sign_e6)$)} $from]} {
    return [list "offset loop, step (to offset_q)" loop]
  }
  if {[regexp {^u_config\.(offset_q|status_q)$} $to]} {
    return [list "offset register write" feed-forward]
  }
  if {[regexp {^u_config\.offset_q$} $from] && [regexp {cancel_e6$} $to]} {
    return [list "offset loop, cancel (offset_q to y)" loop]
  }
  if {[regexp {_e([0-9])(_q)?$} $to -> edge]} {
    return [list "E$edge" feed-forward]
  }
  # macro pins: the read side is captured at E3, the write side at E8
  if {[regexp {u_table.*/(R[A-Z_0-9]*|ren_in|r[a-z_]*)$} $end]} {
    return [list "E3" feed-forward]
  }
  if {[regexp {u_table.*/(W[A-Z_0-9]*|wen_in|w[a-z_]*)$} $end]} {
    return [list "E8" feed-forward]
  }
  foreach {pattern edge} {
    {^u_table\.row_bank[0-9]_q$}        E2
    {^u_table\.readback_}               E2
    {^u_table\.(fwd|forward)}           E3
    {^u_align\.}                        E0
    {^u_output\.}                       E9
    {^u_lms\.update_word$}              E7
    {^u_lms\.update_column\.last_slice_q$} E8
    {^u_lms\.component\.}               E6
  } {
    if {[regexp $pattern $to]} {
      return [list $edge feed-forward]
    }
  }
  if {[regexp {^(smp_out|cmd_out|scan_out)} $end]} {
    return [list "E9" feed-forward]
  }
  count_fail "no group for the path $start to $end"
}

# ----------------------------------------------------------------------------
# Wire share and length of one path
# ----------------------------------------------------------------------------
# The wire share is the delay of the wires themselves plus, for each cell arc,
# its delay times the wire's part of the capacitance that it drives (from
# report_net). It takes every arc's delay as proportional to its load, so it
# is an upper estimate. The length is the sum of the Manhattan distances
# between the cells that the path passes, in um.
proc count_net_wire_fraction {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0.0
  }
  sta::redirect_string_begin
  report_net [get_full_name $net]
  set text [sta::redirect_string_end]
  # a value or a minimum-maximum pair, whose maximum is used
  set number {[0-9]+(?:\.[0-9]*)?(?:[eE][+-]?[0-9]+)?}
  if {![regexp {Wire capacitance: *([^\n]*)} $text -> wire_line]
      || ![regexp {Total capacitance: *([^\n]*)} $text -> total_line]
      || [llength [set wire_values [regexp -all -inline $number $wire_line]]] == 0
      || [llength [set total_values [regexp -all -inline $number $total_line]]] == 0} {
    count_fail "no capacitance in report_net of [get_full_name $net]: $text"
  }
  set wire [lindex $wire_values end]
  set total [lindex $total_values end]
  return [expr {$total > 0 ? $wire / $total : 0.0}]
}

proc count_location {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {$cells ne ""} {
    set box [[sta::sta_to_db_inst $cells] getBBox]
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      count_fail "no location of [get_full_name $pin]"
    }
    set box [$bterm getBBox]
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}

proc count_shape {path} {
  set wire 0.0
  set total 0.0
  set length 0.0
  set previous ""
  set previous_location ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set direction [get_property $pin direction]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival previous_direction
      set step [expr {$arrival - $previous_arrival}]
      set total [expr {$total + $step}]
      if {$previous_direction eq "output" && $direction eq "input"} {
        # a wire
        set wire [expr {$wire + $step}]
        set location [count_location $pin]
        if {$previous_location ne ""} {
          set length [expr {$length + abs([lindex $location 0] - [lindex $previous_location 0])
                                      + abs([lindex $location 1] - [lindex $previous_location 1])}]
        }
        set previous_location $location
      } elseif {$direction eq "output"} {
        # a cell arc, charged with the wire's part of its load
        set wire [expr {$wire + $step * [count_net_wire_fraction $pin]}]
      }
    } else {
      set previous_location [count_location $pin]
    }
    set previous [list $pin $arrival $direction]
  }
  return [list $wire $total $length]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
array set count {}
array set worst {}
array set kind {}
set total_failing 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock   [get_name [get_property $path endpoint_clock]]
  lassign [count_group $start $end $start_clock $end_clock] group group_kind
  incr total_failing
  if {![info exists count($group)]} {
    set count($group) 0
    set kind($group) $group_kind
    set worst($group) $path
  }
  incr count($group)
}

file mkdir [file dirname $report]
set handle [open $report w]
set clocks [expr {[info exists ::clock_tree_built] ? "propagated clocks" : "ideal clocks"}]
set parasitics [expr {$spef eq {} ? "placement parasitics" : "routed SPEF"}]
puts $handle "count: [file tail $database] at SS, core_clk [format %.0f $period] ps, $parasitics, $clocks"
set worst_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
puts $handle "count: worst failing slack [format %.1f $worst_slack] ps, failing endpoints $total_failing"
puts $handle [format "%-36s %5s %-12s %-12s %8s %6s %7s  %s" group fail kind bound "worst" "wire%" "len_um" "worst path"]
set order {E0 E1 E2 E3 E4 E5 E6 E7 E8 E9 "LMS loop (U to U)" "LMS update, other inputs" "offset loop, step (to offset_q)" "offset register write" "offset loop, cancel (offset_q to y)" "packet crossing" "packet domain"}
foreach group $order {
  if {![info exists count($group)]} {
    puts $handle [format "%-36s %5d" $group 0]
    continue
  }
  set path $worst($group)
  lassign [count_shape $path] wire total length
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  set bound [expr {$share >= 100.0 / 3.0 ? "wire" : "logic"}]
  puts $handle [format "%-36s %5d %-12s %-12s %8.1f %6.1f %7.1f  %s -> %s" $group $count($group) $kind($group) $bound \
                  [get_property $path slack] $share $length \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
set handle [open $report r]
puts [read $handle]
close $handle
if {$total_failing > 0 && [array size count] == 0} {
  count_fail "no group counted"
}
