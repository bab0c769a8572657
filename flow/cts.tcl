source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
set corners {slow fast}
load_corners $corners
read_db $out/3_place.odb
read_constraints constraints/$level.func.sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set block [ord::get_db_block]

# a clock gate whose registers lie on both sides of a column of macros gets a copy on the far side, placed
# among its registers there: the tree builder prices a branch straight over the macros, where a partition has
# no horizontal layer, and the routed branch around them came about 70 ps late. Fewer registers than a
# leaf holds stay with the original gate.
if {[info exists split_clock_gates] && $split_clock_gates} {
  set columns {}
  foreach inst [block_macros] {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set merged_columns {}
  foreach column [lsort -integer -index 0 $columns] {
    if {[llength $merged_columns] && [lindex $merged_columns end 1] >= [lindex $column 0]} {
      lset merged_columns end 1 [expr {max([lindex $merged_columns end 1], [lindex $column 1])}]
    } else {
      lappend merged_columns $column
    }
  }
  proc column_side {x columns} {
    set side 0
    foreach column $columns {
      if {$x > [lindex $column 1]} {
        incr side
      }
    }
    return $side
  }

  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set gate_side [column_side [lindex [[$gate findITerm GCLK] getAvgXY] 1] $merged_columns]
    set sides {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] eq $gate} continue
      dict lappend sides [column_side [lindex [$iterm getAvgXY] 1] $merged_columns] $iterm
    }
    dict for {side sinks} $sides {
      if {$side == $gate_side || [llength $sinks] < 11} continue
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_side_$side]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_side_$side]
      $copy_net setSigType [$gated_net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x [lindex [$iterm getAvgXY] 1]
        incr sum_y [lindex [$iterm getAvgXY] 2]
      }
      $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $copy setPlacementStatus PLACED
      puts "clock gate [$gate getName]: [llength $sinks] registers on side $side moved to a copy"
    }
  }
  detailed_placement
}

# the tree builder would put the macros on a tree of their own, clocked apart from the registers that drive
# them: take their clock pins off the net, and hang them on the register tree once it is built
set macro_clock_net [[[lindex [block_macros] 0] findITerm clk] getNet]
foreach inst [block_macros] {
  [$inst findITerm clk] disconnect
}

# tree
# LVT buffers keep the tree near the planned insertion delay (RVT ones gave about 300 ps at SS)
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# no skew is spent on data paths, since the port budgets count from the mean arrival: bounded at 30 ps, the
# bank's tree came out 64 ps wide at SS, and its global route overflowed by 152 tracks against 20 at this bound
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 20 -useful_skew 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/4_cts_tree.rpt

# nets of the register tree: the clock net and those behind tree buffers, never behind a clock gate
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^BUF} [$master getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# each macro's clock pin is driven through a short chain of buffers from the register tree net whose arrival,
# with the chain, is nearest to the macro's registers less the advance; no ungated tree net passes near the
# macros' clock pins, and a long unbuffered wire's delay would not scale between corners as the tree does
set advance 60.0
set segment [microns 50.0]
set chain_buffer BUFx12_ASAP7_75t_L
# the macros' clock pins sit next to the die edge, where the rails reach the straps from one side only: a tap
# buffer in the edge row dropped 0.63% of the supply, over the partition's 0.6%
set edge_clearance [microns 4.0]
set candidates {}
foreach net [lrange [tree_nets $macro_clock_net] 1 end] {
  set driver [$net getFirstOutput]
  lappend candidates [list $net [[$driver getInst] getName]/Y [lmap iterm [$net getITerms] { $iterm getBBox }]]
}

# the channel that a macro's pin faces, between the macros or the die edges on either side
proc facing_channel {inst x} {
  set low 0
  set high [[[ord::get_db_block] getDieArea] xMax]
  foreach other [block_macros] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x} {
      set low [expr {max($low, [$box xMax])}]
    } elseif {[$box xMin] >= $x} {
      set high [expr {min($high, [$box xMin])}]
    }
  }
  list $low $high
}

# the nearest point of the boxes that lie in the channel, so that the chain never runs over a macro
proc nearest {boxes x y channel} {
  lassign $channel low high
  set best {}
  foreach box $boxes {
    if {[$box xMin] < $low || [$box xMax] > $high} continue
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $px $py]
    }
  }
  return $best
}

# buffers evenly along the way from a point of the net to the pin, the first one at that point, so that the
# tree net carries no more than a stub: with the last buffer at the pin, the tree net took the whole way to
# the macro, and four such wires on one net of the bank slowed its other branches by up to 60 ps at FF
proc build_chain {name net from_x from_y to_iterm count} {
  global block chain_buffer edge_clearance
  set die [$block getDieArea]
  set box [$to_iterm getBBox]
  set to_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set to_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chain {}
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] ${name}_clock_tap_$index]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_clock_$index]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    set x [expr {$from_x + ($to_x - $from_x) * ($index - 1) / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * ($index - 1) / $count}]
    set y [expr {min(max($y, [$die yMin] + $edge_clearance), [$die yMax] - $edge_clearance)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  $to_iterm connect $previous
  return $chain
}

proc destroy_chain {chain to_iterm} {
  $to_iterm disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# a repeated wire's delay grows with its length, at a rate that each pass measures again; each macro keeps the
# chain of the pass that came nearest to its aim
set taps {}
foreach inst [block_macros] {
  dict set taps [$inst getName] [list 2.0 {} {} {} {}]
}

proc choose_tap {name rate forced} {
  global block candidates segment advance
  set iterm [[$block findInst $name] findITerm clk]
  set target [expr {[mean [lmap pin [macro_drivers $name] { clock_arrival $pin slow }]] - $advance}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set channel [facing_channel [$block findInst $name] $x]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net source boxes
    if {[llength $forced] && $net ne $forced} continue
    set near [nearest $boxes $x $y $channel]
    if {![llength $near]} continue
    lassign $near gap px py
    set at [clock_arrival [get_pins $source] slow]
    set error [expr {abs($at + $rate * [dbu_to_microns $gap] - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $net $at $px $py $gap]
    }
  }
  if {![llength $best]} {
    error "no register tree net reaches the channel that $name faces"
  }
  lassign $best error net at px py gap
  set stages [expr {max(1, int(ceil(double($gap) / $segment)))}]
  list [build_chain $name $net $px $py $iterm $stages] $net $at $gap $target
}

foreach pass {1 2 3 4 5 6 7} {
  set last [expr {$pass == 7}]
  dict for {name tap_item} $taps {
    lassign $tap_item rate chain kept
    if {[llength $chain]} {
      destroy_chain $chain [[$block findInst $name] findITerm clk]
    }
    lassign [choose_tap $name $rate [expr {$last ? [lindex $kept 1] : {}}]] chain net at gap target
    dict set taps $name [list $rate $chain $kept $net $at $gap $target]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  dict for {name tap_item} $taps {
    lassign $tap_item rate chain kept net at gap target
    set arrival [clock_arrival [get_pins $name/clk] slow]
    set error [expr {abs($arrival - $target)}]
    if {![llength $kept] || $error < [lindex $kept 0]} {
      set kept [list $error $net]
    }
    dict set taps $name [list [expr {($arrival - $at) / max([dbu_to_microns $gap], 1.0)}] $chain $kept]
    if {$last} {
      puts [format "%s on %s at %.1f ps, %.1f um through %d buffers: clock %.1f ps, aim %.1f ps" \
        $name [$net getName] $at [dbu_to_microns $gap] [llength $chain] $arrival $target]
    }
  }
}
set_dont_touch [concat {*}[lmap {name tap_item} $taps { lmap buffer [lindex $tap_item 1] { $buffer getName } }]]

# where the straps beside the macros' pin edges keep stacks on one row pair in two, each tap buffer gets the
# stacks of its own two rails back, copied from a stack of the same strap on another rail: the last tap
# beside a macro's clock pin drew the bank's worst drop, 0.63%, from rails without one
if {[info exists restore_tap_stacks] && $restore_tap_stacks} {
  set restored 0
  foreach {name tap_item} $taps {
    foreach buffer [lindex $tap_item 1] {
      set box [$buffer getBBox]
      foreach net {VDD VSS} {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        set rails {}
        set stacks {}
        foreach shape [$swire getWires] {
          set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
          if {$layer eq "M2" && [$shape getDX] > [microns 1.0]} {
            if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
                && [$shape yCenter] in [list [$box yMin] [$box yMax]]} {
              lappend rails [$shape yCenter]
            }
            continue
          }
          if {[$shape isVia]} {
            if {[$shape getBlockVia] eq "NULL" || ![regexp {^VIA(23|34|45)} [[$shape getBlockVia] getName]]} continue
          } elseif {$layer ni {M3 M4} || [$shape getDX] > [microns 0.5]} continue
          if {abs([$shape xCenter] - [$box xCenter]) > [microns 3.0]} continue
          dict lappend stacks [$shape xCenter] $shape
        }
        foreach rail_y [lsort -unique $rails] {
          dict for {x shapes} $stacks {
            if {[llength [lsearch -all -exact [lmap shape $shapes { $shape yCenter }] $rail_y]]} continue
            set template [[lindex $shapes 0] yCenter]
            foreach shape $shapes {
              if {[$shape yCenter] != $template} continue
              if {[$shape isVia]} {
                odb::dbSBox_create $swire [$shape getBlockVia] $x $rail_y STRIPE
              } else {
                set shift [expr {$rail_y - $template}]
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $shift}] \
                  [$shape xMax] [expr {[$shape yMax] + $shift}] STRIPE
              }
              incr restored
            }
          }
        }
      }
    }
  }
  puts "restored $restored stack shapes on the tap buffers' rails"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $out/4_cts_clock.rpt $out/4_cts_summary.rpt
report_clock_figures $corners $out/4_cts_clock.rpt "tree"
report_slacks $corners $out/4_cts_summary.rpt "tree"
report_macro_hold fast $out/4_cts_macro_hold_before_repair.rpt

# repair at both corners; a block's hold reads some picoseconds worse in flat timing at the top
set hold_margin 10
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_clock_figures $corners $out/4_cts_clock.rpt "repaired"
report_slacks $corners $out/4_cts_summary.rpt "repaired"
report_macro_hold fast $out/4_cts_macro_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $out/4_cts_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $out/4_cts_hold.rpt
report_design_area

save_stage 4_cts
