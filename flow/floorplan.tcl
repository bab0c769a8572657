source flow/common.tcl
source flow/checks.tcl
load_kit
read_verilog $::env(NETLIST)
link_design $level
read_constraints constraints/$level.func.sdc
source flow/plan.tcl

# cell area with every flop counted as the scan twin that replaces it, and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[dbu_to_microns [$master getWidth]] * [dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
source flow/$level/outline.tcl
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# macros
source flow/$level/macros.tcl
check_macros

# pins
source flow/pins.tcl

# taps, with the rows cut back from the macros' pin edges (which face sideways) by the pin halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $pin_halo -halo_width_y $edge_halo

# power
if {$level in $partitions} {
  source flow/partition_power.tcl
} else {
  source flow/$level/power.tcl
}
check_supplies

save_stage 1_floorplan
