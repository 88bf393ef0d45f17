# ============================================================================
# layout_image.tcl : placement, density and congestion pictures
# ============================================================================

# save_image needs the event loop of the GUI, so the script reads the database
# and then runs itself again inside a hidden GUI.
if {![gui::enabled]} {
  read_db $::env(HDMC_IMAGE_ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}

set out $::env(HDMC_IMAGE_DIR)
file mkdir $out
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 640.0}]

# cells without wires
gui::set_display_controls "Nets/*" visible false
save_image -resolution $resolution $out/placement.png

# placement density
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
  $out/placement_density.png

# estimated congestion before routing
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $out/congestion_rudy.png

# routed wires without the supply grid
if {[info exists ::env(HDMC_IMAGE_ROUTED)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  save_image -resolution $resolution $out/route.png
}
