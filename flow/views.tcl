source flow/common.tcl
load_kit
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $out/$view_stage.odb
set ::views_without_drivers 1

# routed views carry the built tree and extracted wires, placed ones estimate both
if {$view_stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
} else {
  read_constraints constraints/$level.func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# one corner a session, so that each view keeps its own clock-to-output
file mkdir $out/views
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
