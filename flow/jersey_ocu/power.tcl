# rails on M1 and M2 for the top's own cells, M9 straps across the die, which carry the supply pins under the
# bumps, and M8 straps over each partition, which join its M5 supply pins and tie the M9 straps together
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# every via above M5 at a cut pitch of 0.114, because pdngen's default arrays break the V6 and V8 spacing rules
set cut_pitch 0.114

# strips of the top's own rows beside and between the partitions, as x ranges
set block [ord::get_db_block]
set die [$block getDieArea]
set die_low [dbu_to_microns [$die xMin]]
set die_high [dbu_to_microns [$die xMax]]
set spans {}
foreach inst [block_macros] {
  lappend spans [list [dbu_to_microns [[$inst getBBox] xMin]] [dbu_to_microns [[$inst getBBox] xMax]]]
}
set strips {}
set left $die_low
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {$low > $left} {
    lappend strips [list $left $low]
  }
  set left [expr {max($left, $high)}]
}
if {$left < $die_high} {
  lappend strips [list $left $die_high]
}

# M9 straps of both nets across the die, one every half pitch, VSS first; the rails' stacks reach every
# second strap of a net, so that they leave the M3 to M7 tracks of the spine as before
set straps {}
set stackless {}
for {set x $strap_offset} {$x + $strap_width / 2 <= $die_high} {set x [expr {$x + $strap_pitch / 2}]} {
  lappend straps [list [expr {[llength $straps] % 2 ? "VDD" : "VSS"}] $x $strap_width]
  if {([llength $straps] - 1) % 4 >= 2} {
    lappend stackless $x
  }
}

# the partitions cut the rails, so a strip's rows reach only the straps above the strip itself. Each strip
# gets a strap at each partition edge beside it, just inside its rows, VSS at a partition's east edge and VDD
# at its west edge, and M8 patches tie it to the partition's M8 straps below. Straps of the array too close
# to them give way
set edge_straps {}
foreach strip $strips {
  lassign $strip low high
  if {$low > $die_low} {
    lappend edge_straps [list VSS [expr {$low + $edge_offset}] $strap_width $low]
  }
  if {$high < $die_high} {
    lappend edge_straps [list VDD [expr {$high - $edge_offset}] $strap_width $high]
  }
}

proc clear_of {strap others clearance} {
  lassign $strap net x width
  foreach other $others {
    lassign $other other_net other_x other_width
    if {abs($x - $other_x) < ($width + $other_width) / 2 + $clearance} {
      return 0
    }
  }
  return 1
}

set straps [concat [lmap strap $straps {
  if {![clear_of $strap $edge_straps $array_clearance]} continue
  set strap
}] [lmap strap $edge_straps { lrange $strap 0 2 }]]
# the strip between the hazard partition and the die edge is tied across by M9 patches of the far strap's net
# (see below), so the last strap over the partition must be of that net
foreach strip $strips {
  lassign $strip low high
  if {$high < $die_high || $low <= $die_low} continue
  set last [lindex [lsort -real -index 1 [lmap strap $straps {
    if {[lindex $strap 1] >= $low} continue
    set strap
  }]] end]
  if {[lindex $last 0] eq "VSS"} {
    set straps [lsearch -all -inline -not -exact $straps $last]
  }
}
set stackless [lmap x $stackless {
  if {[lsearch -real -index 1 $straps $x] < 0} continue
  set x
}]

# a strip with a partition on one side only keeps a strap of the other net among its rows, which the spine's
# and the north strip's rails and the bumps feed
foreach strip $strips {
  lassign $strip low high
  set first [expr {$low + ($low > $die_low ? $pin_halo : 0)}]
  set last [expr {$high - ($high < $die_high ? $pin_halo : 0)}]
  foreach net {VSS VDD} {
    set found 0
    foreach strap $straps {
      lassign $strap strap_net x width
      if {$strap_net eq $net && min($x + $width / 2, $last) - max($x - $width / 2, $first) >= $rail_overlap} {
        set found 1
      }
    }
    # pdngen wants a strap's offset and width within the die, so a strap beside the die edge is narrower
    foreach width [list $strap_width 1.6 1.2 1.0 0.72] {
      foreach x [list [expr {$first + $width / 2}] [expr {min($last - $width / 2, $die_high - $width)}]] {
        if {$found} break
        set strap [list $net $x $width]
        if {[clear_of $strap $straps $strap_clearance]} {
          lappend straps $strap
          set found 1
        }
      }
    }
    if {!$found} {
      error [format "no room for a %s strap over the rows from %.3f to %.3f um" $net $first $last]
    }
  }
}
# the west strip's strap of the other net gets M8 patches across its edge strap (see below), and the edge
# strap's stacks under them stop at M7, so the rails there take a narrow strap of the edge strap's net between
# the die edge and the far strap
foreach strip $strips {
  lassign $strip low high
  if {$low > $die_low || $high >= $die_high} continue
  set edge_net [lindex [lsearch -inline -real -index 3 $edge_straps $high] 0]
  set far [lsort -real -index 1 [lmap strap $straps {
    if {[lindex $strap 0] eq $edge_net || [lindex $strap 1] > $high} continue
    set strap
  }]]
  if {![llength $far]} continue
  lassign [lindex $far 0] far_net far_x far_width
  set width 1.0
  set strap [list $edge_net [expr {($low + $far_x - $far_width / 2) / 2}] $width]
  if {![clear_of $strap $straps $strap_clearance] || [lindex $strap 1] - $width / 2 < $low} {
    error [format "no room for a %s strap west of the %s strap at %.3f um" $edge_net $far_net $far_x]
  }
  lappend straps $strap
  puts [format "%s strap at %.3f um for the rails under the west strip's %s patches" $edge_net [lindex $strap 1] $far_net]
}

# a rail must reach a stack of its net within half the array's pitch for its net, as over the array; the
# pin windows keep no stacks, so the spine between them and the strips get straps where a net falls short
proc reach_gaps {net intervals windows} {
  global straps rail_overlap
  global stackless
  set stacks {}
  foreach strap $straps {
    lassign $strap strap_net x width
    if {$strap_net ne $net || $x in $stackless} continue
    foreach interval $intervals {
      lassign $interval low high
      if {min($x + $width / 2, $high) - max($x - $width / 2, $low) < $rail_overlap} continue
      set in_window 0
      foreach window $windows {
        if {$x > [lindex $window 0] && $x < [lindex $window 1]} {
          set in_window 1
        }
      }
      if {!$in_window} {
        lappend stacks $x
      }
    }
  }
  set worst {0 0}
  foreach interval $intervals {
    lassign $interval low high
    for {set point $low} {$point <= $high} {set point [expr {$point + 0.2}]} {
      set in_window 0
      foreach window $windows {
        if {$point > [lindex $window 0] && $point < [lindex $window 1]} {
          set in_window 1
        }
      }
      if {$in_window} continue
      set distance 1e9
      foreach x $stacks {
        set distance [expr {min($distance, abs($point - $x))}]
      }
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $point]
      }
    }
  }
  return $worst
}

set spine_low [expr {$die_low}]
set spine_high [expr {$hazard_x - $pin_halo}]
# the rails lose their stacks over the runs of pins only, not over the margins that keep cells off them: two
# runs of a bank's pins 12 um apart made one window of 69 um with a gap of 4 um, whose rails had no stack of
# either net and dropped 1.6% on VDD
set pin_runs [lmap window $pin_windows {
  lassign $window x1 y1 x2 y2
  if {$x2 - $x1 <= 2 * $window_margin} continue
  list [expr {$x1 + $window_margin}] $y1 [expr {$x2 - $window_margin}] $y2
}]
set windows [lsort -real -index 0 [lmap window $pin_runs {
  list [dbu_to_microns [lindex $window 0]] [dbu_to_microns [lindex $window 2]]
}]]
set regions [list [list [list [list $spine_low $spine_high]] $windows]]
foreach strip $strips {
  lassign $strip low high
  lappend regions [list [list [list [expr {$low + ($low > $die_low ? $pin_halo : 0)}] \
    [expr {$high - ($high < $die_high ? $pin_halo : 0)}]]] {}]
}
foreach region $regions {
  lassign $region intervals region_windows
  foreach net {VSS VDD} {
    while {1} {
      lassign [reach_gaps $net $intervals $region_windows] distance point
      if {$distance <= $stack_pitch / 2} break

      # a strap of the array without stacks near the point takes them
      set best {}
      foreach x $stackless {
        set strap [lsearch -inline -real -index 1 $straps $x]
        if {[lindex $strap 0] ne $net || abs($x - $point) > $stack_pitch / 2} continue
        set inside 0
        foreach interval $intervals {
          lassign $interval low high
          if {min($x + $strap_width / 2, $high) - max($x - $strap_width / 2, $low) >= $rail_overlap} {
            set inside 1
          }
        }
        foreach window $region_windows {
          if {$x > [lindex $window 0] && $x < [lindex $window 1]} {
            set inside 0
          }
        }
        if {$inside && (![llength $best] || abs($x - $point) < abs($best - $point))} {
          set best $x
        }
      }
      if {[llength $best]} {
        puts [format "%s strap at %.3f um takes stacks for rails %.1f um from one" $net $best $distance]
        set stackless [lsearch -all -inline -not -real $stackless $best]
        continue
      }

      for {set x [expr {$point - 8.0}]} {$x <= $point + 8.0} {set x [expr {$x + 0.054}]} {
        set strap [list $net $x $strap_width]
        if {![clear_of $strap $straps $strap_clearance]} continue
        set inside 0
        foreach interval $intervals {
          lassign $interval low high
          if {min($x + $strap_width / 2, $high) - max($x - $strap_width / 2, $low) >= $rail_overlap} {
            set inside 1
          }
        }
        foreach window $region_windows {
          if {$x > [lindex $window 0] && $x < [lindex $window 1]} {
            set inside 0
          }
        }
        if {$inside && (![llength $best] || abs($x - $point) < abs([lindex $best 1] - $point))} {
          set best $strap
        }
      }
      if {![llength $best]} {
        puts [format "no room for a %s strap within reach of %.3f um" $net $point]
        break
      }
      puts [format "%s strap at %.3f um for rails %.1f um from a stack" $net [lindex $best 1] $distance]
      lappend straps $best
    }
  }
}

set straps [lsort -real -index 1 $straps]
puts "M9 straps: [join [lmap strap $straps {format {%s %.3f} {*}[lrange $strap 0 1]}] {, }]"

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $straps {
  lassign $strap net x width
  add_pdn_stripe -grid core -layer M9 -nets $net -width $width -offset $x \
    -pitch [expr {$die_high - $die_low}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
# four cuts a via keep each rail's stack 0.4 um wide, where a whole strap's width took the M2 to M4 tracks that
# cross the straps and overflowed the spine's global routes
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 4

# the partitions' M8 straps reach their outlines, untrimmed, so that they meet the edge straps. A partition's
# M5 pins join them by stacks four cuts tall: stacks of the full strap width left M6 pieces 1.5 um tall,
# against the 0.64 um that M6 allows across its direction. The offset puts the straps' edges midway between
# rails
foreach partition $partitions {
  define_pdn_grid -macro -cells $partition -name ${partition}_ties -grid_over_boundary
  add_pdn_stripe -grid ${partition}_ties -layer M8 -width $tie_width -pitch $tie_pitch \
    -offset [dict get $tie_offsets $partition]
  add_pdn_connect -grid ${partition}_ties -layers {M5 M8} -cut_pitch $cut_pitch -max_rows 4
  add_pdn_connect -grid ${partition}_ties -layers {M8 M9} -cut_pitch $cut_pitch
}

pdngen -skip_trim

# a strap of the partitions' grid that reaches past a partition's lower or upper edge meets no supply pin
# there, and would cover the rails and stacks of the rows beyond: it goes, with its vias
set tie_boxes {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set outside {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || [$shape getDY] != [microns $tie_width]} continue
      if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
      if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
      if {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} continue
      lappend outside $shape
    }
    foreach strap $outside {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        if {[[$via getBottomLayer] getName] ni {M7 M8}} continue
        if {[$shape xCenter] > [$strap xMin] && [$shape xCenter] < [$strap xMax]
            && [$shape yCenter] > [$strap yMin] && [$shape yCenter] < [$strap yMax]} {
          odb::dbSBox_destroy $shape
        }
      }
      odb::dbSBox_destroy $strap
      incr removed_ties
    }
  }
}
puts "removed [expr {[info exists removed_ties] ? $removed_ties : 0}] partition straps that cross a partition's edge"

# each partition supply pin lies under an M8 strap of its net and takes a stack, or the grid check would feed
# that pin's share of the partition's current into a floating node
set unfed {}
foreach inst [block_macros] {
  set master [$inst getMaster]
  if {[$master getName] ni $partitions} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set vias {}
    foreach swire [[$block findNet [$mterm getName]] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "M5"} {
          lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M5"} continue
        set x1 [expr {[$box xMin] + [$geometry xMin]}]
        set x2 [expr {[$box xMin] + [$geometry xMax]}]
        if {$mirrored} {
          set y1 [expr {[$box yMax] - [$geometry yMax]}]
          set y2 [expr {[$box yMax] - [$geometry yMin]}]
        } else {
          set y1 [expr {[$box yMin] + [$geometry yMin]}]
          set y2 [expr {[$box yMin] + [$geometry yMax]}]
        }
        set fed 0
        foreach via $vias {
          lassign $via a1 b1 a2 b2
          if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
            set fed 1
            break
          }
        }
        if {!$fed} {
          lappend unfed [format "%s %s (%.3f %.3f)" [$inst getName] [$mterm getName] \
            [dbu_to_microns $x1] [dbu_to_microns $y1]]
        }
      }
    }
  }
}
if {[llength $unfed]} {
  error "[llength $unfed] partition supply pins take no stack: [join [lrange $unfed 0 9] {, }]"
}

# the patches run from the partition edge across the edge strap on each of the partition's M8 straps of the
# strap's net, with a via array where they cross it
set tie_via ""
foreach via [$block getVias] {
  if {[string match [format "via8_9_%d_%d_*" [expr {round($strap_width * 1000)}] [expr {round($tie_width * 1000)}]] [$via getName]]} {
    set tie_via $via
  }
}
if {$tie_via eq ""} {
  error "no via from an M8 strap to an M9 strap to copy for the edge straps' ties"
}
# in the strip between the hazard partition and the die edge, the strap of the other net stands at the die
# edge, and M8 patches of its net would cross the edge strap's stacks. So the edge strap there runs on M8,
# across the M8 patches of its net and with its stacks ending on it, and M9 patches tie the far strap to the
# nearest M9 strap of its net over the partition, above the edge strap
set lone_strips [lmap strip $strips {
  if {[lindex $strip 1] < $die_high || [lindex $strip 0] <= $die_low} continue
  set strip
}]
set m8_straps_at {}
foreach strap $edge_straps {
  lassign $strap net x width edge
  foreach strip $lone_strips {
    if {$edge == [lindex $strip 0]} {
      lappend m8_straps_at $x
    }
  }
}

set ties 0
foreach strap $edge_straps {
  lassign $strap net x width edge
  set edge [microns $edge]
  set low [microns [expr {$x - $width / 2}]]
  set high [microns [expr {$x + $width / 2}]]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || [$shape getDY] < [microns 1.0]} continue
    if {[$shape xMax] == $edge && $low > $edge} {
      odb::dbSBox_create $swire [$shape getTechLayer] $edge [$shape yMin] $high [$shape yMax] STRIPE
    } elseif {[$shape xMin] == $edge && $high < $edge} {
      odb::dbSBox_create $swire [$shape getTechLayer] $low [$shape yMin] $edge [$shape yMax] STRIPE
    } else {
      continue
    }
    if {$x ni $m8_straps_at} {
      odb::dbSBox_create $swire $tie_via [microns $x] [$shape yCenter] STRIPE
    }
    incr ties
  }
}
puts "tied the edge straps by $ties M8 patches"

# the strip at the die's west edge has a partition on its east side only, so its strap of the other net met
# the bumps only along the spine's M2 rails, and its cells dropped most of the top. That strap gets M8
# patches too, from the partition edge across the strip on each of the partition's M8 straps of its net,
# with a via array where they meet it. The edge strap's stacks under them stop at M7 (see below)
set far_ties 0
foreach strip $strips {
  lassign $strip low high
  if {$low > $die_low || $high >= $die_high} continue
  set edge_net [lindex [lsearch -inline -real -index 3 $edge_straps $high] 0]
  foreach strap $straps {
    lassign $strap net x width
    if {$net eq $edge_net || $x - $width / 2 < $low || $x + $width / 2 > $high} continue
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || [$shape getDY] < [microns 1.0]} continue
      if {[$shape xMin] != [microns $high]} continue
      odb::dbSBox_create $swire [$shape getTechLayer] [microns [expr {$x - $width / 2}]] [$shape yMin] \
        [microns $high] [$shape yMax] STRIPE
      odb::dbSBox_create $swire $tie_via [microns $x] [$shape yCenter] STRIPE
      incr far_ties
    }
  }
}
puts "tied the west strip's far straps by $far_ties M8 patches"

foreach x $m8_straps_at {
  set strap [lsearch -inline -real -index 1 $edge_straps $x]
  lassign $strap net x width edge
  set low [microns [expr {$x - $width / 2}]]
  set high [microns [expr {$x + $width / 2}]]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9" && [$shape xMin] == $low && [$shape xMax] == $high} {
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $low [$shape yMin] $high [$shape yMax] STRIPE
      odb::dbSBox_destroy $shape
    }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set boxes [lmap box [$pin getBoxes] {
        if {[$box xMin] == $low && [$box xMax] == $high} continue
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      if {[llength $boxes] == [llength [$pin getBoxes]]} continue
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }

  # the far strap of the other net and the nearest M9 strap of that net over the partition
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set far [lindex [lsort -real -index 1 [lmap candidate $straps {
    if {[lindex $candidate 0] ne $other || [lindex $candidate 1] < $x} continue
    set candidate
  }]] 0]
  set near [lindex [lsort -real -index 1 [lmap candidate $straps {
    if {[lindex $candidate 0] ne $other || [lindex $candidate 1] > $edge} continue
    set candidate
  }]] end]
  set from [microns [expr {[lindex $near 1] - [lindex $near 2] / 2}]]
  set to [microns [expr {[lindex $far 1] + [lindex $far 2] / 2}]]
  set other_swire [lindex [[$block findNet $other] getSWires] 0]
  set patches 0
  foreach shape [$other_swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || [$shape getDY] < [microns 1.0]} continue
    if {[$shape xMax] != [microns $edge]} continue
    odb::dbSBox_create $other_swire [[ord::get_db_tech] findLayer M9] $from [$shape yMin] $to [$shape yMax] STRIPE
    incr patches
  }
  puts [format "strip strap %s at %.3f um on M8, %s strap at %.3f um tied by %d M9 patches" \
    $net $x $other [lindex $far 1] $patches]
}

# a rail's stack up to an M9 strap stops at M7 where an M8 strap covers it, since its own V8 cuts would foul
# those of the strap; and the stacks come out wholly in the pin windows, whose wires need every M3 to
# M6 track there, while the spine's rails keep stacks further along their rows
set m8_straps {}
foreach net {VDD VSS} {
  dict set m8_straps_of $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8" && [$shape getDY] > [microns 0.2]} {
        lappend m8_straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict lappend m8_straps_of $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc centered_in {shape boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xCenter] > $x1 && [$shape xCenter] < $x2 && [$shape yCenter] > $y1 && [$shape yCenter] < $y2} {
      return 1
    }
  }
  return 0
}

proc on_stackless {shape} {
  global stackless strap_width
  set x [dbu_to_microns [$shape xCenter]]
  foreach strap $stackless {
    if {abs($x - $strap) < $strap_width / 2} {
      return 1
    }
  }
  return 0
}

proc overlaps {shape boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
      return 1
    }
  }
  return 0
}

# a rail stack is the flat shapes on M3 to M8 and the vias between M2 and M9 at one place on a rail; the
# partitions' own stacks stand upright
# a V7 cut under an M8 strap of the other net would join the two nets
set removed 0
foreach net {VDD VSS} {
  set other_m8 [dict get $m8_straps_of [expr {$net eq "VDD" ? "VSS" : "VDD"}]]
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set bottom ""
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M2 M3 M4 M5 M6 M7 M8}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8}} continue
      if {[$shape getDY] > [microns 0.2] || [$shape getDX] > [microns 2.0]} continue
      set upper [expr {[$shape isVia] ? $bottom eq "M8" : [[$shape getTechLayer] getName] eq "M8"}]
      set foreign [expr {$bottom eq "M7" && [overlaps $shape $other_m8]}]
      if {[centered_in $shape $pin_runs] || ($upper && [overlaps $shape $m8_straps]) || $foreign || [on_stackless $shape]} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "removed $removed shapes of rail stacks at the M8 straps and over the pin runs"

# the platform gives M8 and M9 no resistance, which the grid analysis needs; values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# pins beside the rail stacks: the pins were placed before the grid, and an M5 pin at the die's foot 9 nm from
# a stack's M5 shape broke the router's spacing and end-of-line rules. Such a pin moves along its edge to the
# nearest place on its track grid that keeps the clearance to every supply shape and the pins' own spacing
set pin_clearance [microns 0.2]
set pin_step [microns 0.048]
set supply_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict lappend supply_boxes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
proc pin_conflicts {layer box supply_boxes pin_boxes clearance spacing} {
  lassign $box x0 y0 x1 y1
  foreach other [expr {[dict exists $supply_boxes $layer] ? [dict get $supply_boxes $layer] : {}}] {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 + $clearance && $a1 > $x0 - $clearance && $b0 < $y1 + $clearance && $b1 > $y0 - $clearance} {
      return 1
    }
  }
  foreach other [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}] {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 + $spacing && $a1 > $x0 - $spacing && $b0 < $y1 + $spacing && $b1 > $y0 - $spacing} {
      return 1
    }
  }
  return 0
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach geometry [$bpin getBoxes] {
      dict lappend pin_boxes [[$geometry getTechLayer] getName] \
        [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
  }
}
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  set geometry [lindex [$bpin getBoxes] 0]
  set layer [[$geometry getTechLayer] getName]
  set box [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
  set boxes [dict get $pin_boxes $layer]
  set others [dict replace $pin_boxes $layer [lreplace $boxes [lsearch -exact $boxes $box] [lsearch -exact $boxes $box]]]
  if {![pin_conflicts $layer $box $supply_boxes $others $pin_clearance [microns 0.04]]} continue
  # pins on the top and bottom edges move in x, those on the sides in y
  set along [expr {[$geometry yMin] <= [$die yMin] || [$geometry yMax] >= [$die yMax] ? 0 : 1}]
  # the pin placer snaps a location to its own grid, so each place is tried and read back
  set found {}
  for {set step 1} {$step < 200 && ![llength $found]} {incr step} {
    foreach sign {1 -1} {
      set shift [expr {$sign * $step * $pin_step}]
      set x [expr {([lindex $box 0] + [lindex $box 2]) / 2 + ($along ? 0 : $shift)}]
      set y [expr {([lindex $box 1] + [lindex $box 3]) / 2 + ($along ? $shift : 0)}]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list [dbu_to_microns $x] [dbu_to_microns $y]] \
        -pin_size [list [dbu_to_microns [expr {[lindex $box 2] - [lindex $box 0]}]] \
        [dbu_to_microns [expr {[lindex $box 3] - [lindex $box 1]}]]] -force_to_die_boundary
      set placed_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set trial [list [$placed_box xMin] [$placed_box yMin] [$placed_box xMax] [$placed_box yMax]]
      if {![pin_conflicts $layer $trial $supply_boxes $others $pin_clearance [microns 0.04]]} {
        set found $trial
        break
      }
    }
  }
  if {![llength $found]} {
    error "no free place on its edge for pin [$bterm getName]"
  }
  dict set pin_boxes $layer [concat [dict get $others $layer] [list $found]]
  lassign $found x0 y0 x1 y1
  puts "pin [$bterm getName] moved [format %.3f [dbu_to_microns [expr {$x0 - [lindex $box 0] + $y0 - [lindex $box 1]}]]] um clear of the supply shapes"
  incr moved_pins
}
puts "$moved_pins pins moved clear of the supply shapes"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set geometry [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set box [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
  if {[pin_conflicts [[$geometry getTechLayer] getName] $box $supply_boxes {} $pin_clearance 0]} {
    error "pin [$bterm getName] stands beside a supply shape after the moves"
  }
}
