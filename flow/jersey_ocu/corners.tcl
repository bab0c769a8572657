source flow/corners.tcl

# the kit at both corners, and every partition by its LEF and its Liberty view of each corner
proc load_top_corners {corners} {
  global partitions out
  load_corners $corners
  foreach partition $partitions {
    read_lef [file dirname $out]/$partition/views/$partition.lef
    foreach corner $corners {
      read_liberty -corner $corner [file dirname $out]/$partition/views/${partition}_$corner.lib
    }
  }
}

# mean, least and greatest insertion from a partition's clock pin to its own registers at one corner, as its
# routed layout's last clock report gives them
proc partition_insertion {partition corner} {
  global out
  set file [file dirname $out]/$partition/final_clock.rpt
  if {![file readable $file]} {
    error "no clock report of the routed $partition: $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern "^clock $corner: registers \\d+, insertion mean (\[-\\d.\]+) min (\[-\\d.\]+) max (\[-\\d.\]+) ps"
  set found [regexp -all -inline -line $pattern $text]
  if {![llength $found]} {
    error "$file gives no insertion at the $corner corner"
  }
  lrange $found end-2 end
}

# clock arrival at a pin, midway between early and late, for either clock
proc arrival_of {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# clock pins of the top's own registers on one clock, clock gates and partitions left out
proc top_register_pins {clock} {
  global partitions
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $master] || $master in $partitions} continue
    lappend pins $pin
  }
  return $pins
}

proc spread_line {label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%s: registers %d, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" \
    $label [llength $times] [mean $times] $low $high [expr {$high - $low}]
}

# the top's registers, each partition's pin with its own insertion added, and the spread of both together,
# which flat timing of the routed levels checks again
proc report_top_clock_figures {corners file stage} {
  set channel [open $file a]
  puts $channel $stage
  set core_pins [top_register_pins core_clk]
  set register_pins [top_register_pins reg_clk]
  foreach corner $corners {
    set times [lmap pin $core_pins { arrival_of $pin core_clk $corner }]
    set lines [list [spread_line "clock $corner" $times]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    foreach inst [block_macros] {
      set name [$inst getName]
      lassign [partition_insertion [[$inst getMaster] getName] $corner] own own_low own_high
      set at [arrival_of [get_pins $name/clk] core_clk $corner]
      set middle [expr {$at + ($own_low + $own_high) / 2}]
      lappend lines [format "partition %s %s: pin %.1f ps, own %.1f (%.1f to %.1f), registers %.1f to %.1f ps, middle %+.1f ps off the top's" \
        $name $corner $at $own $own_low $own_high [expr {$at + $own_low}] [expr {$at + $own_high}] \
        [expr {$middle - ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
      set low [expr {min($low, $at + $own_low)}]
      set high [expr {max($high, $at + $own_high)}]
    }
    lappend lines [format "flat %s: insertion min %.1f max %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
    lappend lines [spread_line "reg_clk $corner" [lmap pin $register_pins { arrival_of $pin reg_clk $corner }]]
    foreach line $lines {
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
