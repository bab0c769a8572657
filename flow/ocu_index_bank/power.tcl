# the pin edges' straps start at the macros' lower ends: below them the rows carry the wires between the
# channels, whose global routes were already a track over at the channels' mouths. Their pins follow them
set block [ord::get_db_block]
set bottom [tcl::mathfunc::min {*}[lmap inst [block_macros] { [$inst getBBox] yMin }]]
proc on_pin_edge_strap {box} {
  global pin_edge_straps strap_pair_width
  set x [dbu_to_microns [$box xCenter]]
  foreach strap $pin_edge_straps {
    if {$x > $strap - 0.1 && $x < $strap + $strap_pair_width + 0.1} {
      return 1
    }
  }
  return 0
}
set trimmed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape yMin] >= $bottom || ![on_pin_edge_strap $shape]} continue
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] $bottom [$shape xMax] [$shape yMax] STRIPE
      }
      odb::dbSBox_destroy $shape
      incr trimmed
    }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set boxes {}
      set changed 0
      foreach box [$pin getBoxes] {
        set low [$box yMin]
        if {[on_pin_edge_strap $box] && $low < $bottom} {
          set low $bottom
          set changed 1
        }
        lappend boxes [list [$box getTechLayer] [$box xMin] $low [$box xMax] [$box yMax]]
      }
      if {!$changed} continue
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}
puts "trimmed $trimmed shapes of the pin edges' straps below the macros"

# the stacks from the rails to them take M3 and M4 tracks right where the pins' wires turn into the channels:
# they stay on one row pair in two, which cut the global routes' overflow at the pin edges from 123 to 22
# tracks; the clock stage gives the tap buffers' rails theirs back
set pair [microns [expr {2 * $row_pair}]]
set thinned 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![on_pin_edge_strap $shape]} continue
      if {[$shape isVia]} {
        if {[$shape getBlockVia] eq "NULL" || ![regexp {^VIA(23|34|45)} [[$shape getBlockVia] getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ni {M3 M4}} continue
      if {([$shape yCenter] / $pair) % 2 == 0} continue
      odb::dbSBox_destroy $shape
      incr thinned
    }
  }
}
puts "removed $thinned shapes of the pin edges' stacks on every second row pair"
