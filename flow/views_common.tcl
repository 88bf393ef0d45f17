# ============================================================================
# views_common.tcl : corner loading and slack figures for the views
# ============================================================================

set ::views_root [file normalize [file join [file dirname [info script]] ..]]

proc views_fail {message} {
  puts "views: FAIL $message"
  exit 1
}

# OpenROAD passes no script arguments, so every path comes from the
# environment.
proc views_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    views_fail "$name is not set"
  }
  return $::env($name)
}

proc views_file {name} {
  set path [views_setting $name]
  if {![file isfile $path]} {
    views_fail "$name: no file $path"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three SPEF files hold the
# same values under the names of their RC corners.
array set ::views_spef {
  SS hdmc_maxrc.spef
  TT hdmc_typrc.spef
  FF hdmc_minrc.spef
}

proc views_corner {} {
  set corner [views_setting HDMC_VIEWS_CORNER]
  if {![info exists ::views_spef($corner)]} {
    views_fail "unknown corner $corner, expected one of [lsort [array names ::views_spef]]"
  }
  return $corner
}

# The kit's clock gates carry a when condition on one CLK to GCLK arc, with
# which OpenSTA passes no clock edge through a gate whose SE is held at 1. In
# mode shift every register behind a clock gate would then go untimed, so the
# sequential Liberty is read from a run-time copy without that condition.
proc views_sequential_copy {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set removed [regsub -all {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$removed == 0} {
    views_fail "[file tail $path] has no clock gate arc condition to take out"
  }
  set folder [file join [views_setting HDMC_VIEWS_WORK] liberty]
  file mkdir $folder
  set copy [file join $folder [file tail $path]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc views_read_liberty {platform corner} {
  suppress_message STA 1212
  # core_clk and pkt_clk have no common period. Their crossings are bounded by
  # set_max_delay, so the timer's note on it is left out of the reports.
  suppress_message STA 1010
  set lib_dir [file join $platform lib NLDM]
  foreach vt {R L SL} {
    foreach {group stamp suffix} {
      AO     211120 .lib.gz
      INVBUF 220122 .lib.gz
      OA     211120 .lib.gz
      SEQ    220123 .lib
      SIMPLE 211120 .lib.gz
    } {
      set path [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}${suffix}]
      if {$group eq "SEQ"} {
        set path [views_sequential_copy $path]
      }
      read_liberty $path
    }
  }
  # The register file has only its typical view, which serves every corner.
  read_liberty [file join $lib_dir fakeregfile_64x64.lib]
}

# Liberty of one corner, the signed-off database and its extracted SPEF.
proc views_load {corner} {
  views_read_liberty [views_setting HDMC_VIEWS_PLATFORM] $corner
  read_db [views_file HDMC_VIEWS_DB]
  set spef [file join [views_setting HDMC_VIEWS_HANDOFF] $::views_spef($corner)]
  if {![file isfile $spef]} {
    views_fail "no SPEF $spef"
  }
  read_spef $spef
  return $spef
}

# ---------------------------------------------------------------------------
# Slack figures
# ---------------------------------------------------------------------------
# Worst slack over all endpoints and over the port paths alone, in ps. The
# port figures are kept apart because the worst endpoint of a corner is often
# inside the block, where a wrong port budget would not show.
proc views_worst_from {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

proc views_figures {} {
  set figures {}
  foreach {check side} {setup max hold min} {
    dict set figures ${check}_wns [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    dict set figures ${check}_tns [format %.4f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
    dict set figures ${check}_violators [sta::endpoint_violation_count $side]
    dict set figures ${check}_inputs  [views_worst_from $side -from [all_inputs -no_clocks]]
    dict set figures ${check}_outputs [views_worst_from $side -to [all_outputs]]
  }
  return $figures
}
