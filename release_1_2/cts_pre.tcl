# ============================================================================
# cts_pre.tcl : macro clock gates off the tree
# ============================================================================

# The tree is routed on M5 and above, whose resistance is far below the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5

# Every macro clock pin has a gate of its own. The tree builder would give
# the gates a branch of their own, clocked well ahead of the flops, so their
# clock pins are taken off here and joined to the tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "cts_pre: [$inst getName]/$pin is not connected"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICGx8DC* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      utl::error FLW 942 "cts_pre: [$inst getName]/$pin is not driven by a macro clock gate alone"
    }
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] != 1 || [[lindex [$clock_net getBTerms] 0] getName] ne "core_clk"} {
      utl::error FLW 943 "cts_pre: gate [$gate getName] is not clocked by the core_clk port"
    }
    lappend ::macro_clock_gates [list [$inst getName] $pin [$gate getName]]
    $clock_pin disconnect
  }
}
puts "cts_pre: [llength $::macro_clock_gates] macro clock gates taken off the clock net"
