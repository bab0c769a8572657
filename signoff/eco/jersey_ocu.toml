include = "signoff/jersey_ocu.limits.toml"
name = "jersey_ocu-$revision"
design = "eco/designs/jersey_ocu.json"

[vars]
revision = "zero_fill"

[[mode]]
name = "func"
sdc = ["constraints/jersey_ocu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jersey_ocu.shift.sdc"]

# ports that the specification leaves to the project: scan ports in functional mode, every port while shifting,
# and the drivers of clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the revised bank, placed in the top's unchanged layout
[[macro]]
name = "ocu_index_bank"
lef = "build/eco/ocu_index_bank/views/ocu_index_bank.lef"
gds = "build/eco/ocu_index_bank/final.gds"
lib = { slow = "build/eco/ocu_index_bank/views/ocu_index_bank_slow.lib", typical = "build/eco/ocu_index_bank/views/ocu_index_bank_typical.lib", fast = "build/eco/ocu_index_bank/views/ocu_index_bank_fast.lib" }
report = "build/signoff/ocu_index_bank-zero_fill/report.json"

[[macro]]
name = "ocu_hazard"
lef = "build/ocu_hazard/views/ocu_hazard.lef"
gds = "build/ocu_hazard/final.gds"
lib = { slow = "build/ocu_hazard/views/ocu_hazard_slow.lib", typical = "build/ocu_hazard/views/ocu_hazard_typical.lib", fast = "build/ocu_hazard/views/ocu_hazard_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and reach only their two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains and hold their function while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the register port's request enters the core through u_registers.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ack"]
reason = "the core's acknowledge returns to the port through u_register_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_word", "u_register_port.held_wdata"]
reason = "captured on reg_clk while the request rises and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
reason = "loaded in the core before the acknowledge rises and taken by the port only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after synthesis"

[[allow]]
what = "constant_output"
names = ["dec_data[62]", "dec_data[63]", "dec_data[64]", "dec_data[65]", "dec_data[66]", "dec_data[67]", "dec_data[68]", "dec_data[69]", "dec_data[70]", "dec_data[71]", "dec_data[72]", "dec_data[73]", "dec_data[74]", "dec_data[75]", "dec_data[76]", "dec_data[77]", "dec_data[78]", "dec_data[79]", "dec_data[80]", "dec_data[81]", "dec_data[82]", "dec_data[83]", "dec_data[84]", "dec_data[85]", "dec_data[86]", "dec_data[87]", "dec_data[88]", "dec_data[89]", "dec_data[90]", "dec_data[91]", "dec_data[92]", "dec_data[93]", "dec_data[94]", "dec_data[95]"]
reason = "bits 95:62 of the decision word are zero by the interface"

[[allow]]
what = "unread_input"
names = ["cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits 127:95 of a command are reserved, and the interface ignores them"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register address is a byte address, whose bits 1:0 the interface ignores"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the interface has a writable bit above bit 3"

# only the bank changes: the top's netlist and layout are the base's own files, which is why this file has no
# [frozen] table (a start equal to the final layout is refused), and the bank's table keeps its ports, pins
# and outline
[files]
synth = "build/jersey_ocu/synth.v"
def = "build/jersey_ocu/final.def"
gds = "build/eco/jersey_ocu/final.gds"

# the requirements' rate also holds when all traffic falls in one bank and when a read is followed by a write
# of the same blocks
[[goal]]
figure = "bench_one_bank_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_one_bank_cycles_per_completion"
max = 4.0

[[goal]]
figure = "bench_read_write_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_read_write_cycles_per_completion"
max = 4.0

# the [power] table below is written by flow/power_sources.py from the top's DEF; do not edit it by hand
# VDD and VSS bumps alternate on a 43.2 um array, twice the M9 strap pitch, so that each 16 um pad covers
# one strap of either net
[power]
sources.VDD = [["M9", 16.200, 15.600], ["M9", 16.200, 21.600], ["M9", 16.200, 27.600], ["M9", 16.200, 102.000], ["M9", 16.200, 108.000], ["M9", 16.200, 114.000], ["M9", 16.200, 188.400], ["M9", 16.200, 194.400], ["M9", 16.200, 200.400], ["M9", 59.400, 58.800], ["M9", 59.400, 64.800], ["M9", 59.400, 70.800], ["M9", 59.400, 145.200], ["M9", 59.400, 151.200], ["M9", 59.400, 157.200], ["M9", 102.600, 15.600], ["M9", 102.600, 21.600], ["M9", 102.600, 27.600], ["M9", 102.600, 102.000], ["M9", 102.600, 108.000], ["M9", 102.600, 114.000], ["M9", 102.600, 188.400], ["M9", 102.600, 194.400], ["M9", 102.600, 200.400], ["M9", 145.800, 58.800], ["M9", 145.800, 64.800], ["M9", 145.800, 70.800], ["M9", 145.800, 145.200], ["M9", 145.800, 151.200], ["M9", 145.800, 157.200], ["M9", 189.496, 15.600], ["M9", 189.496, 21.600], ["M9", 189.496, 27.600], ["M9", 189.496, 102.000], ["M9", 189.496, 108.000], ["M9", 189.496, 114.000], ["M9", 189.496, 188.400], ["M9", 189.496, 194.400], ["M9", 189.496, 200.400], ["M9", 232.200, 58.800], ["M9", 232.200, 64.800], ["M9", 232.200, 70.800], ["M9", 232.200, 145.200], ["M9", 232.200, 151.200], ["M9", 232.200, 157.200], ["M9", 275.400, 15.600], ["M9", 275.400, 21.600], ["M9", 275.400, 27.600], ["M9", 275.400, 102.000], ["M9", 275.400, 108.000], ["M9", 275.400, 114.000], ["M9", 275.400, 188.400], ["M9", 275.400, 194.400], ["M9", 275.400, 200.400], ["M9", 318.600, 58.800], ["M9", 318.600, 64.800], ["M9", 318.600, 70.800], ["M9", 318.600, 145.200], ["M9", 318.600, 151.200], ["M9", 318.600, 157.200], ["M9", 368.776, 15.600], ["M9", 368.776, 21.600], ["M9", 368.776, 27.600], ["M9", 368.776, 102.000], ["M9", 368.776, 108.000], ["M9", 368.776, 114.000], ["M9", 368.776, 188.400], ["M9", 368.776, 194.400], ["M9", 368.776, 200.400], ["M9", 405.000, 58.800], ["M9", 405.000, 64.800], ["M9", 405.000, 70.800], ["M9", 405.000, 145.200], ["M9", 405.000, 151.200], ["M9", 405.000, 157.200]]
sources.VSS = [["M9", 27.000, 58.800], ["M9", 27.000, 64.800], ["M9", 27.000, 70.800], ["M9", 27.000, 145.200], ["M9", 27.000, 151.200], ["M9", 27.000, 157.200], ["M9", 70.200, 15.600], ["M9", 70.200, 21.600], ["M9", 70.200, 27.600], ["M9", 70.200, 102.000], ["M9", 70.200, 108.000], ["M9", 70.200, 114.000], ["M9", 70.200, 188.400], ["M9", 70.200, 194.400], ["M9", 70.200, 200.400], ["M9", 113.400, 58.800], ["M9", 113.400, 64.800], ["M9", 113.400, 70.800], ["M9", 113.400, 145.200], ["M9", 113.400, 151.200], ["M9", 113.400, 157.200], ["M9", 156.600, 15.600], ["M9", 156.600, 21.600], ["M9", 156.600, 27.600], ["M9", 156.600, 102.000], ["M9", 156.600, 108.000], ["M9", 156.600, 114.000], ["M9", 156.600, 188.400], ["M9", 156.600, 194.400], ["M9", 156.600, 200.400], ["M9", 199.800, 58.800], ["M9", 199.800, 64.800], ["M9", 199.800, 70.800], ["M9", 199.800, 145.200], ["M9", 199.800, 151.200], ["M9", 199.800, 157.200], ["M9", 243.000, 15.600], ["M9", 243.000, 21.600], ["M9", 243.000, 27.600], ["M9", 243.000, 102.000], ["M9", 243.000, 108.000], ["M9", 243.000, 114.000], ["M9", 243.000, 188.400], ["M9", 243.000, 194.400], ["M9", 243.000, 200.400], ["M9", 286.200, 58.800], ["M9", 286.200, 64.800], ["M9", 286.200, 70.800], ["M9", 286.200, 145.200], ["M9", 286.200, 151.200], ["M9", 286.200, 157.200], ["M9", 329.400, 15.600], ["M9", 329.400, 21.600], ["M9", 329.400, 27.600], ["M9", 329.400, 102.000], ["M9", 329.400, 108.000], ["M9", 329.400, 114.000], ["M9", 329.400, 188.400], ["M9", 329.400, 194.400], ["M9", 329.400, 200.400], ["M9", 360.872, 58.800], ["M9", 360.872, 64.800], ["M9", 360.872, 70.800], ["M9", 360.872, 145.200], ["M9", 360.872, 151.200], ["M9", 360.872, 157.200], ["M9", 372.600, 58.800], ["M9", 372.600, 64.800], ["M9", 372.600, 70.800], ["M9", 372.600, 145.200], ["M9", 372.600, 151.200], ["M9", 372.600, 157.200], ["M9", 415.800, 15.600], ["M9", 415.800, 21.600], ["M9", 415.800, 27.600], ["M9", 415.800, 102.000], ["M9", 415.800, 108.000], ["M9", 415.800, 114.000], ["M9", 415.800, 188.400], ["M9", 415.800, 194.400], ["M9", 415.800, 200.400]]
