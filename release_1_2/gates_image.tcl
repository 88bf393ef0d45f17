# ============================================================================
# gates_image.tcl : release 1.2 layout with the macro clock gates marked
# ============================================================================

# save_image needs the event loop of the GUI, so the script reads the database
# and then runs itself again inside a hidden GUI.
if {![gui::enabled]} {
  read_db $::env(HDMC_IMAGE_ODB)
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx8DC* [[$inst getMaster] getName]]} { incr count }
  }
  if {$count != 16} {
    puts "gates_image: FAIL $count macro clock gates in $::env(HDMC_IMAGE_ODB), expected 16"
    exit 1
  }
  puts "gates_image: $count macro clock gates marked"
  gui::show "source [file normalize [info script]]" false
  exit
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 640.0}]

# macro clock gates and stage gates over the placement, without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "*u_gate_*" -highlight 3
select -type Inst -name "*u_gate_read.u_icg" -highlight 0
select -type Inst -name "*u_gate_write.u_icg" -highlight 0
save_image -resolution $resolution $::env(HDMC_IMAGE_FILE)
