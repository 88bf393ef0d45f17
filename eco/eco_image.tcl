# ============================================================================
# eco_image.tcl : layout of an ECO release with its new cells marked
# ============================================================================
# HDMC_IMAGE_CELLS names the new cells (default r11_*, the release 1.1 ECO),
# and HDMC_IMAGE_ALSO the cells marked in the second colour (default the 1.1
# register u_config.otrack_q*).

# save_image needs the event loop of the GUI, so the script reads the database
# and then runs itself again inside a hidden GUI.
set cells [expr {[info exists ::env(HDMC_IMAGE_CELLS)] ? $::env(HDMC_IMAGE_CELLS) : "r11_*"}]
set also  [expr {[info exists ::env(HDMC_IMAGE_ALSO)] ? $::env(HDMC_IMAGE_ALSO) : "u_config.otrack_q*"}]
if {![gui::enabled]} {
  read_db $::env(HDMC_IMAGE_ODB)
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $cells [$inst getName]]} { incr count }
  }
  if {$count == 0} {
    puts "eco_image: FAIL no $cells cell in $::env(HDMC_IMAGE_ODB)"
    exit 1
  }
  puts "eco_image: $count $cells cells marked"
  gui::show "source [file normalize [info script]]" false
  exit
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 640.0}]

# new cells over the placement, without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name $cells -highlight 0
select -type Inst -name $also -highlight 1
save_image -resolution $resolution $::env(HDMC_IMAGE_FILE)
