# resets
# both resets assert asynchronously and are released through two-flop synchronizers, so their wires get a one-cycle bound and no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold check on the asynchronous reset inputs, as above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port
# the core samples the captured address, write flag and write data only after the synchronized request, so the four-phase handshake holds them stable: bound the wires to one core cycle
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold check on the held fields, as above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the port loads the read data only after the synchronized acknowledge, so the handshake holds it stable too
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold check on the held read data, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
