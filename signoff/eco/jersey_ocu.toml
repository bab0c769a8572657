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

# the [power] table below is written by flow/power_sources.py from the top's DEF; do not edit it by hand
# VDD and VSS bumps alternate on a 43.2 um array, twice the M9 strap pitch, each 16 um pad centred between
# two straps, so that it covers two straps of either net
[power]
sources.VDD = [["M9", 21.600, 14.400], ["M9", 21.600, 16.000], ["M9", 21.600, 17.600], ["M9", 21.600, 19.200], ["M9", 21.600, 20.800], ["M9", 21.600, 22.400], ["M9", 21.600, 24.000], ["M9", 21.600, 25.600], ["M9", 21.600, 27.200], ["M9", 21.600, 28.800], ["M9", 21.600, 100.800], ["M9", 21.600, 102.400], ["M9", 21.600, 104.000], ["M9", 21.600, 105.600], ["M9", 21.600, 107.200], ["M9", 21.600, 108.800], ["M9", 21.600, 110.400], ["M9", 21.600, 112.000], ["M9", 21.600, 113.600], ["M9", 21.600, 115.200], ["M9", 21.600, 187.200], ["M9", 21.600, 188.800], ["M9", 21.600, 190.400], ["M9", 21.600, 192.000], ["M9", 21.600, 193.600], ["M9", 21.600, 195.200], ["M9", 21.600, 196.800], ["M9", 21.600, 198.400], ["M9", 21.600, 200.000], ["M9", 21.600, 201.600], ["M9", 32.400, 14.400], ["M9", 32.400, 16.000], ["M9", 32.400, 17.600], ["M9", 32.400, 19.200], ["M9", 32.400, 20.800], ["M9", 32.400, 22.400], ["M9", 32.400, 24.000], ["M9", 32.400, 25.600], ["M9", 32.400, 27.200], ["M9", 32.400, 28.800], ["M9", 32.400, 100.800], ["M9", 32.400, 102.400], ["M9", 32.400, 104.000], ["M9", 32.400, 105.600], ["M9", 32.400, 107.200], ["M9", 32.400, 108.800], ["M9", 32.400, 110.400], ["M9", 32.400, 112.000], ["M9", 32.400, 113.600], ["M9", 32.400, 115.200], ["M9", 32.400, 187.200], ["M9", 32.400, 188.800], ["M9", 32.400, 190.400], ["M9", 32.400, 192.000], ["M9", 32.400, 193.600], ["M9", 32.400, 195.200], ["M9", 32.400, 196.800], ["M9", 32.400, 198.400], ["M9", 32.400, 200.000], ["M9", 32.400, 201.600], ["M9", 64.800, 57.600], ["M9", 64.800, 59.200], ["M9", 64.800, 60.800], ["M9", 64.800, 62.400], ["M9", 64.800, 64.000], ["M9", 64.800, 65.600], ["M9", 64.800, 67.200], ["M9", 64.800, 68.800], ["M9", 64.800, 70.400], ["M9", 64.800, 72.000], ["M9", 64.800, 144.000], ["M9", 64.800, 145.600], ["M9", 64.800, 147.200], ["M9", 64.800, 148.800], ["M9", 64.800, 150.400], ["M9", 64.800, 152.000], ["M9", 64.800, 153.600], ["M9", 64.800, 155.200], ["M9", 64.800, 156.800], ["M9", 64.800, 158.400], ["M9", 75.600, 57.600], ["M9", 75.600, 59.200], ["M9", 75.600, 60.800], ["M9", 75.600, 62.400], ["M9", 75.600, 64.000], ["M9", 75.600, 65.600], ["M9", 75.600, 67.200], ["M9", 75.600, 68.800], ["M9", 75.600, 70.400], ["M9", 75.600, 72.000], ["M9", 75.600, 144.000], ["M9", 75.600, 145.600], ["M9", 75.600, 147.200], ["M9", 75.600, 148.800], ["M9", 75.600, 150.400], ["M9", 75.600, 152.000], ["M9", 75.600, 153.600], ["M9", 75.600, 155.200], ["M9", 75.600, 156.800], ["M9", 75.600, 158.400], ["M9", 108.000, 14.400], ["M9", 108.000, 16.000], ["M9", 108.000, 17.600], ["M9", 108.000, 19.200], ["M9", 108.000, 20.800], ["M9", 108.000, 22.400], ["M9", 108.000, 24.000], ["M9", 108.000, 25.600], ["M9", 108.000, 27.200], ["M9", 108.000, 28.800], ["M9", 108.000, 100.800], ["M9", 108.000, 102.400], ["M9", 108.000, 104.000], ["M9", 108.000, 105.600], ["M9", 108.000, 107.200], ["M9", 108.000, 108.800], ["M9", 108.000, 110.400], ["M9", 108.000, 112.000], ["M9", 108.000, 113.600], ["M9", 108.000, 115.200], ["M9", 108.000, 187.200], ["M9", 108.000, 188.800], ["M9", 108.000, 190.400], ["M9", 108.000, 192.000], ["M9", 108.000, 193.600], ["M9", 108.000, 195.200], ["M9", 108.000, 196.800], ["M9", 108.000, 198.400], ["M9", 108.000, 200.000], ["M9", 108.000, 201.600], ["M9", 118.800, 14.400], ["M9", 118.800, 16.000], ["M9", 118.800, 17.600], ["M9", 118.800, 19.200], ["M9", 118.800, 20.800], ["M9", 118.800, 22.400], ["M9", 118.800, 24.000], ["M9", 118.800, 25.600], ["M9", 118.800, 27.200], ["M9", 118.800, 28.800], ["M9", 118.800, 100.800], ["M9", 118.800, 102.400], ["M9", 118.800, 104.000], ["M9", 118.800, 105.600], ["M9", 118.800, 107.200], ["M9", 118.800, 108.800], ["M9", 118.800, 110.400], ["M9", 118.800, 112.000], ["M9", 118.800, 113.600], ["M9", 118.800, 115.200], ["M9", 118.800, 187.200], ["M9", 118.800, 188.800], ["M9", 118.800, 190.400], ["M9", 118.800, 192.000], ["M9", 118.800, 193.600], ["M9", 118.800, 195.200], ["M9", 118.800, 196.800], ["M9", 118.800, 198.400], ["M9", 118.800, 200.000], ["M9", 118.800, 201.600], ["M9", 151.200, 57.600], ["M9", 151.200, 59.200], ["M9", 151.200, 60.800], ["M9", 151.200, 62.400], ["M9", 151.200, 64.000], ["M9", 151.200, 65.600], ["M9", 151.200, 67.200], ["M9", 151.200, 68.800], ["M9", 151.200, 70.400], ["M9", 151.200, 72.000], ["M9", 151.200, 144.000], ["M9", 151.200, 145.600], ["M9", 151.200, 147.200], ["M9", 151.200, 148.800], ["M9", 151.200, 150.400], ["M9", 151.200, 152.000], ["M9", 151.200, 153.600], ["M9", 151.200, 155.200], ["M9", 151.200, 156.800], ["M9", 151.200, 158.400], ["M9", 162.000, 57.600], ["M9", 162.000, 59.200], ["M9", 162.000, 60.800], ["M9", 162.000, 62.400], ["M9", 162.000, 64.000], ["M9", 162.000, 65.600], ["M9", 162.000, 67.200], ["M9", 162.000, 68.800], ["M9", 162.000, 70.400], ["M9", 162.000, 72.000], ["M9", 162.000, 144.000], ["M9", 162.000, 145.600], ["M9", 162.000, 147.200], ["M9", 162.000, 148.800], ["M9", 162.000, 150.400], ["M9", 162.000, 152.000], ["M9", 162.000, 153.600], ["M9", 162.000, 155.200], ["M9", 162.000, 156.800], ["M9", 162.000, 158.400], ["M9", 203.552, 14.400], ["M9", 203.552, 16.000], ["M9", 203.552, 17.600], ["M9", 203.552, 19.200], ["M9", 203.552, 20.800], ["M9", 203.552, 22.400], ["M9", 203.552, 24.000], ["M9", 203.552, 25.600], ["M9", 203.552, 27.200], ["M9", 203.552, 28.800], ["M9", 203.552, 100.800], ["M9", 203.552, 102.400], ["M9", 203.552, 104.000], ["M9", 203.552, 105.600], ["M9", 203.552, 107.200], ["M9", 203.552, 108.800], ["M9", 203.552, 110.400], ["M9", 203.552, 112.000], ["M9", 203.552, 113.600], ["M9", 203.552, 115.200], ["M9", 203.552, 187.200], ["M9", 203.552, 188.800], ["M9", 203.552, 190.400], ["M9", 203.552, 192.000], ["M9", 203.552, 193.600], ["M9", 203.552, 195.200], ["M9", 203.552, 196.800], ["M9", 203.552, 198.400], ["M9", 203.552, 200.000], ["M9", 203.552, 201.600], ["M9", 237.600, 57.600], ["M9", 237.600, 59.200], ["M9", 237.600, 60.800], ["M9", 237.600, 62.400], ["M9", 237.600, 64.000], ["M9", 237.600, 65.600], ["M9", 237.600, 67.200], ["M9", 237.600, 68.800], ["M9", 237.600, 70.400], ["M9", 237.600, 72.000], ["M9", 237.600, 144.000], ["M9", 237.600, 145.600], ["M9", 237.600, 147.200], ["M9", 237.600, 148.800], ["M9", 237.600, 150.400], ["M9", 237.600, 152.000], ["M9", 237.600, 153.600], ["M9", 237.600, 155.200], ["M9", 237.600, 156.800], ["M9", 237.600, 158.400], ["M9", 248.400, 57.600], ["M9", 248.400, 59.200], ["M9", 248.400, 60.800], ["M9", 248.400, 62.400], ["M9", 248.400, 64.000], ["M9", 248.400, 65.600], ["M9", 248.400, 67.200], ["M9", 248.400, 68.800], ["M9", 248.400, 70.400], ["M9", 248.400, 72.000], ["M9", 248.400, 144.000], ["M9", 248.400, 145.600], ["M9", 248.400, 147.200], ["M9", 248.400, 148.800], ["M9", 248.400, 150.400], ["M9", 248.400, 152.000], ["M9", 248.400, 153.600], ["M9", 248.400, 155.200], ["M9", 248.400, 156.800], ["M9", 248.400, 158.400], ["M9", 280.800, 14.400], ["M9", 280.800, 16.000], ["M9", 280.800, 17.600], ["M9", 280.800, 19.200], ["M9", 280.800, 20.800], ["M9", 280.800, 22.400], ["M9", 280.800, 24.000], ["M9", 280.800, 25.600], ["M9", 280.800, 27.200], ["M9", 280.800, 28.800], ["M9", 280.800, 100.800], ["M9", 280.800, 102.400], ["M9", 280.800, 104.000], ["M9", 280.800, 105.600], ["M9", 280.800, 107.200], ["M9", 280.800, 108.800], ["M9", 280.800, 110.400], ["M9", 280.800, 112.000], ["M9", 280.800, 113.600], ["M9", 280.800, 115.200], ["M9", 280.800, 187.200], ["M9", 280.800, 188.800], ["M9", 280.800, 190.400], ["M9", 280.800, 192.000], ["M9", 280.800, 193.600], ["M9", 280.800, 195.200], ["M9", 280.800, 196.800], ["M9", 280.800, 198.400], ["M9", 280.800, 200.000], ["M9", 280.800, 201.600], ["M9", 291.600, 14.400], ["M9", 291.600, 16.000], ["M9", 291.600, 17.600], ["M9", 291.600, 19.200], ["M9", 291.600, 20.800], ["M9", 291.600, 22.400], ["M9", 291.600, 24.000], ["M9", 291.600, 25.600], ["M9", 291.600, 27.200], ["M9", 291.600, 28.800], ["M9", 291.600, 100.800], ["M9", 291.600, 102.400], ["M9", 291.600, 104.000], ["M9", 291.600, 105.600], ["M9", 291.600, 107.200], ["M9", 291.600, 108.800], ["M9", 291.600, 110.400], ["M9", 291.600, 112.000], ["M9", 291.600, 113.600], ["M9", 291.600, 115.200], ["M9", 291.600, 187.200], ["M9", 291.600, 188.800], ["M9", 291.600, 190.400], ["M9", 291.600, 192.000], ["M9", 291.600, 193.600], ["M9", 291.600, 195.200], ["M9", 291.600, 196.800], ["M9", 291.600, 198.400], ["M9", 291.600, 200.000], ["M9", 291.600, 201.600], ["M9", 324.000, 57.600], ["M9", 324.000, 59.200], ["M9", 324.000, 60.800], ["M9", 324.000, 62.400], ["M9", 324.000, 64.000], ["M9", 324.000, 65.600], ["M9", 324.000, 67.200], ["M9", 324.000, 68.800], ["M9", 324.000, 70.400], ["M9", 324.000, 72.000], ["M9", 324.000, 144.000], ["M9", 324.000, 145.600], ["M9", 324.000, 147.200], ["M9", 324.000, 148.800], ["M9", 324.000, 150.400], ["M9", 324.000, 152.000], ["M9", 324.000, 153.600], ["M9", 324.000, 155.200], ["M9", 324.000, 156.800], ["M9", 324.000, 158.400], ["M9", 334.800, 57.600], ["M9", 334.800, 59.200], ["M9", 334.800, 60.800], ["M9", 334.800, 62.400], ["M9", 334.800, 64.000], ["M9", 334.800, 65.600], ["M9", 334.800, 67.200], ["M9", 334.800, 68.800], ["M9", 334.800, 70.400], ["M9", 334.800, 72.000], ["M9", 334.800, 144.000], ["M9", 334.800, 145.600], ["M9", 334.800, 147.200], ["M9", 334.800, 148.800], ["M9", 334.800, 150.400], ["M9", 334.800, 152.000], ["M9", 334.800, 153.600], ["M9", 334.800, 155.200], ["M9", 334.800, 156.800], ["M9", 334.800, 158.400], ["M9", 367.200, 14.400], ["M9", 367.200, 16.000], ["M9", 367.200, 17.600], ["M9", 367.200, 19.200], ["M9", 367.200, 20.800], ["M9", 367.200, 22.400], ["M9", 367.200, 24.000], ["M9", 367.200, 25.600], ["M9", 367.200, 27.200], ["M9", 367.200, 28.800], ["M9", 367.200, 100.800], ["M9", 367.200, 102.400], ["M9", 367.200, 104.000], ["M9", 367.200, 105.600], ["M9", 367.200, 107.200], ["M9", 367.200, 108.800], ["M9", 367.200, 110.400], ["M9", 367.200, 112.000], ["M9", 367.200, 113.600], ["M9", 367.200, 115.200], ["M9", 367.200, 187.200], ["M9", 367.200, 188.800], ["M9", 367.200, 190.400], ["M9", 367.200, 192.000], ["M9", 367.200, 193.600], ["M9", 367.200, 195.200], ["M9", 367.200, 196.800], ["M9", 367.200, 198.400], ["M9", 367.200, 200.000], ["M9", 367.200, 201.600], ["M9", 378.000, 14.400], ["M9", 378.000, 16.000], ["M9", 378.000, 17.600], ["M9", 378.000, 19.200], ["M9", 378.000, 20.800], ["M9", 378.000, 22.400], ["M9", 378.000, 24.000], ["M9", 378.000, 25.600], ["M9", 378.000, 27.200], ["M9", 378.000, 28.800], ["M9", 378.000, 100.800], ["M9", 378.000, 102.400], ["M9", 378.000, 104.000], ["M9", 378.000, 105.600], ["M9", 378.000, 107.200], ["M9", 378.000, 108.800], ["M9", 378.000, 110.400], ["M9", 378.000, 112.000], ["M9", 378.000, 113.600], ["M9", 378.000, 115.200], ["M9", 378.000, 187.200], ["M9", 378.000, 188.800], ["M9", 378.000, 190.400], ["M9", 378.000, 192.000], ["M9", 378.000, 193.600], ["M9", 378.000, 195.200], ["M9", 378.000, 196.800], ["M9", 378.000, 198.400], ["M9", 378.000, 200.000], ["M9", 378.000, 201.600], ["M9", 410.400, 57.600], ["M9", 410.400, 59.200], ["M9", 410.400, 60.800], ["M9", 410.400, 62.400], ["M9", 410.400, 64.000], ["M9", 410.400, 65.600], ["M9", 410.400, 67.200], ["M9", 410.400, 68.800], ["M9", 410.400, 70.400], ["M9", 410.400, 72.000], ["M9", 410.400, 144.000], ["M9", 410.400, 145.600], ["M9", 410.400, 147.200], ["M9", 410.400, 148.800], ["M9", 410.400, 150.400], ["M9", 410.400, 152.000], ["M9", 410.400, 153.600], ["M9", 410.400, 155.200], ["M9", 410.400, 156.800], ["M9", 410.400, 158.400], ["M9", 421.200, 57.600], ["M9", 421.200, 59.200], ["M9", 421.200, 60.800], ["M9", 421.200, 62.400], ["M9", 421.200, 64.000], ["M9", 421.200, 65.600], ["M9", 421.200, 67.200], ["M9", 421.200, 68.800], ["M9", 421.200, 70.400], ["M9", 421.200, 72.000], ["M9", 421.200, 144.000], ["M9", 421.200, 145.600], ["M9", 421.200, 147.200], ["M9", 421.200, 148.800], ["M9", 421.200, 150.400], ["M9", 421.200, 152.000], ["M9", 421.200, 153.600], ["M9", 421.200, 155.200], ["M9", 421.200, 156.800], ["M9", 421.200, 158.400]]
sources.VSS = [["M9", 16.200, 57.600], ["M9", 16.200, 59.200], ["M9", 16.200, 60.800], ["M9", 16.200, 62.400], ["M9", 16.200, 64.000], ["M9", 16.200, 65.600], ["M9", 16.200, 67.200], ["M9", 16.200, 68.800], ["M9", 16.200, 70.400], ["M9", 16.200, 72.000], ["M9", 16.200, 144.000], ["M9", 16.200, 145.600], ["M9", 16.200, 147.200], ["M9", 16.200, 148.800], ["M9", 16.200, 150.400], ["M9", 16.200, 152.000], ["M9", 16.200, 153.600], ["M9", 16.200, 155.200], ["M9", 16.200, 156.800], ["M9", 16.200, 158.400], ["M9", 27.000, 57.600], ["M9", 27.000, 59.200], ["M9", 27.000, 60.800], ["M9", 27.000, 62.400], ["M9", 27.000, 64.000], ["M9", 27.000, 65.600], ["M9", 27.000, 67.200], ["M9", 27.000, 68.800], ["M9", 27.000, 70.400], ["M9", 27.000, 72.000], ["M9", 27.000, 144.000], ["M9", 27.000, 145.600], ["M9", 27.000, 147.200], ["M9", 27.000, 148.800], ["M9", 27.000, 150.400], ["M9", 27.000, 152.000], ["M9", 27.000, 153.600], ["M9", 27.000, 155.200], ["M9", 27.000, 156.800], ["M9", 27.000, 158.400], ["M9", 59.400, 14.400], ["M9", 59.400, 16.000], ["M9", 59.400, 17.600], ["M9", 59.400, 19.200], ["M9", 59.400, 20.800], ["M9", 59.400, 22.400], ["M9", 59.400, 24.000], ["M9", 59.400, 25.600], ["M9", 59.400, 27.200], ["M9", 59.400, 28.800], ["M9", 59.400, 100.800], ["M9", 59.400, 102.400], ["M9", 59.400, 104.000], ["M9", 59.400, 105.600], ["M9", 59.400, 107.200], ["M9", 59.400, 108.800], ["M9", 59.400, 110.400], ["M9", 59.400, 112.000], ["M9", 59.400, 113.600], ["M9", 59.400, 115.200], ["M9", 59.400, 187.200], ["M9", 59.400, 188.800], ["M9", 59.400, 190.400], ["M9", 59.400, 192.000], ["M9", 59.400, 193.600], ["M9", 59.400, 195.200], ["M9", 59.400, 196.800], ["M9", 59.400, 198.400], ["M9", 59.400, 200.000], ["M9", 59.400, 201.600], ["M9", 70.200, 14.400], ["M9", 70.200, 16.000], ["M9", 70.200, 17.600], ["M9", 70.200, 19.200], ["M9", 70.200, 20.800], ["M9", 70.200, 22.400], ["M9", 70.200, 24.000], ["M9", 70.200, 25.600], ["M9", 70.200, 27.200], ["M9", 70.200, 28.800], ["M9", 70.200, 100.800], ["M9", 70.200, 102.400], ["M9", 70.200, 104.000], ["M9", 70.200, 105.600], ["M9", 70.200, 107.200], ["M9", 70.200, 108.800], ["M9", 70.200, 110.400], ["M9", 70.200, 112.000], ["M9", 70.200, 113.600], ["M9", 70.200, 115.200], ["M9", 70.200, 187.200], ["M9", 70.200, 188.800], ["M9", 70.200, 190.400], ["M9", 70.200, 192.000], ["M9", 70.200, 193.600], ["M9", 70.200, 195.200], ["M9", 70.200, 196.800], ["M9", 70.200, 198.400], ["M9", 70.200, 200.000], ["M9", 70.200, 201.600], ["M9", 102.600, 57.600], ["M9", 102.600, 59.200], ["M9", 102.600, 60.800], ["M9", 102.600, 62.400], ["M9", 102.600, 64.000], ["M9", 102.600, 65.600], ["M9", 102.600, 67.200], ["M9", 102.600, 68.800], ["M9", 102.600, 70.400], ["M9", 102.600, 72.000], ["M9", 102.600, 144.000], ["M9", 102.600, 145.600], ["M9", 102.600, 147.200], ["M9", 102.600, 148.800], ["M9", 102.600, 150.400], ["M9", 102.600, 152.000], ["M9", 102.600, 153.600], ["M9", 102.600, 155.200], ["M9", 102.600, 156.800], ["M9", 102.600, 158.400], ["M9", 113.400, 57.600], ["M9", 113.400, 59.200], ["M9", 113.400, 60.800], ["M9", 113.400, 62.400], ["M9", 113.400, 64.000], ["M9", 113.400, 65.600], ["M9", 113.400, 67.200], ["M9", 113.400, 68.800], ["M9", 113.400, 70.400], ["M9", 113.400, 72.000], ["M9", 113.400, 144.000], ["M9", 113.400, 145.600], ["M9", 113.400, 147.200], ["M9", 113.400, 148.800], ["M9", 113.400, 150.400], ["M9", 113.400, 152.000], ["M9", 113.400, 153.600], ["M9", 113.400, 155.200], ["M9", 113.400, 156.800], ["M9", 113.400, 158.400], ["M9", 145.800, 14.400], ["M9", 145.800, 16.000], ["M9", 145.800, 17.600], ["M9", 145.800, 19.200], ["M9", 145.800, 20.800], ["M9", 145.800, 22.400], ["M9", 145.800, 24.000], ["M9", 145.800, 25.600], ["M9", 145.800, 27.200], ["M9", 145.800, 28.800], ["M9", 145.800, 100.800], ["M9", 145.800, 102.400], ["M9", 145.800, 104.000], ["M9", 145.800, 105.600], ["M9", 145.800, 107.200], ["M9", 145.800, 108.800], ["M9", 145.800, 110.400], ["M9", 145.800, 112.000], ["M9", 145.800, 113.600], ["M9", 145.800, 115.200], ["M9", 145.800, 187.200], ["M9", 145.800, 188.800], ["M9", 145.800, 190.400], ["M9", 145.800, 192.000], ["M9", 145.800, 193.600], ["M9", 145.800, 195.200], ["M9", 145.800, 196.800], ["M9", 145.800, 198.400], ["M9", 145.800, 200.000], ["M9", 145.800, 201.600], ["M9", 156.600, 14.400], ["M9", 156.600, 16.000], ["M9", 156.600, 17.600], ["M9", 156.600, 19.200], ["M9", 156.600, 20.800], ["M9", 156.600, 22.400], ["M9", 156.600, 24.000], ["M9", 156.600, 25.600], ["M9", 156.600, 27.200], ["M9", 156.600, 28.800], ["M9", 156.600, 100.800], ["M9", 156.600, 102.400], ["M9", 156.600, 104.000], ["M9", 156.600, 105.600], ["M9", 156.600, 107.200], ["M9", 156.600, 108.800], ["M9", 156.600, 110.400], ["M9", 156.600, 112.000], ["M9", 156.600, 113.600], ["M9", 156.600, 115.200], ["M9", 156.600, 187.200], ["M9", 156.600, 188.800], ["M9", 156.600, 190.400], ["M9", 156.600, 192.000], ["M9", 156.600, 193.600], ["M9", 156.600, 195.200], ["M9", 156.600, 196.800], ["M9", 156.600, 198.400], ["M9", 156.600, 200.000], ["M9", 156.600, 201.600], ["M9", 189.000, 57.600], ["M9", 189.000, 59.200], ["M9", 189.000, 60.800], ["M9", 189.000, 62.400], ["M9", 189.000, 64.000], ["M9", 189.000, 65.600], ["M9", 189.000, 67.200], ["M9", 189.000, 68.800], ["M9", 189.000, 70.400], ["M9", 189.000, 72.000], ["M9", 189.000, 144.000], ["M9", 189.000, 145.600], ["M9", 189.000, 147.200], ["M9", 189.000, 148.800], ["M9", 189.000, 150.400], ["M9", 189.000, 152.000], ["M9", 189.000, 153.600], ["M9", 189.000, 155.200], ["M9", 189.000, 156.800], ["M9", 189.000, 158.400], ["M9", 196.048, 57.600], ["M9", 196.048, 59.200], ["M9", 196.048, 60.800], ["M9", 196.048, 62.400], ["M9", 196.048, 64.000], ["M9", 196.048, 65.600], ["M9", 196.048, 67.200], ["M9", 196.048, 68.800], ["M9", 196.048, 70.400], ["M9", 196.048, 72.000], ["M9", 196.048, 144.000], ["M9", 196.048, 145.600], ["M9", 196.048, 147.200], ["M9", 196.048, 148.800], ["M9", 196.048, 150.400], ["M9", 196.048, 152.000], ["M9", 196.048, 153.600], ["M9", 196.048, 155.200], ["M9", 196.048, 156.800], ["M9", 196.048, 158.400], ["M9", 232.200, 14.400], ["M9", 232.200, 16.000], ["M9", 232.200, 17.600], ["M9", 232.200, 19.200], ["M9", 232.200, 20.800], ["M9", 232.200, 22.400], ["M9", 232.200, 24.000], ["M9", 232.200, 25.600], ["M9", 232.200, 27.200], ["M9", 232.200, 28.800], ["M9", 232.200, 100.800], ["M9", 232.200, 102.400], ["M9", 232.200, 104.000], ["M9", 232.200, 105.600], ["M9", 232.200, 107.200], ["M9", 232.200, 108.800], ["M9", 232.200, 110.400], ["M9", 232.200, 112.000], ["M9", 232.200, 113.600], ["M9", 232.200, 115.200], ["M9", 232.200, 187.200], ["M9", 232.200, 188.800], ["M9", 232.200, 190.400], ["M9", 232.200, 192.000], ["M9", 232.200, 193.600], ["M9", 232.200, 195.200], ["M9", 232.200, 196.800], ["M9", 232.200, 198.400], ["M9", 232.200, 200.000], ["M9", 232.200, 201.600], ["M9", 243.000, 14.400], ["M9", 243.000, 16.000], ["M9", 243.000, 17.600], ["M9", 243.000, 19.200], ["M9", 243.000, 20.800], ["M9", 243.000, 22.400], ["M9", 243.000, 24.000], ["M9", 243.000, 25.600], ["M9", 243.000, 27.200], ["M9", 243.000, 28.800], ["M9", 243.000, 100.800], ["M9", 243.000, 102.400], ["M9", 243.000, 104.000], ["M9", 243.000, 105.600], ["M9", 243.000, 107.200], ["M9", 243.000, 108.800], ["M9", 243.000, 110.400], ["M9", 243.000, 112.000], ["M9", 243.000, 113.600], ["M9", 243.000, 115.200], ["M9", 243.000, 187.200], ["M9", 243.000, 188.800], ["M9", 243.000, 190.400], ["M9", 243.000, 192.000], ["M9", 243.000, 193.600], ["M9", 243.000, 195.200], ["M9", 243.000, 196.800], ["M9", 243.000, 198.400], ["M9", 243.000, 200.000], ["M9", 243.000, 201.600], ["M9", 275.400, 57.600], ["M9", 275.400, 59.200], ["M9", 275.400, 60.800], ["M9", 275.400, 62.400], ["M9", 275.400, 64.000], ["M9", 275.400, 65.600], ["M9", 275.400, 67.200], ["M9", 275.400, 68.800], ["M9", 275.400, 70.400], ["M9", 275.400, 72.000], ["M9", 275.400, 144.000], ["M9", 275.400, 145.600], ["M9", 275.400, 147.200], ["M9", 275.400, 148.800], ["M9", 275.400, 150.400], ["M9", 275.400, 152.000], ["M9", 275.400, 153.600], ["M9", 275.400, 155.200], ["M9", 275.400, 156.800], ["M9", 275.400, 158.400], ["M9", 286.200, 57.600], ["M9", 286.200, 59.200], ["M9", 286.200, 60.800], ["M9", 286.200, 62.400], ["M9", 286.200, 64.000], ["M9", 286.200, 65.600], ["M9", 286.200, 67.200], ["M9", 286.200, 68.800], ["M9", 286.200, 70.400], ["M9", 286.200, 72.000], ["M9", 286.200, 144.000], ["M9", 286.200, 145.600], ["M9", 286.200, 147.200], ["M9", 286.200, 148.800], ["M9", 286.200, 150.400], ["M9", 286.200, 152.000], ["M9", 286.200, 153.600], ["M9", 286.200, 155.200], ["M9", 286.200, 156.800], ["M9", 286.200, 158.400], ["M9", 318.600, 14.400], ["M9", 318.600, 16.000], ["M9", 318.600, 17.600], ["M9", 318.600, 19.200], ["M9", 318.600, 20.800], ["M9", 318.600, 22.400], ["M9", 318.600, 24.000], ["M9", 318.600, 25.600], ["M9", 318.600, 27.200], ["M9", 318.600, 28.800], ["M9", 318.600, 100.800], ["M9", 318.600, 102.400], ["M9", 318.600, 104.000], ["M9", 318.600, 105.600], ["M9", 318.600, 107.200], ["M9", 318.600, 108.800], ["M9", 318.600, 110.400], ["M9", 318.600, 112.000], ["M9", 318.600, 113.600], ["M9", 318.600, 115.200], ["M9", 318.600, 187.200], ["M9", 318.600, 188.800], ["M9", 318.600, 190.400], ["M9", 318.600, 192.000], ["M9", 318.600, 193.600], ["M9", 318.600, 195.200], ["M9", 318.600, 196.800], ["M9", 318.600, 198.400], ["M9", 318.600, 200.000], ["M9", 318.600, 201.600], ["M9", 329.400, 14.400], ["M9", 329.400, 16.000], ["M9", 329.400, 17.600], ["M9", 329.400, 19.200], ["M9", 329.400, 20.800], ["M9", 329.400, 22.400], ["M9", 329.400, 24.000], ["M9", 329.400, 25.600], ["M9", 329.400, 27.200], ["M9", 329.400, 28.800], ["M9", 329.400, 100.800], ["M9", 329.400, 102.400], ["M9", 329.400, 104.000], ["M9", 329.400, 105.600], ["M9", 329.400, 107.200], ["M9", 329.400, 108.800], ["M9", 329.400, 110.400], ["M9", 329.400, 112.000], ["M9", 329.400, 113.600], ["M9", 329.400, 115.200], ["M9", 329.400, 187.200], ["M9", 329.400, 188.800], ["M9", 329.400, 190.400], ["M9", 329.400, 192.000], ["M9", 329.400, 193.600], ["M9", 329.400, 195.200], ["M9", 329.400, 196.800], ["M9", 329.400, 198.400], ["M9", 329.400, 200.000], ["M9", 329.400, 201.600], ["M9", 361.800, 57.600], ["M9", 361.800, 59.200], ["M9", 361.800, 60.800], ["M9", 361.800, 62.400], ["M9", 361.800, 64.000], ["M9", 361.800, 65.600], ["M9", 361.800, 67.200], ["M9", 361.800, 68.800], ["M9", 361.800, 70.400], ["M9", 361.800, 72.000], ["M9", 361.800, 144.000], ["M9", 361.800, 145.600], ["M9", 361.800, 147.200], ["M9", 361.800, 148.800], ["M9", 361.800, 150.400], ["M9", 361.800, 152.000], ["M9", 361.800, 153.600], ["M9", 361.800, 155.200], ["M9", 361.800, 156.800], ["M9", 361.800, 158.400], ["M9", 372.600, 57.600], ["M9", 372.600, 59.200], ["M9", 372.600, 60.800], ["M9", 372.600, 62.400], ["M9", 372.600, 64.000], ["M9", 372.600, 65.600], ["M9", 372.600, 67.200], ["M9", 372.600, 68.800], ["M9", 372.600, 70.400], ["M9", 372.600, 72.000], ["M9", 372.600, 144.000], ["M9", 372.600, 145.600], ["M9", 372.600, 147.200], ["M9", 372.600, 148.800], ["M9", 372.600, 150.400], ["M9", 372.600, 152.000], ["M9", 372.600, 153.600], ["M9", 372.600, 155.200], ["M9", 372.600, 156.800], ["M9", 372.600, 158.400], ["M9", 405.000, 14.400], ["M9", 405.000, 16.000], ["M9", 405.000, 17.600], ["M9", 405.000, 19.200], ["M9", 405.000, 20.800], ["M9", 405.000, 22.400], ["M9", 405.000, 24.000], ["M9", 405.000, 25.600], ["M9", 405.000, 27.200], ["M9", 405.000, 28.800], ["M9", 405.000, 100.800], ["M9", 405.000, 102.400], ["M9", 405.000, 104.000], ["M9", 405.000, 105.600], ["M9", 405.000, 107.200], ["M9", 405.000, 108.800], ["M9", 405.000, 110.400], ["M9", 405.000, 112.000], ["M9", 405.000, 113.600], ["M9", 405.000, 115.200], ["M9", 405.000, 187.200], ["M9", 405.000, 188.800], ["M9", 405.000, 190.400], ["M9", 405.000, 192.000], ["M9", 405.000, 193.600], ["M9", 405.000, 195.200], ["M9", 405.000, 196.800], ["M9", 405.000, 198.400], ["M9", 405.000, 200.000], ["M9", 405.000, 201.600], ["M9", 415.800, 14.400], ["M9", 415.800, 16.000], ["M9", 415.800, 17.600], ["M9", 415.800, 19.200], ["M9", 415.800, 20.800], ["M9", 415.800, 22.400], ["M9", 415.800, 24.000], ["M9", 415.800, 25.600], ["M9", 415.800, 27.200], ["M9", 415.800, 28.800], ["M9", 415.800, 100.800], ["M9", 415.800, 102.400], ["M9", 415.800, 104.000], ["M9", 415.800, 105.600], ["M9", 415.800, 107.200], ["M9", 415.800, 108.800], ["M9", 415.800, 110.400], ["M9", 415.800, 112.000], ["M9", 415.800, 113.600], ["M9", 415.800, 115.200], ["M9", 415.800, 187.200], ["M9", 415.800, 188.800], ["M9", 415.800, 190.400], ["M9", 415.800, 192.000], ["M9", 415.800, 193.600], ["M9", 415.800, 195.200], ["M9", 415.800, 196.800], ["M9", 415.800, 198.400], ["M9", 415.800, 200.000], ["M9", 415.800, 201.600]]
