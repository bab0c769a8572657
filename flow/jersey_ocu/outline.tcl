# partitions as their views give them; the height takes the taller of the hazard partition and the two bank
# rows with the spine, plus the north strip, and the width the partitions, channels and strips; whichever
# binds sets the die at exactly 2:1, and the west column takes what is left over
set bank_view_width [master_width ocu_index_bank]
set bank_view_height [master_height ocu_index_bank]
set hazard_view_width [master_width ocu_hazard]
set hazard_view_height [master_height ocu_hazard]

# x on the site and M1 to M5 tracks, y on whole row pairs and M4 tracks, so that flipped partitions stay on track
set x_step 0.432
set y_step 2.16
proc snap_down {value step} {
  expr {$step * floor($value / $step + 1e-6)}
}
proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-6)}
}

set upper_row [snap_down [expr {$bank_view_height + $spine}] $y_step]
if {$upper_row < $bank_view_height} {
  error "the spine of $spine um leaves no room between the bank rows"
}
set least_height [expr {max($hazard_view_height, $upper_row + $bank_view_height) + $north_strip}]
set least_width [expr {$west_column + 2 * $bank_view_width + 2 * $channel + $hazard_view_width + $east_strip}]
set height [expr {1.08 * ceil(max($least_height, $least_width / $aspect) / 1.08 - 1e-6)}]
set width [expr {$aspect * $height}]

set hazard_x [snap_down [expr {$width - $east_strip - $hazard_view_width}] $x_step]
set east_bank_x [snap_up [expr {$hazard_x - $channel - $bank_view_width}] $x_step]
set west_bank_x [snap_up [expr {$east_bank_x - $channel - $bank_view_width}] $x_step]
set bank_channel [expr {$east_bank_x - $west_bank_x - $bank_view_width}]
set hazard_channel [expr {$hazard_x - $east_bank_x - $bank_view_width}]
puts [format "top: west column %.3f, channels %.3f and %.3f, spine %.3f, east strip %.3f, north strip %.3f um" \
  $west_bank_x $bank_channel $hazard_channel [expr {$upper_row - $bank_view_height}] \
  [expr {$width - $hazard_x - $hazard_view_width}] [expr {$height - max($hazard_view_height, $upper_row + $bank_view_height)}]]
