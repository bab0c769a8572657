# banks 0 and 1 on the upper row, 2 and 3 mirrored on the lower row, so that every bank's pin edge faces the
# spine; the hazard partition at the east side, full height, its port window level with the spine
set banks [lsort -dictionary [lmap inst [block_macros] {
  if {[[$inst getMaster] getName] ne "ocu_index_bank"} continue
  $inst getName
}]]
set bank_places [list \
  $west_bank_x $upper_row R0 \
  $east_bank_x $upper_row R0 \
  $west_bank_x 0 MX \
  $east_bank_x 0 MX]
foreach name $banks {x y orientation} $bank_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq "ocu_hazard"} {
    place_macro -macro_name [$inst getName] -location [list $hazard_x 0] -orientation R0
  }
}

# completions over the hazard partition, the clock at the foot of the channel between the lower banks, and
# the other south pins under the west column
set pin_spans [dict create \
  top [format "%.3f-%.3f" $hazard_x [expr {$hazard_x + $hazard_view_width}]] \
  bottom [format "%.3f-%.3f" 2.0 [expr {$west_bank_x - 2.0}]]]
set clock_x [expr {0.012 + 0.048 * round(($west_bank_x + $bank_view_width + $bank_channel / 2 - 0.012) / 0.048)}]
set fixed_pins [list clk M5 $clock_x 0]
