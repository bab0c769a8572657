source flow/common.tcl
load_kit
read_db $out/1_floorplan.odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# swap each DFFHQN for the scan flop of its size and threshold; both have QN only, so chains invert
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # a flop that the floorplan put into a placement group keeps its place there
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# inferred clock gates come with their test enable tied low: open them while shifting
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "clock gate [$inst getName] has its test enable on [$net getName]"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  lappend ties $net
}
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}
puts "[llength $ties] inferred clock gates take scan_en"
global_connect

save_stage 2_scan
