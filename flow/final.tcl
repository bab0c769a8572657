source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
set corners {slow fast}
load_corners $corners
read_db $out/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
file delete $out/final_summary.rpt $out/final_clock.rpt

# slew on the extracted wires: a net that the router took round the macros can miss the limit although its
# global route did not, and its driver then takes its LVT twin, which has the same footprint and pins, so that
# no wire moves
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final_routed.spef
read_extracted $corners $out/final_routed.spef
set swapped 0
# the scan enable's nets are constant under the mode's case analysis, which hides their slew
unset_case_analysis [get_ports scan_en]
set violators [slew_violators]
foreach {line pin} $violators {
  set driver [[[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]] getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regsub {_R$} $master {_L} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
  [$driver getInst] swapMaster [[ord::get_db] findMaster $twin]
  incr swapped
}
puts "slew: [expr {[llength $violators] / 2}] pins over on the extracted wires, $swapped drivers swapped to LVT, [expr {[llength [slew_violators]] / 2}] pins over after"
set_case_analysis 0 [get_ports scan_en]

# setup and hold on the extracted wires. An input path's hold buffers are sized on the global routes, and on
# the extracted wires two such paths of the bank missed setup by up to 6.4 ps with 23 ps of hold to spare at
# FF. Endpoints that miss get a repair on the routed layout, which keeps a small hold margin for the flat
# timing of the top
set hold_margin 4
set setup_slack [worst_slack -max]
set under [hold_endpoints_under 0]
puts [format "on the extracted wires: setup WNS %.2f ps, %d hold endpoints under 0" $setup_slack $under]
if {$setup_slack < 0 || $under} {
  set_wire_values
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
  repair_on_routes [list repair_timing -setup -hold -hold_margin $hold_margin] M5 $out/final_drc.rpt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/final_routed.spef
  read_extracted $corners $out/final_routed.spef
  puts [format "after the repair on the routes: setup WNS %.2f ps, %d hold endpoints under 0" [worst_slack -max] \
    [hold_endpoints_under 0]]
}

# fill every row; decap cells are left out, since after routing they can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies

# the layout is written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $out/final.v

# timing on extracted wires; the rules hold one corner, which serves both
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_extracted $corners $out/final.spef
report_slacks $corners $out/final_summary.rpt "extracted"
report_clock_figures $corners $out/final_clock.rpt "extracted"
report_macro_hold fast $out/final_macro_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt

# cells without taps and fill
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
  dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
}
puts "placed [dict get $counts cells] cells and [dict get $counts macros] macros"
report_design_area
