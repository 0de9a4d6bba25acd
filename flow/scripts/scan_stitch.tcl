# Scan chain stitching

# The chains are stitched by location after the first global placement. The
# flops are cut into equal vertical strips, one chain each. A chain climbs the
# west half of its strip and comes down the east half, so both of its ends lie
# near the south edge, where the scan pins are.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat $inst [$inst getLocation]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 930 "scan: $count scan flops for $chains chains"
}
puts "scan: stitching $count flops into $chains chains"

# Cut into strips of equal count
set flops [lsort -integer -index 1 $flops]
set first 0
set inverter [$db findMaster INVx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set strip [lrange $flops $first [expr {$last - 1}]]
  set first $last

  # Order up the west half and down the east half
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $west $east]

  # Connect scan_in to the first flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 931 "scan: no port scan_in or scan_out for chain $chain"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # Link each flop output to the next scan input
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $qn connect $net
    }
  }

  # Free scan_out of its tie
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          utl::error FLW 932 "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie"
        }
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }

  # Drive scan_out with the chain's polarity restored
  # Each SDFH stage inverts, so a chain of odd length ends in an inverter.
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  if {[llength $order] % 2} {
    set cell [odb::dbInst_create $block $inverter "scan_out_inverter$chain"]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out_net
    set last_place [lrange [lindex $order end] 1 2]
    $cell setLocation {*}$last_place
    $cell setPlacementStatus PLACED
    $output connect $out_net
  } else {
    odb::dbNet_destroy $out_net
    $output connect $net
  }
  puts "scan: chain $chain has [llength $order] flops"
}

# Tie the new cells to the supplies
global_connect
