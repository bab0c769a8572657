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
