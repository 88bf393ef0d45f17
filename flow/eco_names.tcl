# ============================================================================
# eco_names.tcl : rename instances whose names break SPEF
# ============================================================================
# The scan stitch named its port buffers with bare brackets, which a SPEF
# reader takes for a bus index, so their pins lost their parasitics. Renaming
# touches no geometry, so wires, placement and the GDS stay as they are.

read_db $::env(HDMC_ECO_IN)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {(^|[^\\])[][]} $name]} continue
  set fixed [string map {[ _ ] _} $name]
  if {![$inst rename $fixed]} {
    puts "eco_names: FAIL cannot rename $name"
    exit 1
  }
  puts "eco_names: $name -> $fixed"
  incr renamed
}
puts "eco_names: $renamed instances renamed"

write_db $::env(HDMC_ECO_OUT)
write_verilog [file rootname $::env(HDMC_ECO_OUT)].v
