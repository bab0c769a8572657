# floorplan: the die is exactly 2:1 around the partitions, with the plan's strips and channels
set aspect 2.0
set pin_halo 1.08
set edge_halo 0.54
source flow/partition_pins.tcl
set pin_sides {bottom clk bottom rst_n bottom reg_clk bottom reg_rst_n left cmd_* left reg_* right dec_* top cpl_* bottom *}

# power
set strap_width 2.0
set strap_pitch 10.8
set stack_pitch 21.6
set strap_offset 5.4
set edge_offset 2.08
set strap_clearance 1.0
set array_clearance 2.0
set rail_overlap 0.4

# placement
set place_density 0.60
# the setup repair at placement once rebuilt the logic behind cpl_valid and left the port on an AND gate
set keep_port_nets 1
set signal_layers M2-M7
set clock_layers M4-M7

# scan: chain 10 on the core clock's flops, chain 11 on the register port's, reset synchronizers left out, and
# no chain ends on the first stage of a synchronizer
set scan_domains {clk {10} reg_clk {11}}
set scan_excluded {u_core_reset_sync.* u_reg_reset_sync.* u_port_core_reset_sync.*}
set scan_not_last {*_sync.stage*}
