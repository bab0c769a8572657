# pins on the edges that face each neighbour, within the level's pin span where it has one
set block [ord::get_db_block]
set span [expr {[info exists pin_span] ? $pin_span : "*"}]
foreach {edge pattern} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [info exists placed($name)] || ![string match $pattern $name]} continue
    set placed($name) 1
    lappend names $name
  }
  set_io_pin_constraint -pin_names $names -region $edge:$span
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
