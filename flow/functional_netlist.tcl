# the routed netlist without the scan outputs, which the RTL ties low, for the equivalence check
source flow/common.tcl
load_kit
read_db $::env(DATABASE)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} \
  $::env(NETLIST)
