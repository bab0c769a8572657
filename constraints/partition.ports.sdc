# every partition port is registered inside, so the top wire gets the cycle less a fixed 250 ps kept for the partition side
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [expr {$period - 250}]
set core [at_mean_arrival core_clk]

# inputs from the top's spine flops
set inputs [get_ports -filter {direction == input && name != clk && name != rst_n && name != scan_en && name !~ scan_in*}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

# outputs to the top's flops
set outputs [get_ports -filter {direction == output && name !~ scan_out*}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# reset
# the reset input enters the partition's own two-flop synchronizer, so its wire gets a one-cycle bound and no removal check
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on the reset input, as above
set_false_path -hold -from [get_ports rst_n]
