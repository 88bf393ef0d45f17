# ============================================================================
# hold_buffers.tcl : hold-repair buffers counted by endpoint kind
# ============================================================================

proc hold_fail {reason} {
  puts "hold-count: FAIL ($reason)"
  exit 1
}

proc hold_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    hold_fail "$name is not set"
  }
  return $default
}

proc hold_file {name {default ""}} {
  set path [hold_setting $name $default]
  if {![file isfile $path]} {
    hold_fail "$name: no file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set root     [file normalize [file join [file dirname [info script]] ..]]
set database [hold_file HDMC_HOLD_DB]
set limit    [hold_setting HDMC_HOLD_MAX 1500]
if {![string is integer -strict $limit] || $limit < 0} {
  hold_fail "bad HDMC_HOLD_MAX '$limit'"
}
set platform [hold_setting HDMC_HOLD_PLATFORM]
set corner   [hold_setting HDMC_HOLD_CORNER FF]
set sdc      [hold_file HDMC_HOLD_SDC [file join $root constraints hdmc_flow.sdc]]
set spef     ""
if {[info exists ::env(HDMC_HOLD_SPEF)] && $::env(HDMC_HOLD_SPEF) ne ""} {
  set spef [hold_file HDMC_HOLD_SPEF]
}
set report   ""
if {[info exists ::env(HDMC_HOLD_REPORT)] && $::env(HDMC_HOLD_REPORT) ne ""} {
  set report $::env(HDMC_HOLD_REPORT)
}

# Liberty of one corner, read as for the views
set ::env(HDMC_VIEWS_WORK) [hold_setting HDMC_HOLD_WORK [file join /tmp hold_count_[pid]]]
source [file join $root flow views_common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {views_read_liberty $platform $corner} message]} {
  hold_fail "Liberty of corner $corner: $message"
}
if {[catch {read_db $database} message]} {
  hold_fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  hold_fail "no block in $database"
}
set master_count 0
foreach library [[ord::get_db] getLibs] {
  incr master_count [llength [$library getMasters]]
}
if {$master_count == 0} {
  hold_fail "no masters read from $database"
}

# buffers of the resizer's hold repair
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  hold_fail "no instance named hold<N> in $database"
}

# Parasitics come before the constraints, because the port delays are set
# against the mean clock arrival of the tree.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    hold_fail "read_spef: $message"
  }
} else {
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  hold_fail "read_sdc: $message"
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Nearest clock gate above a register clock pin, or the clock port of an
# ungated register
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

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
# Each buffer is charged to the worst hold path through its output at this
# corner. Repair put it there for the endpoints under the margin, and the
# worst of them names the kind.
set kinds {
  "scan hop"
  "register to register, two branches"
  "register to register, one branch"
  "macro pin"
  "port"
  "other"
}
foreach kind $kinds {
  set count($kind) 0
  set slacks($kind) {}
  set endpoints($kind) {}
}
set lines {}
set unclassified {}
set masters [dict create]

# A buffer whose only load is the next hold buffer carries exactly the paths
# of that buffer, so the timing query is made once per run of such buffers.
proc path_owner {inst} {
  while {1} {
    set loads {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_hold_buffer [lindex $loads 0]]} {
      return $inst
    }
    set inst [lindex $loads 0]
  }
}

proc worst_hold_path {inst} {
  set name [$inst getName]
  if {[info exists ::worst_path($name)]} {
    return $::worst_path($name)
  }
  set pin [get_pins -quiet $name/[[[output_iterm $inst] getMTerm] getName]]
  if {$pin eq ""} {
    set result [list error "no timing pin, Liberty of [[$inst getMaster] getName] missing"]
  } else {
    set path [lindex [find_timing_paths -path_delay min -through $pin -sort_by_slack] 0]
    if {$path eq ""} {
      set result [list error "no constrained hold path through it"]
    } else {
      set result [list path [get_property $path startpoint] [get_property $path endpoint] \
        [get_property $path slack]]
    }
  }
  set ::worst_path($name) $result
  return $result
}

foreach inst $buffers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr masters $master
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![regexp {^(BUF|HB|DLY)} $master]} {
    lappend unclassified "$name ($master, not a connected buffer)"
    continue
  }
  set result [worst_hold_path [path_owner $inst]]
  if {[lindex $result 0] eq "error"} {
    lappend unclassified "$name ([lindex $result 1])"
    continue
  }
  lassign $result status start end slack

  # kind of the worst endpoint served
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set kind "port"
  } elseif {[[[db_inst $end] getMaster] isBlock] || [[[db_inst $start] getMaster] isBlock]} {
    set kind "macro pin"
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    set kind "scan hop"
  } elseif {[is_register [db_inst $start]] && [is_register [db_inst $end]]
            && [get_property $end lib_pin_name] eq "D"} {
    set launch  [clock_branch [[db_inst $start] findITerm CLK]]
    set capture [clock_branch [[db_inst $end] findITerm CLK]]
    if {$launch eq $capture} {
      set kind "register to register, one branch"
    } else {
      set kind "register to register, two branches"
    }
  } else {
    set kind "other"
  }
  incr count($kind)
  lappend slacks($kind) $slack
  lappend endpoints($kind) [get_full_name $end]
  lappend lines [format "%-12s %-22s %-36s %8.2f  %s -> %s" $name $master $kind $slack \
    [get_full_name $start] [get_full_name $end]]
}

# ----------------------------------------------------------------------------
# Scan hops by buffers on the wire
# ----------------------------------------------------------------------------
# Each SI pin is walked back through buffers to its driver, counting the
# hold buffers met on the way. A buffer on that wire can also drive the
# functional path of the launching register, and then a new scan order alone
# does not remove it.
proc drives_other_load {inst} {
  if {[info exists ::drives_other($inst)]} {
    return $::drives_other($inst)
  }
  set result 0
  foreach load [[[output_iterm $inst] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[is_hold_buffer $load_inst]} {
      set result [drives_other_load $load_inst]
    } elseif {[[$load getMTerm] getName] ne "SI" || ![is_register $load_inst]} {
      set result 1
    }
    if {$result} {
      break
    }
  }
  set ::drives_other($inst) $result
  return $result
}

set hop_buffers [dict create]
set hop_drivers [dict create]
set scan_wire_buffers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set held 0
  set net [$si getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set source port
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $driver_master]} {
      if {[is_hold_buffer $driver_inst]} {
        incr held
        dict set scan_wire_buffers [$driver_inst getName] [drives_other_load $driver_inst]
      }
      set net [[$driver_inst findITerm A] getNet]
      continue
    }
    set source [expr {[is_register $driver_inst] ? "register [[$driver getMTerm] getName]" : "other $driver_master"}]
    break
  }
  dict incr hop_buffers $held
  dict incr hop_drivers $source
}
# buffers shared with a functional path
set shared 0
dict for {name other} $scan_wire_buffers {
  incr shared $other
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc median {values} {
  set sorted [lsort -real $values]
  set size [llength $sorted]
  if {$size == 0} {
    return ""
  }
  if {$size % 2} {
    return [lindex $sorted [expr {$size / 2}]]
  }
  return [expr {([lindex $sorted [expr {$size / 2 - 1}]] + [lindex $sorted [expr {$size / 2}]]) / 2.0}]
}

# table by kind
set total [llength $buffers]
set text {}
lappend text "database     $database"
lappend text "corner       $corner, [file tail $sdc], [expr {$spef eq "" ? "placement estimate" : [file tail $spef]}]"
lappend text ""
lappend text [format "%-36s %8s %8s %10s %12s %12s" kind buffers percent endpoints "worst ps" "median ps"]
foreach kind $kinds {
  set served [llength [lsort -unique $endpoints($kind)]]
  set worst  [expr {$count($kind) ? [format %.2f [tcl::mathfunc::min {*}$slacks($kind)]] : "-"}]
  set middle [expr {$count($kind) ? [format %.2f [median $slacks($kind)]] : "-"}]
  lappend text [format "%-36s %8d %8.2f %10d %12s %12s" $kind $count($kind) \
    [expr {100.0 * $count($kind) / $total}] $served $worst $middle]
}
lappend text [format "%-36s %8d" unclassified [llength $unclassified]]
lappend text [format "%-36s %8d" total $total]

# masters and scan hops
lappend text ""
lappend text [format "%-36s %8s" master buffers]
dict for {master number} $masters {
  lappend text [format "%-36s %8d" $master $number]
}
lappend text ""
lappend text [format "%-36s %8s %8s" "hold buffers on the hop" "scan hops" buffers]
foreach held [lsort -integer [dict keys $hop_buffers]] {
  set hops [dict get $hop_buffers $held]
  lappend text [format "%-36s %8d %8d" $held $hops [expr {$held * $hops}]]
}
lappend text [format "%-36s %8d" "hold buffers on scan wires" [dict size $scan_wire_buffers]]
lappend text [format "%-36s %8d" "of them also on a functional path" $shared]
lappend text ""
lappend text [format "%-36s %8s" "scan hop driver" hops]
dict for {source hops} $hop_drivers {
  lappend text [format "%-36s %8d" $source $hops]
}

foreach line $text {
  puts $line
}
if {$report ne ""} {
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [join $text "\n"]
  puts $handle ""
  puts $handle [format "%-12s %-22s %-36s %8s  %s" buffer master kind "slack ps" "worst hold path"]
  puts $handle [join $lines "\n"]
  close $handle
  puts "report       $report"
}

foreach line [lrange $unclassified 0 19] {
  puts "unclassified $line"
}
if {[llength $unclassified]} {
  hold_fail "[llength $unclassified] buffers not classified"
}
# verdict
puts "FIGURE hold_buffers $total"
if {$total > $limit} {
  hold_fail "$total hold buffers, limit $limit"
}
puts "hold-count: PASS ($total hold buffers, limit $limit)"
