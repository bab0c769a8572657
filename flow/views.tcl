source flow/common.tcl
load_kit
read_db $out/3_place.odb
set ::views_without_drivers 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
file mkdir $out/views
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
