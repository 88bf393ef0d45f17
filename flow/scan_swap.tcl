# ============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_swap: no scan_en net"
}

# Every DFFHQNxN becomes the SDFHxN of the same threshold voltage. Synchronizer
# stages stay plain flops, since a scan path through them would break the
# crossing.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
    continue
  }
  if {[string match *sync_stage* [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFH${size}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "scan_swap: no scan twin of $master_name"
  }

  # The scan flop has two more pins, so it replaces the flop under its name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *sync_stage* [$inst getName]]} {
    utl::warn FLW 914 "scan_swap: [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    incr plain_left
  }
}
if {$plain_left} {
  utl::error FLW 915 "scan_swap: $plain_left flops have no scan twin"
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
