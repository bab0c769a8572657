source flow/common.tcl
source flow/checks.tcl
source flow/jersey_ocu/corners.tcl
set corners {slow fast}
load_top_corners $corners
read_db $out/3_place.odb
read_constraints constraints/$level.func.sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set block [ord::get_db_block]

# the buffer between each signal port and its logic stays: timing repair on the tree removed the one on
# cpl_valid, and sign-off wants a buffer at every port
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# the tree builder would hang the partitions on a tree of their own, balanced on their views' insertion: take
# their clock pins off the net, and give each its own chain from the port once the registers' tree stands
foreach inst [block_macros] {
  [$inst findITerm clk] disconnect
}

# trees of the top's own registers, on both clocks
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/4_cts_tree.rpt

# chains of buffers along a way of straight legs
set tap_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set segment 60.0

proc way_length {way} {
  set length 0.0
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# count points evenly along the way, the last at its end
proc points_along {way count} {
  set total [way_length $way]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {$total * $index / $count}]
    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
      set leg [way_length [list $from $to]]
      if {$left <= $leg || $to eq [lindex $way end]} {
        set share [expr {$leg > 0 ? min(1.0, $left / $leg) : 0.0}]
        lappend points [list \
          [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
          [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
        break
      }
      set left [expr {$left - $leg}]
    }
  }
  return $points
}

proc build_chain {name from way count loads buffer_master} {
  global block
  set master [[ord::get_db] findMaster $buffer_master]
  set previous $from
  set chain {}
  set index 0
  foreach point [points_along $way $count] {
    incr index
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_net_$index]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    $buffer setLocation [microns [lindex $point 0]] [microns [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $chain
}

proc destroy_chain {chain from loads} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc box_center {box} {
  list [dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every chain starts at the port, climbs its channel to the spine between the bank rows, runs along the spine
# and ends a few microns outside the partition's pin
set port [$block findBTerm clk]
set start [box_center [$port getBBox]]
set half [expr {[dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set spine_low 0.0
set spine_high [expr {2 * $half}]
foreach inst [block_macros] {
  set low [dbu_to_microns [[$inst getBBox] yMin]]
  set high [dbu_to_microns [[$inst getBBox] yMax]]
  if {$high <= $half} {
    set spine_low [expr {max($spine_low, $high)}]
  } elseif {$low >= $half} {
    set spine_high [expr {min($spine_high, $low)}]
  }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set reach 3.0

set ways {}
set shortest {}
set own {}
foreach inst [block_macros] {
  set name [$inst getName]
  lassign [box_center [[$inst findITerm clk] getBBox]] x y
  set box [$inst getBBox]
  if {$x <= [dbu_to_microns [$box xMin]] + 0.5} {
    set x [expr {$x - $reach}]
  } elseif {$x >= [dbu_to_microns [$box xMax]] - 0.5} {
    set x [expr {$x + $reach}]
  } elseif {$y <= [dbu_to_microns [$box yMin]] + 0.5} {
    set y [expr {$y - $reach}]
  } else {
    set y [expr {$y + $reach}]
  }
  set way [list $start [list [lindex $start 0] $spine_y] [list $x $spine_y] [list $x $y]]
  dict set ways $name $way
  dict set shortest $name [expr {max(1, int(ceil([way_length $way] / $segment)))}]
  lassign [partition_insertion [[$inst getMaster] getName] slow] mean low high
  dict set own $name [expr {($low + $high) / 2}]
}

# the port's own driver is weak: one strong buffer at the port drives every chain
set root_loads [lmap iterm [[$port getNet] getITerms] { set iterm }]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_port_buffer]
[$port_buffer findITerm A] connect [$port getNet]
set port_net [odb::dbNet_create $block clock_port_net]
$port_net setSigType CLOCK
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation [microns [lindex $start 0]] [microns [lindex $start 1]]
$port_buffer setPlacementStatus PLACED
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $port_net
}

# the top's registers wait behind a delay chain between the port's buffer and the tree's root, so that every
# partition's chain reaches its pin early enough; the delay chain runs from the port towards the root
set root_at [box_center [[lindex $root_loads 0] getBBox]]
dict set ways top_clock_delay [list $start [list [lindex $start 0] [lindex $root_at 1]] $root_at]
set chains {}

proc build_taps {counts} {
  global block ways chains port_net root_loads tap_buffer delay_buffer
  dict for {name chain} $chains {
    set loads [expr {$name eq "top_clock_delay" ? $root_loads : [list [[$block findInst $name] findITerm clk]]}]
    destroy_chain $chain $port_net $loads
  }
  set chains {}
  dict for {name count} $counts {
    if {$name eq "top_clock_delay"} {
      dict set chains $name [build_chain $name $port_net [dict get $ways $name] $count $root_loads $delay_buffer]
    } else {
      set pin [[$block findInst $name] findITerm clk]
      dict set chains $name [build_chain ${name}_clock_tap $port_net [dict get $ways $name] $count [list $pin] $tap_buffer]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# the middle of the spread of the clock at SS over the top's registers, and over each partition's registers
# from its pin and its own spread, so that the flat skew is least
proc tap_arrivals {} {
  global own
  set times [lmap pin [top_register_pins core_clk] { arrival_of $pin core_clk slow }]
  set found [dict create top_clock_delay [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
  dict for {name insertion} $own {
    dict set found $name [expr {[arrival_of [get_pins $name/clk] core_clk slow] + $insertion}]
  }
  return $found
}

# each pass builds the chains, measures them at SS and corrects each count by the delay that one buffer gave
# last; the top's registers aim at the partition that is slowest to reach with the shortest chains, and every
# partition stays at or ahead of the top's registers, for its first buffer to be sized onto them
set counts [dict merge [dict create top_clock_delay 0] $shortest]
set rates [dict map {name count} $counts { expr {25.0} }]
set aim {}
set last {}
foreach pass {1 2 3 4 5 6} {
  build_taps $counts
  set arrivals [tap_arrivals]
  set top [dict get $arrivals top_clock_delay]
  if {![llength $aim]} {
    set aim [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] + 3.0}]
  }
  puts [format "pass %d: aim %.1f ps" $pass $aim]
  set next {}
  dict for {name time} $arrivals {
    set count [dict get $counts $name]
    puts [format "  %s: %d buffers, middle of its registers at %.1f ps" $name $count $time]
    if {[dict exists $last $name] && [lindex [dict get $last $name] 1] != $count} {
      lassign [dict get $last $name] previous previous_count
      dict set rates $name [expr {max(4.0, ($time - $previous) / ($count - $previous_count))}]
    }
    dict set last $name [list $time $count]
    if {$name eq "top_clock_delay"} {
      dict set next $name [expr {max(0, $count + int(ceil(($aim - $time) / [dict get $rates $name])))}]
    } else {
      dict set next $name [expr {max([dict get $shortest $name], $count + int(floor(($top - $time) / [dict get $rates $name])))}]
    }
  }
  if {$next eq $counts} break
  set counts $next
}

# the first buffer of each partition's chain, which drives the longest wire, is sized onto the top's registers
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
dict for {name insertion} $own {
  set first [lindex [dict get $chains $name] 0]
  set best {}
  foreach size $sizes {
    $first swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([arrival_of [get_pins $name/clk] core_clk slow] + $insertion - $top)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
detailed_placement
estimate_parasitics -placement
set arrivals [tap_arrivals]
dict for {name chain} $chains {
  puts [format "%s: %d buffers over %.1f um, the first %s, middle of its registers at %.1f ps against %.1f ps" $name \
    [llength $chain] [way_length [dict get $ways $name]] [[[lindex $chain 0] getMaster] getName] \
    [dict get $arrivals $name] [dict get $arrivals top_clock_delay]]
}
set_dont_touch [concat clock_port_buffer {*}[lmap {name chain} $chains { lmap buffer $chain { $buffer getName } }]]

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $out/4_cts_clock.rpt $out/4_cts_summary.rpt
report_top_clock_figures $corners $out/4_cts_clock.rpt "tree"
report_slacks $corners $out/4_cts_summary.rpt "tree"

# repair at both corners; hold inside a partition reads some picoseconds worse in flat timing
set hold_margin 6
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_top_clock_figures $corners $out/4_cts_clock.rpt "repaired"
report_slacks $corners $out/4_cts_summary.rpt "repaired"
report_macro_hold fast $out/4_cts_macro_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $out/4_cts_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $out/4_cts_hold.rpt
report_design_area

save_stage 4_cts
