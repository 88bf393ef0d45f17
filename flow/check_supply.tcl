# ============================================================================
# check_supply.tcl : supply connection check on a placed database
# ============================================================================

if {![info exists ::env(HDMC_CHECK_ODB)] || ![file exists $::env(HDMC_CHECK_ODB)]} {
  puts "check_supply: FAIL no database (HDMC_CHECK_ODB)"
  exit 1
}
read_db $::env(HDMC_CHECK_ODB)

set failures 0

# every supply pin on a supply net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      puts "check_supply: FAIL [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
      incr failures
    }
  }
}

# each supply net in one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_supply: FAIL $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "check_supply: FAIL ($failures findings)"
  exit 1
}
puts "check_supply: PASS"
