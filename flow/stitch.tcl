# scan chains by location: each clock port's flops are cut into its chains by x, and each chain snakes
# through bands of rows from the bottom up, or with scan_columns set through bands of columns from the west,
# which keeps the chain from crossing tall macros in every band

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source getFirstInput] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc stitch_chains {domains excluded {not_last {}}} {
  set block [ord::get_db_block]
  set band [microns 10.0]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -glob $excluded [$inst getName]] >= 0} continue
    dict lappend flops [clock_port $inst] $inst
  }

  foreach {port chains} $domains {
    if {![dict exists $flops $port]} {
      error "no scan flops on $port"
    }
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $port] { list $inst {*}[flop_center $inst] }]]
    set count [llength $members]
    set share [expr {int(ceil(double($count) / [llength $chains]))}]
    foreach chain $chains {
      set group [lrange $members 0 [expr {$share - 1}]]
      set members [lrange $members $share end]
      set ordered [lsort -integer -index 2 $group]
      set snake {}
      foreach item $ordered {
        lassign $item inst x y
        if {[info exists ::scan_columns] && $::scan_columns} {
          lassign [list $y $x] x y
        }
        set row [expr {$y / $band}]
        lappend snake [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      }
      set snake [lsort -integer -index 1 $snake]
      set snake [lsort -integer -index 2 $snake]

      # a chain that would end on a flop that must not be last ends one flop earlier instead
      for {set last [expr {[llength $snake] - 1}]} {$last > 0} {incr last -1} {
        set name [[lindex $snake $last 0] getName]
        if {![matches_any $name $not_last]} break
      }
      if {$last < [llength $snake] - 1} {
        set snake [concat [lrange $snake 0 [expr {$last - 1}]] [lrange $snake [expr {$last + 1}] end] [list [lindex $snake $last]]]
      }

      set input [$block findBTerm "scan_in\[$chain\]"]
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
      }
      foreach item $snake {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of $block [$inst findITerm QN] [$inst getName].scan_q]
      }

      set output [$block findBTerm "scan_out\[$chain\]"]
      set tied [$output getNet]
      $output disconnect
      $output connect $previous
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set driver [$tied getFirstOutput]
        if {[llength [$tied getITerms]] <= 1} {
          odb::dbNet_destroy $tied
          if {$driver ne "NULL" && [llength [[$driver getInst] getITerms]] > 0} {
            set tie [$driver getInst]
            if {[[$tie findITerm [[$driver getMTerm] getName]] getNet] eq "NULL"} {
              odb::dbInst_destroy $tie
            }
          }
        }
      }
      puts "chain $chain on $port: [llength $snake] flops"
    }
  }
}
