# ============================================================================
# power_split.tcl : sign-off instance power by group and source
# ============================================================================

proc power_fail {reason} {
  puts "power-split: FAIL ($reason)"
  exit 1
}

proc power_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    power_fail "$name: no file $::env($name)"
  }
  return $::env($name)
}

set database [power_file HDMC_POWER_DB]
set table    [power_file HDMC_POWER_TABLE]
set clocks   {core_clk pkt_clk}
set top      15

if {[catch {read_db $database} message]} {
  power_fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  power_fail "no block in $database"
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every cell between a clock port and the register clock pins, as the power
# report counts it: tree buffers, delay buffers, dummy loads and gates.
set clock_cells [dict create]
set queue {}
foreach port $clocks {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    power_fail "no clock port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_register $master]} {
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $clock_cells $name]} {
      continue
    }
    dict set clock_cells $name $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# The table writes names without escapes
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [string map {\\ {}} [$inst getName]] [[$inst getMaster] isBlock]
}

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------
proc add {array_name key values} {
  upvar $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  lassign $sums($key) count internal switching leakage total
  lassign $values add_internal add_switching add_leakage add_total
  set sums($key) [list [expr {$count + 1}] [expr {$internal + $add_internal}] \
    [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

# Top-level unit of a name, the eight cancel slices taken together
proc unit_of {name} {
  regsub {^g_slice\[[0-9]+\]} $name {g_slice[*]} name
  set parts [split $name .]
  if {[string match g_slice* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc source_of {name master clock_master} {
  if {$clock_master ne ""} {
    if {[string match ICG* $clock_master]} {
      return "clock gates"
    }
    if {[string match clkload* $name]} {
      return "clock tree dummy loads"
    }
    return "clock tree buffers"
  }
  if {[is_register $master]} {
    return "registers [unit_of $name]"
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return "synthesized logic"
  }
  if {[string first . $name] >= 0} {
    return "cells in [unit_of $name]"
  }
  regsub {[0-9]+$} $name {} stem
  return "repair cells $stem"
}

set handle [open $table]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  power_fail "unexpected header in $table"
}
set rows 0
set unknown {}
set standard {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  set values [list $internal $switching $leakage $total]
  incr rows
  set clock_master [expr {[dict exists $clock_cells $name] ? [dict get $clock_cells $name] : ""}]
  if {![dict exists $known $name]} {
    lappend unknown $name
    continue
  }
  if {[dict get $known $name]} {
    set group macro
  } elseif {$clock_master ne ""} {
    set group clock
  } elseif {[is_register $master]} {
    set group sequential
  } else {
    set group combinational
  }
  add groups $group $values
  add groups all $values
  if {$group ne "macro"} {
    add sources [source_of $name $master $clock_master] $values
    lappend standard [list $total $name $master]
  }
}
close $handle
if {$rows == 0} {
  power_fail "no instances in $table"
}
if {[llength $unknown]} {
  power_fail "[llength $unknown] instances of the table not in the database, first [lindex $unknown 0]"
}
foreach group {clock sequential combinational macro} {
  if {![info exists groups($group)]} {
    power_fail "no $group power in $table"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc milliwatt {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

puts "table        $table"
puts "database     $database"
puts ""
puts [format "%-36s %7s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total mW"]
foreach group {clock sequential combinational macro all} {
  lassign $groups($group) count internal switching leakage total
  puts [format "%-36s %7d %10s %10s %10s %10s" $group $count [milliwatt $internal] [milliwatt $switching] \
    [milliwatt $leakage] [milliwatt $total]]
}
set macro_total [lindex $groups(macro) 4]
set all_total   [lindex $groups(all) 4]
puts [format "%-36s %7s %10s %10s %10s %10s" "standard cells" "" "" "" "" [milliwatt [expr {$all_total - $macro_total}]]]

puts ""
puts [format "%-36s %7s %10s %8s" "standard cells by source" cells "total mW" percent]
set ranked {}
foreach source [array names sources] {
  lappend ranked [list [lindex $sources($source) 4] $source]
}
set other {0 0.0}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry total source
  set count [lindex $sources($source) 0]
  if {$total < 1e-5} {
    set other [list [expr {[lindex $other 0] + $count}] [expr {[lindex $other 1] + $total}]]
    continue
  }
  puts [format "%-36s %7d %10s %8.2f" $source $count [milliwatt $total] \
    [expr {100.0 * $total / ($all_total - $macro_total)}]]
}
puts [format "%-36s %7d %10s" "sources under 0.01 mW" [lindex $other 0] [milliwatt [lindex $other 1]]]

puts ""
puts [format "%-48s %-24s %10s" "standard cell" master "total mW"]
foreach entry [lrange [lsort -real -decreasing -index 0 $standard] 0 [expr {$top - 1}]] {
  lassign $entry total name master
  puts [format "%-48s %-24s %10s" $name $master [milliwatt $total]]
}
puts "power-split: done ($rows instances)"
