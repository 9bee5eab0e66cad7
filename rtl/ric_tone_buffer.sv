// Ping-pong tone buffer of four 512x64 SRAMs, two tones a word, with a registered read select
module ric_tone_buffer (
  input  logic        clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_half,
  input  logic [10:0] rd_tone,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  input  logic [17:0]  bist_op,
  output logic [3:0]   bist_fail,
  output logic [255:0] bist_bits
);

  logic [3:0]  write_select;
  logic [3:0]  read_select;
  logic [3:0]  ce;
  logic [8:0]  addr [4];
  logic [63:0] rdata [4];

  logic [2:0]  read_valid;
  logic [2:0]  pick [3];
  logic [63:0] pair;

  // bank decode, tb0 and tb1 for half A, tb2 and tb3 for half B
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_select[k] = wr_en & (wr_half == k[1]) & (wr_addr[9] == k[0]);
      read_select[k]  = rd_en & (rd_half == k[1]) & (rd_tone[10] == k[0]);
      ce[k]           = write_select[k] | read_select[k];
      addr[k]         = write_select[k] ? wr_addr[8:0] : rd_tone[9:1];
    end
  end

  ric_sram_512x64 u_tb0 (
    .clk     (clk),
    .run     (run),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (write_select[0]),
    .addr    (addr[0]),
    .wdata   (wr_data),
    .rdata     (rdata[0]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[0]),
    .bist_bits (bist_bits[0*64 +: 64])
  );

  ric_sram_512x64 u_tb1 (
    .clk     (clk),
    .run     (run),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (write_select[1]),
    .addr    (addr[1]),
    .wdata   (wr_data),
    .rdata     (rdata[1]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[1]),
    .bist_bits (bist_bits[1*64 +: 64])
  );

  ric_sram_512x64 u_tb2 (
    .clk     (clk),
    .run     (run),
    .scan_en (scan_en),
    .ce      (ce[2]),
    .we      (write_select[2]),
    .addr    (addr[2]),
    .wdata   (wr_data),
    .rdata     (rdata[2]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[2]),
    .bist_bits (bist_bits[2*64 +: 64])
  );

  ric_sram_512x64 u_tb3 (
    .clk     (clk),
    .run     (run),
    .scan_en (scan_en),
    .ce      (ce[3]),
    .we      (write_select[3]),
    .addr    (addr[3]),
    .wdata   (wr_data),
    .rdata     (rdata[3]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[3]),
    .bist_bits (bist_bits[3*64 +: 64])
  );

  // read select follows the SRAM latency
  // The valid stages are cleared by run rather than by a reset, since the port list has no reset.
  always_ff @(posedge clk) begin
    read_valid[0] <= run & rd_en;
    read_valid[1] <= run & read_valid[0];
    read_valid[2] <= run & read_valid[1];
    rd_valid      <= run & read_valid[2];
  end

  always_ff @(posedge clk) begin
    pick[0] <= {rd_half, rd_tone[10], rd_tone[0]};
    pick[1] <= pick[0];
    pick[2] <= pick[1];
  end

  // tone select
  assign pair = rdata[pick[2][2:1]];

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      rd_word <= pick[2][0] ? pair[63:32] : pair[31:0];
    end
  end

  // a read never meets a write in the same SRAM
  assert property (@(posedge clk) disable iff (run !== 1'b1) (write_select & read_select) == 4'd0);

endmodule
