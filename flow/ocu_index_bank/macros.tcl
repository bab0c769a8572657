# facing pairs, MY then R0, each around the compare channel of its four ways (macro k holds ways 2k and 2k+1),
# the pairs back to back; with an odd count the last macro faces a channel of its own at the east edge, and the
# bank's logic runs below them along the spine edge
set sram_width [master_width fakeram_256x128]
set sram_height [master_height fakeram_256x128]
set srams [lsort -dictionary [lmap inst [block_macros] { $inst getName }]]
set channels [expr {([llength $srams] + 1) / 2}]
set compare_channel [expr {0.054 * floor(($width - [llength $srams] * $sram_width) / $channels / 0.054)}]
set sram_y [expr {0.27 * floor(($height - $sram_height) / 0.27)}]
set pattern [dict get $macro_orientations fakeram_256x128]

set x 0.0
set index 0
foreach name $srams {
  set orientation [lindex $pattern [expr {$index % [llength $pattern]}]]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
  set x [expr {$x + $sram_width + ($orientation eq "MY" ? $compare_channel : 0)}]
  incr index
}

# the rows below the macros carry every wire between the channels, and global routing overflowed there at the
# channels' mouths: keep most logic out of them, so that it fills the channels instead
set block [ord::get_db_block]
foreach inst [block_macros] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] 0 [$box xMax] [$box yMin]]
  $blockage setSoft
}

# the clock taps and address buffers of each macro gather in the rows along its pin edge, a pin halo away,
# where the regular straps can be most of a pitch off: each pin edge gets a strap pair of its own just inside
# those rows, and the bank's drop fell from 0.63% there
set pin_edge_straps {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pin_x [[$iterm getBBox] xCenter]
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[tcl::mathfunc::min {*}$pin_x] > $middle} {
    lappend pin_edge_straps [expr {[dbu_to_microns [$box xMax]] + $pin_halo + $edge_strap_inset}]
  } else {
    lappend pin_edge_straps [expr {[dbu_to_microns [$box xMin]] - $pin_halo - $edge_strap_inset - $strap_pair_width}]
  }
}

# the valid flops go to the east channel, which faces the fifth macro alone and holds little else. Spread over
# the three channels, their read select and enables crossed the rows below the macros and global routing
# overflowed there; from the east channel only the set, the bits read and the bits written cross
set east_edge 0
foreach inst [block_macros] {
  set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set valid_region [odb::dbRegion_create $block valid_array]
$valid_region setRegionType INCLUSIVE
set valid_group [odb::dbGroup_create $valid_region valid_array]

# the flops, the read select that they feed up to its register, and the clock gates and enable gates in front
# of their clock pins
set queue [lmap inst [$block getInsts] {
  if {![string match u_pipeline.u_valid_array.* [$inst getName]]} continue
  set inst
}]
set member [dict create]
foreach inst $queue {
  dict set member [$inst getName] 1
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  $valid_group addInst $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set neighbours [lmap sink [$net getITerms] { if {[$sink isInputSignal]} { $sink getInst } else { continue } }]
    } elseif {[[$iterm getMTerm] getName] in {CLK ENA}} {
      set neighbours [lmap source [$net getITerms] { if {[$source isOutputSignal]} { $source getInst } else { continue } }]
    } else {
      continue
    }
    set through_clock [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal]}]
    foreach next $neighbours {
      set gate [string match ICG* [[$next getMaster] getName]]
      if {[dict exists $member [$next getName]] || $gate != $through_clock} continue
      if {!$gate && [[$next getMaster] isSequential]} continue
      dict set member [$next getName] 1
      lappend queue $next
    }
  }
}

# the region takes the group's cells at the placement density along the east edge, and leaves the rest of the
# channel beside the fifth macro's pins to the capture and compare of its two ways
set valid_area 0.0
foreach inst [$valid_group getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set valid_area [expr {$valid_area + [dbu_to_microns [$master getWidth]] * [dbu_to_microns [$master getHeight]]}]
}
set die [$block getDieArea]
set valid_width [expr {0.432 * ceil($valid_area / $place_density / [dbu_to_microns [$die dy]] / 0.432)}]
set valid_west [expr {max([$die xMax] - [microns $valid_width], $east_edge + [microns $pin_halo])}]
odb::dbBox_create $valid_region $valid_west [$die yMin] [$die xMax] [$die yMax]
puts [format "valid array: %d cells of %.1f um2 in the east %.3f um of the east channel" \
  [llength [$valid_group getInsts]] $valid_area [dbu_to_microns [expr {[$die xMax] - $valid_west}]]]
