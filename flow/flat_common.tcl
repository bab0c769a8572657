set platform $::env(FLOW_HOME)/platforms/asap7
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "jersey_ocu"}]
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set out $::env(OUT)
file mkdir $out

# every flavour the netlists may use; a cell in no Liberty file stops the link
foreach vt {RVT LVT SLVT SRAM} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS and PARASITICS are level and file pairs
set netlists $::env(NETLISTS)
set parasitics $::env(PARASITICS)
foreach {level netlist} $netlists {
  if {![file readable $netlist]} {
    error "no netlist of $level: $netlist"
  }
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
  error "$top does not link: a cell or partition has no netlist or Liberty view"
}

# partition instances by their level
proc level_instances {} {
  global netlists top
  set found {}
  foreach cell [get_cells -quiet -filter "is_hierarchical == true"] {
    set master [get_property $cell ref_name]
    if {[dict exists $netlists $master] && $master ne $top} {
      dict lappend found $master [get_full_name $cell]
    }
  }
  return $found
}

proc read_parasitics {} {
  global parasitics top
  if {![dict exists $parasitics $top]} {
    error "no parasitics for $top"
  }
  read_spef [dict get $parasitics $top]
  dict for {level instances} [level_instances] {
    if {![dict exists $parasitics $level]} {
      error "no parasitics for $level ($instances)"
    }
    foreach instance $instances {
      read_spef -path $instance [dict get $parasitics $level]
    }
  }
}

# the number of names in the constraints that match nothing
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  regexp -all -line {not found} [utl::teeStringEnd]
}

# drivers whose wires reach a load but carry no parasitics, or only in part; unloaded ones (spare outputs,
# ties) are left aside, and a listed name that matches nothing counts as a miss
proc unannotated_loaded_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
      lappend found $name
      continue
    }
    set reached [get_fanout -from $pins -flat -pin_levels 1]
    set loads [lmap item $reached {
      set port [get_property $item is_port]
      set direction [get_property $item direction]
      if {($port && $direction eq "output") || (!$port && $direction eq "input")} { set item } else { continue }
    }]
    if {[llength $loads]} {
      lappend found $name
    }
  }
  return $found
}

proc level_of {name} {
  global top
  set instance [lindex [split $name /] 0]
  expr {[string first / $name] < 0 ? $top : $instance}
}

# before the tree a single net feeds hundreds of clock pins; the tree builder's leaves feed a few dozen
set tree_leaf_limit 64
proc unbuffered_clock_nets {} {
  set seen {}
  set worst {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set loads [llength [get_pins -of_objects $net -filter "direction == input && is_hierarchical == false"]]
    set level [level_of $name]
    if {![dict exists $worst $level] || $loads > [lindex [dict get $worst $level] 1]} {
      dict set worst $level [list $name $loads]
    }
  }
  return $worst
}

proc tree_built {worst} {
  global tree_leaf_limit
  foreach {level item} $worst {
    if {[lindex $item 1] > $tree_leaf_limit} {
      return 0
    }
  }
  return 1
}
