# ============================================================================
# clock_branches.tcl : clock arrival per gated branch and scan hop
# ============================================================================

proc branch_fail {reason} {
  puts "clock-branches: FAIL ($reason)"
  exit 1
}

proc branch_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    branch_fail "$name is not set"
  }
  return $default
}

proc branch_file {name {default ""}} {
  set path [branch_setting $name $default]
  if {![file isfile $path]} {
    branch_fail "$name: no file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set root     [file normalize [file join [file dirname [info script]] ..]]
set database [branch_file HDMC_BRANCH_DB]
set chains   [branch_file HDMC_BRANCH_CHAINS]
set platform [branch_setting HDMC_BRANCH_PLATFORM]
set corner   [branch_setting HDMC_BRANCH_CORNER]
set sdc      [branch_file HDMC_BRANCH_SDC [file join $root constraints hdmc_flow.sdc]]
set spef     ""
if {[info exists ::env(HDMC_BRANCH_SPEF)] && $::env(HDMC_BRANCH_SPEF) ne ""} {
  set spef [branch_file HDMC_BRANCH_SPEF]
}
set report   ""
if {[info exists ::env(HDMC_BRANCH_REPORT)] && $::env(HDMC_BRANCH_REPORT) ne ""} {
  set report $::env(HDMC_BRANCH_REPORT)
}

# The sequential Liberty is read from the views' copy without the clock gate
# arc condition, so that the gated branches stay timed under the shift
# constraints as well.
set ::env(HDMC_VIEWS_WORK) [branch_setting HDMC_BRANCH_WORK [file join /tmp clock_branches_[pid]]]
source [file join $root flow views_common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {views_read_liberty $platform $corner} message]} {
  branch_fail "Liberty of corner $corner: $message"
}
if {[catch {read_db $database} message]} {
  branch_fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  branch_fail "no block in $database"
}
set master_count 0
foreach library [[ord::get_db] getLibs] {
  incr master_count [llength [$library getMasters]]
}
if {$master_count == 0} {
  branch_fail "no masters read from $database"
}

if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    branch_fail "read_spef: $message"
  }
} else {
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  branch_fail "read_sdc: $message"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Nearest clock gate above a clock pin, or the clock port of an ungated pin
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return "logic [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

# Clock port at the top of a branch, through any gates above it
proc clock_root {branch} {
  set block [ord::get_db_block]
  while {1} {
    set gate [$block findInst $branch]
    if {$gate eq "NULL"} {
      return $branch
    }
    set branch [clock_branch [$gate findITerm CLK]]
  }
}

# Rising-edge arrival midway between early and late, in ps
proc mean_arrival {inst iterm} {
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Arrival at every register and macro clock pin
# ----------------------------------------------------------------------------
# macro clock pins in rows of their own
set untimed {}
set arrivals [dict create]
set group_branch [dict create]
set register_arrival [dict create]
set register_branch  [dict create]
foreach inst [$block getInsts] {
  set pins {}
  if {[is_register $inst]} {
    lappend pins [$inst findITerm CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  } else {
    continue
  }
  foreach iterm $pins {
    set branch [clock_branch $iterm]
    set group [expr {[is_register $inst] ? $branch : "$branch, macro pins"}]
    dict set group_branch $group $branch
    set arrival [mean_arrival $inst $iterm]
    if {$arrival eq ""} {
      lappend untimed "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    dict lappend arrivals $group $arrival
    if {[is_register $inst]} {
      dict set register_arrival [$inst getName] $arrival
      dict set register_branch  [$inst getName] $branch
    }
  }
}
if {![dict size $register_arrival]} {
  branch_fail "no register clock pin timed in $database"
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Branch table
# ----------------------------------------------------------------------------
set text {}
lappend text "database     $database"
lappend text "corner       $corner, [file tail $sdc], [expr {$spef eq "" ? "placement estimate" : [file tail $spef]}]"
lappend text "arrival      rising edge, midway between early and late, ps"
lappend text ""
lappend text [format "%-40s %-9s %6s %8s %8s %8s %8s %8s" branch root pins "gate in" min mean max spread]
set means [dict create]
set core_arrivals {}
foreach group [lsort -dictionary [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  lassign [statistics $values] low mean high
  set branch [dict get $group_branch $group]
  set root_port [clock_root $branch]
  set gate [$block findInst $branch]
  set gate_in "-"
  if {$gate ne "NULL"} {
    set gate_in [format %.1f [mean_arrival $gate [$gate findITerm CLK]]]
  }
  lappend text [format "%-40s %-9s %6d %8s %8.1f %8.1f %8.1f %8.1f" $group $root_port [llength $values] \
    $gate_in $low $mean $high [expr {$high - $low}]]
  if {$root_port eq "core_clk" && $group eq $branch} {
    dict set means $group $mean
    lappend core_arrivals {*}$values
  }
}

# Skew between gated branches is taken as the spread of the branch means of
# core_clk, with the ungated registers as one branch.
set branch_means [dict values $means]
lassign [statistics $branch_means] low_mean middle_mean high_mean
lassign [statistics $core_arrivals] low_core middle_core high_core
set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
set latest   [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
lappend text ""
lappend text [format "%-48s %8.1f ps (%s to %s)" "core_clk branch means, spread" \
  [expr {$high_mean - $low_mean}] $earliest $latest]
lappend text [format "%-48s %8.1f ps" "core_clk registers, spread" [expr {$high_core - $low_core}]]
lappend text [format "%-48s %8d" "core_clk branches" [dict size $means]]

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------
# A hop is the wire from one register's QN to the next register's SI in the
# chain list. Its driver is checked against the list through any buffers.
# chain list
set handle [open $chains]
set chain_text [read $handle]
close $handle

set chain_members [dict create]
set chain ""
foreach line [split $chain_text "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\S+)} $line -> chain]} {
    dict set chain_members $chain {}
    continue
  }
  if {$chain eq ""} {
    branch_fail "chain list: register before the first chain line"
  }
  dict lappend chain_members $chain [string trim $line]
}
if {![dict size $chain_members]} {
  branch_fail "no chains in $chains"
}

# Data delay from QN to SI, the hold buffers and the wire, in ps
proc hop_delay {from to} {
  set delays {}
  foreach edge {rise fall} {
    set start [get_property $from arrival_min_$edge]
    set end   [get_property $to arrival_min_$edge]
    if {[string is double -strict $start] && [string is double -strict $end]} {
      lappend delays [expr {$end - $start}]
    }
  }
  return [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : ""}]
}

set hop_lines {}
set plain_hop ""
set worst_pins {}
set estimates {}
set mismatched {}
set hop_total 0
set later_total 0
set worst_total ""
set worst_hop ""
set differences {}
set hop_summary {}
dict for {chain members} $chain_members {
  set hops 0
  set later 0
  set worst ""
  set crossing 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set launch_name  [lindex $members [expr {$i - 1}]]
    set capture_name [lindex $members $i]
    set launch  [$block findInst $launch_name]
    set capture [$block findInst $capture_name]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      lappend mismatched "$launch_name to $capture_name (not in the database)"
      continue
    }
    set net [[$capture findITerm SI] getNet]
    set held 0
    set driver "NULL"
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} {
        break
      }
      if {[regexp {^hold[0-9]+$} [$driver_inst getName]]} {
        incr held
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    if {$driver eq "NULL" || [$driver getInst] ne $launch} {
      lappend mismatched "$launch_name to $capture_name (SI not driven by the launch register)"
      continue
    }
    if {![dict exists $register_arrival $launch_name] || ![dict exists $register_arrival $capture_name]} {
      lappend mismatched "$launch_name to $capture_name (clock pin not timed)"
      continue
    }
    set launch_arrival  [dict get $register_arrival $launch_name]
    set capture_arrival [dict get $register_arrival $capture_name]
    set difference [expr {$capture_arrival - $launch_arrival}]
    set same [expr {[dict get $register_branch $launch_name] eq [dict get $register_branch $capture_name]}]
    set si_pin [sta::find_pin "$capture_name/SI"]
    set slack [get_property $si_pin slack_min]
    set hop_delay [hop_delay [sta::find_pin "$launch_name/QN"] $si_pin]
    set unbuffered "-"
    if {[string is double -strict $slack] && $hop_delay ne ""} {
      set unbuffered [format %.2f [expr {$slack - $hop_delay}]]
      lappend estimates [list $unbuffered $held]
    }
    set slack [expr {[string is double -strict $slack] ? [format %.2f $slack] : "-"}]
    incr hops
    if {!$same} {
      incr crossing
    }
    if {$difference > 0} {
      incr later
    }
    if {$worst eq "" || $difference > $worst} {
      set worst $difference
    }
    if {$worst_total eq "" || $difference > $worst_total} {
      set worst_total $difference
      set worst_hop "$launch_name to $capture_name"
      set worst_pins [list $launch_name $capture_name]
    }
    lappend differences [list $difference $held $same]
    if {$same && $held == 0 && ($plain_hop eq "" || abs($difference) < [lindex $plain_hop 0])} {
      set plain_hop [list [expr {abs($difference)}] $launch_name $capture_name]
    }
    lappend hop_lines [format "%-3s %-50s %-50s %8.1f %8.1f %8.1f %3d %-5s %8s %10s" $chain \
      $launch_name $capture_name $launch_arrival $capture_arrival $difference $held \
      [expr {$same ? "same" : "two"}] $slack $unbuffered]
  }
  incr hop_total $hops
  incr later_total $later
  lappend hop_summary [format "%-8s %8d %10d %14d %10.1f" $chain $hops $crossing $later \
    [expr {$worst eq "" ? 0.0 : $worst}]]
}

# hops per chain
lappend text ""
lappend text [format "%-8s %8s %10s %14s %10s" chain hops "two gates" "capture later" "worst ps"]
lappend text {*}$hop_summary
lappend text [format "%-8s %8d %10s %14d %10.1f" all $hop_total "" $later_total $worst_total]
lappend text "worst hop    $worst_hop"

# Hops by capture minus launch arrival, with the hold buffers on their wires
set bins {-1000 -20 -10 0 10 20 30 40 1000}
lappend text ""
lappend text [format "%-20s %8s %10s %14s %16s" "capture - launch ps" hops "two gates" "hold buffers" "buffers per hop"]
for {set b 0} {$b < [llength $bins] - 1} {incr b} {
  set low  [lindex $bins $b]
  set high [lindex $bins [expr {$b + 1}]]
  set hops 0
  set crossing 0
  set held 0
  foreach entry $differences {
    lassign $entry difference buffers same
    if {$difference > $low && $difference <= $high} {
      incr hops
      incr held $buffers
      if {!$same} {
        incr crossing
      }
    }
  }
  set label [expr {$low == -1000 ? "<= $high" : ($high == 1000 ? "> $low" : "$low to $high")}]
  lappend text [format "%-20s %8d %10d %14d %16s" $label $hops $crossing $held \
    [expr {$hops ? [format %.2f [expr {double($held) / $hops}]] : "-"}]]
}

# The SI slack less the data delay of the hop estimates the slack that the
# hop would have without its hold buffers, at this corner and with the load
# of the buffers still on QN.
set bins {-1000 0 10 20 30 1000}
lappend text ""
lappend text [format "%-20s %8s %14s" "unbuffered slack ps" hops "hold buffers"]
for {set b 0} {$b < [llength $bins] - 1} {incr b} {
  set low  [lindex $bins $b]
  set high [lindex $bins [expr {$b + 1}]]
  set hops 0
  set held 0
  foreach entry $estimates {
    lassign $entry unbuffered buffers
    if {$unbuffered > $low && $unbuffered <= $high} {
      incr hops
      incr held $buffers
    }
  }
  set label [expr {$low == -1000 ? "<= $high" : ($high == 1000 ? "> $low" : "$low to $high")}]
  lappend text [format "%-20s %8d %14d" $label $hops $held]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach line $text {
  puts $line
}
if {$report ne ""} {
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [join $text "\n"]
  puts $handle ""
  puts $handle [format "%-3s %-50s %-50s %8s %8s %8s %3s %-5s %8s %10s" chain launch capture launch capture difference \
    hold gates "SI slack" unbuffered]
  puts $handle [join $hop_lines "\n"]

  # the hop that captures latest, and a hop on one branch without hold buffers
  foreach hop [list $worst_pins [lrange $plain_hop 1 2]] {
    if {![llength $hop]} {
      continue
    }
    lassign $hop launch_name capture_name
    set command [list report_checks -path_delay min -through [sta::find_pin "$launch_name/QN"] \
      -to [sta::find_pin "$capture_name/SI"] -format full_clock_expanded -fields {slew cap} -digits 2]
    with_output_to_variable path_text $command
    puts $handle ""
    puts $handle $path_text
  }
  close $handle
  puts "report       $report"
}

# ----------------------------------------------------------------------------
# Macro clock pins and paths
# ----------------------------------------------------------------------------
set macro_lines {}
set macro_outputs {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    lappend macro_lines [format "%-40s %-5s %8.1f %8.1f" [$inst getName] $pin_name \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {[$iterm isOutputSignal]} {
      lappend macro_outputs $pin
    } elseif {$name ni {rclk wclk}} {
      lappend macro_inputs $pin
    }
  }
}
if {![llength $macro_lines]} {
  branch_fail "no macro clock pin"
}
set read_path  [lindex [find_timing_paths -path_delay max -from $macro_outputs] 0]
set read_slack [get_property $read_path slack]
set read_end   [get_full_name [get_property $read_path endpoint]]
set input_path  [lindex [find_timing_paths -path_delay min -to $macro_inputs] 0]
set input_slack [get_property $input_path slack]
set input_end   [get_full_name [get_property $input_path endpoint]]
puts [format "macro clock  %d pins, slew at most %.1f ps" [llength $macro_lines] \
  [tcl::mathfunc::max {*}[lmap line $macro_lines {lindex $line end}]]]
puts [format "macro read   worst setup %.1f ps from a macro output to %s" $read_slack $read_end]
puts [format "macro input  worst hold %.1f ps at %s" $input_slack $input_end]
if {$report ne ""} {
  set handle [open $report a]
  puts $handle ""
  puts $handle [format "%-40s %-5s %8s %8s" macro pin arrival slew]
  puts $handle [join $macro_lines "\n"]
  puts $handle [format "worst setup from a macro output %.1f ps at %s" $read_slack $read_end]
  puts $handle [format "worst hold at a macro input %.1f ps at %s" $input_slack $input_end]
  close $handle
}

foreach line [lrange $untimed 0 9] {
  puts "untimed      $line"
}
foreach line [lrange $mismatched 0 9] {
  puts "mismatch     $line"
}
if {[llength $untimed]} {
  branch_fail "[llength $untimed] clock pins without an arrival"
}
if {[llength $mismatched]} {
  branch_fail "[llength $mismatched] hops of the chain list not found in the database"
}
if {$hop_total == 0} {
  branch_fail "no scan hop found"
}
puts "clock-branches: PASS ($hop_total hops, [dict size $means] core_clk branches)"
