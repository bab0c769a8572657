# gatesyn tools/synth.tcl LEVEL OUT SDC BUILD SOURCES..
# a partition's slow view, once built, is BUILD/PARTITION/views/PARTITION_slow.lib
lassign $argv level out sdc build
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set partitions {ocu_index_bank ocu_hazard}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner, RVT first so that flops and clock gates come from it
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, since their views count in ns
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library/$macro.lib
}

# hardened partitions stay boxes at the top, timed by their own views once they exist
if {$level ni $partitions} {
  foreach partition $partitions {
    read_rtl -blackbox $partition
    set view $build/$partition/views/${partition}_slow.lib
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}

# cells
# platform congestion rule, scan flops swapped in by layout, DFFHQx4 which has no scan twin, falling-edge
# flops, and every clock gate but the one that inference and the wrapper use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers as written, never their complement, so that the checks can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates: instantiated ones stay, more are inferred
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

read_rtl -top $level {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_check_types > $out/synth_checks.txt
