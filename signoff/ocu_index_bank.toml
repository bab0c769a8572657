include = "signoff/ocu_index_bank.limits.toml"
design = "designs/ocu_index_bank.json"

# the directed cases of the cases testbench that reach what the workload bench does not
[[extra_bench]]
top = "jersey_ocu_cases_tb"
files = ["rtl/ocu_command_input.sv", "rtl/ocu_completion_check.sv", "rtl/ocu_completion_input.sv",
         "rtl/ocu_decide.sv", "rtl/ocu_decision_output.sv", "rtl/ocu_free_map.sv", "rtl/ocu_hazard.sv",
         "rtl/ocu_queue.sv", "rtl/ocu_record_pipeline.sv", "rtl/ocu_register_port.sv", "rtl/ocu_registers.sv",
         "rtl/ocu_result_merge.sv", "rtl/ocu_result_queue.sv", "rtl/ocu_retire.sv", "rtl/ocu_scheduler.sv",
         "rtl/ocu_slot_table.sv", "rtl/ocu_spine.sv", "rtl/ocu_splitter.sv", "rtl/ocu_sram_256x32.sv",
         "rtl/ocu_sram_256x64.sv", "rtl/ocu_sync.sv", "rtl/ocu_waiter_links.sv", "rtl/ocu_wake.sv",
         "rtl/jersey_ocu.sv", "tb/jersey_ocu_tb_pkg.sv", "bench/jersey_ocu_cases_tb.sv"]
inc = ["tb", "bench"]
plusargs = ["+case=reset_clears_index", "+case=reset_every_bank +seed=3", "+case=every_set", "+case=folded_replay",
            "+case=two_granule_removes_clear", "+case=same_set", "+case=remove_distance", "+case=age_order",
            "+case=latency +seed=1", "+case=one_bank +seed=2", "+case=held_pairs_rate +seed=4",
            "+case=decision_stall_releases"]

# the bank's own unit testbench, which checks every output at the bank's ports against a reference copy of its
# sets, including those that the top reads only in its assertions
[[extra_bench]]
top = "ocu_index_bank_tb"
files = ["bench/ocu_index_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[mode]]
name = "func"
sdc = ["constraints/ocu_index_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_index_bank.shift.sdc"]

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
name = "fakeram_256x128"

# the bench runs the whole design, so the other partition's memories need their models here too
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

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

[files]
synth = "build/ocu_index_bank/synth.v"
def = "build/ocu_index_bank/final.def"
gds = "build/ocu_index_bank/final.gds"
