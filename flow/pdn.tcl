# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ============================================================================

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Block pins are on M9, where the bumps feed the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# The M5 pairs are offset so that two of them stand in the channel between the
# macro banks, half a pitch either side of its centre. With the stock offset
# only one pair fell inside the macro halos, and the macro clock buffers at the
# channel's edge read the worst drop of the block.
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bank0_right {}
set bank1_left  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} { lappend bank0_right [expr {[$box xMax] / double($dbu)}] }
  if {[$inst getOrient] eq "R0"} { lappend bank1_left  [expr {[$box xMin] / double($dbu)}] }
}
set channel_centre [expr {([tcl::mathfunc::max {*}$bank0_right] + [tcl::mathfunc::min {*}$bank1_left]) / 2.0}]
set m5_pitch  5.4
set m5_pair   0.192
set m5_offset [expr {fmod($channel_centre - $m5_pitch / 2.0 - $m5_pair / 2.0 - $core_left, $m5_pitch)}]
puts [format "pdn: channel centre %.3f um, M5 offset %.3f um" $channel_centre $m5_offset]

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# mesh
# Half the pitch of M7, so that every 16 um bump pad covers three straps of
# its rail. At 10.8 um the VSS pads covered one or two, and the mesh carried
# half of the block's drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# via stacks
# Above M6 the default via arrays break the cut spacing of the DRC deck (V6 and
# V7 want 45 nm between cuts, V8 57 nm), so their cut pitch is set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Table macros
# ---------------------------------------------------------------------------
# The register files have their supply strips on M4. Denser M5 straps cross
# them and join the core M6 straps above.
set macro_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_names [$master getName]] < 0} {
    lappend macro_names [$master getName]
  }
}

define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
