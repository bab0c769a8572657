# rails on M1 and M2 for the top's own cells and straps on M9 across the die, which carry the supply pins under
# the bumps; each partition gets M8 straps over its outline, joined down to its M5 supply pins by via stacks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# every via above M5 at a cut pitch of 0.114, because pdngen's default arrays break the V6 and V8 spacing rules
set cut_pitch 0.114

# M8 stays out of the core grid: pdngen takes the nearest strap layer over the rails as theirs, and M8 runs
# parallel to them
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch

define_pdn_grid -macro -cells $partitions -name partitions
add_pdn_stripe -grid partitions -layer M8 -width $strap_width -pitch $partition_strap_pitch -offset 2.7
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $cut_pitch

pdngen

# the platform gives M8 and M9 no resistance, which the grid analysis needs; values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
