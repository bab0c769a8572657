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
