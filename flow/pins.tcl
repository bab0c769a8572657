# pins on the edges that face each neighbour, within the level's span for the edge where it has one
set block [ord::get_db_block]
foreach {name layer x y} [expr {[info exists fixed_pins] ? $fixed_pins : {}}] {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.084} -force_to_die_boundary
  set placed($name) 1
}
foreach {edge pattern} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [info exists placed($name)] || ![string match $pattern $name]} continue
    set placed($name) 1
    lappend names $name
  }
  if {![llength $names]} continue
  if {[info exists pin_spans] && [dict exists $pin_spans $edge]} {
    set span [dict get $pin_spans $edge]
  } elseif {[info exists pin_span]} {
    set span $pin_span
  } else {
    set span *
  }
  set_io_pin_constraint -pin_names $names -region $edge:$span
}

# a partition's M5 straps reach its top and bottom edges, where a pin on M5 would short to them
set excluded {}
if {$level in $partitions} {
  set die_width [dbu_to_microns [[$block getDieArea] xMax]]
  for {set strap $strap_offset} {$strap < $die_width} {set strap [expr {$strap + $strap_pitch}]} {
    foreach edge {top bottom} {
      lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {$strap - 0.15}] [expr {$strap + 0.45}]]
    }
  }
  if {[info exists pin_edge_straps]} {
    foreach strap $pin_edge_straps {
      foreach edge {top bottom} {
        lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {$strap - 0.15}] [expr {$strap + 0.45}]]
      }
    }
  }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096 {*}$excluded
