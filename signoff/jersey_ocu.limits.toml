# Jersey-OCU top level: targets from the requirements
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_cycles_per_completion"
max = 4.0

[[goal]]
figure = "bench_decision_latency_cycles"
max = 14

# the rate also holds when every piece falls in one bank, with overlapping pairs and without, and when a read is
# followed by a write of the same blocks
[[goal]]
figure = "bench_one_bank_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_one_bank_cycles_per_completion"
max = 4.0

[[goal]]
figure = "bench_one_bank_plain_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_one_bank_plain_cycles_per_completion"
max = 4.0

[[goal]]
figure = "bench_read_write_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_read_write_cycles_per_completion"
max = 4.0

# die at RTL freeze 2, exactly 2:1 around the partitions with channels under 12 um
# (457.92 x 228.96 um)
[[goal]]
figure = "die_area_um2"
max = 104850
