{
  "top": "fenite_ric",
  "files": [
    "rtl/ric_sync.sv",
    "rtl/ric_reset_sync.sv",
    "rtl/ric_clock_gate.sv",
    "rtl/ric_latch.sv",
    "rtl/ric_bist_port.sv",
    "rtl/ric_sram_512x64.sv",
    "rtl/ric_sram_64x64.sv",
    "rtl/ric_sram_512x32.sv",
    "rtl/ric_ingress.sv",
    "rtl/ric_detector.sv",
    "rtl/ric_tone_buffer.sv",
    "rtl/ric_table.sv",
    "rtl/ric_lane.sv",
    "rtl/ric_fit.sv",
    "rtl/ric_subtract.sv",
    "rtl/ric_egress.sv",
    "rtl/ric_sequencer.sv",
    "rtl/ric_cdc.sv",
    "rtl/ric_apb_regs.sv",
    "rtl/ric_bist_read.sv",
    "rtl/ric_bist.sv",
    "rtl/fenite_ric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fenite_ric_tb",
    "files": [
      "model/ric_model_pkg.sv",
      "tb/ric_tb_pkg.sv",
      "tb/ric_tb_if.sv",
      "tb/ric_tb_random.sv",
      "tb/ric_tb_kernel.sv",
      "tb/ric_tb_line_plan.sv",
      "tb/ric_tb_symbol_record.sv",
      "tb/ric_tb_scoreboard.sv",
      "tb/ric_tb_apb_master.sv",
      "tb/ric_tb_tone_source.sv",
      "tb/ric_tb_tone_sink.sv",
      "tb/ric_tb_env.sv",
      "tb/ric_tb_tests.sv",
      "tb/fenite_ric_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers+bist+active_counts+unmapped_aliases",
      "+test=kernel+bist_requests",
      "+test=framing+bist_resets",
      "+test=enables+crossing",
      "+test=overlap+bist_start_window",
      "+test=backpressure+bist_gating",
      "+test=rounding+grid+grid_misses+sos_groups+merge_drift+merge_neighbour",
      "+test=reset_core+zero_power",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_both +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ric_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fenite_ric.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
