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

# pin windows: the spine in front of each run of pins on a partition's upper or lower edge carries the wires
# into those pins, some hundred in 15 um; logic is placed around it, and its rails get no stacks. The blockage
# is soft, since the taps in its rows stay
set window_reach [microns 12.0]
set window_margin [microns 4.0]
set window_gap [microns 10.0]
set pin_windows {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] <= [$box yMin]} {
      dict lappend sides bottom [list [$pin xMin] [$pin xMax]]
    } elseif {[$pin yMax] >= [$box yMax]} {
      dict lappend sides top [list [$pin xMin] [$pin xMax]]
    }
  }
  # pins closer than the gap along an edge make one window
  dict for {side spans} $sides {
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $runs] && $low - [lindex $runs end 1] < $window_gap} {
        lset runs end 1 [expr {max($high, [lindex $runs end 1])}]
      } else {
        lappend runs [list $low $high]
      }
    }
    foreach run $runs {
      lassign $run low high
      set low [expr {max([$box xMin], $low - $window_margin)}]
      set high [expr {min([$box xMax], $high + $window_margin)}]
      if {$side eq "bottom"} {
        lappend pin_windows [list $low [expr {[$box yMin] - $window_reach}] $high [$box yMin]]
      } else {
        lappend pin_windows [list $low [$box yMax] $high [expr {[$box yMax] + $window_reach}]]
      }
    }
  }
}
foreach window $pin_windows {
  [odb::dbBlockage_create [ord::get_db_block] {*}$window] setSoft
}
