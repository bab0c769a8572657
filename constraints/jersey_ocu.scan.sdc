# scan chains 0 to 10 shift on core_clk, chain 11 on reg_clk through the register port's flops
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]
set core_budget [expr {[get_property [get_clocks core_clk] period] / 5}]
set register_budget [expr {[get_property [get_clocks reg_clk] period] / 5}]

set core_in {}
set core_out {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_budget [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max $core_budget [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

set_input_delay {*}$register -max $register_budget [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max $register_budget [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]
