# ============================================================================
# views.tcl : parasitics, timing models and abstract of the block
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set handoff [views_setting HDMC_VIEWS_HANDOFF]
set step    [views_setting HDMC_VIEWS_STEP]
if {$step ni {extract model readback}} {
  views_fail "unknown step $step, expected extract, model or readback"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# One extraction serves every RC corner, since the kit ships one rule set.
# Nothing is written back to the database, which extraction alters.
if {$step eq "extract"} {
  read_db [views_file HDMC_VIEWS_DB]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [views_file HDMC_VIEWS_RULES]
  set first [file join $handoff $::views_spef(SS)]
  write_spef $first
  foreach corner {TT FF} {
    file copy -force $first [file join $handoff $::views_spef($corner)]
  }
  puts "views: wrote [lsort [lmap corner {SS TT FF} {set ::views_spef($corner)}]]"
}

# ---------------------------------------------------------------------------
# Timing model and abstract
# ---------------------------------------------------------------------------
# write_timing_model counts the driving cell of the clock port into every arc,
# so the model is written from the functional hand-off SDC of its corner with
# set_driving_cell left out. The model itself drops the port delays, loads
# and derates.
if {$step eq "model"} {
  set corner [views_corner]
  set library [dict get {SS hdmc_slow FF hdmc_fast} $corner]
  views_load $corner

  set sdc [file join $handoff hdmc_func_[string tolower $corner].sdc]
  if {![file isfile $sdc]} {
    views_fail "no hand-off SDC $sdc"
  }
  set handle [open $sdc]
  set command ""
  set dropped 0
  foreach line [split [read $handle] \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} continue
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\s} $command]} {
      incr dropped
    } else {
      uplevel #0 $command
    }
    set command ""
  }
  close $handle
  puts "views: [file tail $sdc] read without its $dropped set_driving_cell commands"

  write_timing_model -library_name $library -cell_name hdmc [file join $handoff $library.lib]
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $handoff hdmc.lef]
  }
}

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# The abstract and both models are read as an integrator reads them, and
# their pins must agree.
if {$step eq "readback"} {
  set platform [views_setting HDMC_VIEWS_PLATFORM]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  read_lef [file join $handoff hdmc.lef]
  set master [[ord::get_db] findMaster hdmc]
  if {$master eq "NULL"} {
    views_fail "hdmc.lef holds no macro hdmc"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "views: hdmc.lef, %.3f x %.3f um, %d signal pins, supplies %s" \
    [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
    [llength $lef_pins] [lsort $supplies]]

  foreach library {hdmc_slow hdmc_fast} {
    read_liberty [file join $handoff $library.lib]
    set cell [get_lib_cells -quiet $library/hdmc]
    if {[llength $cell] != 1} {
      views_fail "$library.lib holds no cell hdmc"
    }
    # The model lists the supply ports as inputs without arcs, as OpenSTA
    # writes them, so they are matched against the LEF's supply pins.
    set ports {}
    set model_supplies {}
    foreach port [get_lib_pins -quiet $library/hdmc/*] {
      if {[$port is_bus]} continue
      if {[get_full_name $port] in $supplies} {
        lappend model_supplies [get_full_name $port]
      } else {
        lappend ports [get_full_name $port]
      }
    }
    set ports [lsort $ports]
    if {[lsort $model_supplies] ne [lsort $supplies]} {
      views_fail "$library.lib has supply ports [lsort $model_supplies], hdmc.lef [lsort $supplies]"
    }
    if {$ports ne $lef_pins} {
      set missing [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
      set extra   [lmap port $ports {expr {$port in $lef_pins ? [continue] : $port}}]
      views_fail "$library.lib and hdmc.lef differ: only in the LEF [lrange $missing 0 9], only in the Liberty [lrange $extra 0 9]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      views_fail "$library.lib has no timing arcs"
    }
    puts "views: $library.lib, [llength $ports] ports as in the LEF, $arcs timing arc sets"
  }
  puts "views: PASS read-back of hdmc.lef, hdmc_slow.lib and hdmc_fast.lib"
}
