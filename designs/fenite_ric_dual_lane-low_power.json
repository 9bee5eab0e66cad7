{
  "top": "fenite_ric_dual_lane",
  "files": [
    "rtl/ric_sync.sv",
    "rtl/ric_reset_sync.sv",
    "rtl/ric_clock_gate.sv",
    "dual_lane/rtl/ric_latch.sv",
    "dual_lane/rtl/ric_bist_port.sv",
    "low_power/rtl/ric_sram_512x64.sv",
    "low_power/rtl/ric_sram_64x64.sv",
    "low_power/rtl/ric_sram_512x32.sv",
    "dual_lane/rtl/ric_ingress.sv",
    "low_power/rtl/ric_detector.sv",
    "low_power/rtl/ric_tone_buffer.sv",
    "low_power/rtl/ric_table.sv",
    "low_power/rtl/ric_lane.sv",
    "low_power/rtl/ric_fit.sv",
    "low_power/rtl/ric_subtract.sv",
    "low_power/rtl/ric_egress.sv",
    "low_power/rtl/ric_sequencer.sv",
    "rtl/ric_cdc.sv",
    "low_power/rtl/ric_apb_regs.sv",
    "dual_lane/rtl/ric_bist_read.sv",
    "dual_lane/rtl/ric_bist.sv",
    "low_power/rtl/fenite_ric_dual_lane.sv"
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
    "top": "fenite_ric_dual_lane_tb",
    "files": [
      "model/ric_model_pkg.sv",
      "dual_lane/model/ric_lane_model_pkg.sv",
      "dual_lane/tb/ric_tb_pkg.sv",
      "tb/ric_tb_if.sv",
      "tb/ric_tb_random.sv",
      "tb/ric_tb_kernel.sv",
      "tb/ric_tb_line_plan.sv",
      "dual_lane/tb/ric_tb_symbol_record.sv",
      "dual_lane/tb/ric_tb_scoreboard.sv",
      "tb/ric_tb_apb_master.sv",
      "tb/ric_tb_tone_source.sv",
      "tb/ric_tb_tone_sink.sv",
      "dual_lane/tb/ric_tb_env.sv",
      "dual_lane/tb/ric_tb_tests.sv",
      "dual_lane/tb/fenite_ric_dual_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers+bist+bypass_registers+active_counts",
      "+test=kernel+bist_requests+kernel_copies+bypass_kernel",
      "+test=framing+bist_resets+bist_model_faults+unmapped_aliases +sram_stuck_tb1=5:40:0:1380000:1530000 +sram_stuck_kernel1=130:6:0:1380000:1680000",
      "+test=enables+crossing+bypass_changes+bypass_crossing",
      "+test=overlap+lanes+bist_start_window",
      "+test=backpressure+bist_gating",
      "+test=rounding+grid+grid_misses+bypass_lines+sos_groups+merge_drift+merge_neighbour",
      "+test=reset_core+zero_power",
      "+test=reset_apb+bypass_resets",
      "+test=reset_both+bypass_disabled",
      "+test=reset_both +seed=2"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "LANES": "2",
      "REVISION": "1"
    }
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
    "config": "flow/low_power/config.mk",
    "sdc": [
      "constraints/fenite_ric_dual_lane.func.sdc"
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
