// Tone buffer SRAM with registered pins and a read data register
module ric_sram_512x64 (
  input  logic        clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic        read_q;
  logic [63:0] dout;

  // pin registers
  always_ff @(posedge clk) begin
    men_q <= run & ce;
    wen_q <= run & ce & we;
    ren_q <= run & ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      addr_q <= addr;
      din_q  <= wdata;
    end
  end

  // enables held off during scan shift
  assign pin_men = men_q & ~scan_en;
  assign pin_wen = wen_q & ~scan_en;
  assign pin_ren = ren_q & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read capture
  always_ff @(posedge clk) begin
    read_q <= pin_men & pin_ren;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
