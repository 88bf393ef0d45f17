# ============================================================================
# eco_image.tcl : release 1.1 layout with the ECO cells marked
# ============================================================================

# save_image needs the event loop of the GUI, so the script reads the database
# and then runs itself again inside a hidden GUI.
if {![gui::enabled]} {
  read_db $::env(HDMC_IMAGE_ODB)
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match r11_* [$inst getName]]} { incr count }
  }
  if {$count == 0} {
    puts "eco_image: FAIL no r11_* cell in $::env(HDMC_IMAGE_ODB)"
    exit 1
  }
  puts "eco_image: $count r11_* cells marked"
  gui::show "source [file normalize [info script]]" false
  exit
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 640.0}]

# new cells over the placement, without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "r11_*" -highlight 0
select -type Inst -name "u_config.otrack_q*" -highlight 1
save_image -resolution $resolution $::env(HDMC_IMAGE_FILE)
