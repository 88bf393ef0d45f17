# ============================================================================
# vt_share.tcl : hold the SLVT share of the cells
# ============================================================================

proc slvt_share {} {
  set total 0
  set slvt  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      lappend slvt $inst
    }
  }
  return [list $total $slvt]
}

# SLVT cells with the most setup slack go back to their LVT twin, which has
# the same footprint, until the share is at the limit. A cell is never swapped
# into a path that has less than the margin left.
proc limit_slvt_share {limit margin} {
  lassign [slvt_share] total slvt
  set allowed [expr {int(floor($limit * $total))}]
  set excess  [expr {[llength $slvt] - $allowed}]
  puts [format "vt_share: %d of %d cells SLVT (%.1f%%), limit %.1f%%" \
    [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}] [expr {100.0 * $limit}]]
  if {$excess <= 0} {
    return
  }

  set ranked {}
  foreach inst $slvt {
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    lappend ranked [list $worst $inst]
  }

  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack inst
    if {$swapped >= $excess || $slack < $margin} {
      break
    }
    set twin [regsub {_SL$} [[$inst getMaster] getName] _L]
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  lassign [slvt_share] total slvt
  puts [format "vt_share: %d SLVT cells swapped to LVT, now %.1f%%" \
    $swapped [expr {100.0 * [llength $slvt] / $total}]]
  if {[llength $slvt] > $allowed} {
    utl::warn FLW 941 "vt_share: SLVT share above [expr {100.0 * $limit}]% with no slack left to swap"
  }
}
