# ============================================================================
# handoff_sdc.tcl : stand-alone hand-off SDC and timing reports
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode        [views_setting HDMC_VIEWS_MODE]
set corner      [views_corner]
set handoff     [views_setting HDMC_VIEWS_HANDOFF]
set database    [views_file HDMC_VIEWS_DB]
set signoff_sdc [file join $::views_root constraints hdmc_$mode.sdc]
# a release with its own functional SDC names it (release 1.3 at 800 ps)
if {$mode eq "func" && [info exists ::env(HDMC_VIEWS_FUNC_SDC)] && $::env(HDMC_VIEWS_FUNC_SDC) ne ""} {
  set signoff_sdc $::env(HDMC_VIEWS_FUNC_SDC)
}
set helper      /opt/signoff/sdc.tcl
set view_name   hdmc_${mode}_[string tolower $corner]
if {![file isfile $signoff_sdc]} {
  views_fail "no sign-off SDC $signoff_sdc"
}

proc relative {path} {
  set path [file normalize $path]
  set root $::views_root/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

# ---------------------------------------------------------------------------
# Sign-off timing
# ---------------------------------------------------------------------------
set spef [views_load $corner]
set ::clock_tree_built 1
source $signoff_sdc
set signoff_figures [views_figures]

set figures_file [file join [views_setting HDMC_VIEWS_WORK] $view_name.figures]
set handle [open $figures_file w]
dict for {figure value} $signoff_figures {
  puts $handle "$figure $value"
}
close $handle

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# at_mean_arrival gives the register nearest the mean arrival as the
# reference pin of each port delay. The timer takes that register's late
# arrival for -max and its early arrival for -min, so the hand-off numbers are
# built on the same two arrivals and time the ports exactly as sign-off did.
proc clock_reference {clock} {
  if {[info exists ::reference($clock)]} {
    return $::reference($clock)
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave no reference register: $words"
  }
  set pin [lindex $words 3]
  set ::reference($clock) [dict create \
    pin  [get_full_name $pin] \
    min  [get_property $pin arrival_min_rise] \
    max  [get_property $pin arrival_max_rise] \
    mean [mean_clock_arrival $clock]]
  return $::reference($clock)
}

# ---------------------------------------------------------------------------
# Translation
# ---------------------------------------------------------------------------
# The sign-off SDC is run once more, command by command, in a safe
# interpreter where each SDC command writes its hand-off line instead of
# constraining. Object queries come back as their own text, checked against
# the design. A command with no hand-off form is unknown there, and the
# generator stops on it.
set translator [interp create -safe]
$translator eval {set ::clock_tree_built 1}
set ::queries     {}
set ::emitted     {}
set ::budget_rows {}

proc handoff_query {command args} {
  set text "\[[join [concat [list $command] [lmap word $args {list $word}]]]\]"
  if {[llength [$command {*}$args]] == 0} {
    error "$text matches nothing"
  }
  dict set ::queries $text 1
  return $text
}

proc handoff_word {word} {
  if {[dict exists $::queries $word]} {
    return $word
  }
  return [list $word]
}

proc handoff_copy {command args} {
  lappend ::emitted [join [concat [list $command] [lmap word $args {handoff_word $word}]]]
}

proc handoff_source {path} {
  if {[file normalize $path] ne $::helper} {
    error "source $path cannot be translated"
  }
}

proc handoff_mean_arrival {clock} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "at_mean_arrival: no clock $clock"
  }
  return [list -clock $clock -at_mean_arrival $clock]
}

proc handoff_port_delay {direction args} {
  set command set_${direction}_delay
  set clock     ""
  set reference ""
  set sides     {}
  set flags     {}
  set values    {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock           { set clock [lindex $args [incr index]] }
      -at_mean_arrival { set reference [lindex $args [incr index]] }
      -max - -min      { lappend sides [string range $word 1 end] }
      -add_delay       { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command: option $word cannot be translated"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} {
    error "$command: expected a delay and a port query, got '$values'"
  }
  lassign $values budget ports
  if {$clock eq "" || ![dict exists $::queries $ports]} {
    error "$command: needs -clock and a port query"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set resolved $budget
    if {$reference ne ""} {
      set arrival [dict get [clock_reference $reference] $side]
      if {$direction eq "input"} {
        set resolved [format %.3f [expr {$budget + $arrival}]]
      } else {
        set resolved [format %.3f [expr {$budget - $arrival}]]
      }
    }
    lappend ::emitted [join [list $command -clock $clock {*}$flags -$side $resolved $ports]]
    lappend ::budget_rows [list $ports $clock $direction $side $budget $resolved]
  }
}

foreach command {get_ports get_pins get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  $translator alias $command handoff_query $command
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                 set_timing_derate set_driving_cell set_load set_input_transition
                 set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_clock_groups set_disable_timing} {
  $translator alias $command handoff_copy $command
}
$translator alias set_input_delay  handoff_port_delay input
$translator alias set_output_delay handoff_port_delay output
$translator alias at_mean_arrival  handoff_mean_arrival
$translator alias source           handoff_source

# The banner of the sign-off SDC gives way to the hand-off one. Comments and
# blank lines are kept in place, and each command is replaced by its lines.
set handle [open $signoff_sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {![string match "# ====*" [lindex $lines 0]] || ![string match "# ====*" [lindex $lines 2]]} {
  views_fail "[relative $signoff_sdc] does not open with its banner"
}

set body    {}
set command ""
set start   0
for {set index 3} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$command eq ""} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      if {$line ne "" || [lindex $body end] ne ""} {
        lappend body $line
      }
      continue
    }
    set start [expr {$index + 1}]
  }
  append command $line \n
  if {![info complete $command]} continue
  set ::emitted {}
  if {[catch {$translator eval $command} message]} {
    views_fail "[relative $signoff_sdc]:$start: $message"
  }
  lappend body {*}$::emitted
  set command ""
}
if {$command ne ""} {
  views_fail "[relative $signoff_sdc]:$start: incomplete command"
}
interp delete $translator

# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------
set mode_title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
if {[catch {exec git -C $::views_root rev-parse --short HEAD} commit]} {
  views_fail "cannot read the commit of $::views_root"
}
if {[exec git -C $::views_root status --porcelain -- constraints flow] ne ""} {
  append commit ", with uncommitted changes to constraints/ or flow/"
}

set ruler "# [string repeat = 76]"
set handle [open [file join $handoff $view_name.sdc] w]
puts $handle $ruler
puts $handle "# $view_name.sdc : $mode_title hand-off constraints at $corner"
puts $handle $ruler
puts $handle "# Generated by flow/handoff_sdc.tcl from [relative $signoff_sdc]."
puts $handle "# Do not edit: make views writes it again."
puts $handle "#"
puts $handle "#   database  [relative $database]"
puts $handle "#   sha256    $digest"
puts $handle "#   commit    $commit"
puts $handle "#"
puts $handle "# Times are in ps and loads in fF. Each port budget of the sign-off SDC"
puts $handle "# counts from the clock arrival at the register nearest the mean arrival,"
puts $handle "# which the timer takes late for -max and early for -min. The delays below"
puts $handle "# are the budgets plus (inputs) or minus (outputs) these arrivals at $corner,"
puts $handle "# measured from the clock at its port:"
puts $handle "#"
puts $handle [format "#   %-9s %-40s %8s %8s %8s" clock register early late mean]
foreach clock [lsort [array names ::reference]] {
  set arrival $::reference($clock)
  puts $handle [format "#   %-9s %-40s %8.3f %8.3f %8.3f" $clock [dict get $arrival pin] \
    [dict get $arrival min] [dict get $arrival max] [dict get $arrival mean]]
}
puts $handle "#"
puts $handle "# The mean is that of every register clock pin outside the macros."
puts $handle ""
foreach line $body {
  puts $handle $line
}
close $handle
puts "handoff_sdc: wrote $view_name.sdc, [llength $::budget_rows] port delays resolved"

# ---------------------------------------------------------------------------
# Timing report
# ---------------------------------------------------------------------------
set report [file join $handoff reports timing_${mode}_[string tolower $corner].rpt]
set handle [open $report w]
puts $handle "HDMC extracted timing, mode $mode, corner $corner (times in ps)"
puts $handle ""
puts $handle "database  [relative $database] (sha256 $digest)"
puts $handle "SPEF      [file tail $spef]"
puts $handle "SDC       [relative $signoff_sdc], as in $view_name.sdc"
puts $handle ""
puts $handle "Summary"
puts $handle ""
puts $handle [format "%-6s %10s %10s %10s %12s %12s" check WNS TNS violators "worst input" "worst output"]
foreach check {setup hold} {
  puts $handle [format "%-6s %10s %10s %10s %12s %12s" $check \
    [dict get $signoff_figures ${check}_wns] [dict get $signoff_figures ${check}_tns] \
    [dict get $signoff_figures ${check}_violators] [dict get $signoff_figures ${check}_inputs] \
    [dict get $signoff_figures ${check}_outputs]]
}
puts $handle ""
puts $handle "Port budgets"
puts $handle ""
puts $handle "The budget is that of the sign-off SDC, counted from the mean clock arrival."
puts $handle "The resolved delay is the number in $view_name.sdc, counted from the clock"
puts $handle "at its port."
puts $handle ""
set rows {}
set width 5
foreach row $::budget_rows {
  set query [string range [lindex $row 0] 1 end-1]
  if {[lindex $query 0] eq "get_ports"} {
    set query [join [lindex $query 1]]
  }
  lset row 0 $query
  lappend rows $row
  set width [expr {max($width, [string length $query])}]
}
set layout "%-${width}s  %-9s %-9s %-4s %9s %10s"
puts $handle [format $layout ports clock direction side budget resolved]
foreach row $rows {
  puts $handle [format $layout {*}$row]
}
close $handle

foreach {title side} {setup max hold min} {
  set handle [open $report a]
  puts $handle ""
  puts $handle "10 worst $title paths"
  puts $handle ""
  close $handle
  # An endpoint can end paths of several groups, so each path is picked by its
  # endpoint and its slack.
  set worst {}
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9] {
    lappend worst [$end pin] [expr {[$end slack] * 1e12}]
  }
  foreach {pin slack} $worst {
    report_checks -path_delay $side -to $pin -slack_min [expr {$slack - 0.001}] \
      -slack_max [expr {$slack + 0.001}] -format full_clock_expanded -digits 3 >> $report
  }
}
puts "handoff_sdc: wrote reports/[file tail $report]"

# ---------------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------------
# Early and late are the derated arrivals at each clock pin, and the nominal
# delay is midway between them.
if {$mode eq "func"} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend clock_pins registers $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend clock_pins macros $pin
      }
    }
  }

  set sinks {}
  set unclocked 0
  foreach {group pin} $clock_pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      incr unclocked
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach clock $clocks {
      dict lappend sinks "[get_name $clock] $group" [list $early $late]
    }
  }

  set clock_report [file join $handoff reports clocks_[string tolower $corner].rpt]
  set handle [open $clock_report w]
  puts $handle "HDMC clock insertion delay, mode func, corner $corner (ps)"
  puts $handle ""
  puts $handle "Delay from the clock port to the clock pins of the registers and of the"
  puts $handle "macros. Early and late carry the 5% derates of the sign-off SDC, and the"
  puts $handle "nominal delay is midway between them."
  puts $handle ""
  puts $handle [format "%-9s %-10s %6s %9s %9s %9s %10s %10s" clock sinks pins \
    "nom. min" "nom. mean" "nom. max" "early min" "late max"]
  foreach key [lsort [dict keys $sinks]] {
    set nominal {}
    set earliest {}
    set latest {}
    foreach pair [dict get $sinks $key] {
      lassign $pair early late
      lappend nominal [expr {($early + $late) / 2.0}]
      lappend earliest $early
      lappend latest $late
    }
    set count [llength $nominal]
    puts $handle [format "%-9s %-10s %6d %9.1f %9.1f %9.1f %10.1f %10.1f" {*}$key $count \
      [tcl::mathfunc::min {*}$nominal] [expr {[tcl::mathop::+ {*}$nominal] / $count}] \
      [tcl::mathfunc::max {*}$nominal] [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
  }
  puts $handle ""
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $handle [format "mean_clock_arrival %-9s %9.1f (registers outside the macros)" \
      $clock [mean_clock_arrival $clock]]
  }
  puts $handle "clock pins without a clock: $unclocked"
  close $handle
  puts "handoff_sdc: wrote reports/[file tail $clock_report]"
}
