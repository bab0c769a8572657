set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set partitions {ocu_index_bank ocu_hazard}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level ni $partitions} {
  foreach partition $partitions {
    read_lef build/$partition/views/$partition.lef
  }
}

# the libraries set the units that the wire values are given in
foreach vt {RVT LVT SLVT SRAM} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}

read_def $::env(DEF)

if {[info exists ::env(SPEF)]} {
  source $platform/setRC.tcl
  # the tree is routed on M5, as the flow estimates it
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF)
}

# taps and fill have no timing view
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}
