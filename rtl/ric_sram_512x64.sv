// Tone buffer SRAM with registered pins and a read data register
module ric_sram_512x64 (
  input  logic        clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic [17:0] bist_op,
  output logic        bist_fail,
  output logic [63:0] bist_bits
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
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_read;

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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // self-test port, beside the SRAM
  ric_bist_port #(
    .WIDTH     (64),
    .ADDR_BITS (9)
  ) u_bist (
    .clk      (clk),
    .run      (run),
    .scan_en  (scan_en),
    .op       (bist_op),
    .read     (bist_read),
    .rdata    (rdata),
    .pin_en   (bist_en),
    .pin_men  (bist_men),
    .pin_wen  (bist_wen),
    .pin_ren  (bist_ren),
    .pin_addr (bist_addr),
    .pin_din  (bist_din),
    .pin_bm   (bist_bm),
    .fail     (bist_fail),
    .bits     (bist_bits)
  );

  // read capture, for functional and self-test reads
  always_ff @(posedge clk) begin
    read_q <= pin_men & pin_ren;
  end

  always_ff @(posedge clk) begin
    if (read_q | bist_read) begin
      rdata <= dout;
    end
  end

endmodule
