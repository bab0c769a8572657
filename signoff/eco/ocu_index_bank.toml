include = "signoff/ocu_index_bank.limits.toml"
name = "ocu_index_bank-$revision"
design = "eco/designs/ocu_index_bank.json"

[vars]
revision = "zero_fill"

# the directed cases of the cases testbench on this revision, as at the base revision
[[extra_bench]]
top = "jersey_ocu_cases_tb"
files = ["build/eco/rtl/ocu_command_input.sv", "build/eco/rtl/ocu_completion_check.sv",
         "build/eco/rtl/ocu_completion_input.sv", "build/eco/rtl/ocu_decide.sv",
         "build/eco/rtl/ocu_decision_output.sv", "build/eco/rtl/ocu_free_map.sv", "build/eco/rtl/ocu_hazard.sv",
         "build/eco/rtl/ocu_queue.sv", "build/eco/rtl/ocu_record_pipeline.sv", "build/eco/rtl/ocu_register_port.sv",
         "build/eco/rtl/ocu_registers.sv", "build/eco/rtl/ocu_result_merge.sv", "build/eco/rtl/ocu_result_queue.sv",
         "build/eco/rtl/ocu_retire.sv", "build/eco/rtl/ocu_scheduler.sv", "build/eco/rtl/ocu_slot_table.sv",
         "build/eco/rtl/ocu_spine.sv", "build/eco/rtl/ocu_splitter.sv", "build/eco/rtl/ocu_sram_256x32.sv",
         "build/eco/rtl/ocu_sram_256x64.sv", "build/eco/rtl/ocu_sync.sv", "build/eco/rtl/ocu_waiter_links.sv",
         "build/eco/rtl/ocu_wake.sv", "build/eco/rtl/jersey_ocu.sv", "tb/jersey_ocu_tb_pkg.sv",
         "bench/jersey_ocu_cases_tb.sv"]
inc = ["tb", "bench"]
plusargs = ["+case=reset_clears_index +revision=zero_fill", "+case=reset_every_bank +seed=3 +revision=zero_fill",
            "+case=every_set +revision=zero_fill", "+case=folded_replay +revision=zero_fill",
            "+case=two_granule_removes_clear +revision=zero_fill", "+case=same_set +revision=zero_fill",
            "+case=remove_distance +revision=zero_fill", "+case=age_order +revision=zero_fill",
            "+case=latency +seed=1 +revision=zero_fill", "+case=one_bank +seed=2 +revision=zero_fill",
            "+case=held_pairs_rate +seed=4 +revision=zero_fill", "+case=decision_stall_releases +revision=zero_fill"]

# the bank's own unit testbench, which checks every output at the bank's ports against a reference copy of its
# sets, including those that the top reads only in its assertions
[[extra_bench]]
top = "ocu_index_bank_tb"
files = ["bench/ocu_index_bank_tb.sv"]
plusargs = ["+seed=1 +zero_fill", "+seed=2 +zero_fill", "+seed=3 +zero_fill"]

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

# the revision is a patch on the routed base bank: ports, pins, outline and clock tree stay, and so do the
# places of macros and registers
[frozen]
start = "build/ocu_index_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_*", "rebuffer*", "remap*"]
reason = "the placement and repair of the patch move and resize gates of the synthesis and buffers of the earlier repairs, within the goal on moved cells"

[files]
synth = "build/eco/ocu_index_bank/synth.v"
def = "build/eco/ocu_index_bank/final.def"
gds = "build/eco/ocu_index_bank/final.gds"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
