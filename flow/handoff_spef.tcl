source flow/common.tcl
source flow/corners.tcl
set corners {slow typical fast}

# the kit at every corner, and at the top each partition by the views handed over with it
load_corners $corners
if {$level ni $partitions} {
  foreach partition $partitions {
    read_lef $::env(PARTITION_VIEWS)/$partition/$partition.lef
    foreach corner $corners {
      read_liberty -corner $corner $::env(PARTITION_VIEWS)/$partition/${partition}_$corner.lib
    }
  }
}
read_db $::env(LAYOUT)/final.odb

# the platform's rules hold one process corner, so every timing corner gets the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${level}_slow.spef
foreach corner {typical fast} {
  file copy -force $out/${level}_slow.spef $out/${level}_$corner.spef
}

# read back at each corner; a driver left without parasitics must drive no load, as on a macro's unused
# read bit
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
puts "parasitics: [llength $corners] corners read, [llength $loaded] loaded drivers without parasitics"
if {[llength $loaded] || ![regexp {Found 0 partially unannotated drivers} $text]} {
  error "the SPEF of $level leaves loaded drivers without parasitics: [lrange $loaded 0 9]"
}
