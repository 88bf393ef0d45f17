# ============================================================================
# cts_pre.tcl : clock wire model and macro clock pins off the tree
# ============================================================================

# The tree is routed on M5 and above, whose resistance is far below the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the register files a tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off here and joined to
# the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 931 "cts_pre: [$inst getName]/$pin is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
