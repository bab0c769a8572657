source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
set corners {slow fast}
load_corners $corners
set base $::env(BASE)
read_db $base/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
file delete $out/eco_summary.rpt

# a net's pins, with their cells' places and masters, to find the nets whose wires must go
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  lsort $pins
}

proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match FILLER* $master] || [string match TAPCELL* $master]}
}

# base state
set base_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set base_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [$inst getOrient]]
}
set base_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# patch from the comparison of the routed and the new netlist
source $::env(PATCH)
set scan_enable [$block findNet scan_en]

proc routed_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    base {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    new {
      set net [$block findNet eco_${name}_$pin]
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_[incr ::tie_count]]
      set net [odb::dbNet_create $block eco_tie_net_$::tie_count]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# new registers take the scan flop of their size, as the flow's own do
set added {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    error "register $name has no scan twin ($master)"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block eco_${name}_QN]
  [$inst findITerm SE] connect $scan_enable
  lappend added $inst
}

# new gates and their nets
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added $inst
}
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "open"} continue
    [$inst findITerm $pin] connect [routed_net $reference]
  }
}
foreach register $eco_registers {
  lassign $register name master pins
  foreach {pin reference} $pins {
    [[$block findInst $name] findITerm $pin] connect [routed_net $reference]
  }
}

# routed nets whose readers take a new driver
set released {}
foreach move $eco_moves {
  lassign $move source target
  set old [routed_net $source]
  set net [routed_net $target]
  if {[llength [$old getBTerms]]} {
    error "[$old getName] drives a port"
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  lappend released [$old getName]
}

# changed endpoints onto their new logic
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set net [routed_net $reference]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    # the port keeps its net, whose driver is replaced
    set driver [$old getFirstOutput]
    $driver disconnect
    set driver_net [odb::dbNet_create $block eco_released_[$old getName]]
    $driver connect $driver_net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $old
      }
    }
    lappend released [$driver_net getName]
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# sweep the base logic that nothing reads any more
set removed {}
while {[llength $released]} {
  set net [$block findNet [lindex $released end]]
  set released [lrange $released 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $readers]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|TAP)} $master]} continue
    foreach iterm [$inst getITerms] {
      set source [$iterm getNet]
      if {$source eq "NULL" || [$iterm isOutputSignal] || [$source getSigType] in {POWER GROUND}} continue
      lappend released [$source getName]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "patch: [llength $eco_endpoints] endpoints, [llength $added] cells added, [llength $removed] removed"

# new cells start at the middle of the cells that they connect to, then settle
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set centre [neighbours_centre $inst]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# new flops join the clock leaf and the chain of their nearest register of the same gated clock
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  lassign [$inst getLocation] x y
  set nearest {}
  set best {}
  foreach sibling [lindex $register 3] {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq {}} {
    error "register [$inst getName] has no clock sibling"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set chain [[$nearest findITerm QN] getNet]
  set next [lmap iterm [$chain getITerms] { expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]} }]
  if {[llength $next] != 1} {
    error "register [$nearest getName] feeds no single scan input"
  }
  [lindex $next 0] disconnect
  [lindex $next 0] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain
}

# legalize with the base cells held, but for those that grew
proc hold_base_cells {status} {
  global block base_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    set was [lindex [dict get $base_cells $name] 2]
    if {$was ne "PLACED"} continue
    set base_master [[ord::get_db] findMaster [lindex [dict get $base_cells $name] 1]]
    if {$status eq "PLACED" || [[$inst getMaster] getWidth] <= [$base_master getWidth]} {
      $inst setPlacementStatus $status
    }
  }
}
hold_base_cells LOCKED
detailed_placement
hold_base_cells PLACED
global_connect
global_route -end_incremental

# timing on the global routes, at both corners
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_wire_values
estimate_parasitics -global_routing
# the port budgets count from the register nearest the mean clock arrival, which only the wires place
read_constraints constraints/$level.func.sdc
estimate_parasitics -global_routing
report_slacks $corners $out/eco_summary.rpt "patched"

# cells behind the endpoints that the patch made late, back to registers, macros and ports
set late_cells {}
set nets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 0} {
    lappend nets [[sta::sta_to_db_pin $pin] getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $late_cells [$inst getName]] || [$inst isBlock]} continue
  if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
  dict set late_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
puts "[dict size $late_cells] cells lie behind late endpoints"

# repair what the change broke; the base met every limit, so repair stays near the patch. Hold takes a margin
# just under zero, since at zero the repair also pads base scan paths that meet hold narrowly and that the
# change left alone
set repair_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup {*}$repair_options
repair_timing -hold -hold_margin -0.001 {*}$repair_options

# setup repair also sizes cells all over the block on its last pass, and shifts their neighbours; cells off
# the late paths go back to their base masters, and every base cell of its base master to its base place, so
# that the rest of the layout keeps its cells, places and wires
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  lassign [dict get $base_cells $name] location master status orient
  if {[[$inst getMaster] getName] ne $master} {
    if {[dict exists $late_cells $name]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
}
puts "reverted $reverted cells to their base masters"
estimate_parasitics -global_routing
report_slacks $corners $out/eco_summary.rpt "reverted"
hold_base_cells LOCKED
detailed_placement
hold_base_cells PLACED
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks $corners $out/eco_summary.rpt "repaired"

# wires of nets whose pins changed or moved go, and the router redoes them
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
# kept wires can touch the pins of a neighbour that grew, and the router leaves such markers standing: the
# signal nets that a marker names lose their wires and are routed again, clock nets only where no other is named
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
  set report [open $out/eco_drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^violation type} $text]
  puts "router violations $violations after pass $pass"
  if {!$violations} break
  foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    set nets [lmap item [regexp -all -inline {net:\S+} $sources] { $block findNet [string range $item 4 end] }]
    set signals [lmap net $nets { expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" ? $net : [continue]} }]
    if {![llength $signals]} {
      set signals [lmap net $nets { expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? $net : [continue]} }]
    }
    foreach net $signals {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
}

# slew on the extracted wires, as the flow's last stage does
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_routed.spef
read_extracted $corners $out/eco_routed.spef
unset_case_analysis [get_ports scan_en]
set violators [slew_violators]
set swapped 0
foreach {line pin} $violators {
  set driver [[$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]] getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regsub {_R$} $master {_L} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
  [$driver getInst] swapMaster [[ord::get_db] findMaster $twin]
  incr swapped
}
puts "slew: [expr {[llength $violators] / 2}] pins over on the extracted wires, $swapped drivers swapped to LVT"
set_case_analysis 0 [get_ports scan_en]

# setup and hold on the extracted wires, repaired on the routed layout where they miss, with the hold margin
# of the base bank's last stage and the repair options that keep the patch within its limits
set setup_slack [worst_slack -max]
set under [hold_endpoints_under 0]
puts [format "on the extracted wires: setup WNS %.2f ps, %d hold endpoints under 0" $setup_slack $under]
if {$setup_slack < 0 || $under} {
  set_wire_values
  repair_on_routes [list repair_timing -setup -hold -hold_margin 4 {*}$repair_options] M5 $out/eco_repair_drc.rpt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_routed.spef
  read_extracted $corners $out/eco_routed.spef
  puts [format "after the repair on the routes: setup WNS %.2f ps, %d hold endpoints under 0" [worst_slack -max] \
    [hold_endpoints_under 0]]
}

# fill, as the flow does
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies

save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_extracted $corners $out/final.spef
report_slacks $corners $out/eco_summary.rpt "extracted"
report_clock_figures $corners $out/eco_clock.rpt "extracted"
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $out/eco_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $out/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt

# cells added, removed, moved and resized against the base, fill and taps aside
set counts {added 0 removed 0 moved 0 resized 0}
set present {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $base_cells $name] location master
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
}
dict for {name state} $base_cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
set channel [open $base/final_summary.rpt]
set base_slacks [read -nonewline $channel]
close $channel
set channel [open $out/eco_summary.rpt a]
foreach line [split $base_slacks \n] {
  puts $channel "base $line"
}
dict for {figure count} $counts {
  puts $channel "cells $figure $count"
}
puts $channel "nets rerouted $rerouted"
close $channel
set channel [open $out/eco_summary.rpt]
puts [read -nonewline $channel]
close $channel
