# drivers and loads at the ports
# a partition's timing views are written without drivers, which would otherwise count in every arc
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
