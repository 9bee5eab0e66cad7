// Edge counts of the self-test's gated clocks, for the RTL runs that can see inside the design
`timescale 1ns/1ps
module ric_tb_gate_probe;
  import ric_tb_pkg::*;

  initial gate_probe_present = 1;

  `define RIC_TB_GATE_SITE(INDEX, GATE) \
    always @(posedge GATE.gclk) \
      gate_edges[INDEX]++;

  `RIC_TB_GATE_SITE(0, fenite_ric_tb.dut.u_bist.u_clock_gate)
  `RIC_TB_GATE_SITE(1, fenite_ric_tb.dut.u_tone_buffer.u_tb0.u_bist.u_clock_gate)
  `RIC_TB_GATE_SITE(2, fenite_ric_tb.dut.u_tone_buffer.u_tb1.u_bist.u_clock_gate)
  `RIC_TB_GATE_SITE(3, fenite_ric_tb.dut.u_tone_buffer.u_tb2.u_bist.u_clock_gate)
  `RIC_TB_GATE_SITE(4, fenite_ric_tb.dut.u_tone_buffer.u_tb3.u_bist.u_clock_gate)
  `RIC_TB_GATE_SITE(5, fenite_ric_tb.dut.u_table.u_state.u_bist.u_clock_gate)
  `RIC_TB_GATE_SITE(6, fenite_ric_tb.dut.gen_lane[0].u_lane.u_kernel.u_bist.u_clock_gate)

  `undef RIC_TB_GATE_SITE

  // The bench's classes read the counts at a rising edge of core_clk, where a gated edge of the
  // same instant may or may not have been counted yet, so they read this copy instead.
  always @(negedge fenite_ric_tb.bus.core_clk)
    gate_edges_settled = gate_edges;

endmodule

bind fenite_ric_tb ric_tb_gate_probe gate_probe ();
