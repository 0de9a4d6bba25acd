# Scan flop swap

# Every flop of the partition takes scan. The ASAP7 scan flop SDFH has only
# QN, like the DFFHQN that synthesis maps to, so the functional polarity stays.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan: no net scan_en"
}

# Replace each flop by its twin under the same name
# The twin has two more pins, so the instance is made anew rather than swapped.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(.*)$} $name -> size suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan: no scan twin for [$inst getName] ($name)"
  }
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any flop left without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 903 "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to scan flops"
