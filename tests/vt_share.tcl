# ============================================================================
# vt_share.tcl : threshold-voltage share of the placed cells
# ============================================================================

proc vt_fail {reason} {
  puts "vt-share: FAIL ($reason)"
  exit 1
}

# ----------------------------------------------------------------------------
# Database and limit
# ----------------------------------------------------------------------------

# OpenROAD passes no script arguments, so the database comes from -db or
# VT_SHARE_ODB, and a limit in percent from VT_SHARE_LIMIT.
set limit 28.0
if {[info exists ::env(VT_SHARE_LIMIT)]} {
  set limit $::env(VT_SHARE_LIMIT)
  if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
    vt_fail "bad VT_SHARE_LIMIT '$limit'"
  }
}

if {[info exists ::env(VT_SHARE_ODB)]} {
  if {[ord::get_db_block] ne "NULL"} {
    vt_fail "both -db and VT_SHARE_ODB given"
  }
  if {![file isfile $::env(VT_SHARE_ODB)]} {
    vt_fail "no database $::env(VT_SHARE_ODB)"
  }
  if {[catch {read_db $::env(VT_SHARE_ODB)} message]} {
    vt_fail "read_db: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  vt_fail "no database: give -db FILE.odb or VT_SHARE_ODB"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Macros, fill, decap, taps, antenna diodes and end caps are left out. Tie
# cells count, since they carry a flavour like any logic cell.
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set skipped 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* $type] || [string match PAD* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { dict incr counts other }
  }
}

set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {$total == 0} {
  vt_fail "no placed standard cells in [$block getName]"
}
if {$unplaced > 0} {
  vt_fail "$unplaced standard cells not placed"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-8s %8s %8s" flavour cells percent]
dict for {flavour count} $counts {
  puts [format "%-8s %8d %8.2f" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "left out: $skipped macro and physical cells"

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  vt_fail [format "SLVT %.2f%% of cells, limit %.2f%%" $share $limit]
}
puts [format "vt-share: PASS (SLVT %.2f%%, limit %.2f%%)" $share $limit]
