include = "signoff/jersey_ocu.limits.toml"
design = "designs/jersey_ocu.json"

# the directed cases that reach what the workload bench does not: long decision stalls under a command stream,
# resets at every point of a register access, bursts at the latency bound and sets at their fill limit
[[extra_bench]]
top = "jersey_ocu_cases_tb"
files = ["tb/jersey_ocu_tb_pkg.sv", "bench/jersey_ocu_cases_tb.sv"]
inc = ["tb", "bench"]
plusargs = ["+case=decision_stall_completions", "+case=decision_stall_releases", "+case=latency +seed=1",
            "+case=reg_write_across_reset", "+case=status_during_init", "+case=reset_clears_index",
            "+case=reset_every_bank +seed=3", "+case=every_set", "+case=decision_stall_commands",
            "+case=folded_replay", "+case=decision_queue_drain", "+case=held_pairs_rate +seed=4"]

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

[[macro]]
name = "ocu_index_bank"
lef = "build/ocu_index_bank/views/ocu_index_bank.lef"
gds = "build/ocu_index_bank/final.gds"
lib = { slow = "build/ocu_index_bank/views/ocu_index_bank_slow.lib", typical = "build/ocu_index_bank/views/ocu_index_bank_typical.lib", fast = "build/ocu_index_bank/views/ocu_index_bank_fast.lib" }

[[macro]]
name = "ocu_hazard"
lef = "build/ocu_hazard/views/ocu_hazard.lef"
gds = "build/ocu_hazard/final.gds"
lib = { slow = "build/ocu_hazard/views/ocu_hazard_slow.lib", typical = "build/ocu_hazard/views/ocu_hazard_typical.lib", fast = "build/ocu_hazard/views/ocu_hazard_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and reach only two-flop reset synchronizers, rst_n one in each clock domain"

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

[files]
synth = "build/jersey_ocu/synth.v"
def = "build/jersey_ocu/final.def"
gds = "build/jersey_ocu/final.gds"

# the [power] table below is written by flow/power_sources.py from the top's DEF; do not edit it by hand
# VDD and VSS bumps alternate on a 43.2 um array centred on the die, twice the M9 strap pitch, each 16 um
# pad centred between two straps, so that it covers two straps of either net
[power]
sources.VDD = [["M9", 32.400, 64.080], ["M9", 32.400, 65.680], ["M9", 32.400, 67.280], ["M9", 32.400, 68.880], ["M9", 32.400, 70.480], ["M9", 32.400, 72.080], ["M9", 32.400, 73.680], ["M9", 32.400, 75.280], ["M9", 32.400, 76.880], ["M9", 32.400, 78.480], ["M9", 32.400, 150.480], ["M9", 32.400, 152.080], ["M9", 32.400, 153.680], ["M9", 32.400, 155.280], ["M9", 32.400, 156.880], ["M9", 32.400, 158.480], ["M9", 32.400, 160.080], ["M9", 32.400, 161.680], ["M9", 32.400, 163.280], ["M9", 32.400, 164.880], ["M9", 43.200, 64.080], ["M9", 43.200, 65.680], ["M9", 43.200, 67.280], ["M9", 43.200, 68.880], ["M9", 43.200, 70.480], ["M9", 43.200, 72.080], ["M9", 43.200, 73.680], ["M9", 43.200, 75.280], ["M9", 43.200, 76.880], ["M9", 43.200, 78.480], ["M9", 43.200, 150.480], ["M9", 43.200, 152.080], ["M9", 43.200, 153.680], ["M9", 43.200, 155.280], ["M9", 43.200, 156.880], ["M9", 43.200, 158.480], ["M9", 43.200, 160.080], ["M9", 43.200, 161.680], ["M9", 43.200, 163.280], ["M9", 43.200, 164.880], ["M9", 75.600, 20.880], ["M9", 75.600, 22.480], ["M9", 75.600, 24.080], ["M9", 75.600, 25.680], ["M9", 75.600, 27.280], ["M9", 75.600, 28.880], ["M9", 75.600, 30.480], ["M9", 75.600, 32.080], ["M9", 75.600, 33.680], ["M9", 75.600, 35.280], ["M9", 75.600, 107.280], ["M9", 75.600, 108.880], ["M9", 75.600, 110.480], ["M9", 75.600, 112.080], ["M9", 75.600, 113.680], ["M9", 75.600, 115.280], ["M9", 75.600, 116.880], ["M9", 75.600, 118.480], ["M9", 75.600, 120.080], ["M9", 75.600, 121.680], ["M9", 75.600, 193.680], ["M9", 75.600, 195.280], ["M9", 75.600, 196.880], ["M9", 75.600, 198.480], ["M9", 75.600, 200.080], ["M9", 75.600, 201.680], ["M9", 75.600, 203.280], ["M9", 75.600, 204.880], ["M9", 75.600, 206.480], ["M9", 75.600, 208.080], ["M9", 86.400, 20.880], ["M9", 86.400, 22.480], ["M9", 86.400, 24.080], ["M9", 86.400, 25.680], ["M9", 86.400, 27.280], ["M9", 86.400, 28.880], ["M9", 86.400, 30.480], ["M9", 86.400, 32.080], ["M9", 86.400, 33.680], ["M9", 86.400, 35.280], ["M9", 86.400, 107.280], ["M9", 86.400, 108.880], ["M9", 86.400, 110.480], ["M9", 86.400, 112.080], ["M9", 86.400, 113.680], ["M9", 86.400, 115.280], ["M9", 86.400, 116.880], ["M9", 86.400, 118.480], ["M9", 86.400, 120.080], ["M9", 86.400, 121.680], ["M9", 86.400, 193.680], ["M9", 86.400, 195.280], ["M9", 86.400, 196.880], ["M9", 86.400, 198.480], ["M9", 86.400, 200.080], ["M9", 86.400, 201.680], ["M9", 86.400, 203.280], ["M9", 86.400, 204.880], ["M9", 86.400, 206.480], ["M9", 86.400, 208.080], ["M9", 118.800, 64.080], ["M9", 118.800, 65.680], ["M9", 118.800, 67.280], ["M9", 118.800, 68.880], ["M9", 118.800, 70.480], ["M9", 118.800, 72.080], ["M9", 118.800, 73.680], ["M9", 118.800, 75.280], ["M9", 118.800, 76.880], ["M9", 118.800, 78.480], ["M9", 118.800, 150.480], ["M9", 118.800, 152.080], ["M9", 118.800, 153.680], ["M9", 118.800, 155.280], ["M9", 118.800, 156.880], ["M9", 118.800, 158.480], ["M9", 118.800, 160.080], ["M9", 118.800, 161.680], ["M9", 118.800, 163.280], ["M9", 118.800, 164.880], ["M9", 129.600, 64.080], ["M9", 129.600, 65.680], ["M9", 129.600, 67.280], ["M9", 129.600, 68.880], ["M9", 129.600, 70.480], ["M9", 129.600, 72.080], ["M9", 129.600, 73.680], ["M9", 129.600, 75.280], ["M9", 129.600, 76.880], ["M9", 129.600, 78.480], ["M9", 129.600, 150.480], ["M9", 129.600, 152.080], ["M9", 129.600, 153.680], ["M9", 129.600, 155.280], ["M9", 129.600, 156.880], ["M9", 129.600, 158.480], ["M9", 129.600, 160.080], ["M9", 129.600, 161.680], ["M9", 129.600, 163.280], ["M9", 129.600, 164.880], ["M9", 162.000, 20.880], ["M9", 162.000, 22.480], ["M9", 162.000, 24.080], ["M9", 162.000, 25.680], ["M9", 162.000, 27.280], ["M9", 162.000, 28.880], ["M9", 162.000, 30.480], ["M9", 162.000, 32.080], ["M9", 162.000, 33.680], ["M9", 162.000, 35.280], ["M9", 162.000, 107.280], ["M9", 162.000, 108.880], ["M9", 162.000, 110.480], ["M9", 162.000, 112.080], ["M9", 162.000, 113.680], ["M9", 162.000, 115.280], ["M9", 162.000, 116.880], ["M9", 162.000, 118.480], ["M9", 162.000, 120.080], ["M9", 162.000, 121.680], ["M9", 162.000, 193.680], ["M9", 162.000, 195.280], ["M9", 162.000, 196.880], ["M9", 162.000, 198.480], ["M9", 162.000, 200.080], ["M9", 162.000, 201.680], ["M9", 162.000, 203.280], ["M9", 162.000, 204.880], ["M9", 162.000, 206.480], ["M9", 162.000, 208.080], ["M9", 172.800, 20.880], ["M9", 172.800, 22.480], ["M9", 172.800, 24.080], ["M9", 172.800, 25.680], ["M9", 172.800, 27.280], ["M9", 172.800, 28.880], ["M9", 172.800, 30.480], ["M9", 172.800, 32.080], ["M9", 172.800, 33.680], ["M9", 172.800, 35.280], ["M9", 172.800, 107.280], ["M9", 172.800, 108.880], ["M9", 172.800, 110.480], ["M9", 172.800, 112.080], ["M9", 172.800, 113.680], ["M9", 172.800, 115.280], ["M9", 172.800, 116.880], ["M9", 172.800, 118.480], ["M9", 172.800, 120.080], ["M9", 172.800, 121.680], ["M9", 172.800, 193.680], ["M9", 172.800, 195.280], ["M9", 172.800, 196.880], ["M9", 172.800, 198.480], ["M9", 172.800, 200.080], ["M9", 172.800, 201.680], ["M9", 172.800, 203.280], ["M9", 172.800, 204.880], ["M9", 172.800, 206.480], ["M9", 172.800, 208.080], ["M9", 203.552, 64.080], ["M9", 203.552, 65.680], ["M9", 203.552, 67.280], ["M9", 203.552, 68.880], ["M9", 203.552, 70.480], ["M9", 203.552, 72.080], ["M9", 203.552, 73.680], ["M9", 203.552, 75.280], ["M9", 203.552, 76.880], ["M9", 203.552, 78.480], ["M9", 203.552, 150.480], ["M9", 203.552, 152.080], ["M9", 203.552, 153.680], ["M9", 203.552, 155.280], ["M9", 203.552, 156.880], ["M9", 203.552, 158.480], ["M9", 203.552, 160.080], ["M9", 203.552, 161.680], ["M9", 203.552, 163.280], ["M9", 203.552, 164.880], ["M9", 216.000, 64.080], ["M9", 216.000, 65.680], ["M9", 216.000, 67.280], ["M9", 216.000, 68.880], ["M9", 216.000, 70.480], ["M9", 216.000, 72.080], ["M9", 216.000, 73.680], ["M9", 216.000, 75.280], ["M9", 216.000, 76.880], ["M9", 216.000, 78.480], ["M9", 216.000, 150.480], ["M9", 216.000, 152.080], ["M9", 216.000, 153.680], ["M9", 216.000, 155.280], ["M9", 216.000, 156.880], ["M9", 216.000, 158.480], ["M9", 216.000, 160.080], ["M9", 216.000, 161.680], ["M9", 216.000, 163.280], ["M9", 216.000, 164.880], ["M9", 248.400, 20.880], ["M9", 248.400, 22.480], ["M9", 248.400, 24.080], ["M9", 248.400, 25.680], ["M9", 248.400, 27.280], ["M9", 248.400, 28.880], ["M9", 248.400, 30.480], ["M9", 248.400, 32.080], ["M9", 248.400, 33.680], ["M9", 248.400, 35.280], ["M9", 248.400, 107.280], ["M9", 248.400, 108.880], ["M9", 248.400, 110.480], ["M9", 248.400, 112.080], ["M9", 248.400, 113.680], ["M9", 248.400, 115.280], ["M9", 248.400, 116.880], ["M9", 248.400, 118.480], ["M9", 248.400, 120.080], ["M9", 248.400, 121.680], ["M9", 248.400, 193.680], ["M9", 248.400, 195.280], ["M9", 248.400, 196.880], ["M9", 248.400, 198.480], ["M9", 248.400, 200.080], ["M9", 248.400, 201.680], ["M9", 248.400, 203.280], ["M9", 248.400, 204.880], ["M9", 248.400, 206.480], ["M9", 248.400, 208.080], ["M9", 259.200, 20.880], ["M9", 259.200, 22.480], ["M9", 259.200, 24.080], ["M9", 259.200, 25.680], ["M9", 259.200, 27.280], ["M9", 259.200, 28.880], ["M9", 259.200, 30.480], ["M9", 259.200, 32.080], ["M9", 259.200, 33.680], ["M9", 259.200, 35.280], ["M9", 259.200, 107.280], ["M9", 259.200, 108.880], ["M9", 259.200, 110.480], ["M9", 259.200, 112.080], ["M9", 259.200, 113.680], ["M9", 259.200, 115.280], ["M9", 259.200, 116.880], ["M9", 259.200, 118.480], ["M9", 259.200, 120.080], ["M9", 259.200, 121.680], ["M9", 259.200, 193.680], ["M9", 259.200, 195.280], ["M9", 259.200, 196.880], ["M9", 259.200, 198.480], ["M9", 259.200, 200.080], ["M9", 259.200, 201.680], ["M9", 259.200, 203.280], ["M9", 259.200, 204.880], ["M9", 259.200, 206.480], ["M9", 259.200, 208.080], ["M9", 291.600, 64.080], ["M9", 291.600, 65.680], ["M9", 291.600, 67.280], ["M9", 291.600, 68.880], ["M9", 291.600, 70.480], ["M9", 291.600, 72.080], ["M9", 291.600, 73.680], ["M9", 291.600, 75.280], ["M9", 291.600, 76.880], ["M9", 291.600, 78.480], ["M9", 291.600, 150.480], ["M9", 291.600, 152.080], ["M9", 291.600, 153.680], ["M9", 291.600, 155.280], ["M9", 291.600, 156.880], ["M9", 291.600, 158.480], ["M9", 291.600, 160.080], ["M9", 291.600, 161.680], ["M9", 291.600, 163.280], ["M9", 291.600, 164.880], ["M9", 302.400, 64.080], ["M9", 302.400, 65.680], ["M9", 302.400, 67.280], ["M9", 302.400, 68.880], ["M9", 302.400, 70.480], ["M9", 302.400, 72.080], ["M9", 302.400, 73.680], ["M9", 302.400, 75.280], ["M9", 302.400, 76.880], ["M9", 302.400, 78.480], ["M9", 302.400, 150.480], ["M9", 302.400, 152.080], ["M9", 302.400, 153.680], ["M9", 302.400, 155.280], ["M9", 302.400, 156.880], ["M9", 302.400, 158.480], ["M9", 302.400, 160.080], ["M9", 302.400, 161.680], ["M9", 302.400, 163.280], ["M9", 302.400, 164.880], ["M9", 334.800, 20.880], ["M9", 334.800, 22.480], ["M9", 334.800, 24.080], ["M9", 334.800, 25.680], ["M9", 334.800, 27.280], ["M9", 334.800, 28.880], ["M9", 334.800, 30.480], ["M9", 334.800, 32.080], ["M9", 334.800, 33.680], ["M9", 334.800, 35.280], ["M9", 334.800, 107.280], ["M9", 334.800, 108.880], ["M9", 334.800, 110.480], ["M9", 334.800, 112.080], ["M9", 334.800, 113.680], ["M9", 334.800, 115.280], ["M9", 334.800, 116.880], ["M9", 334.800, 118.480], ["M9", 334.800, 120.080], ["M9", 334.800, 121.680], ["M9", 334.800, 193.680], ["M9", 334.800, 195.280], ["M9", 334.800, 196.880], ["M9", 334.800, 198.480], ["M9", 334.800, 200.080], ["M9", 334.800, 201.680], ["M9", 334.800, 203.280], ["M9", 334.800, 204.880], ["M9", 334.800, 206.480], ["M9", 334.800, 208.080], ["M9", 345.600, 20.880], ["M9", 345.600, 22.480], ["M9", 345.600, 24.080], ["M9", 345.600, 25.680], ["M9", 345.600, 27.280], ["M9", 345.600, 28.880], ["M9", 345.600, 30.480], ["M9", 345.600, 32.080], ["M9", 345.600, 33.680], ["M9", 345.600, 35.280], ["M9", 345.600, 107.280], ["M9", 345.600, 108.880], ["M9", 345.600, 110.480], ["M9", 345.600, 112.080], ["M9", 345.600, 113.680], ["M9", 345.600, 115.280], ["M9", 345.600, 116.880], ["M9", 345.600, 118.480], ["M9", 345.600, 120.080], ["M9", 345.600, 121.680], ["M9", 345.600, 193.680], ["M9", 345.600, 195.280], ["M9", 345.600, 196.880], ["M9", 345.600, 198.480], ["M9", 345.600, 200.080], ["M9", 345.600, 201.680], ["M9", 345.600, 203.280], ["M9", 345.600, 204.880], ["M9", 345.600, 206.480], ["M9", 345.600, 208.080], ["M9", 378.000, 64.080], ["M9", 378.000, 65.680], ["M9", 378.000, 67.280], ["M9", 378.000, 68.880], ["M9", 378.000, 70.480], ["M9", 378.000, 72.080], ["M9", 378.000, 73.680], ["M9", 378.000, 75.280], ["M9", 378.000, 76.880], ["M9", 378.000, 78.480], ["M9", 378.000, 150.480], ["M9", 378.000, 152.080], ["M9", 378.000, 153.680], ["M9", 378.000, 155.280], ["M9", 378.000, 156.880], ["M9", 378.000, 158.480], ["M9", 378.000, 160.080], ["M9", 378.000, 161.680], ["M9", 378.000, 163.280], ["M9", 378.000, 164.880], ["M9", 421.200, 20.880], ["M9", 421.200, 22.480], ["M9", 421.200, 24.080], ["M9", 421.200, 25.680], ["M9", 421.200, 27.280], ["M9", 421.200, 28.880], ["M9", 421.200, 30.480], ["M9", 421.200, 32.080], ["M9", 421.200, 33.680], ["M9", 421.200, 35.280], ["M9", 421.200, 107.280], ["M9", 421.200, 108.880], ["M9", 421.200, 110.480], ["M9", 421.200, 112.080], ["M9", 421.200, 113.680], ["M9", 421.200, 115.280], ["M9", 421.200, 116.880], ["M9", 421.200, 118.480], ["M9", 421.200, 120.080], ["M9", 421.200, 121.680], ["M9", 421.200, 193.680], ["M9", 421.200, 195.280], ["M9", 421.200, 196.880], ["M9", 421.200, 198.480], ["M9", 421.200, 200.080], ["M9", 421.200, 201.680], ["M9", 421.200, 203.280], ["M9", 421.200, 204.880], ["M9", 421.200, 206.480], ["M9", 421.200, 208.080], ["M9", 432.000, 20.880], ["M9", 432.000, 22.480], ["M9", 432.000, 24.080], ["M9", 432.000, 25.680], ["M9", 432.000, 27.280], ["M9", 432.000, 28.880], ["M9", 432.000, 30.480], ["M9", 432.000, 32.080], ["M9", 432.000, 33.680], ["M9", 432.000, 35.280], ["M9", 432.000, 107.280], ["M9", 432.000, 108.880], ["M9", 432.000, 110.480], ["M9", 432.000, 112.080], ["M9", 432.000, 113.680], ["M9", 432.000, 115.280], ["M9", 432.000, 116.880], ["M9", 432.000, 118.480], ["M9", 432.000, 120.080], ["M9", 432.000, 121.680], ["M9", 432.000, 193.680], ["M9", 432.000, 195.280], ["M9", 432.000, 196.880], ["M9", 432.000, 198.480], ["M9", 432.000, 200.080], ["M9", 432.000, 201.680], ["M9", 432.000, 203.280], ["M9", 432.000, 204.880], ["M9", 432.000, 206.480], ["M9", 432.000, 208.080]]
sources.VSS = [["M9", 27.000, 20.880], ["M9", 27.000, 22.480], ["M9", 27.000, 24.080], ["M9", 27.000, 25.680], ["M9", 27.000, 27.280], ["M9", 27.000, 28.880], ["M9", 27.000, 30.480], ["M9", 27.000, 32.080], ["M9", 27.000, 33.680], ["M9", 27.000, 35.280], ["M9", 27.000, 107.280], ["M9", 27.000, 108.880], ["M9", 27.000, 110.480], ["M9", 27.000, 112.080], ["M9", 27.000, 113.680], ["M9", 27.000, 115.280], ["M9", 27.000, 116.880], ["M9", 27.000, 118.480], ["M9", 27.000, 120.080], ["M9", 27.000, 121.680], ["M9", 27.000, 193.680], ["M9", 27.000, 195.280], ["M9", 27.000, 196.880], ["M9", 27.000, 198.480], ["M9", 27.000, 200.080], ["M9", 27.000, 201.680], ["M9", 27.000, 203.280], ["M9", 27.000, 204.880], ["M9", 27.000, 206.480], ["M9", 27.000, 208.080], ["M9", 37.800, 20.880], ["M9", 37.800, 22.480], ["M9", 37.800, 24.080], ["M9", 37.800, 25.680], ["M9", 37.800, 27.280], ["M9", 37.800, 28.880], ["M9", 37.800, 30.480], ["M9", 37.800, 32.080], ["M9", 37.800, 33.680], ["M9", 37.800, 35.280], ["M9", 37.800, 107.280], ["M9", 37.800, 108.880], ["M9", 37.800, 110.480], ["M9", 37.800, 112.080], ["M9", 37.800, 113.680], ["M9", 37.800, 115.280], ["M9", 37.800, 116.880], ["M9", 37.800, 118.480], ["M9", 37.800, 120.080], ["M9", 37.800, 121.680], ["M9", 37.800, 193.680], ["M9", 37.800, 195.280], ["M9", 37.800, 196.880], ["M9", 37.800, 198.480], ["M9", 37.800, 200.080], ["M9", 37.800, 201.680], ["M9", 37.800, 203.280], ["M9", 37.800, 204.880], ["M9", 37.800, 206.480], ["M9", 37.800, 208.080], ["M9", 70.200, 64.080], ["M9", 70.200, 65.680], ["M9", 70.200, 67.280], ["M9", 70.200, 68.880], ["M9", 70.200, 70.480], ["M9", 70.200, 72.080], ["M9", 70.200, 73.680], ["M9", 70.200, 75.280], ["M9", 70.200, 76.880], ["M9", 70.200, 78.480], ["M9", 70.200, 150.480], ["M9", 70.200, 152.080], ["M9", 70.200, 153.680], ["M9", 70.200, 155.280], ["M9", 70.200, 156.880], ["M9", 70.200, 158.480], ["M9", 70.200, 160.080], ["M9", 70.200, 161.680], ["M9", 70.200, 163.280], ["M9", 70.200, 164.880], ["M9", 81.000, 64.080], ["M9", 81.000, 65.680], ["M9", 81.000, 67.280], ["M9", 81.000, 68.880], ["M9", 81.000, 70.480], ["M9", 81.000, 72.080], ["M9", 81.000, 73.680], ["M9", 81.000, 75.280], ["M9", 81.000, 76.880], ["M9", 81.000, 78.480], ["M9", 81.000, 150.480], ["M9", 81.000, 152.080], ["M9", 81.000, 153.680], ["M9", 81.000, 155.280], ["M9", 81.000, 156.880], ["M9", 81.000, 158.480], ["M9", 81.000, 160.080], ["M9", 81.000, 161.680], ["M9", 81.000, 163.280], ["M9", 81.000, 164.880], ["M9", 113.400, 20.880], ["M9", 113.400, 22.480], ["M9", 113.400, 24.080], ["M9", 113.400, 25.680], ["M9", 113.400, 27.280], ["M9", 113.400, 28.880], ["M9", 113.400, 30.480], ["M9", 113.400, 32.080], ["M9", 113.400, 33.680], ["M9", 113.400, 35.280], ["M9", 113.400, 107.280], ["M9", 113.400, 108.880], ["M9", 113.400, 110.480], ["M9", 113.400, 112.080], ["M9", 113.400, 113.680], ["M9", 113.400, 115.280], ["M9", 113.400, 116.880], ["M9", 113.400, 118.480], ["M9", 113.400, 120.080], ["M9", 113.400, 121.680], ["M9", 113.400, 193.680], ["M9", 113.400, 195.280], ["M9", 113.400, 196.880], ["M9", 113.400, 198.480], ["M9", 113.400, 200.080], ["M9", 113.400, 201.680], ["M9", 113.400, 203.280], ["M9", 113.400, 204.880], ["M9", 113.400, 206.480], ["M9", 113.400, 208.080], ["M9", 124.200, 20.880], ["M9", 124.200, 22.480], ["M9", 124.200, 24.080], ["M9", 124.200, 25.680], ["M9", 124.200, 27.280], ["M9", 124.200, 28.880], ["M9", 124.200, 30.480], ["M9", 124.200, 32.080], ["M9", 124.200, 33.680], ["M9", 124.200, 35.280], ["M9", 124.200, 107.280], ["M9", 124.200, 108.880], ["M9", 124.200, 110.480], ["M9", 124.200, 112.080], ["M9", 124.200, 113.680], ["M9", 124.200, 115.280], ["M9", 124.200, 116.880], ["M9", 124.200, 118.480], ["M9", 124.200, 120.080], ["M9", 124.200, 121.680], ["M9", 124.200, 193.680], ["M9", 124.200, 195.280], ["M9", 124.200, 196.880], ["M9", 124.200, 198.480], ["M9", 124.200, 200.080], ["M9", 124.200, 201.680], ["M9", 124.200, 203.280], ["M9", 124.200, 204.880], ["M9", 124.200, 206.480], ["M9", 124.200, 208.080], ["M9", 156.600, 64.080], ["M9", 156.600, 65.680], ["M9", 156.600, 67.280], ["M9", 156.600, 68.880], ["M9", 156.600, 70.480], ["M9", 156.600, 72.080], ["M9", 156.600, 73.680], ["M9", 156.600, 75.280], ["M9", 156.600, 76.880], ["M9", 156.600, 78.480], ["M9", 156.600, 150.480], ["M9", 156.600, 152.080], ["M9", 156.600, 153.680], ["M9", 156.600, 155.280], ["M9", 156.600, 156.880], ["M9", 156.600, 158.480], ["M9", 156.600, 160.080], ["M9", 156.600, 161.680], ["M9", 156.600, 163.280], ["M9", 156.600, 164.880], ["M9", 167.400, 64.080], ["M9", 167.400, 65.680], ["M9", 167.400, 67.280], ["M9", 167.400, 68.880], ["M9", 167.400, 70.480], ["M9", 167.400, 72.080], ["M9", 167.400, 73.680], ["M9", 167.400, 75.280], ["M9", 167.400, 76.880], ["M9", 167.400, 78.480], ["M9", 167.400, 150.480], ["M9", 167.400, 152.080], ["M9", 167.400, 153.680], ["M9", 167.400, 155.280], ["M9", 167.400, 156.880], ["M9", 167.400, 158.480], ["M9", 167.400, 160.080], ["M9", 167.400, 161.680], ["M9", 167.400, 163.280], ["M9", 167.400, 164.880], ["M9", 210.600, 20.880], ["M9", 210.600, 22.480], ["M9", 210.600, 24.080], ["M9", 210.600, 25.680], ["M9", 210.600, 27.280], ["M9", 210.600, 28.880], ["M9", 210.600, 30.480], ["M9", 210.600, 32.080], ["M9", 210.600, 33.680], ["M9", 210.600, 35.280], ["M9", 210.600, 107.280], ["M9", 210.600, 108.880], ["M9", 210.600, 110.480], ["M9", 210.600, 112.080], ["M9", 210.600, 113.680], ["M9", 210.600, 115.280], ["M9", 210.600, 116.880], ["M9", 210.600, 118.480], ["M9", 210.600, 120.080], ["M9", 210.600, 121.680], ["M9", 210.600, 193.680], ["M9", 210.600, 195.280], ["M9", 210.600, 196.880], ["M9", 210.600, 198.480], ["M9", 210.600, 200.080], ["M9", 210.600, 201.680], ["M9", 210.600, 203.280], ["M9", 210.600, 204.880], ["M9", 210.600, 206.480], ["M9", 210.600, 208.080], ["M9", 243.000, 64.080], ["M9", 243.000, 65.680], ["M9", 243.000, 67.280], ["M9", 243.000, 68.880], ["M9", 243.000, 70.480], ["M9", 243.000, 72.080], ["M9", 243.000, 73.680], ["M9", 243.000, 75.280], ["M9", 243.000, 76.880], ["M9", 243.000, 78.480], ["M9", 243.000, 150.480], ["M9", 243.000, 152.080], ["M9", 243.000, 153.680], ["M9", 243.000, 155.280], ["M9", 243.000, 156.880], ["M9", 243.000, 158.480], ["M9", 243.000, 160.080], ["M9", 243.000, 161.680], ["M9", 243.000, 163.280], ["M9", 243.000, 164.880], ["M9", 253.800, 64.080], ["M9", 253.800, 65.680], ["M9", 253.800, 67.280], ["M9", 253.800, 68.880], ["M9", 253.800, 70.480], ["M9", 253.800, 72.080], ["M9", 253.800, 73.680], ["M9", 253.800, 75.280], ["M9", 253.800, 76.880], ["M9", 253.800, 78.480], ["M9", 253.800, 150.480], ["M9", 253.800, 152.080], ["M9", 253.800, 153.680], ["M9", 253.800, 155.280], ["M9", 253.800, 156.880], ["M9", 253.800, 158.480], ["M9", 253.800, 160.080], ["M9", 253.800, 161.680], ["M9", 253.800, 163.280], ["M9", 253.800, 164.880], ["M9", 286.200, 20.880], ["M9", 286.200, 22.480], ["M9", 286.200, 24.080], ["M9", 286.200, 25.680], ["M9", 286.200, 27.280], ["M9", 286.200, 28.880], ["M9", 286.200, 30.480], ["M9", 286.200, 32.080], ["M9", 286.200, 33.680], ["M9", 286.200, 35.280], ["M9", 286.200, 107.280], ["M9", 286.200, 108.880], ["M9", 286.200, 110.480], ["M9", 286.200, 112.080], ["M9", 286.200, 113.680], ["M9", 286.200, 115.280], ["M9", 286.200, 116.880], ["M9", 286.200, 118.480], ["M9", 286.200, 120.080], ["M9", 286.200, 121.680], ["M9", 286.200, 193.680], ["M9", 286.200, 195.280], ["M9", 286.200, 196.880], ["M9", 286.200, 198.480], ["M9", 286.200, 200.080], ["M9", 286.200, 201.680], ["M9", 286.200, 203.280], ["M9", 286.200, 204.880], ["M9", 286.200, 206.480], ["M9", 286.200, 208.080], ["M9", 297.000, 20.880], ["M9", 297.000, 22.480], ["M9", 297.000, 24.080], ["M9", 297.000, 25.680], ["M9", 297.000, 27.280], ["M9", 297.000, 28.880], ["M9", 297.000, 30.480], ["M9", 297.000, 32.080], ["M9", 297.000, 33.680], ["M9", 297.000, 35.280], ["M9", 297.000, 107.280], ["M9", 297.000, 108.880], ["M9", 297.000, 110.480], ["M9", 297.000, 112.080], ["M9", 297.000, 113.680], ["M9", 297.000, 115.280], ["M9", 297.000, 116.880], ["M9", 297.000, 118.480], ["M9", 297.000, 120.080], ["M9", 297.000, 121.680], ["M9", 297.000, 193.680], ["M9", 297.000, 195.280], ["M9", 297.000, 196.880], ["M9", 297.000, 198.480], ["M9", 297.000, 200.080], ["M9", 297.000, 201.680], ["M9", 297.000, 203.280], ["M9", 297.000, 204.880], ["M9", 297.000, 206.480], ["M9", 297.000, 208.080], ["M9", 329.400, 64.080], ["M9", 329.400, 65.680], ["M9", 329.400, 67.280], ["M9", 329.400, 68.880], ["M9", 329.400, 70.480], ["M9", 329.400, 72.080], ["M9", 329.400, 73.680], ["M9", 329.400, 75.280], ["M9", 329.400, 76.880], ["M9", 329.400, 78.480], ["M9", 329.400, 150.480], ["M9", 329.400, 152.080], ["M9", 329.400, 153.680], ["M9", 329.400, 155.280], ["M9", 329.400, 156.880], ["M9", 329.400, 158.480], ["M9", 329.400, 160.080], ["M9", 329.400, 161.680], ["M9", 329.400, 163.280], ["M9", 329.400, 164.880], ["M9", 340.200, 64.080], ["M9", 340.200, 65.680], ["M9", 340.200, 67.280], ["M9", 340.200, 68.880], ["M9", 340.200, 70.480], ["M9", 340.200, 72.080], ["M9", 340.200, 73.680], ["M9", 340.200, 75.280], ["M9", 340.200, 76.880], ["M9", 340.200, 78.480], ["M9", 340.200, 150.480], ["M9", 340.200, 152.080], ["M9", 340.200, 153.680], ["M9", 340.200, 155.280], ["M9", 340.200, 156.880], ["M9", 340.200, 158.480], ["M9", 340.200, 160.080], ["M9", 340.200, 161.680], ["M9", 340.200, 163.280], ["M9", 340.200, 164.880], ["M9", 372.600, 20.880], ["M9", 372.600, 22.480], ["M9", 372.600, 24.080], ["M9", 372.600, 25.680], ["M9", 372.600, 27.280], ["M9", 372.600, 28.880], ["M9", 372.600, 30.480], ["M9", 372.600, 32.080], ["M9", 372.600, 33.680], ["M9", 372.600, 35.280], ["M9", 372.600, 107.280], ["M9", 372.600, 108.880], ["M9", 372.600, 110.480], ["M9", 372.600, 112.080], ["M9", 372.600, 113.680], ["M9", 372.600, 115.280], ["M9", 372.600, 116.880], ["M9", 372.600, 118.480], ["M9", 372.600, 120.080], ["M9", 372.600, 121.680], ["M9", 372.600, 193.680], ["M9", 372.600, 195.280], ["M9", 372.600, 196.880], ["M9", 372.600, 198.480], ["M9", 372.600, 200.080], ["M9", 372.600, 201.680], ["M9", 372.600, 203.280], ["M9", 372.600, 204.880], ["M9", 372.600, 206.480], ["M9", 372.600, 208.080], ["M9", 383.400, 20.880], ["M9", 383.400, 22.480], ["M9", 383.400, 24.080], ["M9", 383.400, 25.680], ["M9", 383.400, 27.280], ["M9", 383.400, 28.880], ["M9", 383.400, 30.480], ["M9", 383.400, 32.080], ["M9", 383.400, 33.680], ["M9", 383.400, 35.280], ["M9", 383.400, 107.280], ["M9", 383.400, 108.880], ["M9", 383.400, 110.480], ["M9", 383.400, 112.080], ["M9", 383.400, 113.680], ["M9", 383.400, 115.280], ["M9", 383.400, 116.880], ["M9", 383.400, 118.480], ["M9", 383.400, 120.080], ["M9", 383.400, 121.680], ["M9", 383.400, 193.680], ["M9", 383.400, 195.280], ["M9", 383.400, 196.880], ["M9", 383.400, 198.480], ["M9", 383.400, 200.080], ["M9", 383.400, 201.680], ["M9", 383.400, 203.280], ["M9", 383.400, 204.880], ["M9", 383.400, 206.480], ["M9", 383.400, 208.080], ["M9", 388.288, 20.880], ["M9", 388.288, 22.480], ["M9", 388.288, 24.080], ["M9", 388.288, 25.680], ["M9", 388.288, 27.280], ["M9", 388.288, 28.880], ["M9", 388.288, 30.480], ["M9", 388.288, 32.080], ["M9", 388.288, 33.680], ["M9", 388.288, 35.280], ["M9", 388.288, 107.280], ["M9", 388.288, 108.880], ["M9", 388.288, 110.480], ["M9", 388.288, 112.080], ["M9", 388.288, 113.680], ["M9", 388.288, 115.280], ["M9", 388.288, 116.880], ["M9", 388.288, 118.480], ["M9", 388.288, 120.080], ["M9", 388.288, 121.680], ["M9", 388.288, 193.680], ["M9", 388.288, 195.280], ["M9", 388.288, 196.880], ["M9", 388.288, 198.480], ["M9", 388.288, 200.080], ["M9", 388.288, 201.680], ["M9", 388.288, 203.280], ["M9", 388.288, 204.880], ["M9", 388.288, 206.480], ["M9", 388.288, 208.080], ["M9", 415.800, 64.080], ["M9", 415.800, 65.680], ["M9", 415.800, 67.280], ["M9", 415.800, 68.880], ["M9", 415.800, 70.480], ["M9", 415.800, 72.080], ["M9", 415.800, 73.680], ["M9", 415.800, 75.280], ["M9", 415.800, 76.880], ["M9", 415.800, 78.480], ["M9", 415.800, 150.480], ["M9", 415.800, 152.080], ["M9", 415.800, 153.680], ["M9", 415.800, 155.280], ["M9", 415.800, 156.880], ["M9", 415.800, 158.480], ["M9", 415.800, 160.080], ["M9", 415.800, 161.680], ["M9", 415.800, 163.280], ["M9", 415.800, 164.880], ["M9", 426.600, 64.080], ["M9", 426.600, 65.680], ["M9", 426.600, 67.280], ["M9", 426.600, 68.880], ["M9", 426.600, 70.480], ["M9", 426.600, 72.080], ["M9", 426.600, 73.680], ["M9", 426.600, 75.280], ["M9", 426.600, 76.880], ["M9", 426.600, 78.480], ["M9", 426.600, 150.480], ["M9", 426.600, 152.080], ["M9", 426.600, 153.680], ["M9", 426.600, 155.280], ["M9", 426.600, 156.880], ["M9", 426.600, 158.480], ["M9", 426.600, 160.080], ["M9", 426.600, 161.680], ["M9", 426.600, 163.280], ["M9", 426.600, 164.880]]
