# slot table macros on the east edge with their pins to the west, link macros on the west edge with their pins to
# the east, two of each above and two below the port window that faces the spine
set slot_width [master_width fakeram_256x64]
set link_width [master_width fakeram7_256x32]
set stack_height [master_height fakeram_256x64]
set lower [expr {0.27 * ceil($stack_height / 0.27)}]
set upper [expr {0.27 * floor(($height - 2 * $stack_height) / 0.27)}]
set top [expr {0.27 * ceil(($upper + $stack_height) / 0.27)}]
set rows [list 0 $lower $upper $top]
set pin_span [format "%.3f-%.3f" [expr {$lower + $stack_height}] $upper]

set slots [lsort -dictionary [lmap inst [block_macros] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
foreach name $slots y $rows {
  place_macro -macro_name $name -location [list [expr {$width - $slot_width}] $y] -orientation R0
}

set links [lsort -dictionary [lmap inst [block_macros] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  $inst getName
}]]
foreach name $links y $rows {
  place_macro -macro_name $name -location [list 0 $y] -orientation MY
}
