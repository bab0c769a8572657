source flow/common.tcl
source flow/checks.tcl
source flow/stitch.tcl
load_kit
read_db $out/2_scan.odb
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# first placement, which the chains follow
global_placement -density $place_density
stitch_chains $scan_domains $scan_excluded [expr {[info exists scan_not_last] ? $scan_not_last : {}}]

# placement with the chains, then a buffer at each port, repair of slew, load and fan-out, and repair of setup
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
buffer_ports
# a level may hold its port nets as buffer_ports left them, so that no later repair that rebuilds logic takes a
# port's buffer out and leaves the port on a gate
if {[info exists keep_port_nets] && $keep_port_nets} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
  }
}
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement

check_macros
check_supplies
check_constrained

# timing at the slow corner with ideal clocks and placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/3_place_hold.rpt
report_worst_slack -max > $out/3_place_summary.rpt
report_tns >> $out/3_place_summary.rpt
report_design_area >> $out/3_place_summary.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage 3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/3_place.v

# the netlist for the equivalence check leaves out the scan outputs, which the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/3_place_functional.v
