{
  "top": "ocu_index_bank",
  "files": [
    "rtl/ocu_pkg.sv",
    "rtl/ocu_bank_compare.sv",
    "rtl/ocu_bank_merge.sv",
    "rtl/ocu_bank_pipeline.sv",
    "rtl/ocu_bank_set_memory.sv",
    "rtl/ocu_bank_type_decode.sv",
    "rtl/ocu_bank_valid_array.sv",
    "rtl/ocu_clock_gate.sv",
    "rtl/ocu_sram_256x128.sv",
    "rtl/ocu_reset_sync.sv",
    "rtl/ocu_index_bank.sv"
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
      "rtl/ocu_command_input.sv",
      "rtl/ocu_completion_check.sv",
      "rtl/ocu_completion_input.sv",
      "rtl/ocu_decide.sv",
      "rtl/ocu_decision_output.sv",
      "rtl/ocu_free_map.sv",
      "rtl/ocu_hazard.sv",
      "rtl/ocu_queue.sv",
      "rtl/ocu_record_pipeline.sv",
      "rtl/ocu_register_port.sv",
      "rtl/ocu_registers.sv",
      "rtl/ocu_result_merge.sv",
      "rtl/ocu_result_queue.sv",
      "rtl/ocu_retire.sv",
      "rtl/ocu_scheduler.sv",
      "rtl/ocu_slot_table.sv",
      "rtl/ocu_spine.sv",
      "rtl/ocu_splitter.sv",
      "rtl/ocu_sram_256x32.sv",
      "rtl/ocu_sram_256x64.sv",
      "rtl/ocu_sync.sv",
      "rtl/ocu_waiter_links.sv",
      "rtl/ocu_wake.sv",
      "rtl/jersey_ocu.sv",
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
      "+test=workload +seed=1",
      "+test=one_bank+one_bank_plain +seed=2",
      "+test=read_write +seed=3",
      "+test=latency+latency_after_removes",
      "+test=forward+zero_fill+zero_fill_two_trims +seed=4",
      "+test=holds+long_lived_entry +seed=5",
      "+test=full_set+full_set_drain+flagged_blocker +seed=6",
      "+test=errors +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=registers",
      "+test=stress +seed=10"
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
