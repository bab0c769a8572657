{
  "top": "ocu_index_bank",
  "files": [
    "build/eco/rtl/ocu_pkg.sv",
    "build/eco/rtl/ocu_bank_compare.sv",
    "build/eco/rtl/ocu_bank_merge.sv",
    "build/eco/rtl/ocu_bank_pipeline.sv",
    "build/eco/rtl/ocu_bank_set_memory.sv",
    "build/eco/rtl/ocu_bank_type_decode.sv",
    "build/eco/rtl/ocu_bank_valid_array.sv",
    "build/eco/rtl/ocu_clock_gate.sv",
    "build/eco/rtl/ocu_sram_256x128.sv",
    "build/eco/rtl/ocu_reset_sync.sv",
    "build/eco/rtl/ocu_index_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jersey_ocu_tb",
    "files": [
      "build/eco/rtl/ocu_command_input.sv",
      "build/eco/rtl/ocu_completion_check.sv",
      "build/eco/rtl/ocu_completion_input.sv",
      "build/eco/rtl/ocu_decide.sv",
      "build/eco/rtl/ocu_decision_output.sv",
      "build/eco/rtl/ocu_free_map.sv",
      "build/eco/rtl/ocu_hazard.sv",
      "build/eco/rtl/ocu_queue.sv",
      "build/eco/rtl/ocu_record_pipeline.sv",
      "build/eco/rtl/ocu_register_port.sv",
      "build/eco/rtl/ocu_registers.sv",
      "build/eco/rtl/ocu_result_merge.sv",
      "build/eco/rtl/ocu_result_queue.sv",
      "build/eco/rtl/ocu_retire.sv",
      "build/eco/rtl/ocu_scheduler.sv",
      "build/eco/rtl/ocu_slot_table.sv",
      "build/eco/rtl/ocu_spine.sv",
      "build/eco/rtl/ocu_splitter.sv",
      "build/eco/rtl/ocu_sram_256x32.sv",
      "build/eco/rtl/ocu_sram_256x64.sv",
      "build/eco/rtl/ocu_sync.sv",
      "build/eco/rtl/ocu_waiter_links.sv",
      "build/eco/rtl/ocu_wake.sv",
      "build/eco/rtl/jersey_ocu.sv",
      "tb/jersey_ocu_tb_pkg.sv",
      "tb/jersey_ocu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +revision=zero_fill",
      "+test=one_bank+one_bank_plain +seed=2 +revision=zero_fill",
      "+test=read_write +seed=3 +revision=zero_fill",
      "+test=latency+latency_after_removes +revision=zero_fill",
      "+test=forward+zero_fill+zero_fill_two_trims +seed=4 +revision=zero_fill",
      "+test=holds+long_lived_entry +seed=5 +revision=zero_fill",
      "+test=full_set+full_set_drain+flagged_blocker +seed=6 +revision=zero_fill",
      "+test=errors +seed=7 +revision=zero_fill",
      "+test=core_reset +seed=8 +revision=zero_fill",
      "+test=reg_reset +seed=9 +revision=zero_fill",
      "+test=registers +revision=zero_fill",
      "+test=stress +seed=10 +revision=zero_fill"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ocu_index_bank/config.tcl",
    "sdc": [
      "constraints/ocu_index_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
