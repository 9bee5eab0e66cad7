// One multiply lane with its own kernel copy, shared by the fit and the subtract pass.
// A request reads one kernel tap, and four 16 x 16 multipliers form the complex product of the
// tap with the request's operand: conj(k) * y in the fit and a * k in the subtract pass. Each
// multiplier is split into two 16 x 8 halves at edge 2 and combined at edge 3. In the fit two
// squarers add |k|^2, and the c and e accumulators take one tap a cycle at edge 4.
module ric_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        scan_en,
  input  logic        kw_en,
  input  logic [8:0]  kw_addr,
  input  logic [31:0] kw_data,
  input  logic        req_en,
  input  logic        req_fit,
  input  logic [8:0]  req_addr,
  input  logic [15:0] req_a_i,
  input  logic [15:0] req_a_q,
  input  logic        req_first,
  input  logic        req_last,
  input  logic [3:0]  req_offset,
  output logic        acc_valid,
  output logic [3:0]  acc_offset,
  output logic [34:0] acc_c_i,
  output logic [34:0] acc_c_q,
  output logic [34:0] acc_e,
  output logic [32:0] prod_i,
  output logic [32:0] prod_q,
  input  logic [17:0] bist_op,
  output logic        bist_fail,
  output logic [31:0] bist_bits
);

  // kernel copy
  logic        kernel_ce;
  logic [8:0]  kernel_addr;
  logic [31:0] kernel_word;

  assign kernel_ce = kw_en | req_en;
  assign kernel_addr = kw_en ? kw_addr : req_addr;

  ric_sram_512x32 u_kernel (
    .clk     (clk),
    .run     (run),
    .scan_en (scan_en),
    .ce      (kernel_ce),
    .we      (kw_en),
    .addr    (kernel_addr),
    .wdata   (kw_data),
    .rdata     (kernel_word),
    .bist_op   (bist_op),
    .bist_fail (bist_fail),
    .bist_bits (bist_bits)
  );

  // request flags, named by the cycle after the request in which they are valid
  logic fit_1;
  logic fit_2;
  logic fit_3;
  logic fit_4;
  logic fit_5;
  logic sub_1;
  logic sub_2;
  logic sub_3;
  logic sub_4;
  logic sub_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_1 <= 1'b0;
      fit_2 <= 1'b0;
      fit_3 <= 1'b0;
      fit_4 <= 1'b0;
      fit_5 <= 1'b0;
      sub_1 <= 1'b0;
      sub_2 <= 1'b0;
      sub_3 <= 1'b0;
      sub_4 <= 1'b0;
      sub_5 <= 1'b0;
    end else begin
      fit_1 <= req_en & req_fit;
      fit_2 <= fit_1;
      fit_3 <= fit_2;
      fit_4 <= fit_3;
      fit_5 <= fit_4;
      sub_1 <= req_en & ~req_fit;
      sub_2 <= sub_1;
      sub_3 <= sub_2;
      sub_4 <= sub_3;
      sub_5 <= sub_4;
    end
  end

  // operand delay to meet the kernel word
  logic [15:0] a_i_1;
  logic [15:0] a_q_1;
  logic        first_1;
  logic        last_1;
  logic [3:0]  offset_1;

  always_ff @(posedge clk) begin
    a_i_1    <= req_a_i;
    a_q_1    <= req_a_q;
    first_1  <= req_first;
    last_1   <= req_last;
    offset_1 <= req_offset;
  end

  logic        gclk_2;
  logic [15:0] a_i_2;
  logic [15:0] a_q_2;
  logic        first_2;
  logic        last_2;
  logic [3:0]  offset_2;

  ric_clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (fit_1 | sub_1),
    .scan_en (scan_en),
    .gclk    (gclk_2)
  );

  always_ff @(posedge gclk_2) begin
    a_i_2    <= a_i_1;
    a_q_2    <= a_q_1;
    first_2  <= first_1;
    last_2   <= last_1;
    offset_2 <= offset_1;
  end

  // The fit negates y here so that the combine stage has one fixed form for both modes:
  // term_i = kI*x0 - kQ*x1 and term_q = kQ*x2 + kI*x3. A tone is 15 bits, so -y is exact.
  logic               gclk_3;
  logic signed [15:0] x0_3;
  logic signed [15:0] x1_3;
  logic signed [15:0] x2_3;
  logic signed [15:0] x3_3;
  logic               first_3;
  logic               last_3;
  logic [3:0]         offset_3;

  ric_clock_gate u_gate_3 (
    .clk     (clk),
    .enable  (fit_2 | sub_2),
    .scan_en (scan_en),
    .gclk    (gclk_3)
  );

  always_ff @(posedge gclk_3) begin
    x0_3     <= a_i_2;
    x1_3     <= fit_2 ? 16'(-a_q_2) : a_q_2;
    x2_3     <= fit_2 ? 16'(-a_i_2) : a_i_2;
    x3_3     <= a_q_2;
    first_3  <= first_2;
    last_3   <= last_2;
    offset_3 <= offset_2;
  end

  // edge 2: partial products, tap split into a signed high and an unsigned low byte
  logic signed [7:0]  k_i_high;
  logic signed [8:0]  k_i_low;
  logic signed [7:0]  k_q_high;
  logic signed [8:0]  k_q_low;

  assign k_i_high = kernel_word[31:24];
  assign k_i_low = {1'b0, kernel_word[23:16]};
  assign k_q_high = kernel_word[15:8];
  assign k_q_low = {1'b0, kernel_word[7:0]};

  logic               gclk_4;
  logic signed [23:0] pp0_high_4;
  logic signed [23:0] pp0_low_4;
  logic signed [23:0] pp1_high_4;
  logic signed [23:0] pp1_low_4;
  logic signed [23:0] pp2_high_4;
  logic signed [23:0] pp2_low_4;
  logic signed [23:0] pp3_high_4;
  logic signed [23:0] pp3_low_4;
  logic               first_4;
  logic               last_4;
  logic [3:0]         offset_4;

  ric_clock_gate u_gate_4 (
    .clk     (clk),
    .enable  (fit_3 | sub_3),
    .scan_en (scan_en),
    .gclk    (gclk_4)
  );

  always_ff @(posedge gclk_4) begin
    pp0_high_4 <= x0_3 * k_i_high;
    pp0_low_4  <= x0_3 * k_i_low;
    pp1_high_4 <= x1_3 * k_q_high;
    pp1_low_4  <= x1_3 * k_q_low;
    pp2_high_4 <= x2_3 * k_q_high;
    pp2_low_4  <= x2_3 * k_q_low;
    pp3_high_4 <= x3_3 * k_i_high;
    pp3_low_4  <= x3_3 * k_i_low;
    first_4    <= first_3;
    last_4     <= last_3;
    offset_4   <= offset_3;
  end

  // squarers, fit only: k^2 = H^2 * 2^16 + 2 * H * L * 2^8 + L^2 with the same byte split
  logic [14:0]        square_hh_i;
  logic signed [15:0] square_hl_i;
  logic [15:0]        square_ll_i;
  logic [14:0]        square_hh_q;
  logic signed [15:0] square_hl_q;
  logic [15:0]        square_ll_q;

  assign square_hh_i = k_i_high * k_i_high;
  assign square_hl_i = k_i_high * k_i_low;
  assign square_ll_i = kernel_word[23:16] * kernel_word[23:16];
  assign square_hh_q = k_q_high * k_q_high;
  assign square_hl_q = k_q_high * k_q_low;
  assign square_ll_q = kernel_word[7:0] * kernel_word[7:0];

  logic               gclk_square_4;
  logic [14:0]        hh_i_4;
  logic signed [15:0] hl_i_4;
  logic [15:0]        ll_i_4;
  logic [14:0]        hh_q_4;
  logic signed [15:0] hl_q_4;
  logic [15:0]        ll_q_4;

  ric_clock_gate u_gate_square_4 (
    .clk     (clk),
    .enable  (fit_3),
    .scan_en (scan_en),
    .gclk    (gclk_square_4)
  );

  always_ff @(posedge gclk_square_4) begin
    hh_i_4 <= square_hh_i;
    hl_i_4 <= square_hl_i;
    ll_i_4 <= square_ll_i;
    hh_q_4 <= square_hh_q;
    hl_q_4 <= square_hl_q;
    ll_q_4 <= square_ll_q;
  end

  // edge 3: complex combine
  logic signed [32:0] m0;
  logic signed [32:0] m1;
  logic signed [32:0] m2;
  logic signed [32:0] m3;

  assign m0 = {pp0_high_4[23], pp0_high_4, 8'd0} + {{9{pp0_low_4[23]}}, pp0_low_4};
  assign m1 = {pp1_high_4[23], pp1_high_4, 8'd0} + {{9{pp1_low_4[23]}}, pp1_low_4};
  assign m2 = {pp2_high_4[23], pp2_high_4, 8'd0} + {{9{pp2_low_4[23]}}, pp2_low_4};
  assign m3 = {pp3_high_4[23], pp3_high_4, 8'd0} + {{9{pp3_low_4[23]}}, pp3_low_4};

  logic               gclk_5;
  logic signed [32:0] term_i_5;
  logic signed [32:0] term_q_5;
  logic               first_5;
  logic               last_5;
  logic [3:0]         offset_5;

  ric_clock_gate u_gate_5 (
    .clk     (clk),
    .enable  (fit_4 | sub_4),
    .scan_en (scan_en),
    .gclk    (gclk_5)
  );

  always_ff @(posedge gclk_5) begin
    term_i_5 <= m0 - m1;
    term_q_5 <= m2 + m3;
    first_5  <= first_4;
    last_5   <= last_4;
    offset_5 <= offset_4;
  end

  logic signed [32:0] square_i;
  logic signed [32:0] square_q;
  logic               gclk_square_5;
  logic [31:0]        term_e_5;

  assign square_i = {2'd0, hh_i_4, 16'd0} + {{8{hl_i_4[15]}}, hl_i_4, 9'd0} + {17'd0, ll_i_4};
  assign square_q = {2'd0, hh_q_4, 16'd0} + {{8{hl_q_4[15]}}, hl_q_4, 9'd0} + {17'd0, ll_q_4};

  ric_clock_gate u_gate_square_5 (
    .clk     (clk),
    .enable  (fit_4),
    .scan_en (scan_en),
    .gclk    (gclk_square_5)
  );

  always_ff @(posedge gclk_square_5) begin
    term_e_5 <= 32'(square_i + square_q);
  end

  // subtract product, zero unless a subtract request is in this slot
  assign prod_i = term_i_5 & {33{sub_5}};
  assign prod_q = term_q_5 & {33{sub_5}};

  // edge 4: fit accumulators
  logic gclk_acc;

  ric_clock_gate u_gate_acc (
    .clk     (clk),
    .enable  (fit_5),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  always_ff @(posedge gclk_acc) begin
    if (first_5) begin
      acc_c_i <= 35'(term_i_5);
      acc_c_q <= 35'(term_q_5);
      acc_e   <= 35'(term_e_5);
    end else begin
      acc_c_i <= acc_c_i + 35'(term_i_5);
      acc_c_q <= acc_c_q + 35'(term_q_5);
      acc_e   <= acc_e + 35'(term_e_5);
    end
    acc_offset <= offset_5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= fit_5 & last_5;
    end
  end

  // checks
  logic take;
  logic take_first;
  logic take_last;

  assign take = fit_5;
  assign take_first = fit_5 & first_5;
  assign take_last = fit_5 & last_5;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(kw_en && req_en));

  // -y must fit 16 bits
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    req_en && req_fit |-> req_a_i != 16'h8000 && req_a_q != 16'h8000);

  // an offset's run is eight taps in eight consecutive cycles, first to last
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_last |-> !take_first && $past(take_first, 7)
      && !$past(take_first, 1) && !$past(take_first, 2) && !$past(take_first, 3)
      && !$past(take_first, 4) && !$past(take_first, 5) && !$past(take_first, 6)
      && $past(take, 1) && $past(take, 2) && $past(take, 3) && $past(take, 4)
      && $past(take, 5) && $past(take, 6) && $past(take, 7));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take && !take_first |-> $past(take) && !$past(take_last));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_first |-> !$past(take) || $past(take_last));

  // the accumulator closes in the cycle that takes the last tap
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acc_valid |-> $past(take_last));

endmodule
