source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# command, west edge
set_input_delay {*}$core -max 500 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 500 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# decision, east edge
set_output_delay {*}$core -max 625 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 625 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# completion, north edge
set_input_delay {*}$core -max 550 [get_ports {cpl_valid cpl_slot[*]}]
set_input_delay {*}$core -min 0 [get_ports {cpl_valid cpl_slot[*]}]
set_output_delay {*}$core -max 550 [get_ports cpl_ready]
set_output_delay {*}$core -min 0 [get_ports cpl_ready]

# register port, west edge, on reg_clk flops
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]
