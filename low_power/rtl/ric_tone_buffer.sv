// Ping-pong tone buffer of four 512x64 SRAMs, two tones a word, with a registered read select
module ric_tone_buffer (
  input  logic         clk,
  input  logic         run,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_half,
  input  logic [9:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [10:0]  rd_tone,
  output logic         rd_valid,
  output logic [31:0]  rd_word,
  input  logic [17:0]  bist_op,
  input  logic [2:0]   bist_first,
  output logic [3:0]   bist_fail,
  output logic [63:0]  bist_bits,
  input  logic         test_mode
);

  logic [255:0] tone_bits;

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
    .clk       (clk),
    .run       (run),
    .scan_en   (scan_en),
    .ce        (ce[0]),
    .we        (write_select[0]),
    .addr      (addr[0]),
    .wdata     (wr_data),
    .rdata     (rdata[0]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[0]),
    .bist_bits (tone_bits[0*64 +: 64]),
    .test_mode (test_mode)
  );

  ric_sram_512x64 u_tb1 (
    .clk       (clk),
    .run       (run),
    .scan_en   (scan_en),
    .ce        (ce[1]),
    .we        (write_select[1]),
    .addr      (addr[1]),
    .wdata     (wr_data),
    .rdata     (rdata[1]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[1]),
    .bist_bits (tone_bits[1*64 +: 64]),
    .test_mode (test_mode)
  );

  ric_sram_512x64 u_tb2 (
    .clk       (clk),
    .run       (run),
    .scan_en   (scan_en),
    .ce        (ce[2]),
    .we        (write_select[2]),
    .addr      (addr[2]),
    .wdata     (wr_data),
    .rdata     (rdata[2]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[2]),
    .bist_bits (tone_bits[2*64 +: 64]),
    .test_mode (test_mode)
  );

  ric_sram_512x64 u_tb3 (
    .clk       (clk),
    .run       (run),
    .scan_en   (scan_en),
    .ce        (ce[3]),
    .we        (write_select[3]),
    .addr      (addr[3]),
    .wdata     (wr_data),
    .rdata     (rdata[3]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[3]),
    .bist_bits (tone_bits[3*64 +: 64]),
    .test_mode (test_mode)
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

  // read word, clocked by reads alone
  logic gate_open;
  logic word_load;
  logic word_clk;

  assign gate_open = scan_en | test_mode;
  assign word_load = read_valid[2];

  ric_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (gate_open),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_load) begin
      rd_word <= pick[2][0] ? pair[63:32] : pair[31:0];
    end
  end

  // failing bits of the first failing tone SRAM
  // The select is the self-test's FIRST, which holds still once a test has ended, so one word of
  // failing bits leaves the channel instead of four.
  always_comb begin
    bist_bits = 64'd0;
    for (int k = 0; k < 4; k++) begin
      if (bist_first == 3'(k)) begin
        bist_bits = tone_bits[k*64 +: 64];
      end
    end
  end

  // The read word holds whenever its gate is closed. The valid stages have no reset, so the check
  // waits for run, which clears them.
  logic [31:0] word_next;

  assign word_next = read_valid[2] ? (pick[2][0] ? pair[63:32] : pair[31:0]) : rd_word;

  word_hold : assert property (@(posedge clk) disable iff (run !== 1'b1)
    !word_load && !gate_open |-> word_next === rd_word);

  // a read never meets a write in the same SRAM
  assert property (@(posedge clk) disable iff (run !== 1'b1) (write_select & read_select) == 4'd0);

endmodule
