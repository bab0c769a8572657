source flow/common.tcl
source flow/corners.tcl
set corners {slow fast}
load_corners $corners
read_db $out/5_global_route.odb
read_guides $out/5_global_route.guide
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
set report [open $out/6_route_drc.rpt]
puts "router violations [regexp -all -line {^violation type} [read $report]]"
close $report
puts "antenna violations [check_antennas -report_file $out/6_route_antenna.rpt]"
report_wire_length -summary -detailed_route

save_stage 6_route
