source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
set corners {slow fast}
load_corners $corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
file delete $out/5_global_route_summary.rpt $out/5_global_route_clock.rpt

# routes
set_global_routing_layer_adjustment M2-M5 0.25
# the sliver between a macro's end and the die edge holds a few tracks, which the global router filled with
# wires across the macros and the detailed router could not finish cleanly: close it on the macros' layers
set die [[ord::get_db_block] getDieArea]
foreach inst [block_macros] {
  set box [$inst getBBox]
  foreach {low high} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
    if {$high > $low && $high - $low < [microns 1.0]} {
      foreach layer {M2 M3 M4} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] [$box xMin] $low [$box xMax] $high
      }
    }
  }
}
# a few gcells at the channels' mouths stay one track over; the report names them, and the detailed router
# is left to settle them
global_route -congestion_report_file $out/5_global_route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
# the port budgets count from the register nearest the mean clock arrival, which the routes move: read before
# any wire was known, the constraints held the bank's input registers 50 ps apart from it at FF
read_constraints constraints/$level.func.sdc
estimate_parasitics -global_routing
report_slacks $corners $out/5_global_route_summary.rpt "global route"

# repair on the routes' wires, at both corners as after the tree
# the router takes some nets between the bank's channels further round the macros than their global routes
# go, so the slew margin covers the extracted wires, which read up to 17% worse in the bank; hold buffers can
# load long nets, and a slew repair after them moved hold by up to 13 ps, so hold is repaired once more last
set hold_margin 10
repair_design -slew_margin 25
repair_timing -setup -hold -hold_margin $hold_margin
repair_design -slew_margin 25
repair_timing -hold -hold_margin $hold_margin
# a partition input that fans out to many flops has setup and hold both close; the margin-free pass only
# touches endpoints still below zero, which the margin pass left since it could not win the setup back
repair_timing -hold -hold_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect
check_supplies

estimate_parasitics -global_routing
report_slacks $corners $out/5_global_route_summary.rpt "repaired"
report_clock_figures $corners $out/5_global_route_clock.rpt "global route"
report_macro_hold fast $out/5_global_route_macro_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $out/5_global_route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $out/5_global_route_hold.rpt
report_wire_length -summary -global_route
puts "antenna violations [check_antennas]"
report_design_area

write_guides $out/5_global_route.guide
save_stage 5_global_route
