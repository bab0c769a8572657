source flow/common.tcl
source flow/checks.tcl
source flow/jersey_ocu/corners.tcl
set corners {slow fast}
load_top_corners $corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
file delete $out/5_global_route_summary.rpt $out/5_global_route_clock.rpt

# wires before the routes: the slew repair judges a net by its driver, and a scan_en net of 180 um from one
# buffer to the skid's far flops left 0.44 ns at their pins on the extracted wires against the limit of 0.32,
# which sign-off reads with the mode's case analysis off. Wires over 120 um get a buffer (20 in 16 nets)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -max_wire_length 120
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# routes; M3 and M5 keep their full capacity, since the stacks from the rails to the M9 straps already take
# some of their tracks
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.0
global_route -congestion_report_file $out/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# the port budgets count from the register nearest the mean clock arrival, which the routes move
read_constraints constraints/$level.func.sdc
estimate_parasitics -global_routing
report_slacks $corners $out/5_global_route_summary.rpt "global route"

# repair on the routes' wires, at both corners as after the tree; repair_design is left out, since on routes
# it buffers every net into or over a partition against its neighbours' coupling, which no limit asks for,
# and the spine then overflows (the report below shows the limits kept)
# hold at FF fell by 7.5 ps from these routes to the extracted wires on a port path into the register port
set hold_margin 10
repair_timing -setup -hold -hold_margin $hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_global_route_electrical.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect
check_supplies

estimate_parasitics -global_routing
report_slacks $corners $out/5_global_route_summary.rpt "repaired"
report_top_clock_figures $corners $out/5_global_route_clock.rpt "global route"
report_macro_hold fast $out/5_global_route_macro_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $out/5_global_route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $out/5_global_route_hold.rpt
report_wire_length -summary -global_route
puts "antenna violations [check_antennas]"
report_design_area

write_guides $out/5_global_route.guide
save_stage 5_global_route
