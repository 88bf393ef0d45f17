# ============================================================================
# layout_image.tcl : placement and congestion pictures of a database
# ============================================================================

read_db $::env(HDMC_IMAGE_ODB)
set out $::env(HDMC_IMAGE_DIR)
file mkdir $out

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]

# placement
save_image -resolution $resolution -display_option {Nets/Signal false} $out/placement.png

# estimated congestion before routing
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $out/congestion_rudy.png

# placement density
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
  $out/placement_density.png
