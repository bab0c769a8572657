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

# the rails in the pin windows have no stacks over some 40 um, and the clock buffers and gates there, which
# switch every cycle, drew the top's worst drop along them. Each gets a stack of each net on its own rails at
# the nearest M9 strap of the net, copied from a whole stack of that net elsewhere
set windows [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set clock_cells [lmap inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clockgate|.*_clock_tap_|top_clock_delay)} [$inst getName]]} continue
  set box [$inst getBBox]
  set inside 0
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {[$box xCenter] > $x1 && [$box xCenter] < $x2 && [$box yCenter] > $y1 && [$box yCenter] < $y2} {
      set inside 1
    }
  }
  if {!$inside} continue
  set inst
}]
set m8_shapes {}
foreach net {VDD VSS} {
  foreach shape [[lindex [[$block findNet $net] getSWires] 0] getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
      lappend m8_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set added 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set rails {}
  set straps {}
  set stacks {}
  foreach shape [$swire getWires] {
    if {[$shape isVia]} {
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6 M7 M8} || [$shape getDY] > [microns 0.2]} continue
      dict lappend stacks [list [$shape xCenter] [$shape yCenter]] $shape
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer eq "M2" && [$shape getDX] > [microns 1.0]} {
      lappend rails [list [$shape xMin] [$shape yCenter] [$shape xMax]]
    } elseif {$layer eq "M9" && [$shape getDY] > [microns 20.0] && [$shape getDX] == [microns $strap_width]} {
      lappend straps [$shape xCenter]
    } elseif {$layer in {M3 M4 M5 M6 M7 M8} && [$shape getDX] <= [microns $strap_width] && [$shape getDY] <= [microns 0.2]} {
      dict lappend stacks [list [$shape xCenter] [$shape yCenter]] $shape
    }
  }

  # a whole stack has a via from each layer from M2 up to M9
  set template {}
  dict for {place shapes} $stacks {
    set vias [lsort -unique [lmap shape $shapes {
      if {![$shape isVia]} continue
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      [$via getBottomLayer] getName
    }]]
    if {[llength $vias] != 7} continue
    foreach strap $straps {
      if {abs([lindex $place 0] - $strap) < [microns [expr {$strap_width / 2}]]} {
        set template [list $place $shapes [expr {[lindex $place 0] - $strap}]]
        break
      }
    }
    if {[llength $template]} break
  }
  if {![llength $template]} {
    error "no whole rail stack of $net to copy"
  }
  lassign $template template_place template_shapes template_offset
  lassign $template_place template_x template_y

  foreach inst $clock_cells {
    set box [$inst getBBox]
    set strap_x [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - [$box xCenter]) < abs($strap_x - [$box xCenter])} {
        set strap_x $strap
      }
    }
    if {abs($strap_x - [$box xCenter]) > [microns [expr {$strap_pitch / 2}]]} continue
    set strap_x [expr {$strap_x + $template_offset}]
    foreach rail $rails {
      lassign $rail low rail_y high
      if {$rail_y ni [list [$box yMin] [$box yMax]] || $low > $strap_x || $high < $strap_x} continue
      if {[dict exists $stacks [list $strap_x $rail_y]]} continue
      set dx [expr {$strap_x - $template_x}]
      set dy [expr {$rail_y - $template_y}]
      set footprint [list [expr {$strap_x - [microns 0.3]}] [expr {$rail_y - [microns 0.3]}] \
        [expr {$strap_x + [microns 0.3]}] [expr {$rail_y + [microns 0.3]}]]
      set blocked 0
      foreach m8 $m8_shapes {
        lassign $m8 x1 y1 x2 y2
        if {$x1 < [lindex $footprint 2] && $x2 > [lindex $footprint 0] && $y1 < [lindex $footprint 3] && $y2 > [lindex $footprint 1]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set copies {}
      foreach shape $template_shapes {
        if {[$shape isVia]} {
          if {[$shape getBlockVia] ne "NULL"} {
            lappend copies [odb::dbSBox_create $swire [$shape getBlockVia] [expr {[$shape xCenter] + $dx}] \
              [expr {[$shape yCenter] + $dy}] STRIPE]
          } else {
            lappend copies [odb::dbSBox_create $swire [$shape getTechVia] [expr {[$shape xCenter] + $dx}] \
              [expr {[$shape yCenter] + $dy}] STRIPE]
          }
        } else {
          lappend copies [odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $dx}] \
            [expr {[$shape yMin] + $dy}] [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] STRIPE]
        }
      }
      dict set stacks [list $strap_x $rail_y] $copies
      incr added
    }
  }
}
puts "added $added rail stacks for [llength $clock_cells] clock cells in the pin windows"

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
# the mode's constraints hold scan_en by case analysis, which hides the slew of its nets from repair; sign-off
# judges it, and a buffer placed for timing drove two partitions' scan_en pins at 0.39 ns
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
