# ============================================================================
# gate_drive.tcl : macro clock gate candidates at the clock pin load
# ============================================================================

# Each candidate drives 25 fF, the macro clock pin with its stub, from a
# 30 ps clock edge. The delay is the rising clock arrival at the driver's
# output, and the slew the worse of its edges, at one corner per session.
set corner   $::env(HDMC_GATE_CORNER)
set platform $::env(HDMC_GATE_PLATFORM)
set work     $::env(HDMC_GATE_WORK)

set libraries [concat \
  [glob -nocomplain $platform/lib/NLDM/*SEQ_LVT_${corner}_*] \
  [glob -nocomplain $platform/lib/NLDM/*SEQ_RVT_${corner}_*] \
  [glob -nocomplain $platform/lib/NLDM/*INVBUF_LVT_${corner}_*]]
if {[llength $libraries] != 3} {
  puts "gate_drive: FAIL found [llength $libraries] of the 3 Liberty files at $corner"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

# candidates, each on an output of its own
set candidates {
  ICGx1_ASAP7_75t_R
  ICGx4_ASAP7_75t_L
  ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L
  ICGx8DC_ASAP7_75t_L
  {ICGx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  BUFx12_ASAP7_75t_L
}
file mkdir $work
set handle [open $work/gate_drive.v w]
puts $handle "module gate_drive (input clk, input enable, output \[[expr {[llength $candidates] - 1}]:0\] out);"
set index 0
foreach candidate $candidates {
  lassign $candidate first second
  set driven [expr {$second eq "" ? "out\[$index\]" : "inner_$index"}]
  if {$second ne ""} {
    puts $handle "  wire inner_$index;"
  }
  if {[string match ICG* $first]} {
    puts $handle "  $first gate_$index (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK($driven));"
  } else {
    puts $handle "  $first gate_$index (.A(clk), .Y($driven));"
  }
  if {$second ne ""} {
    puts $handle "  $second buffer_$index (.A(inner_$index), .Y(out\[$index\]));"
  }
  incr index
}
puts $handle "endmodule"
close $handle

read_verilog $work/gate_drive.v
link_design gate_drive
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 30 [get_ports clk]
set_input_delay 0 -clock clk [get_ports enable]
set_load 25 [get_ports out*]
set_output_delay 0 -clock clk [get_ports out*]

# A pin property read before any search crashes the standalone sta.
report_worst_slack -max > /dev/null
puts [format "%-40s %8s %8s" "candidate at $corner" "delay ps" "slew ps"]
set index 0
foreach candidate $candidates {
  set driver [expr {[llength $candidate] > 1 ? "buffer_$index/Y" : ([string match ICG* $candidate] ? "gate_$index/GCLK" : "gate_$index/Y")}]
  set pin [get_pins $driver]
  set delay [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$delay eq "" || $slew eq ""} {
    puts "gate_drive: FAIL no clock arrival at $driver"
    exit 1
  }
  puts [format "%-40s %8.1f %8.1f" [join $candidate " + "] $delay $slew]
  incr index
}
