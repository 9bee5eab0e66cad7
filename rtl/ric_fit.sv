// Least-squares fit of every open interferer to the leakage kernel.
// For each valid slot in order we gather eight pilot-free tones around the peak into one of two
// register banks and run the sixteen offsets through the lanes, eight taps an offset, while the
// next slot is gathered into the other bank. The lane results are ranked one a cycle by the
// reduced-precision log metric, and two sequential dividers turn the winner's c and e into the
// amplitude while the next slot accumulates.
module ric_fit #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  logic                scan_en,
  input  logic                start,
  input  logic                half,
  input  logic [15:0]         tbl_valid,
  input  logic [16*11-1:0]    tbl_peak,
  output logic                done,
  output logic                rd_en,
  output logic                rd_half,
  output logic [10:0]         rd_tone,
  input  logic                rd_valid,
  input  logic [31:0]         rd_word,
  output logic [LANES-1:0]    lane_en,
  output logic [LANES*9-1:0]  lane_addr,
  output logic [15:0]         lane_y_i,
  output logic [15:0]         lane_y_q,
  output logic                lane_first,
  output logic                lane_last,
  output logic [LANES*4-1:0]  lane_offset,
  input  logic [LANES-1:0]    acc_valid,
  input  logic [LANES*4-1:0]  acc_offset,
  input  logic [LANES*35-1:0] acc_c_i,
  input  logic [LANES*35-1:0] acc_c_q,
  input  logic [LANES*35-1:0] acc_e,
  output logic                res_wr,
  output logic [3:0]          res_slot,
  output logic [3:0]          res_offset,
  output logic [15:0]         res_amp_i,
  output logic [15:0]         res_amp_q
);

  localparam int ROUNDS = (16 + LANES - 1) / LANES;
  localparam int BUFFERS = (LANES > 2) ? 2 : 1;
  localparam int WORDS = BUFFERS * LANES;

  // ones from the leading one down
  function automatic logic [34:0] smear(input logic [34:0] value);
    logic [34:0] ones;
    ones = value;
    ones = ones | (ones >> 1);
    ones = ones | (ones >> 2);
    ones = ones | (ones >> 4);
    ones = ones | (ones >> 8);
    ones = ones | (ones >> 16);
    ones = ones | (ones >> 32);
    return ones;
  endfunction

  // index of the leading one, 0 for 0
  function automatic logic [5:0] leading_one(input logic [34:0] value);
    logic [34:0] ones;
    logic [34:0] top;
    logic [5:0]  index;
    ones = smear(value);
    top = ones & ~(ones >> 1);
    index = '0;
    for (int i = 0; i < 35; i++) begin
      index = index | ({6{top[i]}} & 6'(i));
    end
    return index;
  endfunction

  // log2(1 + i/64) with 16 fraction bits, rounded, for i = 0 to 64
  // The table is computed here at elaboration. We square x, held with 31 fraction bits, once for
  // each of 28 result bits, which is good to about one unit in the last of them, and no entry lies
  // that close to a rounding tie.
  function automatic logic [16:0] log_point(input int index);
    logic [63:0] x;
    logic [27:0] fraction;
    if (index >= 64) begin
      return 17'h10000;
    end
    x = 64'(64 + index) << 25;
    fraction = '0;
    for (int k = 27; k >= 0; k--) begin
      x = (x * x) >> 31;
      if (x[32]) begin
        fraction[k] = 1'b1;
        x = x >> 1;
      end
    end
    return 17'(({1'b0, fraction} + 29'd2048) >> 12);
  endfunction

  // segment i of the logarithm: {T[i], D[i]}, the point at i/64 and the step to the next
  typedef logic [63:0][26:0] log_table_t;

  function automatic log_table_t log_table();
    log_table_t segments;
    logic [16:0] low;
    logic [16:0] high;
    for (int i = 0; i < 64; i++) begin
      low = log_point(i);
      high = log_point(i + 1);
      segments[i] = {low[15:0], 11'(high - low)};
    end
    return segments;
  endfunction

  localparam log_table_t LOG_TABLE = log_table();

  function automatic logic [34:0] magnitude(input logic [34:0] value);
    return value[34] ? 35'(-value) : value;
  endfunction

  // lane result reads by one-hot select
  function automatic logic [34:0] pick_value(input logic [WORDS-1:0] select,
                                             input logic [WORDS-1:0][34:0] words);
    logic [34:0] value;
    value = '0;
    for (int i = 0; i < WORDS; i++) begin
      value = value | ({35{select[i]}} & words[i]);
    end
    return value;
  endfunction

  function automatic logic [3:0] pick_offset(input logic [WORDS-1:0] select,
                                             input logic [WORDS-1:0][3:0] words);
    logic [3:0] value;
    value = '0;
    for (int i = 0; i < WORDS; i++) begin
      value = value | ({4{select[i]}} & words[i]);
    end
    return value;
  endfunction

  // run control
  logic running;
  logic fit_idle;
  logic gather_finished;
  logic [2:0] jobs_open;
  logic job_opened;
  logic job_closed;

  // gather
  typedef enum logic [1:0] {
    GATHER_IDLE,
    GATHER_PICK,
    GATHER_READ
  } gather_state_t;

  gather_state_t gather_state;
  logic [15:0]   slots_left;
  logic [3:0]    gather_slot;
  logic [10:0]   gather_peak;
  logic          gather_bank;
  logic [5:0]    gather_step;
  logic [2:0]    gather_found;
  logic [3:0]    tag_valid;
  logic [4:0]    tag_tap [5];
  logic [3:0]    pick_slot;
  logic [4:0]    search_tap;
  logic [11:0]   search_position;
  logic          search_issue;
  logic          tone_take;
  logic          gather_full;
  logic          gather_short;
  logic          null_pending;
  logic [3:0]    null_slot;

  // gathered tone banks
  logic [1:0]    bank_ready;
  logic [3:0]    bank_slot [2];
  logic [34:0]   bank_entry [2][8];

  // accumulation
  logic          acc_run;
  logic          acc_bank;
  logic [3:0]    acc_round;
  logic [2:0]    acc_tap;
  logic [3:0]    acc_base;
  logic          acc_job_end;
  logic [34:0]   acc_entry;

  // lane results
  logic                   capture_batch;
  logic                   capture_buffer;
  logic                   capture_pending_buffer;
  logic [LANES-1:0]       capture_pending;
  logic [WORDS-1:0]       capture_select;
  logic [WORDS-1:0]       capture_write;
  logic [LANES-1:0]       scan_lanes;
  logic [LANES-1:0]       scan_first;
  logic                   scan_buffer;
  logic [WORDS-1:0]       scan_select;
  logic [WORDS-1:0][3:0]  capture_offset;
  logic [WORDS-1:0][34:0] capture_c_i;
  logic [WORDS-1:0][34:0] capture_c_q;
  logic [WORDS-1:0][34:0] capture_e;

  // metric pipeline, one lane result a cycle
  logic                 m1_valid;
  logic [WORDS-1:0]     m1_select;
  logic [19:0]          m1_scale;
  logic [5:0]           m1_e_lead;
  logic                 m1_e_zero;
  logic                 m2_valid;
  logic [WORDS-1:0]     m2_select;
  logic signed [15:0]   m2_c_i;
  logic signed [15:0]   m2_c_q;
  logic [4:0]           m2_shift;
  logic [5:0]           m2_e_lead;
  logic [15:0]          m2_e_base;
  logic [10:0]          m2_e_slope;
  logic [8:0]           m2_e_rest;
  logic                 m2_e_zero;
  logic                 m3_valid;
  logic [WORDS-1:0]     m3_select;
  logic [14:0]          m3_i_high;
  logic signed [16:0]   m3_i_cross;
  logic [15:0]          m3_i_low;
  logic [14:0]          m3_q_high;
  logic signed [16:0]   m3_q_cross;
  logic [15:0]          m3_q_low;
  logic [4:0]           m3_shift;
  logic [21:0]          m3_log_e;
  logic                 m3_e_zero;
  logic                 m4_valid;
  logic [WORDS-1:0]     m4_select;
  logic [31:0]          m4_power;
  logic signed [23:0]   m4_bias;
  logic                 m4_e_zero;
  logic                 m5_valid;
  logic [WORDS-1:0]     m5_select;
  logic [4:0]           m5_power_lead;
  logic [15:0]          m5_power_base;
  logic [10:0]          m5_power_slope;
  logic [8:0]           m5_power_rest;
  logic                 m5_power_zero;
  logic signed [23:0]   m5_bias;
  logic                 m5_e_zero;
  logic                 m6_valid;
  logic [WORDS-1:0]     m6_select;
  logic signed [23:0]   m6_metric;

  // ranking
  logic [3:0]           compare_count;
  logic [3:0]           compare_offset;
  logic                 compare_win;
  logic                 compare_take;
  logic                 job_final;
  logic                 collect_armed;
  logic [3:0]           collect_slot;
  logic signed [23:0]   best_metric;
  logic [3:0]           best_offset;
  logic [34:0]          best_c_i;
  logic [34:0]          best_c_q;
  logic [34:0]          best_e;

  // dividers
  logic                 div_busy;
  logic [3:0]           div_step;
  logic                 div_pending;
  logic [3:0]           div_slot;
  logic [3:0]           div_offset;
  logic [34:0]          div_divisor;
  logic                 div_zero;
  logic [35:0]          div_rem_i;
  logic [35:0]          div_rem_q;
  logic [14:0]          div_quo_i;
  logic [14:0]          div_quo_q;
  logic                 div_sat_i;
  logic                 div_sat_q;
  logic                 div_neg_i;
  logic                 div_neg_q;
  logic [35:0]          div_shift_i;
  logic [35:0]          div_shift_q;
  logic [36:0]          div_diff_i;
  logic [36:0]          div_diff_q;
  logic [15:0]          amp_i;
  logic [15:0]          amp_q;

  // ---------------------------------------------------------------------------------------------
  // run control

  assign fit_idle = gather_finished & (jobs_open == 3'd0) & ~null_pending & ~div_pending;
  assign job_opened = gather_full;
  assign job_closed = div_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      rd_half <= 1'b0;
      jobs_open <= 3'd0;
    end else begin
      done <= running & fit_idle & ~start;
      if (start) begin
        running <= 1'b1;
        rd_half <= half;
        jobs_open <= 3'd0;
      end else begin
        if (fit_idle) begin
          running <= 1'b0;
        end
        jobs_open <= jobs_open + 3'(job_opened) - 3'(job_closed);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // gather

  always_comb begin
    pick_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (slots_left[s]) begin
        pick_slot = 4'(s);
      end
    end
  end

  // search order p, p-1, p+1, ..., p-15, p+15, p-16 as tap index t - p + 16
  assign search_tap = gather_step[0] ? 5'(5'd15 - {1'b0, gather_step[4:1]})
                                     : {1'b1, gather_step[4:1]};
  assign search_position = {1'b0, gather_peak} + {7'd0, search_tap} - 12'd16;

  assign tone_take = (gather_state == GATHER_READ) & tag_valid[3] & (rd_word[31:30] != 2'd0);
  assign gather_full = tone_take & (gather_found == 3'd7);
  assign gather_short = (gather_state == GATHER_READ) & gather_step[5] & ~rd_en & ~|tag_valid[2:0]
                      & ~gather_full & ~null_pending;
  assign search_issue = (gather_state == GATHER_READ) & ~gather_step[5] & ~search_position[11]
                      & ~gather_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_state <= GATHER_IDLE;
      gather_finished <= 1'b0;
      slots_left <= 16'd0;
      gather_bank <= 1'b0;
      gather_step <= 6'd0;
      gather_found <= 3'd0;
      rd_en <= 1'b0;
      tag_valid <= 4'd0;
      null_pending <= 1'b0;
    end else if (start) begin
      gather_state <= GATHER_PICK;
      gather_finished <= 1'b0;
      slots_left <= tbl_valid;
      gather_bank <= 1'b0;
      rd_en <= 1'b0;
      tag_valid <= 4'd0;
      null_pending <= 1'b0;
    end else begin
      rd_en <= search_issue;
      tag_valid <= {tag_valid[2:0], rd_en};

      case (gather_state)
        GATHER_PICK: begin
          if (slots_left == 16'd0) begin
            gather_finished <= 1'b1;
            gather_state <= GATHER_IDLE;
          end else if (!bank_ready[gather_bank]) begin
            slots_left[pick_slot] <= 1'b0;
            gather_step <= 6'd0;
            gather_found <= 3'd0;
            gather_state <= GATHER_READ;
          end
        end

        GATHER_READ: begin
          if (!gather_step[5]) begin
            gather_step <= gather_step + 6'd1;
          end
          if (tone_take) begin
            gather_found <= gather_found + 3'd1;
          end
          // Reads still in flight belong to this slot, so we drop their tags.
          if (gather_full) begin
            tag_valid <= 4'd0;
            gather_bank <= ~gather_bank;
            gather_state <= GATHER_PICK;
          end
          if (gather_short) begin
            gather_state <= GATHER_PICK;
          end
        end

        default: begin
        end
      endcase

      if (gather_short) begin
        null_pending <= 1'b1;
      end else if (!div_pending) begin
        null_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_state == GATHER_PICK) begin
      gather_slot <= pick_slot;
      gather_peak <= tbl_peak[pick_slot*11 +: 11];
    end
    if (gather_short) begin
      null_slot <= gather_slot;
    end
    rd_tone <= search_position[10:0];
    tag_tap[0] <= search_tap;
    tag_tap[1] <= tag_tap[0];
    tag_tap[2] <= tag_tap[1];
    tag_tap[3] <= tag_tap[2];
    tag_tap[4] <= tag_tap[3];
  end

  // ---------------------------------------------------------------------------------------------
  // gathered tone banks, {I, Q, tap index}

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 8; j++) begin : g_entry
      logic        entry_clk;
      logic [34:0] entry;

      ric_clock_gate u_gate (
        .clk     (clk),
        .enable  (tone_take & (gather_bank == 1'(b)) & (gather_found == 3'(j))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {rd_word[29:0], tag_tap[4]};
      end

      assign bank_entry[b][j] = entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 2'b00;
    end else if (start) begin
      bank_ready <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (gather_full && gather_bank == 1'(b)) begin
          bank_ready[b] <= 1'b1;
        end else if (acc_job_end && acc_bank == 1'(b)) begin
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_full) begin
      bank_slot[gather_bank] <= gather_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // accumulation: lane n takes offset base + n, one tap a cycle

  assign acc_job_end = acc_run & (acc_tap == 3'd7) & (acc_round == 4'(ROUNDS - 1));
  assign acc_entry = bank_entry[acc_bank][acc_tap];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_run <= 1'b0;
      acc_bank <= 1'b0;
      acc_round <= 4'd0;
      acc_tap <= 3'd0;
      acc_base <= 4'd0;
      collect_armed <= 1'b0;
    end else if (start) begin
      acc_run <= 1'b0;
      acc_bank <= 1'b0;
      acc_round <= 4'd0;
      acc_tap <= 3'd0;
      acc_base <= 4'd0;
      collect_armed <= 1'b0;
    end else begin
      if (!acc_run) begin
        acc_run <= bank_ready[acc_bank];
      end else begin
        acc_tap <= acc_tap + 3'd1;
        if (acc_tap == 3'd7) begin
          acc_round <= acc_round + 4'd1;
          acc_base <= acc_base + 4'(LANES);
        end
        if (acc_job_end) begin
          acc_round <= 4'd0;
          acc_base <= 4'd0;
          acc_bank <= ~acc_bank;
          acc_run <= bank_ready[~acc_bank];
        end
      end
      if (acc_job_end) begin
        collect_armed <= 1'b1;
      end else if (job_final) begin
        collect_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_job_end) begin
      collect_slot <= bank_slot[acc_bank];
    end
  end

  // lane requests
  // The enables go to the kernel SRAM pin registers and are cleared by run, not by the asynchronous
  // reset, which would change those registers' inputs between clock edges.
  always_ff @(posedge clk) begin
    if (!run) begin
      lane_en <= '0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        lane_en[n] <= acc_run & ~start & ({1'b0, acc_base} + 5'(n) < 5'd16);
      end
      lane_first <= acc_run & ~start & (acc_tap == 3'd0);
      lane_last <= acc_run & ~start & (acc_tap == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      lane_addr[n*9 +: 9] <= {4'(acc_base + 4'(n)), acc_entry[4:0]};
    end
    lane_y_i <= {acc_entry[34], acc_entry[34:20]};
    lane_y_q <= {acc_entry[19], acc_entry[19:5]};
  end

  for (genvar n = 0; n < LANES; n++) begin : g_offset
    assign lane_offset[n*4 +: 4] = lane_addr[n*9+5 +: 4];
  end

  // ---------------------------------------------------------------------------------------------
  // lane results
  // The ranking reads a result again seven, eight or nine cycles after it arrives from lane 0, 1
  // or 2, and a lane's next result comes eight cycles after the last. One register a lane is
  // enough up to two lanes. At three lanes we keep two a lane and alternate between them.

  assign capture_batch = running & |acc_valid;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar n = 0; n < LANES; n++) begin : g_lane
      logic        word_clk;
      logic [3:0]  offset;
      logic [34:0] c_i;
      logic [34:0] c_q;
      logic [34:0] e;

      assign capture_write[b*LANES+n] = running & acc_valid[n] & (capture_buffer == 1'(b));

      ric_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture_write[b*LANES+n]),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        offset <= acc_offset[n*4 +: 4];
        c_i <= acc_c_i[n*35 +: 35];
        c_q <= acc_c_q[n*35 +: 35];
        e <= acc_e[n*35 +: 35];
      end

      assign capture_offset[b*LANES+n] = offset;
      assign capture_c_i[b*LANES+n] = c_i;
      assign capture_c_q[b*LANES+n] = c_q;
      assign capture_e[b*LANES+n] = e;
    end
  end

  // scan the lanes of a batch in lane order, which is offset order
  assign scan_lanes = capture_batch ? acc_valid : capture_pending;
  assign scan_buffer = capture_batch ? capture_buffer : capture_pending_buffer;

  always_comb begin
    scan_first = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (scan_lanes[n]) begin
        scan_first = '0;
        scan_first[n] = 1'b1;
      end
    end
    for (int b = 0; b < BUFFERS; b++) begin
      for (int n = 0; n < LANES; n++) begin
        scan_select[b*LANES+n] = scan_first[n] & (scan_buffer == 1'(b));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= '0;
      capture_select <= '0;
    end else if (start) begin
      capture_pending <= '0;
      capture_select <= '0;
    end else begin
      capture_pending <= scan_lanes & ~scan_first;
      capture_select <= scan_select;
    end
  end

  if (BUFFERS == 2) begin : g_alternate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_buffer <= 1'b0;
        capture_pending_buffer <= 1'b0;
      end else if (start) begin
        capture_buffer <= 1'b0;
        capture_pending_buffer <= 1'b0;
      end else if (capture_batch) begin
        capture_buffer <= ~capture_buffer;
        capture_pending_buffer <= capture_buffer;
      end
    end
  end else begin : g_single
    assign capture_buffer = 1'b0;
    assign capture_pending_buffer = 1'b0;
  end

  // ---------------------------------------------------------------------------------------------
  // metric: LOG(Pc) - LOG(e') + 65536 * (2 * sc - se)
  // We take LOG(e) over all 35 bits in place of LOG(e') + 65536 * se. Both use the same 15 bits
  // below the leading one of e, so they are equal bit for bit. Each LOG is its leading-one index
  // above 16 fraction bits, which come from a 64-segment table and a linear step within the
  // segment. The e side spreads its LOG over stages 2 to 4, and the Pc side over stages 5 and 6.

  logic [34:0]  m1_c_i;
  logic [34:0]  m1_c_q;
  logic [34:0]  m1_e;
  logic [19:0]  m1_scale_next;
  logic [34:0]  m2_c_i_full;
  logic [34:0]  m2_c_q_full;
  logic [34:0]  m2_e;
  logic [19:0]  m2_scale_top;
  logic [4:0]   m2_scale;
  logic [14:0]  m2_e_below;
  logic [26:0]  m2_e_segment;
  logic [19:0]  m3_e_step;
  logic [33:0]  m4_square_i;
  logic [33:0]  m4_square_q;
  logic [31:0]  m4_sum;
  logic [4:0]   m5_power_lead_next;
  logic [14:0]  m5_power_below;
  logic [26:0]  m5_power_segment;
  logic [19:0]  m6_power_step;
  logic [23:0]  m6_log_power;

  logic         m1_clk;
  logic         m2_clk;
  logic         m3_clk;
  logic         m4_clk;
  logic         m5_clk;
  logic         m6_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      m5_valid <= 1'b0;
      m6_valid <= 1'b0;
    end else if (start) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      m5_valid <= 1'b0;
      m6_valid <= 1'b0;
    end else begin
      m1_valid <= |capture_select;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      m5_valid <= m4_valid;
      m6_valid <= m5_valid;
    end
  end

  // stage 1: L as a thermometer code above bit 14, leading one of e
  assign m1_c_i = pick_value(capture_select, capture_c_i);
  assign m1_c_q = pick_value(capture_select, capture_c_q);
  assign m1_e = pick_value(capture_select, capture_e);
  assign m1_scale_next = 20'(smear(magnitude(m1_c_i) | magnitude(m1_c_q)) >> 15);

  ric_clock_gate u_gate_m1 (
    .clk     (clk),
    .enable  (|capture_select),
    .scan_en (scan_en),
    .gclk    (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_select <= capture_select;
    m1_scale <= m1_scale_next;
    m1_e_lead <= leading_one(m1_e);
    m1_e_zero <= (m1_e == 35'd0);
  end

  // stage 2: sc, c' = c >>> sc, table segment of e
  assign m2_c_i_full = pick_value(m1_select, capture_c_i);
  assign m2_c_q_full = pick_value(m1_select, capture_c_q);
  assign m2_e = pick_value(m1_select, capture_e);
  assign m2_scale_top = m1_scale & ~(m1_scale >> 1);
  assign m2_e_below = 15'({m2_e, 15'd0} >> m1_e_lead);
  assign m2_e_segment = LOG_TABLE[m2_e_below[14:9]];

  always_comb begin
    m2_scale = 5'd0;
    for (int k = 0; k < 20; k++) begin
      m2_scale = m2_scale | ({5{m2_scale_top[k]}} & 5'(k + 1));
    end
  end

  ric_clock_gate u_gate_m2 (
    .clk     (clk),
    .enable  (m1_valid),
    .scan_en (scan_en),
    .gclk    (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_select <= m1_select;
    m2_c_i <= 16'($signed(m2_c_i_full) >>> m2_scale);
    m2_c_q <= 16'($signed(m2_c_q_full) >>> m2_scale);
    m2_shift <= m2_scale;
    m2_e_lead <= m1_e_lead;
    m2_e_base <= m2_e_segment[26:11];
    m2_e_slope <= m2_e_segment[10:0];
    m2_e_rest <= m2_e_below[8:0];
    m2_e_zero <= m1_e_zero;
  end

  // stage 3: partial products of the squares, signed high byte and unsigned low byte, and LOG(e)
  assign m3_e_step = m2_e_slope * m2_e_rest;

  ric_clock_gate u_gate_m3 (
    .clk     (clk),
    .enable  (m2_valid),
    .scan_en (scan_en),
    .gclk    (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_select <= m2_select;
    m3_i_high <= 15'($signed(m2_c_i[15:8]) * $signed(m2_c_i[15:8]));
    m3_i_cross <= $signed(m2_c_i[15:8]) * $signed({1'b0, m2_c_i[7:0]});
    m3_i_low <= m2_c_i[7:0] * m2_c_i[7:0];
    m3_q_high <= 15'($signed(m2_c_q[15:8]) * $signed(m2_c_q[15:8]));
    m3_q_cross <= $signed(m2_c_q[15:8]) * $signed({1'b0, m2_c_q[7:0]});
    m3_q_low <= m2_c_q[7:0] * m2_c_q[7:0];
    m3_shift <= m2_shift;
    m3_log_e <= {m2_e_lead, m2_e_base} + 22'(m3_e_step[19:9]);
    m3_e_zero <= m2_e_zero;
  end

  // stage 4: Pc = c_i'^2 + c_q'^2, and 65536 * 2 * sc - LOG(e)
  assign m4_square_i = {3'd0, m3_i_high, 16'd0}
                     + {{8{m3_i_cross[16]}}, m3_i_cross, 9'd0}
                     + {18'd0, m3_i_low};
  assign m4_square_q = {3'd0, m3_q_high, 16'd0}
                     + {{8{m3_q_cross[16]}}, m3_q_cross, 9'd0}
                     + {18'd0, m3_q_low};
  assign m4_sum = 32'(m4_square_i + m4_square_q);

  ric_clock_gate u_gate_m4 (
    .clk     (clk),
    .enable  (m3_valid),
    .scan_en (scan_en),
    .gclk    (m4_clk)
  );

  always_ff @(posedge m4_clk) begin
    m4_select <= m3_select;
    m4_power <= m4_sum;
    m4_bias <= $signed({2'd0, m3_shift, 17'd0}) - $signed({2'd0, m3_log_e});
    m4_e_zero <= m3_e_zero;
  end

  // stage 5: leading one and table segment of Pc
  assign m5_power_lead_next = 5'(leading_one({3'd0, m4_power}));
  assign m5_power_below = 15'({m4_power, 15'd0} >> m5_power_lead_next);
  assign m5_power_segment = LOG_TABLE[m5_power_below[14:9]];

  ric_clock_gate u_gate_m5 (
    .clk     (clk),
    .enable  (m4_valid),
    .scan_en (scan_en),
    .gclk    (m5_clk)
  );

  always_ff @(posedge m5_clk) begin
    m5_select <= m4_select;
    m5_power_lead <= m5_power_lead_next;
    m5_power_base <= m5_power_segment[26:11];
    m5_power_slope <= m5_power_segment[10:0];
    m5_power_rest <= m5_power_below[8:0];
    m5_power_zero <= (m4_power == 32'd0);
    m5_bias <= m4_bias;
    m5_e_zero <= m4_e_zero;
  end

  // stage 6: LOG(Pc) and the metric
  assign m6_power_step = m5_power_slope * m5_power_rest;
  assign m6_log_power = {3'd0, m5_power_lead, m5_power_base} + 24'(m6_power_step[19:9]);

  ric_clock_gate u_gate_m6 (
    .clk     (clk),
    .enable  (m5_valid),
    .scan_en (scan_en),
    .gclk    (m6_clk)
  );

  // Pc = 0 or e = 0 gives -2^23, below every metric that the other values can reach
  always_ff @(posedge m6_clk) begin
    m6_select <= m5_select;
    if (m5_power_zero || m5_e_zero) begin
      m6_metric <= 24'sh800000;
    end else begin
      m6_metric <= $signed(m6_log_power) + m5_bias;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ranking: the largest metric wins, ties to the lower offset

  assign compare_offset = pick_offset(m6_select, capture_offset);
  assign compare_win = (m6_metric > best_metric)
                     || (m6_metric == best_metric && compare_offset < best_offset);
  assign compare_take = m6_valid & ((compare_count == 4'd0) | compare_win);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_count <= 4'd0;
      job_final <= 1'b0;
    end else if (start) begin
      compare_count <= 4'd0;
      job_final <= 1'b0;
    end else begin
      if (m6_valid) begin
        compare_count <= compare_count + 4'd1;
      end
      job_final <= m6_valid & (compare_count == 4'd15);
    end
  end

  logic best_clk;

  ric_clock_gate u_gate_best (
    .clk     (clk),
    .enable  (compare_take),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_metric <= m6_metric;
    best_offset <= compare_offset;
    best_c_i <= pick_value(m6_select, capture_c_i);
    best_c_q <= pick_value(m6_select, capture_c_q);
    best_e <= pick_value(m6_select, capture_e);
  end

  // ---------------------------------------------------------------------------------------------
  // dividers: a = SAT16(TRUNC(c * 2^15 / e))
  // Step 0 compares |c| with e, which is the same as the quotient reaching 2^15, so it only sets
  // the saturation flag. Steps 1 to 15 then give the 15 quotient bits of a restoring division.

  assign div_shift_i = (div_step == 4'd0) ? div_rem_i : {div_rem_i[34:0], 1'b0};
  assign div_shift_q = (div_step == 4'd0) ? div_rem_q : {div_rem_q[34:0], 1'b0};
  assign div_diff_i = {1'b0, div_shift_i} - {2'b00, div_divisor};
  assign div_diff_q = {1'b0, div_shift_q} - {2'b00, div_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_step <= 4'd0;
      div_pending <= 1'b0;
    end else if (start) begin
      div_busy <= 1'b0;
      div_step <= 4'd0;
      div_pending <= 1'b0;
    end else begin
      if (job_final) begin
        div_busy <= 1'b1;
        div_step <= 4'd0;
      end else if (div_busy) begin
        div_step <= div_step + 4'd1;
        if (div_step == 4'd15) begin
          div_busy <= 1'b0;
        end
      end
      div_pending <= div_busy & (div_step == 4'd15);
    end
  end

  logic div_clk;

  ric_clock_gate u_gate_div (
    .clk     (clk),
    .enable  (job_final | div_busy),
    .scan_en (scan_en),
    .gclk    (div_clk)
  );

  always_ff @(posedge div_clk) begin
    if (job_final) begin
      div_slot <= collect_slot;
      div_offset <= best_offset;
      div_divisor <= best_e;
      div_zero <= (best_e == 35'd0);
      div_rem_i <= {1'b0, magnitude(best_c_i)};
      div_rem_q <= {1'b0, magnitude(best_c_q)};
      div_neg_i <= best_c_i[34];
      div_neg_q <= best_c_q[34];
    end else if (div_step == 4'd0) begin
      div_sat_i <= ~div_diff_i[36];
      div_sat_q <= ~div_diff_q[36];
    end else begin
      div_rem_i <= div_diff_i[36] ? div_shift_i : div_diff_i[35:0];
      div_rem_q <= div_diff_q[36] ? div_shift_q : div_diff_q[35:0];
      div_quo_i <= {div_quo_i[13:0], ~div_diff_i[36]};
      div_quo_q <= {div_quo_q[13:0], ~div_diff_q[36]};
    end
  end

  always_comb begin
    if (div_zero) begin
      amp_i = 16'd0;
    end else if (div_sat_i) begin
      amp_i = div_neg_i ? 16'h8000 : 16'h7fff;
    end else begin
      amp_i = div_neg_i ? 16'(-{1'b0, div_quo_i}) : {1'b0, div_quo_i};
    end
    if (div_zero) begin
      amp_q = 16'd0;
    end else if (div_sat_q) begin
      amp_q = div_neg_q ? 16'h8000 : 16'h7fff;
    end else begin
      amp_q = div_neg_q ? 16'(-{1'b0, div_quo_q}) : {1'b0, div_quo_q};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // result writes, a fitted slot ahead of one without enough tones

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr <= 1'b0;
    end else begin
      res_wr <= ~start & (div_pending | null_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (div_pending) begin
      res_slot <= div_slot;
      res_offset <= div_offset;
      res_amp_i <= amp_i;
      res_amp_q <= amp_q;
    end else begin
      res_slot <= null_slot;
      res_offset <= 4'd0;
      res_amp_i <= 16'd0;
      res_amp_q <= 16'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // checks
  logic [WORDS-1:0] capture_in_use;

  assign capture_in_use = capture_select
                        | ({WORDS{m1_valid}} & m1_select)
                        | ({WORDS{m2_valid}} & m2_select)
                        | ({WORDS{m3_valid}} & m3_select)
                        | ({WORDS{m4_valid}} & m4_select)
                        | ({WORDS{m5_valid}} & m5_select);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      // every tracked read returns four cycles after its request
      assert (!tag_valid[3] || rd_valid);
      // a lane result is not replaced before its rank is taken
      assert (!capture_batch || capture_pending == '0);
      assert ((capture_write & capture_in_use) == '0);
      // a job is ranked before the next one has been issued
      assert (!acc_job_end || !collect_armed || job_final);
      assert (!job_final || (collect_armed && !div_busy && !div_pending));
    end
  end

endmodule
