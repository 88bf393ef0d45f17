# ============================================================================
# handoff_check.tcl : hand-off SDC timed against the sign-off SDC
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode      [views_setting HDMC_VIEWS_MODE]
set corner    [views_corner]
set view_name hdmc_${mode}_[string tolower $corner]
set sdc       [file join [views_setting HDMC_VIEWS_HANDOFF] $view_name.sdc]
set reference [file join [views_setting HDMC_VIEWS_WORK] $view_name.figures]
set tolerance 1.0

foreach path [list $sdc $reference] {
  if {![file isfile $path]} {
    views_fail "no file $path"
  }
}

# ---------------------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------------------
# handoff_sdc.tcl wrote them from its own session, timed with the sign-off SDC.
set signoff {}
set handle [open $reference]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 2} {
    views_fail "$reference: cannot read '$line'"
  }
  dict set signoff {*}$line
}
close $handle

# ---------------------------------------------------------------------------
# Hand-off timing
# ---------------------------------------------------------------------------
views_load $corner
source $sdc
set handoff [views_figures]

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
set failures 0
puts [format "%-18s %12s %12s %10s" figure sign-off hand-off difference]
dict for {figure value} $handoff {
  if {![dict exists $signoff $figure]} {
    puts [format "%-18s %12s %12s   missing from the sign-off figures" $figure - $value]
    incr failures
    continue
  }
  set expected [dict get $signoff $figure]
  if {[string is double -strict $expected] && [string is double -strict $value]} {
    set difference [expr {$value - $expected}]
    if {[string match *_violators $figure]} {
      set verdict [expr {$difference == 0 ? "" : "  differs"}]
    } else {
      set verdict [expr {abs($difference) <= $tolerance ? "" : "  over $tolerance ps"}]
    }
    puts [format "%-18s %12s %12s %10.4f%s" $figure $expected $value $difference $verdict]
  } else {
    set verdict [expr {$expected eq $value ? "" : "  differs"}]
    puts [format "%-18s %12s %12s %10s%s" $figure $expected $value - $verdict]
  }
  if {$verdict ne ""} {
    incr failures
  }
}
if {[dict size $signoff] != [dict size $handoff]} {
  puts "sign-off figures [lsort [dict keys $signoff]], hand-off [lsort [dict keys $handoff]]"
  incr failures
}

if {$failures} {
  views_fail "$view_name.sdc: $failures figures differ from the sign-off SDC's by more than $tolerance ps"
}
puts "handoff_check: PASS $view_name.sdc, worst slacks within $tolerance ps of the sign-off SDC's"
