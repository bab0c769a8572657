# top geometry in um, from which every level takes its outline
set spine 12.0
set channel 12.0
# the west column holds a supply strap of each net beside its edge strap, which 10.8 um had no room for
set west_column 11.0
set north_strip 6.0
set east_strip 5.0
# the port window sets the bank height. At 53.5 um the banks are 104.76 um tall: the top's M8 straps cross a
# bank at the same heights in both its orientations, the spine between the rows keeps 11.88 um on the 2.16 um
# grid, and the die comes out at 2:1 with a north strip of 7.56 um, where 40 um left it 35 um deep once the
# banks had grown
set port_window 53.5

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
