set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {ocu_index_bank ocu_hazard}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
file mkdir $out

source flow/$level/config.tcl

# technology, cells and macros at one corner (slow unless CORNER says), partitions by their own views at the top
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

proc load_kit {} {
  global platform macro_masters partitions level out corner corner_tag
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {$level ni $partitions} {
    foreach partition $partitions {
      read_lef [file dirname $out]/$partition/views/$partition.lef
      read_liberty [file dirname $out]/$partition/views/${partition}_$corner.lib
    }
  }
}

# read the mode's constraints; a name that matches nothing stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set missing [regexp -all -line {not found} $text]
  if {$missing} {
    error "$missing constraint objects in $sdc match nothing"
  }
}

# every stage ends with the database for later stages and a DEF for other tools
proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}

proc microns {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu_to_microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc block_macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}
