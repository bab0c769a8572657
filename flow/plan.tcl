# top geometry in um, from which every level takes its outline
set spine 12.0
set channel 12.0
set west_column 10.0
set north_strip 6.0
set east_strip 5.0
# the port window sets the bank height. At 51 um the banks are 103.68 um tall, a height at which the top's M8
# straps cross a bank at the same heights in both its orientations, and the die comes out at 2:1 with a north
# strip of 12 um, where 40 um left it 35 um deep once the banks had grown
set port_window 51.0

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
