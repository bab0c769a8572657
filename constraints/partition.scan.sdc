# scan chains run from the top's scan ports straight to the first and last flop of each chain
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [expr {$period - 250}]
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
