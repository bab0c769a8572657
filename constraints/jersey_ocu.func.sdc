# core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register port clock, asynchronous to the core clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/environment.sdc
source constraints/jersey_ocu.ports.sdc
source constraints/jersey_ocu.crossings.sdc
source constraints/jersey_ocu.scan.sdc
