# slow and fast libraries in one session for repair at both corners; the macros have a typical view only,
# which serves both
proc load_corners {corners} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # the platform's clock wire value is an average of thin layers; the tree runs on M5
  set_wire_rc -clock -layer M5
}

# clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pins of the registers, macros and clock gates left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $master] || $master in $::macro_masters} continue
    lappend pins $pin
  }
  return $pins
}

# insertion delay and skew between registers, and each macro clock pin against the registers that drive it
proc report_clock_figures {corners file stage} {
  set channel [open $file a]
  puts $channel $stage
  set registers [register_clock_pins]
  foreach corner $corners {
    set times [lmap pin $registers { clock_arrival $pin $corner }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "clock %s: registers %d, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" \
      $corner [llength $times] [mean $times] $low $high [expr {$high - $low}]]
    puts $line
    puts $channel $line
  }
  foreach inst [block_macros] {
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set drivers [macro_drivers $name]
    foreach corner $corners {
      set driver_times [lmap pin $drivers { clock_arrival $pin $corner }]
      set at [clock_arrival $clock_pin $corner]
      set line [format "macro %s %s: clock %.1f ps, its registers %.1f ps, advance %.1f ps" \
        $name $corner $at [mean $driver_times] [expr {[mean $driver_times] - $at}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# clock pins of the registers that drive a macro's inputs
proc macro_drivers {name} {
  set inputs [get_pins $name/* -filter "direction == input && name != clk"]
  set cells [get_fanin -to $inputs -flat -startpoints_only -only_cells]
  get_pins -of_objects $cells -filter "name == CLK"
}

# hold slack at every macro input pin, at one corner
proc report_macro_hold {corner file} {
  set channel [open $file w]
  set worst {}
  foreach inst [block_macros] {
    set name [$inst getName]
    foreach pin [get_pins $name/* -filter "direction == input && name != clk"] {
      with_output_to_variable text { report_checks -to $pin -path_delay min -scene $corner -format end -digits 2 }
      if {[regexp {\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((?:MET|VIOLATED)\)} $text -> required actual slack]} {
        puts $channel [format "%s %.2f" [get_full_name $pin] $slack]
        lappend worst [list $slack [get_full_name $pin]]
      }
    }
  }
  set worst [lsort -real -index 0 $worst]
  set slacks [lmap item $worst { lindex $item 0 }]
  set line [format "macro input hold %s: %d pins, worst %.2f ps at %s, median %.2f ps, under 10 ps %d" $corner \
    [llength $worst] [lindex $worst 0 0] [lindex $worst 0 1] [lindex $slacks [expr {[llength $slacks] / 2}]] \
    [llength [lsearch -all -real -exact -not -inline [lmap s $slacks { expr {$s < 10 ? 1 : 0} }] 0]]]
  puts $line
  puts $channel $line
  close $channel
}

proc report_slacks {corners file stage} {
  set channel [open $file a]
  foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set tns [total_negative_slack -max -scene $corner]
    set line [format "%s %s: setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps" $stage $corner $setup $tns $hold]
    puts $line
    puts $channel $line
  }
  close $channel
}

# extracted wires at every corner; the constraints are read again on them, since the port budgets count from
# the register nearest the mean clock arrival, and the wires once more, since a load set after them is timed
# wrongly until they are read again
proc read_extracted {corners spef} {
  global level
  foreach pass {1 2} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    if {$pass == 1} {
      read_constraints constraints/$level.func.sdc
    }
  }
}

proc hold_endpoints_under {margin} {
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      incr count
    }
  }
  return $count
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  lsort $pins
}

# a repair on the routed layout: the cells placed before it stay where they are, new and resized cells are
# legalized around them, and only the nets whose pins changed are routed again
proc repair_on_routes {repair top_layer drc_report} {
  set block [ord::get_db_block]
  set base_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set base_pins [$net getName] [net_pins $net]
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  global_route -start_incremental
  uplevel #0 $repair
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "repair on the routes: [llength $placed] cells held in place, $rerouted nets routed again"
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "router violations $violations after the repair on the routes"
  if {$violations} {
    error "the repair on the routes left $violations router violations"
  }
}
