# ============================================================================
# scan_hold.tcl : hold margin of the scan hops
# ============================================================================

# A scan hop between two flops of one leaf net has about 13 ps of hold slack
# at FF in the flow's view, with the 8 ps hold uncertainty already taken.
# Repaired to the flow's 20 ps margin, each of the 4,500 hops would take a
# hold buffer. The hops are repaired to a margin of their own instead, which
# run s3 showed enough for a repaired path (10 ps in the flow, 3.3 ps at
# sign-off, FF). The functional paths keep HOLD_SLACK_MARGIN.

proc scan_hold_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/SI"]
    }
  }
  if {![llength $pins]} {
    utl::error FLW 961 "scan_hold: no scan flops"
  }
  return $pins
}

# hold repair of every endpoint except the scan inputs
proc scan_hold_exclude {} {
  set_false_path -hold -to [scan_hold_inputs]
}

proc scan_hold_include {} {
  unset_path_exceptions -hold -to [scan_hold_inputs]
}

proc scan_hold_repair {} {
  scan_hold_include
  repair_timing -hold -hold_margin $::env(HDMC_SCAN_HOLD_MARGIN) -verbose
}
