source flow/flat_common.tcl
set mode $::env(MODE)
set sdc $::env(SDC_DIR)/$top.$mode.sdc
set channel [open $out/timing_${mode}_$corner.txt w]
set paths [open $out/timing_${mode}_$corner.rpt w]

proc say {line} {
  global channel
  puts $line
  puts $channel $line
}

proc finish {verdict {figures ""}} {
  global channel paths mode corner
  say "flat $mode $corner: $figures$verdict"
  close $channel
  close $paths
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

read_parasitics
set unannotated [unannotated_loaded_drivers]
if {[llength $unannotated]} {
  say "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
  finish FAIL
}

# propagated clocks once every level has its tree; port budgets then follow the tree
set worst_nets [unbuffered_clock_nets]
if {[tree_built $worst_nets]} {
  set ::clock_tree_built 1
  set clocking propagated
} else {
  set clocking ideal
}
if {[read_checked_sdc $sdc]} {
  say "constraint objects in $sdc match nothing"
  finish FAIL
}
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}
say "flat $top, mode $mode, corner $corner, clocks $clocking, sdc $sdc"
foreach {level file} $parasitics {
  say "parasitics $level: $file"
}

# whole design
set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {![llength [all_clocks]] || $setup > 1e20 || $hold > 1e20} {
  say "no constrained path in $sdc"
  finish FAIL
}
say [format "setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps" $setup $setup_tns $hold $hold_tns]

# paths through each partition's pins, the worst of each instance and side
proc worst_through {instance side} {
  set pins [get_pins -quiet $instance/*]
  with_output_to_variable text { report_checks -through $pins -path_delay $side -group_path_count 1 -format json }
  set worst {}
  foreach {all from to slack} [regexp -all -inline {"startpoint": "([^"]*)",.*?"endpoint": "([^"]*)",.*?"slack": ([-\d.e+]+)} $text] {
    set slack [expr {$slack * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $from $to]
    }
  }
  return $worst
}

set crossing_worst {}
set unconstrained 0
foreach {level instances} [level_instances] {
  foreach instance $instances {
    foreach side {max min} {
      set item [worst_through $instance $side]
      if {![llength $item]} {
        say "crossing $instance [dict get {max setup min hold} $side]: no constrained path"
        incr unconstrained
        continue
      }
      lassign $item slack from to
      say [format "crossing %s %s: %.2f ps, %s to %s" $instance [dict get {max setup min hold} $side] $slack $from $to]
      if {![dict exists $crossing_worst $side] || $slack < [lindex [dict get $crossing_worst $side] 0]} {
        dict set crossing_worst $side [list $slack $instance]
      }
    }
  }
}

# the worst crossing paths in full
foreach side {max min} {
  if {![dict exists $crossing_worst $side]} continue
  set instance [lindex [dict get $crossing_worst $side] 1]
  with_output_to_variable text {
    report_checks -through [get_pins $instance/*] -path_delay $side -format full_clock_expanded -digits 2
  }
  puts $paths $text
}
with_output_to_variable text { report_checks -path_delay max -format full_clock_expanded -digits 2 }
puts $paths $text
with_output_to_variable text { report_checks -path_delay min -format full_clock_expanded -digits 2 }
puts $paths $text

set crossing_line [join [lmap side {max min} {
  if {![dict exists $crossing_worst $side]} { continue }
  lassign [dict get $crossing_worst $side] slack instance
  format "%s %.2f ps (%s)" [dict get {max setup min hold} $side] $slack $instance
}] ", "]
if {$crossing_line eq ""} {
  set crossing_line none
}
finish [expr {$setup < 0 || $hold < 0 || $unconstrained ? "FAIL" : "PASS"}] [format \
  "setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f, worst crossing %s, clocks %s: " \
  $setup $setup_tns $hold $hold_tns $crossing_line $clocking]
