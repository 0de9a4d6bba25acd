# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock [[$block findBTerm test_clk] getNet]

set swapped 0
set kept {}
set muxed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFASRHQNx[0-9]_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    lappend muxed [list $inst $flavor]
    continue
  }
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

# Put a scan multiplexer in front of each flop with an asynchronous set or clear
# No scan flop has an asynchronous set or clear, so the flop stays and an
# AO22 feeds its D pin: the functional data while scan_en is low and the
# scan input, which the stitch connects to B1, while it is high.
set index 0
foreach entry $muxed {
  lassign $entry inst flavor
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] eq $test_clock} {
    error "top_scan_swap: $name has an asynchronous set or clear on the test clock"
  }
  set location [$inst getLocation]
  set data [$inst findITerm D]
  set data_net [$data getNet]
  if {$data_net eq "NULL"} {
    error "top_scan_swap: $name has no data input"
  }

  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] scan_enable_inverter_$index]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavor] scan_mux_$index]
  $inverter setLocation {*}$location
  $mux setLocation {*}$location
  set enable_low [odb::dbNet_create $block scan_enable_low_$index]
  set mux_output [odb::dbNet_create $block scan_mux_out_$index]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_low
  $data disconnect
  [$mux findITerm A1] connect $data_net
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $mux_output
  $data connect $mux_output
  puts "top_scan_swap: $name keeps its asynchronous set or clear behind scan_mux_$index"
  incr index
}

if {[llength $kept] != 2} {
  error "top_scan_swap: expected the two divider flops on test_clk, found [llength $kept]: $kept"
}
puts "top_scan_swap: $swapped flops swapped to scan flops, $index behind scan multiplexers, kept plain: $kept"
