include = "signoff/ocu_hazard.limits.toml"
design = "designs/ocu_hazard.json"

# the directed cases of the cases testbench that reach what the workload bench does not
[[extra_bench]]
top = "jersey_ocu_cases_tb"
files = ["rtl/ocu_bank_compare.sv", "rtl/ocu_bank_merge.sv", "rtl/ocu_bank_pipeline.sv",
         "rtl/ocu_bank_set_memory.sv", "rtl/ocu_bank_type_decode.sv", "rtl/ocu_bank_valid_array.sv",
         "rtl/ocu_command_input.sv", "rtl/ocu_completion_input.sv", "rtl/ocu_decision_output.sv",
         "rtl/ocu_index_bank.sv", "rtl/ocu_queue.sv", "rtl/ocu_register_port.sv", "rtl/ocu_registers.sv",
         "rtl/ocu_result_merge.sv", "rtl/ocu_scheduler.sv", "rtl/ocu_spine.sv", "rtl/ocu_splitter.sv",
         "rtl/ocu_sram_256x128.sv", "rtl/ocu_sync.sv", "rtl/jersey_ocu.sv", "tb/jersey_ocu_tb_pkg.sv",
         "bench/jersey_ocu_cases_tb.sv"]
inc = ["tb", "bench"]
plusargs = ["+case=decision_stall_completions", "+case=decision_stall_releases", "+case=folded_replay",
            "+case=held_pairs_rate +seed=4", "+case=held_reads_rate +seed=5", "+case=latency +seed=1",
            "+case=same_set", "+case=two_granule_removes_clear", "+case=every_set", "+case=reset_clears_index",
            "+case=decision_stall_commands", "+case=decision_queue_drain"]

[[mode]]
name = "func"
sdc = ["constraints/ocu_hazard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_hazard.shift.sdc"]

# partition ports are registered inside, so the top wire keeps the cycle less 250 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.75]
output_ns = [0.0, 9.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the bench runs the whole design, so the other partition's memories need their models here too
[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the partition's reset asserts asynchronously and reaches only its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays out of the chains and holds its function while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after synthesis"

[[allow]]
what = "constant_output"
names = ["hdec_data[62]", "hdec_data[63]", "hdec_data[64]", "hdec_data[65]", "hdec_data[66]", "hdec_data[67]", "hdec_data[68]", "hdec_data[69]", "hdec_data[70]", "hdec_data[71]", "hdec_data[72]", "hdec_data[73]", "hdec_data[74]", "hdec_data[75]", "hdec_data[76]", "hdec_data[77]", "hdec_data[78]", "hdec_data[79]", "hdec_data[80]", "hdec_data[81]", "hdec_data[82]", "hdec_data[83]", "hdec_data[84]", "hdec_data[85]", "hdec_data[86]", "hdec_data[87]", "hdec_data[88]", "hdec_data[89]", "hdec_data[90]", "hdec_data[91]", "hdec_data[92]", "hdec_data[93]", "hdec_data[94]", "hdec_data[95]"]
reason = "bits 95:62 of the decision word are zero by the interface, and the port keeps the top's width"

[files]
synth = "build/ocu_hazard/synth.v"
def = "build/ocu_hazard/final.def"
gds = "build/ocu_hazard/final.gds"
