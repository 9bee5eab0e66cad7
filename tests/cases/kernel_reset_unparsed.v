// fails on: FAIL kernel reset check cannot run: tests/cases/kernel_reset_unparsed.v:12: unexpected character '&'
module kernel_reset_case (clk, rst_n, request);
  input clk;
  input rst_n;
  input request;
  wire kw_en;
  wire men_d;
  wire tie_high;

  sg13g2_tiehi tie_cell_high (.L_HI(tie_high));
  sg13g2_dfrbpq_1 kw_en_q (.CLK(clk), .D(request), .RESET_B(rst_n), .Q(kw_en));
  assign men_d = kw_en & request;
endmodule
