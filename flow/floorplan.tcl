# ============================================================================
# floorplan.tcl : outline, macro pairs, pin order and keep-outs
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The outline was fixed at RTL freeze (HDMC Specification, section 8.1): the
# synthesized cells and macros of the frozen RTL at the starting utilization
# of 47%, height:width 3:2 with the long edge on the west, gave this core in
# run s3. It no longer follows the netlist, so the block's LEF outline does
# not move under the integrator; the floorplan check reports the utilization
# that the netlist now gives against 47% and fails on any other outline.
source [file join [file dirname [info script]] outline.tcl]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_margin $::hdmc_outline(core_margin)
set core_width  $::hdmc_outline(core_width)
set core_height $::hdmc_outline(core_height)
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# The area basis is kept in the database for the floorplan check.
odb::dbDoubleProperty_create $block hdmc_cell_area  $cell_area
odb::dbDoubleProperty_create $block hdmc_macro_area $macro_area
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Table macros
# ---------------------------------------------------------------------------
# Column c of both banks forms one pair, south to north on a 36 um pitch. The
# bank 0 macro is mirrored so that its pins face east into the 12 um channel,
# and the bank 1 macro stands at the east edge with its pins facing west.
set pair_pitch  36.0
set channel     12.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 901 "floorplan: expected 8 fakeregfile_64x64 macros, found [llength $macros]"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set stack_height [expr {3 * $pair_pitch + $macro_height}]
set stack_bottom [expr {$core_bottom + ($core_height - $stack_height) / 2}]
set bank1_left   [expr {$core_right - $macro_width}]
set bank0_left   [expr {$bank1_left - $channel - $macro_width}]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {b(?:ank)?([01])_c(?:ol)?([0-3])} $name -> bank column]} {
    utl::error FLW 902 "floorplan: cannot tell bank and column of macro $name"
  }
  set y [expr {$stack_bottom + $column * $pair_pitch}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $bank0_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $bank1_left $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Placement density
# ---------------------------------------------------------------------------
# Both transforms and the port registers sit at the pin edge, which is the most
# congested region, so that band is held to a lower density than the array.
# The limit acts on top of the target density, and 70% left the band far
# emptier than the array, so 88% is used.
set edge_band    22.0
set edge_density 88
create_blockage \
  -region [list $core_left $core_bottom [expr {$core_left + $edge_band}] $core_top] \
  -max_density $edge_density

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# West pins are on M4 and south pins on M5, both on the 48 nm track grid.
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

proc place_west {names first pitch} {
  set y $first
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc place_south {names first pitch} {
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# west edge, lane by lane
# Each phase takes its 12 input bits and then its 12 output bits, centred on its
# own eighth of the core height, so both transforms see a lane at one height.
set track_pitch  0.048
set lane_pitch   [expr {9 * $track_pitch}]
set lane_height  [expr {23 * $lane_pitch}]
set band         [expr {$core_height / 8}]

set command_pins [concat \
  [bus_bits cmd_in_data 0 16] cmd_in_valid cmd_in_ready \
  [bus_bits cmd_out_data 0 16] cmd_out_valid cmd_out_ready pkt_clk]
set command_pitch [expr {5 * $track_pitch}]
set command_first [expr {$core_top - 0.5 - ([llength $command_pins] - 1) * $command_pitch}]

for {set lane 0} {$lane < 8} {incr lane} {
  set first [expr {$core_bottom + ($lane + 0.5) * $band - $lane_height / 2}]
  set last_allowed [expr {$command_first - $command_pitch - $lane_height}]
  if {$first > $last_allowed} {
    set first $last_allowed
  }
  place_west [concat [bus_bits smp_in_data [expr {12 * $lane}] 12] \
                     [bus_bits smp_out_data [expr {12 * $lane}] 12]] $first $lane_pitch
}

# valids and core clock between lanes 3 and 4
place_west {smp_in_valid core_clk smp_out_valid} \
  [expr {$core_bottom + 4 * $band - $lane_pitch}] $lane_pitch

# command channel and packet clock at the north end
place_west $command_pins $command_first $command_pitch

# south edge: scan chains by strip, test controls and resets
set strip [expr {$core_width / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  place_south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [expr {$core_left + ($chain + 0.5) * $strip - $lane_pitch / 2}] $lane_pitch
}
place_south {scan_in[7] scan_out[7]} [expr {$core_left + 1.0}] $lane_pitch
place_south {core_rst_n pkt_rst_n scan_en test_mode} \
  [expr {$core_left + $strip - 2 * $lane_pitch}] $lane_pitch
