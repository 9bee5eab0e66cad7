// fails on: FAIL source u_sequencer.kw_en_q$_DFF_PP0_ (sg13g2_dfrbpq_1), cleared by net rst_n (port rst_n), reaches 2 pin registers
// fails on: sink u_lane.u_kernel.wen_q at D
// fails on: FAIL source u_sequencer.row_en_q (sg13g2_dfrbpq_1), cleared by net u_reset.rst_sync (from u_reset.sync_reg, sg13g2_dfrbpq_1), reaches 1 pin registers
// fails on: sink u_lane.u_kernel.addr_q[0] at enable GATE of clock gate u_lane.u_kernel.u_gate
// not in report: run_q
module kernel_reset_case (clk, rst_n, request, row_request, scan_en, rdata);
  input clk;
  input rst_n;
  input request;
  input row_request;
  input scan_en;
  output [31:0] rdata;
  wire tie_high;
  wire tie_low;
  wire kw_en;
  wire row_en;
  wire run;
  wire \u_reset.rst_sync ;
  wire \u_reset.stage ;
  wire men_d;
  wire \u_lane.u_kernel.men_q ;
  wire \u_lane.u_kernel.wen_q ;
  wire \u_lane.u_kernel.addr_q[0] ;
  wire \u_lane.u_kernel.gated_clk ;
  wire \u_lane.u_kernel.pin_men ;
  wire scan_en_n;

  sg13g2_tiehi tie_cell_high (.L_HI(tie_high));
  sg13g2_tielo tie_cell_low (.L_LO(tie_low));

  // reset synchronizer, cleared by the port
  sg13g2_dfrbpq_1 \u_reset.stage_reg  (.CLK(clk), .D(tie_high), .RESET_B(rst_n), .Q(\u_reset.stage ));
  sg13g2_dfrbpq_1 \u_reset.sync_reg  (.CLK(clk), .D(\u_reset.stage ), .RESET_B(rst_n), .Q(\u_reset.rst_sync ));

  // sources: a write enable cleared by the port, a row enable cleared by the synchronized reset,
  // and a run flag without a clear
  sg13g2_dfrbpq_1 \u_sequencer.kw_en_q$_DFF_PP0_  (.CLK(clk), .D(request), .RESET_B(rst_n), .Q(kw_en));
  sg13g2_dfrbpq_1 \u_sequencer.row_en_q  (.CLK(clk), .D(row_request), .RESET_B(\u_reset.rst_sync ), .Q(row_en));
  sg13g2_dfrbpq_1 \u_sequencer.run_q  (.CLK(clk), .D(\u_reset.rst_sync ), .RESET_B(tie_high), .Q(run));

  // pin registers, without clears
  sg13g2_and2_1 men_gate (.A(kw_en), .B(run), .X(men_d));
  sg13g2_dfrbpq_1 \u_lane.u_kernel.men_q_reg  (.CLK(clk), .D(men_d), .RESET_B(tie_high), .Q(\u_lane.u_kernel.men_q ));
  sg13g2_dfrbpq_1 \u_lane.u_kernel.wen_q  (.CLK(clk), .D(kw_en), .RESET_B(tie_high), .Q(\u_lane.u_kernel.wen_q ));
  sg13g2_slgcp_1 \u_lane.u_kernel.u_gate  (.CLK(clk), .GATE(row_en), .SCE(tie_low), .GCLK(\u_lane.u_kernel.gated_clk ));
  sg13g2_dfrbpq_1 \u_lane.u_kernel.addr_q[0]  (.CLK(\u_lane.u_kernel.gated_clk ), .D(request), .RESET_B(tie_high),
    .Q(\u_lane.u_kernel.addr_q[0] ));
  sg13g2_inv_1 scan_inverter (.A(scan_en), .Y(scan_en_n));
  sg13g2_and2_1 men_pin_gate (.A(\u_lane.u_kernel.men_q ), .B(scan_en_n), .X(\u_lane.u_kernel.pin_men ));

  RM_IHPSG13_1P_512x32_c2_bm_bist \u_lane.u_kernel.u_macro  (
    .A_CLK(clk),
    .A_MEN(\u_lane.u_kernel.pin_men ),
    .A_WEN(\u_lane.u_kernel.wen_q ),
    .A_REN(tie_low),
    .A_ADDR({8'b0, \u_lane.u_kernel.addr_q[0] }),
    .A_DIN(32'h0),
    .A_DLY(tie_high),
    .A_DOUT(rdata),
    .A_BM({32{tie_high}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(tie_low),
    .A_BIST_MEN(tie_low),
    .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'h0),
    .A_BIST_DIN(32'h0),
    .A_BIST_BM(32'h0)
  );
endmodule
