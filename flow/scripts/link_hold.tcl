# Hold at the fast corner before repair, by class of endpoint

# A scan link is a path that ends on a scan flop's SI pin; every other hold
# endpoint is functional. The counts are taken with the flow's constraints,
# whose hold uncertainty is the specified 8 ps, so a negative slack here is an
# endpoint that repair must mend. LINK_HOLD_STAGE names the report.
proc link_hold_report {stage} {
  with_output_to_variable text [list report_checks -path_delay min -scenes fast -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 3]
  set counts [dict create link 0 functional 0]
  set failing [dict create link 0 functional 0]
  set worst [dict create link "" functional ""]
  set slacks {}
  set failing_links {}
  set failing_slacks {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> pin slack]} {
      continue
    }
    set class [expr {[string match */SI $pin] ? "link" : "functional"}]
    dict incr counts $class
    if {$slack < 0} {
      dict incr failing $class
    }
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    if {$class eq "link"} {
      lappend slacks $slack
      if {$slack < 0} {
        lappend failing_links $pin
        lappend failing_slacks [list $pin $slack]
      }
    }
  }
  if {[dict get $counts link] == 0} {
    utl::error FLW 960 "link hold: no scan link endpoint in the hold report, which begins: [string range $text 0 600]"
  }
  set report [open $::env(REPORTS_DIR)/link_hold_$stage.rpt w]
  foreach class {link functional} {
    set line [format "link hold: %s, %s endpoints %d, failing at the fast corner %d, worst %s ps" \
      $stage $class [dict get $counts $class] [dict get $failing $class] [dict get $worst $class]]
    puts $line
    puts $report $line
  }
  # Failing links within one leaf and between two
  set block [ord::get_db_block]
  set within 0
  set between 0
  foreach pin $failing_links {
    regexp {^(.*)/SI$} $pin -> name
    set capture [$block findInst $name]
    set net [[$capture findITerm SI] getNet]
    set launch ""
    while {$net ne "NULL" && $launch eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set launch $inst
      } else {
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
      }
    }
    if {$launch ne "" && [[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
      incr within
    } else {
      incr between
    }
  }
  set line [format "link hold: %s, failing links within one leaf %d, between two leaves or from a port %d" $stage $within $between]
  puts $line
  puts $report $line
  foreach entry [lrange [lsort -real -index 1 $failing_slacks] 0 39] {
    puts $report [format "link hold: %s, failing link %s %.1f ps" $stage {*}$entry]
  }
  # Slack histogram of the links in 5 ps bins
  set bins {}
  foreach slack $slacks {
    dict incr bins [expr {int(floor($slack / 5.0)) * 5}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    set line [format "link hold: %s, links with slack in \[%d, %d) ps: %d" $stage $bin [expr {$bin + 5}] [dict get $bins $bin]]
    puts $report $line
  }
  close $report
}
