source flow/flat_common.tcl
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]
set insertion_limit $::env(INSERTION_PS)
set skew_limit $::env(SKEW_PS)
set sdc $::env(SDC_DIR)/$top.func.sdc
set report $out/clock_$corner.rpt
set channel [open $report w]

proc say {line} {
  global channel
  puts $line
  puts $channel $line
}

proc finish {verdict} {
  global channel corner
  say "clock $corner: $verdict"
  close $channel
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

read_parasitics
say "flat $top, clock $clock_name, corner $corner"
foreach {level file} $parasitics {
  say "parasitics $level: $file"
}
set unannotated [unannotated_loaded_drivers]
if {[llength $unannotated]} {
  say "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
  finish FAIL
}

# without a tree in every level there is nothing to measure
set worst_nets [unbuffered_clock_nets]
dict for {level item} $worst_nets {
  lassign $item net loads
  say [format "%s: widest clock net %s, %d clock pins%s" $level $net $loads \
    [expr {$loads > $tree_leaf_limit ? " (no tree)" : ""}]]
}
if {![tree_built $worst_nets]} {
  say "no clock tree: a clock net feeds more than $tree_leaf_limit clock pins"
  finish FAIL
}

set ::clock_tree_built 1
if {[read_checked_sdc $sdc]} {
  say "constraint objects in $sdc match nothing"
  finish FAIL
}
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  say "no clock $clock_name in $sdc"
  finish FAIL
}

# arrival midway between early and late, so that the derates cancel, from the clock port
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set source [lindex [get_property $clock sources] 0]
set origin [arrival $source]

# flops of every level, clock gates and SRAMs aside
set flops {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master in $sram_masters} continue
  lappend flops $pin
}
if {![llength $flops]} {
  say "no flop is clocked by $clock_name"
  finish FAIL
}

set times {}
set by_level {}
foreach pin $flops {
  set time [expr {[arrival $pin] - $origin}]
  dict set times [get_full_name $pin] $time
  dict lappend by_level [level_of [get_full_name [get_cells -of_objects $pin]]] $time
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
dict for {level values} $by_level {
  say [format "%s: %d flops, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" $level [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set values [dict values $times]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set skew [expr {$latest - $earliest}]
set first [lindex [lsort -real -stride 2 -index 1 $times] 0]
set last [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 0]
say [format "all flops: %d, insertion mean %.1f min %.1f (%s) max %.1f (%s) ps, skew %.1f ps" [llength $values] \
  [mean $values] $earliest $first $latest $last $skew]

# each SRAM against the flops that drive its inputs
set advances {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  set instance [get_full_name $cell]
  set pin [get_pins $instance/clk]
  set inputs [get_pins $instance/* -filter "direction == input && name != clk"]
  set drivers [get_fanin -to $inputs -flat -startpoints_only -only_cells]
  set driver_times {}
  foreach driver $drivers {
    set name [get_full_name $driver]
    foreach clock_pin [get_pins -quiet $name/CLK] {
      if {[dict exists $times [get_full_name $clock_pin]]} {
        lappend driver_times [dict get $times [get_full_name $clock_pin]]
      }
    }
  }
  set at [expr {[arrival $pin] - $origin}]
  if {![llength $driver_times]} {
    say [format "sram %s: clock %.1f ps, no driving flop" $instance $at]
    continue
  }
  set advance [expr {[mean $driver_times] - $at}]
  lappend advances $advance
  puts $channel [format "sram %s: clock %.1f ps, its flops %.1f ps, advance %.1f ps" $instance $at \
    [mean $driver_times] $advance]
}
if {[llength $advances]} {
  say [format "srams: %d, advance mean %.1f min %.1f max %.1f ps, left out of the skew" [llength $advances] \
    [mean $advances] [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

set misses {}
if {$latest > $insertion_limit} {
  lappend misses [format "insertion %.1f ps above %s" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps above %s" $skew $skew_limit]
}
foreach miss $misses {
  say $miss
}
finish [expr {[llength $misses] ? "FAIL" : "PASS"}]
