# each check stops the flow with the reason

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [block_macros] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$grid > 0 && ($x1 % $grid || $y1 % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name is turned ([$inst getOrient])"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  if {[regexp {\S} $text]} {
    puts $text
    error "some endpoints are unconstrained or unclocked"
  }
}
