# top geometry in um, from which every level takes its outline
set spine 12.0
set channel 12.0
set west_column 10.0
set north_strip 6.0
set east_strip 5.0
set port_window 40.0

# the hazard partition stacks two slot table macros above the port window and two below, and its height
# sets the two bank rows and the spine between them
proc master_height {name} {
  dbu_to_microns [[[ord::get_db] findMaster $name] getHeight]
}
proc master_width {name} {
  dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]
}
set row_pair 0.54
set bank_height [expr {$row_pair * ceil((2 * 2 * [master_height fakeram_256x64] + $port_window - $spine) / 2 / $row_pair)}]
# whole row pairs, so that a partition can be flipped and the spine stays within its 12 um
set hazard_height [expr {$row_pair * floor((2 * $bank_height + $spine) / $row_pair)}]
