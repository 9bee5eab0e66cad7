// BIST port unit beside one SRAM. It registers the broadcast operation at the SRAM's BIST pins,
// switches the SRAM to its BIST port through a latch that changes only while the clock is low, and
// compares the wrapper's read register with the expected word two cycles after each read. Only the
// mismatch pulse and the failing bits of the SRAM's first mismatch leave the unit, whose registers
// are clocked only while the controller's clock bit is set or the core is in reset.
module ric_bist_port #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 run,
  input  logic                 scan_en,
  input  logic [17:0]          op,
  output logic                 read,
  input  logic [WIDTH-1:0]     rdata,
  output logic                 pin_en,
  output logic                 pin_men,
  output logic                 pin_wen,
  output logic                 pin_ren,
  output logic [ADDR_BITS-1:0] pin_addr,
  output logic [WIDTH-1:0]     pin_din,
  output logic [WIDTH-1:0]     pin_bm,
  output logic                 fail,
  output logic [WIDTH-1:0]     bits
);

  // operation fields
  logic       op_clock;
  logic       op_clear;
  logic       op_on;
  logic       op_valid;
  logic       op_write;
  logic [1:0] op_mask;
  logic [1:0] op_data;
  logic [8:0] op_addr;
  logic       in_range;

  assign op_clock = op[17];
  assign op_clear = op[16];
  assign op_on    = op[15];
  assign op_valid = op[14];
  assign op_write = op[13];
  assign op_mask  = op[12:11];
  assign op_data  = op[10:9];
  assign op_addr  = op[8:0];

  // a smaller SRAM takes part only at its own addresses
  if (ADDR_BITS < 9) begin : g_range
    assign in_range = (op_addr[8:ADDR_BITS] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // clock gate
  // The gate is open during a core reset, so the enables clear on clock edges as the functional
  // pins' do.
  logic gclk;

  ric_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (op_clock | ~run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // pin registers
  logic                 on_q;
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [1:0]           data_q;
  logic [1:0]           mask_q;

  // The enable falls a cycle after the last operation's enables. When a core reset stops the test,
  // run clears the enables first and the enable follows a cycle later through men_q, so no
  // operation comes within a cycle of an A_BIST_EN change.
  always_ff @(posedge gclk) begin
    men_q <= run & op_valid & in_range;
    wen_q <= run & op_valid & in_range & op_write;
    ren_q <= run & op_valid & in_range & ~op_write;
    on_q  <= (run & op_on) | men_q;
  end

  always_ff @(posedge gclk) begin
    addr_q <= op_addr[ADDR_BITS-1:0];
    data_q <= op_data;
    mask_q <= op_mask;
  end

  // enables held off during scan shift
  assign pin_men = men_q & ~scan_en;
  assign pin_wen = wen_q & ~scan_en;
  assign pin_ren = ren_q & ~scan_en;
  assign pin_addr = addr_q;

  // bit 0 of each pair is an even bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_pattern
    assign pin_din[i] = data_q[i % 2];
    assign pin_bm[i]  = mask_q[i % 2];
  end

  ric_latch u_latch (
    .clk (clk),
    .d   (on_q),
    .q   (pin_en)
  );

  // checks
  assert property (@(posedge clk) disable iff (run !== 1'b1)
    !(wen_q && ren_q));

  // read strobe for the wrapper's read register, as a functional read's
  always_ff @(posedge gclk) begin
    read <= pin_men & pin_ren;
  end

  // expected word, two cycles behind the pins
  logic       check_1;
  logic       check_2;
  logic       check_3;
  logic [1:0] expect_1;
  logic [1:0] expect_2;
  logic [1:0] expect_3;

  always_ff @(posedge gclk) begin
    check_1  <= run & op_valid & in_range & ~op_write;
    check_2  <= check_1 & ~scan_en;
    check_3  <= check_2;
    expect_1 <= op_data;
    expect_2 <= expect_1;
    expect_3 <= expect_2;
  end

  // compare
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] mismatch;
  logic             failed;

  for (genvar i = 0; i < WIDTH; i++) begin : g_expected
    assign expected[i] = expect_3[i % 2];
  end

  assign mismatch = {WIDTH{check_3}} & (rdata ^ expected);

  // Until the first mismatch every compare loads the bits, which are zero on a match, so their
  // enable does not wait for the OR over the whole word
  always_ff @(posedge gclk) begin
    fail <= |mismatch;
    if (op_clear) begin
      failed <= 1'b0;
      bits <= '0;
    end else if (~failed) begin
      failed <= |mismatch;
      bits <= mismatch;
    end
  end

endmodule
