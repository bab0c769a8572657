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
# four cuts a via keep each rail's stack 0.4 um wide, where a whole strap's width took the M2 to M4 tracks that
# cross the straps and overflowed the spine's global routes
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 4

define_pdn_grid -macro -cells $partitions -name partitions
# the offset puts the straps' edges midway between rails, so that no rail's stack ends on an edge
add_pdn_stripe -grid partitions -layer M8 -width $strap_width -pitch $partition_strap_pitch -offset 2.835
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $cut_pitch

pdngen

# a rail's stack up to an M9 strap stops at M7 where a partition's M8 strap covers it, since its own V8 cuts
# would foul those of the strap; and the stacks come out wholly in the pin windows, whose wires need every M3 to
# M6 track there, while the spine's rails keep stacks further along their rows
set block [ord::get_db_block]
set partition_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8" && [$shape getDY] > [microns 0.2]} {
        lappend partition_straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc centered_in {shape boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xCenter] > $x1 && [$shape xCenter] < $x2 && [$shape yCenter] > $y1 && [$shape yCenter] < $y2} {
      return 1
    }
  }
  return 0
}

proc overlaps {shape boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
      return 1
    }
  }
  return 0
}

# a rail stack is the flat shapes on M3 to M8 and the vias between M2 and M9 at one place on a rail; the
# partitions' own stacks stand upright
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M2 M3 M4 M5 M6 M7 M8}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8}} continue
      if {[$shape getDY] > [microns 0.2] || [$shape getDX] > [microns 2.0]} continue
      set upper [expr {[$shape isVia] ? $bottom eq "M8" : [[$shape getTechLayer] getName] eq "M8"}]
      if {[centered_in $shape $pin_windows] || ($upper && [overlaps $shape $partition_straps])} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "removed $removed shapes of rail stacks at the partitions' straps and pin windows"

# the platform gives M8 and M9 no resistance, which the grid analysis needs; values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
