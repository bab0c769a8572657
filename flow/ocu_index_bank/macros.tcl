# two facing pairs, MY then R0, each around the compare channel of its four ways (macro k holds ways 2k and 2k+1);
# the pairs stand back to back in the middle and the bank's logic runs below them along the spine edge
set sram_width [master_width fakeram_256x128]
set sram_height [master_height fakeram_256x128]
set compare_channel [expr {($width - 4 * $sram_width) / 2}]
set sram_y [expr {0.27 * floor(($height - $sram_height) / 0.27)}]
set sram_x [list 0 [expr {$sram_width + $compare_channel}] [expr {2 * $sram_width + $compare_channel}] [expr {$width - $sram_width}]]
set sram_orient {MY R0 MY R0}

set srams [lsort -dictionary [lmap inst [block_macros] { $inst getName }]]
foreach name $srams x $sram_x orient $sram_orient {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
}
