// Subtract pass: tone reads in order, cover select, lane sum, subtraction and rounding.
// Each cycle that issue_ok allows, the current tone is issued with up to LANES of its covering
// interferers, lowest slots first, and issued again until every covering interferer has been
// served. The first issue also reads the tone. The lane products are subtracted from y * 2^15 in a
// running sum across the groups, and the last group's value is rounded and saturated to 15 bits.
module ric_subtract #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  start,
  input  logic                  half,
  input  logic                  enable,
  input  logic [1:0]            line,
  input  logic [15:0]           tbl_valid,
  input  logic [16*11-1:0]      tbl_peak,
  input  logic [16*4-1:0]       tbl_offset,
  input  logic [16*16-1:0]      tbl_amp_i,
  input  logic [16*16-1:0]      tbl_amp_q,
  input  logic                  issue_ok,
  output logic                  issue_tone,
  output logic                  issue_done,
  output logic                  rd_en,
  output logic                  rd_half,
  output logic [10:0]           rd_tone,
  input  logic                  rd_valid,
  input  logic [31:0]           rd_word,
  output logic [LANES-1:0]      lane_en,
  output logic [LANES*9-1:0]    lane_addr,
  output logic [LANES*16-1:0]   lane_a_i,
  output logic [LANES*16-1:0]   lane_a_q,
  input  logic [LANES*33-1:0]   lane_prod_i,
  input  logic [LANES*33-1:0]   lane_prod_q,
  output logic                  res_valid,
  output logic [14:0]           res_i,
  output logic [14:0]           res_q,
  output logic [1:0]            res_class,
  output logic [1:0]            res_line,
  output logic                  res_sos,
  input  logic                  scan_en,
  input  logic                  test_mode
);

  // pass state
  logic        active;
  logic        started;
  logic [10:0] tone;
  logic [15:0] pending;
  logic        enable_q;
  logic        half_q;
  logic [1:0]  line_q;

  // gates open for scan and test
  logic gate_open;

  assign gate_open = scan_en | test_mode;

  logic start_load;
  logic start_clk;

  assign start_load = start;

  ric_clock_gate u_gate_start (
    .clk     (clk),
    .enable  (start_load),
    .scan_en (gate_open),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (start_load) begin
      enable_q <= enable;
      half_q   <= half;
      line_q   <= line;
    end
  end

  // cover of the next tone, registered so that the pick starts from a flop
  logic [10:0] next_tone;
  logic        next_enable;
  logic [15:0] next_cover;

  assign next_tone = start ? 11'd0 : tone + 11'd1;
  assign next_enable = start ? enable : enable_q;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [6:0] distance;
      distance = 7'(({1'b0, next_tone} + 12'd16 - {1'b0, tbl_peak[s*11 +: 11]}) >> 5);
      next_cover[s] = next_enable & tbl_valid[s] & (distance == 7'd0);
    end
  end

  // pick up to LANES pending interferers, lowest slot first
  logic [15:0] pick [LANES];
  logic [15:0] left;

  always_comb begin
    logic [15:0] remaining;
    remaining = pending;
    for (int n = 0; n < LANES; n++) begin
      pick[n] = remaining & (~remaining + 16'd1);
      remaining = remaining & ~pick[n];
    end
    left = remaining;
  end

  logic issue;
  logic finish;
  logic final_tone;

  assign issue = active & issue_ok;
  assign finish = (left == 16'd0);
  assign final_tone = (tone == 11'd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_done <= 1'b0;
    end else begin
      issue_done <= issue & finish & final_tone;
    end
  end

  logic pass_load;
  logic pass_clk;

  // The pass state makes the lanes' kernel read requests and is cleared by run, not by the
  // asynchronous reset, with its gate open while run is low. A core reset then changes the kernel
  // SRAM pin inputs only on clock edges.
  assign pass_load = start | issue | ~run;

  ric_clock_gate u_gate_pass (
    .clk     (clk),
    .enable  (pass_load),
    .scan_en (gate_open),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!run) begin
      active  <= 1'b0;
      started <= 1'b0;
      tone    <= 11'd0;
      pending <= 16'd0;
    end else if (start) begin
      active  <= 1'b1;
      started <= 1'b0;
      tone    <= 11'd0;
      pending <= next_cover;
    end else if (issue & finish) begin
      active  <= ~final_tone;
      started <= 1'b0;
      tone    <= next_tone;
      pending <= next_cover;
    end else if (issue) begin
      started <= 1'b1;
      pending <= left;
    end
  end

  // tone read, once a tone
  // A core reset stops the tone reads at once, because no tone SRAM access may follow the first
  // edge after the reset falls. The lane requests run on from the pass state until run clears it.
  logic read_allow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_allow <= 1'b0;
    end else begin
      read_allow <= 1'b1;
    end
  end

  assign rd_en = issue & ~started & read_allow;
  assign issue_tone = rd_en;
  assign rd_half = half_q;
  assign rd_tone = tone;

  // lane requests
  logic [4:0] tap [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      tap[s] = (tone[4:0] - tbl_peak[s*11 +: 5]) ^ 5'b10000;
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [8:0]  address;
      logic [15:0] amp_i;
      logic [15:0] amp_q;
      address = 9'd0;
      amp_i = 16'd0;
      amp_q = 16'd0;
      for (int s = 0; s < 16; s++) begin
        address = address | ({9{pick[n][s]}} & {tbl_offset[s*4 +: 4], tap[s]});
        amp_i = amp_i | ({16{pick[n][s]}} & tbl_amp_i[s*16 +: 16]);
        amp_q = amp_q | ({16{pick[n][s]}} & tbl_amp_q[s*16 +: 16]);
      end
      lane_en[n] = issue & (pick[n] != 16'd0);
      lane_addr[n*9 +: 9] = address;
      lane_a_i[n*16 +: 16] = amp_i;
      lane_a_q[n*16 +: 16] = amp_q;
    end
  end

  // issue tags, named by the cycle after the issue in which they are valid
  logic [5:1] tag_valid;
  logic [5:1] tag_first;
  logic [5:1] tag_last;
  logic [5:1] tag_sos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last  <= '0;
      tag_sos   <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], issue};
      tag_first <= {tag_first[4:1], rd_en};
      tag_last  <= {tag_last[4:1], issue & finish};
      tag_sos   <= {tag_sos[4:1], issue & (tone == 11'd0)};
    end
  end

  // tone word, valid four cycles after its read
  logic [31:0] word_5;
  logic        word_load;
  logic        word_clk;

  assign word_load = tag_valid[4] & tag_first[4];

  ric_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (gate_open),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_load) begin
      word_5 <= rd_word;
    end
  end

  // edge 4: lane sum and subtraction, running across the groups of a tone
  logic               pilot_free;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [36:0] base_i;
  logic signed [36:0] base_q;

  assign pilot_free = (word_5[31:30] != 2'd0);

  always_comb begin
    sum_i = 37'sd0;
    sum_q = 37'sd0;
    for (int n = 0; n < LANES; n++) begin
      sum_i = sum_i + 37'(signed'(lane_prod_i[n*33 +: 33]));
      sum_q = sum_q + 37'(signed'(lane_prod_q[n*33 +: 33]));
    end
  end

  logic signed [36:0] value_i_6;
  logic signed [36:0] value_q_6;
  logic [1:0]         class_6;
  logic               sos_6;
  logic               last_6;

  assign base_i = tag_first[5] ? {{7{word_5[29]}}, word_5[29:15], 15'd0} : value_i_6;
  assign base_q = tag_first[5] ? {{7{word_5[14]}}, word_5[14:0], 15'd0} : value_q_6;

  logic value_load;
  logic value_clk;

  assign value_load = tag_valid[5];

  ric_clock_gate u_gate_value (
    .clk     (clk),
    .enable  (value_load),
    .scan_en (gate_open),
    .gclk    (value_clk)
  );

  // pilot-free tones keep y * 2^15, which rounds back to y
  always_ff @(posedge value_clk) begin
    if (value_load) begin
      if (pilot_free) begin
        value_i_6 <= base_i;
        value_q_6 <= base_q;
      end else begin
        value_i_6 <= base_i - sum_i;
        value_q_6 <= base_q - sum_q;
      end
      class_6 <= word_5[31:30];
      sos_6   <= tag_sos[5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_6 <= 1'b0;
    end else begin
      last_6 <= tag_valid[5] & tag_last[5];
    end
  end

  // edge 5: round to nearest with ties away from zero, saturate to 15 bits
  function automatic logic [14:0] round_saturate(input logic [36:0] value);
    logic [21:0] whole;
    whole = 22'((value + 37'd16383 + {36'd0, ~value[36]}) >> 15);
    if (whole[21:14] == {8{whole[21]}}) begin
      return whole[14:0];
    end
    return whole[21] ? 15'h4000 : 15'h3fff;
  endfunction

  logic result_load;
  logic result_clk;

  assign result_load = last_6;

  ric_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (gate_open),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      res_i     <= round_saturate(value_i_6);
      res_q     <= round_saturate(value_q_6);
      res_class <= class_6;
      res_line  <= line_q;
      res_sos   <= sos_6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= last_6;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    tag_valid[4] && tag_first[4] |-> rd_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(start && active));

  // a tone that needs one group reaches the result stage seven cycles after its read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rd_en && finish, 7) |-> res_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    res_valid |-> $past(issue && finish, 7));

  // gated groups hold whenever their gate is closed
  // Each check compares the value that the ungated register would load with the value it holds,
  // so that it fails if a gate's enable misses a load.
  logic [3:0]  start_next;
  logic [28:0] pass_value;
  logic [28:0] pass_next;
  logic [31:0] word_next;
  logic [76:0] value_now;
  logic [76:0] value_next;
  logic [34:0] result_now;
  logic [34:0] result_next;

  assign start_next = start ? {enable, half, line} : {enable_q, half_q, line_q};
  assign pass_value = {active, started, tone, pending};

  always_comb begin
    pass_next = pass_value;
    if (!run) begin
      pass_next = '0;
    end else if (start) begin
      pass_next = {1'b1, 1'b0, 11'd0, next_cover};
    end else if (issue & finish) begin
      pass_next = {~final_tone, 1'b0, next_tone, next_cover};
    end else if (issue) begin
      pass_next = {active, 1'b1, tone, left};
    end
  end

  assign word_next = (tag_valid[4] & tag_first[4]) ? rd_word : word_5;

  assign value_now = {value_i_6, value_q_6, class_6, sos_6};

  always_comb begin
    value_next = value_now;
    if (tag_valid[5]) begin
      if (pilot_free) begin
        value_next = {base_i, base_q, word_5[31:30], tag_sos[5]};
      end else begin
        value_next = {base_i - sum_i, base_q - sum_q, word_5[31:30], tag_sos[5]};
      end
    end
  end

  assign result_now = {res_i, res_q, res_class, res_line, res_sos};
  assign result_next = last_6
    ? {round_saturate(value_i_6), round_saturate(value_q_6), class_6, line_q, sos_6}
    : result_now;

  start_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !start_load && !gate_open |-> start_next === {enable_q, half_q, line_q});

  pass_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pass_load && !gate_open |-> pass_next === pass_value);

  word_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !word_load && !gate_open |-> word_next === word_5);

  value_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !value_load && !gate_open |-> value_next === value_now);

  result_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !result_load && !gate_open |-> result_next === result_now);

endmodule
