source flow/common.tcl
source flow/corners.tcl
set corners {slow typical fast}
set mode $::env(MODE)
set slacks $::env(SLACKS)
file delete $slacks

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
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}

# on the built tree the port budgets name the register clock pin at the mean arrival, so that the written
# file stands without the sign-off helper that the project's constraints source
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(WRITE_SDC)
}
report_slacks $corners $slacks $mode

# the worst path of every group too, so that a constraint lost in writing shows where it sets no worst slack
set channel [open $slacks a]
foreach corner $corners {
  with_output_to_variable text { report_checks -path_delay min_max -scene $corner -group_path_count 1 -format end -digits 2 }
  puts $channel "$mode $corner\n$text"
}
close $channel
