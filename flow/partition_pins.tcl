# how the top places its partitions and where its M8 straps cross them, as heights from each partition's lower
# edge: both nets every pitch, VSS first. A partition's abstract shows its M5 supply pins only there, under the
# stacks that feed them, and only where every placement of it has a strap of the pin's net
set partition_orientations {ocu_index_bank {R0 R0 MX MX} ocu_hazard {R0}}
set tie_width 1.35
set tie_pitch 5.4
# centre of the first strap. The straps' edges lie midway between rails; a bank's straps stand at the same
# heights in both of its orientations, and the hazard partition's keep clear of its upper edge
set tie_offsets {ocu_index_bank 3.78 ocu_hazard 1.62}
