# rails on M1 and M2, straps on M5 that are also the partition's supply pins, and the SRAMs' M4 pins joined from M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
if {[info exists pin_edge_straps]} {
  set die_width [dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  foreach strap $pin_edge_straps {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $die_width -offset $strap -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -macro -cells $macro_masters -name sram
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# in the rows beyond a macro's ends the stacks from the rails up to the straps take horizontal tracks that the
# wires between the channels need: keep one row pair in four there, which still joins the straps over the macro
if {[info exists rail_stacks_beside_macros] && !$rail_stacks_beside_macros} {
  set block [ord::get_db_block]
  set pair [microns [expr {2 * $row_pair}]]
  set removed 0
  foreach inst [block_macros] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            if {[$shape getBlockVia] eq "NULL" || ![regexp {^VIA(23|34|45)} [[$shape getBlockVia] getName]]} continue
          } elseif {[[$shape getTechLayer] getName] ni {M3 M4}} continue
          set x [$shape xCenter]
          set y [$shape yCenter]
          if {$x < [$box xMin] || $x > [$box xMax] || ($y >= [$box yMin] && $y <= [$box yMax])} continue
          if {($y / $pair) % 4 == 0} continue
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }
  puts "removed $removed shapes of rail stacks beside the macros"
}

# a level's own changes to its grid
if {[file exists flow/$level/power.tcl]} {
  source flow/$level/power.tcl
}
