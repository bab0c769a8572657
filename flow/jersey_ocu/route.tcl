source flow/common.tcl
source flow/jersey_ocu/corners.tcl
set corners {slow fast}
load_top_corners $corners
read_db $out/5_global_route.odb
read_guides $out/5_global_route.guide
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router stops a call once its count no longer falls; a second call goes on from its wires
proc router_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}
detailed_route -output_drc $out/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[router_violations $out/6_route_drc.rpt]} {
  detailed_route -output_drc $out/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
puts "router violations [router_violations $out/6_route_drc.rpt]"

# the checker again over the whole die, supply wires and vias up to M9 included
drt::check_drc -output_file $out/6_route_check.rpt
puts "checker markers [router_violations $out/6_route_check.rpt]"
puts "antenna violations [check_antennas -report_file $out/6_route_antenna.rpt]"
report_wire_length -summary -detailed_route

save_stage 6_route
