source flow/common.tcl
source flow/checks.tcl
source flow/jersey_ocu/corners.tcl
set corners {slow fast}
load_top_corners $corners
read_db $out/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
file delete $out/final_summary.rpt $out/final_clock.rpt
set block [ord::get_db_block]

# hold on the extracted wires. Global routing estimates a long wire slower than extraction finds it, so a
# path from a port into the register port lost 12 ps of hold at FF between the repaired global routes and the
# extracted layout (12.6 ps to 0.7 ps), more than the global-route margin. Endpoints under the margin here
# get hold buffers on the routed layout: every other cell stays where it is, and only the nets whose pins
# changed are routed again. Sign-off reads the hold of a path from an input port up to 5 ps below this
# extraction; a margin of 17 ps to cover that took 343 buffers for 671 ends, so the margin stays at 12 ps
set hold_margin 12
if {[info exists ::env(HOLD_REPAIR)]} {
  source $::env(HOLD_REPAIR)
} else {
  proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final_routed.spef
read_extracted $corners $out/final_routed.spef
set under [hold_endpoints_under $hold_margin]
puts "hold on the extracted wires: $under endpoints under $hold_margin ps"
if {$under} {
  set_wire_values
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
  repair_on_routes [list repair_hold_ends $hold_margin] M7 $out/final_drc.rpt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/final_routed.spef
  read_extracted $corners $out/final_routed.spef
  puts "hold on the extracted wires after repair: [hold_endpoints_under $hold_margin] endpoints under $hold_margin ps"
}

# fill every row; decap cells are left out, since after routing they can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies

# the layout is written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $out/final.v

# timing on extracted wires, the partitions by their views; the rules hold one corner, which serves both
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_extracted $corners $out/final.spef
report_slacks $corners $out/final_summary.rpt "extracted"
report_top_clock_figures $corners $out/final_clock.rpt "extracted"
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
puts "placed [dict get $counts cells] cells and [dict get $counts macros] partitions"
report_design_area
