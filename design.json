{
  "top": "tcc_top",
  "files": [
    "rtl/tcc_pkg.sv",
    "rtl/lib/tcc_clock_gate.sv",
    "rtl/lib/tcc_reset_sync.sv",
    "rtl/lib/tcc_rf_64x64.sv",
    "rtl/lib/tcc_sram_128x64.sv",
    "rtl/lib/tcc_sram_256x128.sv",
    "rtl/lib/tcc_sram_32x46.sv",
    "rtl/lib/tcc_sync.sv",
    "rtl/bank/tcc_bank_fill.sv",
    "rtl/bank/tcc_bank_keys.sv",
    "rtl/bank/tcc_bank_lines.sv",
    "rtl/bank/tcc_bank_lookup.sv",
    "rtl/bank/tcc_bank_miss_table.sv",
    "rtl/bank/tcc_bank_result.sv",
    "rtl/bank/tcc_bank_resync.sv",
    "rtl/bank/tcc_bank_state.sv",
    "rtl/bank/tcc_bank_tags.sv",
    "rtl/bank/tcc_bank_update.sv",
    "rtl/bank/tcc_bank_write_back.sv",
    "rtl/scanner/tcc_scanner_confirm.sv",
    "rtl/scanner/tcc_scanner_encode.sv",
    "rtl/scanner/tcc_scanner_first.sv",
    "rtl/scanner/tcc_scanner_header.sv",
    "rtl/scanner/tcc_scanner_idle.sv",
    "rtl/scanner/tcc_scanner_pipeline.sv",
    "rtl/scanner/tcc_scanner_request.sv",
    "rtl/scanner/tcc_scanner_slots.sv",
    "rtl/scanner/tcc_scanner_walk.sv",
    "rtl/top/tcc_top_apb.sv",
    "rtl/top/tcc_top_core_registers.sv",
    "rtl/top/tcc_top_counters.sv",
    "rtl/top/tcc_top_dispatch.sv",
    "rtl/top/tcc_top_expander.sv",
    "rtl/top/tcc_top_fill.sv",
    "rtl/top/tcc_top_issue.sv",
    "rtl/top/tcc_top_link_out.sv",
    "rtl/top/tcc_top_response.sv",
    "rtl/top/tcc_top_resync.sv",
    "rtl/top/tcc_top_round_robin.sv",
    "rtl/top/tcc_top_sbox.sv",
    "rtl/top/tcc_top_update.sv",
    "rtl/tcc_bank.sv",
    "rtl/tcc_scanner.sv",
    "rtl/tcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.067,
      "target_ns": 1.067
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcc_tb",
    "files": [
      "model/tcc_model_pkg.sv",
      "tb/tcc_tb_pkg.sv",
      "tb/tcc_apb_master.sv",
      "tb/tcc_ctx_memory.sv",
      "tb/tcc_engine.sv",
      "tb/tcc_payload.sv",
      "tb/tcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=tag_race,held_update",
      "+test=resync,two_waiting_flows",
      "+test=slots",
      "+test=fairness,commit_race",
      "+test=registers,late_confirmation",
      "+test=core_reset,saturated_confirmation",
      "+test=apb_reset,early_apb_transfer",
      "+test=both_resets,idle_pause_phase",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeregfile_64x64",
    "tcc_bank",
    "tcc_scanner"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
