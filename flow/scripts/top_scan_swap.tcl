# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock [[$block findBTerm test_clk] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue

  # Leave the test clock divider plain
  # Its flops make the shift phases, so they can't shift data themselves.
  if {[[$inst findITerm CLK] getNet] eq $test_clock} {
    lappend kept [$inst getName]
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "top_scan_swap: no scan twin for [$master getName]"
  }

  # Rebuild the flop under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $kept] != 2} {
  error "top_scan_swap: expected the two divider flops on test_clk, found [llength $kept]: $kept"
}
puts "top_scan_swap: $swapped flops swapped to scan flops, kept plain: $kept"
