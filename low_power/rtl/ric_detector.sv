// Tone power, candidacy and the two candidate lists, one for each half of the tone buffer.
// Power is formed over three stages, then each tone is compared with the threshold and its left
// neighbour, which also settles whether the previous tone is a candidate. The list stage applies
// the per-tone steps for one tone a cycle. The final step after tone 2,047 takes its own cycle,
// because tone 2,047 can be inserted one cycle after tone 2,045.
module ric_detector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4*30-1:0]  thresh,
  input  logic             det_valid,
  input  logic [10:0]      det_tone,
  input  logic [14:0]      det_i,
  input  logic [14:0]      det_q,
  input  logic [1:0]       det_class,
  input  logic             det_half,
  input  logic [1:0]       det_line,
  input  logic             det_first,
  input  logic             det_last,
  input  logic             det_abort,
  input  logic             cand_half,
  output logic [15:0]      cand_valid,
  output logic [16*11-1:0] cand_peak,
  output logic [16*8-1:0]  cand_logpow,
  output logic [1:0]       list_ready,
  output logic [1:0]       list_overflow,
  input  logic             test_mode
);

  localparam int SLOTS = 16;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // The gates added for power also open in test_mode, and the older ones on scan_en alone.
  logic scan_or_test;

  assign scan_or_test = scan_en | test_mode;

  // index of the order bit for slots i < j
  function automatic int pair_index(int i, int j);
    return i * (SLOTS - 1) - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  // 8 * m + three bits below the leading one m
  function automatic logic [7:0] log_power(logic [29:0] power);
    logic [4:0]  lead;
    logic [32:0] scaled;
    logic [2:0]  fraction;
    lead = 5'd0;
    for (int b = 1; b < 30; b++) begin
      if (power[b]) begin
        lead = 5'(b);
      end
    end
    scaled   = {power, 3'b000};
    fraction = 3'(scaled >> lead);
    return {lead, fraction};
  endfunction

  // squarer partial products
  // With m = x[13:0] and s = x[14], x = m - s * 2^14, so x^2 = m^2 + s * 2^15 * (2^13 - m). The
  // products stay unsigned and small, and the sign becomes one more term of the sum.
  logic [11:0] i_high_square;
  logic [11:0] q_high_square;
  logic [13:0] i_cross;
  logic [13:0] q_cross;
  logic [15:0] i_low_square;
  logic [15:0] q_low_square;
  logic [14:0] i_fold;
  logic [14:0] q_fold;

  assign i_high_square = 12'(det_i[13:8]) * 12'(det_i[13:8]);
  assign q_high_square = 12'(det_q[13:8]) * 12'(det_q[13:8]);
  assign i_cross       = 14'(det_i[13:8]) * 14'(det_i[7:0]);
  assign q_cross       = 14'(det_q[13:8]) * 14'(det_q[7:0]);
  assign i_low_square  = 16'(det_i[7:0]) * 16'(det_i[7:0]);
  assign q_low_square  = 16'(det_q[7:0]) * 16'(det_q[7:0]);
  assign i_fold        = det_i[14] ? 15'd8192 - {1'b0, det_i[13:0]} : 15'd0;
  assign q_fold        = det_q[14] ? 15'd8192 - {1'b0, det_q[13:0]} : 15'd0;

  logic        sq_valid;
  logic [11:0] sq_i_high;
  logic [11:0] sq_q_high;
  logic [13:0] sq_i_cross;
  logic [13:0] sq_q_cross;
  logic [15:0] sq_i_low;
  logic [15:0] sq_q_low;
  logic [14:0] sq_i_fold;
  logic [14:0] sq_q_fold;
  logic [10:0] sq_tone;
  logic        sq_data;
  logic        sq_half;
  logic [1:0]  sq_line;
  logic        sq_first;
  logic        sq_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    sq_i_high  <= i_high_square;
    sq_q_high  <= q_high_square;
    sq_i_cross <= i_cross;
    sq_q_cross <= q_cross;
    sq_i_low   <= i_low_square;
    sq_q_low   <= q_low_square;
    sq_i_fold  <= i_fold;
    sq_q_fold  <= q_fold;
    sq_tone    <= det_tone;
    sq_data    <= (det_class == 2'd0);
    sq_half    <= det_half;
    sq_line    <= det_line;
    sq_first   <= det_first;
    sq_last    <= det_last;
  end

  // squares, sums taken modulo 2^29
  logic [28:0] i_square;
  logic [28:0] q_square;

  assign i_square = ({17'd0, sq_i_high} << 16)
                  + ({15'd0, sq_i_cross} << 9)
                  + {13'd0, sq_i_low}
                  + ({{14{sq_i_fold[14]}}, sq_i_fold} << 15);
  assign q_square = ({17'd0, sq_q_high} << 16)
                  + ({15'd0, sq_q_cross} << 9)
                  + {13'd0, sq_q_low}
                  + ({{14{sq_q_fold[14]}}, sq_q_fold} << 15);

  logic        sm_valid;
  logic [28:0] sm_i_square;
  logic [28:0] sm_q_square;
  logic [10:0] sm_tone;
  logic        sm_data;
  logic        sm_half;
  logic [1:0]  sm_line;
  logic        sm_first;
  logic        sm_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid <= 1'b0;
    end else begin
      sm_valid <= sq_valid;
    end
  end

  always_ff @(posedge clk) begin
    sm_i_square <= i_square;
    sm_q_square <= q_square;
    sm_tone     <= sq_tone;
    sm_data     <= sq_data;
    sm_half     <= sq_half;
    sm_line     <= sq_line;
    sm_first    <= sq_first;
    sm_last     <= sq_last;
  end

  // threshold of the line, taken two cycles after det_first
  logic [29:0] thresh_hold;
  logic        thresh_clock;

  ric_clock_gate u_gate_thresh (
    .clk     (clk),
    .enable  (sm_valid & sm_first),
    .scan_en (scan_en),
    .gclk    (thresh_clock)
  );

  always_ff @(posedge thresh_clock) begin
    thresh_hold <= thresh[30*sm_line +: 30];
  end

  // power
  logic        pw_valid;
  logic [29:0] pw_power;
  logic [10:0] pw_tone;
  logic        pw_data;
  logic        pw_half;
  logic        pw_first;
  logic        pw_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= sm_valid;
    end
  end

  always_ff @(posedge clk) begin
    pw_power <= {1'b0, sm_i_square} + {1'b0, sm_q_square};
    pw_tone  <= sm_tone;
    pw_data  <= sm_data;
    pw_half  <= sm_half;
    pw_first <= sm_first;
    pw_last  <= sm_last;
  end

  // candidacy
  logic        above;
  logic        rises;
  logic        left_ok;
  logic        tone_ok;
  logic [4:0]  gap_before;
  logic [4:0]  gap_after;
  logic [7:0]  tone_logpow;
  logic        cand_prev;
  logic        cand_last;

  logic [29:0] prev_power;
  logic        prev_ok;
  logic        prev_data;
  logic [7:0]  prev_logpow;
  logic [4:0]  prev_gap;

  assign above       = (pw_power >= thresh_hold);
  assign rises       = (pw_power > prev_power);
  assign left_ok     = pw_first | prev_data | rises;
  assign tone_ok     = ~pw_data & above & left_ok;
  assign cand_prev   = pw_valid & ~pw_first & prev_ok & (pw_data | ~rises);
  assign cand_last   = pw_valid & pw_last & tone_ok;
  assign tone_logpow = log_power(pw_power);

  // tones since the last data tone, up to and including the previous tone, 31 for none
  assign gap_before = pw_first ? 5'd31 : prev_gap;
  assign gap_after  = pw_data ? 5'd0 : ((&gap_before) ? gap_before : gap_before + 5'd1);

  logic prev_clock;

  ric_clock_gate u_gate_prev (
    .clk     (clk),
    .enable  (pw_valid),
    .scan_en (scan_en),
    .gclk    (prev_clock)
  );

  always_ff @(posedge prev_clock) begin
    prev_power  <= pw_power;
    prev_ok     <= tone_ok;
    prev_data   <= pw_data;
    prev_logpow <= tone_logpow;
    prev_gap    <= gap_after;
  end

  // list stage inputs
  // Tone u inserts tone u-1, confirmed with a data tone in u-17 to u. Tone 2,047 is inserted in
  // the final step, confirmed with a data tone in 2,031 to 2,047.
  logic        ev_valid;
  logic [10:0] ev_tone;
  logic        ev_data;
  logic        ev_half;
  logic        ev_first;
  logic        ev_last;
  logic        ev_insert;
  logic [7:0]  ev_logpow;
  logic        ev_confirm;
  logic        ev_insert_final;
  logic [7:0]  ev_logpow_final;
  logic        ev_confirm_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= pw_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_tone          <= pw_tone;
    ev_data          <= pw_data;
    ev_half          <= pw_half;
    ev_first         <= pw_first;
    ev_last          <= pw_last;
    ev_insert        <= cand_prev;
    ev_confirm       <= pw_data | (gap_before <= 5'd16);
    ev_insert_final  <= cand_last;
    ev_logpow_final  <= tone_logpow;
    ev_confirm_final <= pw_data | (gap_before <= 5'd15);
  end

  // final step one cycle after tone 2,047
  logic       final_pending;
  logic       final_half;
  logic       final_insert;
  logic [7:0] final_logpow;
  logic       final_confirm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pending <= 1'b0;
    end else begin
      final_pending <= ev_valid & ev_last;
    end
  end

  always_ff @(posedge clk) begin
    final_half    <= ev_half;
    final_insert  <= ev_insert_final;
    final_logpow  <= ev_logpow_final;
    final_confirm <= ev_confirm_final;
  end

  // candidate lists
  logic [SLOTS-1:0] valid [2];
  logic [SLOTS-1:0] confirmed [2];
  logic [10:0]      peak [2][SLOTS];
  logic [7:0]       logpow [2][SLOTS];

  logic             active_half;
  logic [SLOTS-1:0] expired;
  logic [PAIRS-1:0] order;
  logic [SLOTS-1:0] weakest;
  logic [7:0]       weakest_logpow;

  logic             step;
  logic             insert;
  logic             insert_before;
  logic [10:0]      insert_peak;
  logic [7:0]       insert_logpow;
  logic             insert_confirm;
  logic [SLOTS-1:0] step_valid;
  logic [SLOTS-1:0] step_confirmed;
  logic             full;
  logic [SLOTS-1:0] first_free;
  logic             stronger;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] new_valid;
  logic [SLOTS-1:0] new_confirmed;
  logic [11:0]      expiry_tone;
  logic [SLOTS-1:0] next_expired;
  logic [SLOTS-1:0] next_below;
  logic [SLOTS-1:0] next_above;
  logic [SLOTS-1:0] below_new;
  logic [SLOTS-1:0] above_new;
  logic [PAIRS-1:0] next_order;
  logic [SLOTS-1:0] next_weakest;
  logic [7:0]       next_weakest_logpow;

  // The list of the line-symbol being streamed is the active one. Only the first tone of the
  // next line-symbol can meet the final step, and it only clears its own list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b0;
    end else if (ev_valid & ev_first) begin
      active_half <= ev_half;
    end
  end

  assign step           = ev_valid & ~ev_first;
  assign insert         = final_pending ? final_insert : (ev_valid & ev_insert);
  assign insert_peak    = final_pending ? 11'd2047 : ev_tone - 11'd1;
  assign insert_logpow  = final_pending ? final_logpow : ev_logpow;
  assign insert_confirm = final_pending ? final_confirm : ev_confirm;

  // steps 1 and 2, confirm or expire
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      step_valid[k]     = valid[active_half][k];
      step_confirmed[k] = confirmed[active_half][k];
      if (step & valid[active_half][k] & ~confirmed[active_half][k]) begin
        step_valid[k]     = ~expired[k];
        step_confirmed[k] = ~expired[k] & ev_data;
      end
    end
  end

  // step 3, insert into the lowest free slot or replace the weakest
  assign full = &step_valid;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      first_free[k] = ~step_valid[k] & (&(step_valid | ~SLOTS'((1 << k) - 1)));
    end
  end

  assign stronger   = (insert_logpow > weakest_logpow);
  assign write_slot = ~insert ? '0 : (full ? (stronger ? weakest : '0) : first_free);

  // final step drops what is still unconfirmed
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      new_valid[k]     = step_valid[k] | write_slot[k];
      new_confirmed[k] = write_slot[k] ? insert_confirm : step_confirmed[k];
    end
    if (final_pending) begin
      new_valid = new_valid & new_confirmed;
    end
  end

  // list registers
  for (genvar h = 0; h < 2; h++) begin : g_list
    logic list_clock;
    logic clear;
    logic update;

    assign clear  = ev_valid & ev_first & (ev_half == h);
    assign update = (step | final_pending) & (active_half == h);

    ric_clock_gate u_gate_flags (
      .clk     (clk),
      .enable  (clear | update),
      .scan_en (scan_en),
      .gclk    (list_clock)
    );

    logic [SLOTS-1:0] list_valid;
    logic [SLOTS-1:0] list_confirmed;

    always_ff @(posedge list_clock or negedge rst_n) begin
      if (!rst_n) begin
        list_valid <= '0;
      end else if (clear) begin
        list_valid <= '0;
      end else begin
        list_valid <= new_valid;
      end
    end

    always_ff @(posedge list_clock) begin
      list_confirmed <= new_confirmed;
    end

    assign valid[h]     = list_valid;
    assign confirmed[h] = list_confirmed;

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic slot_clock;

      ric_clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (write_slot[k] & (active_half == h)),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      logic [10:0] slot_peak;
      logic [7:0]  slot_logpow;

      always_ff @(posedge slot_clock) begin
        slot_peak   <= insert_peak;
        slot_logpow <= insert_logpow;
      end

      assign peak[h][k]   = slot_peak;
      assign logpow[h][k] = slot_logpow;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_overflow[h] <= 1'b0;
        list_ready[h]    <= 1'b0;
      end else if (clear) begin
        list_overflow[h] <= 1'b0;
        list_ready[h]    <= 1'b0;
      end else begin
        list_overflow[h] <= list_overflow[h] | (update & insert & full);
        list_ready[h]    <= list_ready[h] | (final_pending & (final_half == h));
      end
    end
  end

  // list refresh
  // Set after reset and in the cycle after the first tone of a line-symbol, which can switch the
  // active list. Registers computed from the list then load once more.
  logic list_switched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_switched <= 1'b1;
    end else begin
      list_switched <= ev_valid & ev_first;
    end
  end

  // expiry for the next tone, peak + 15 < u + 1
  assign expiry_tone = {1'b0, ev_tone} - 12'd15;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_expired[k] = ~write_slot[k] & ~expiry_tone[11] & (peak[active_half][k] <= expiry_tone[10:0]);
    end
  end

  // per-tone list registers
  // prev_logpow loads only with pw_valid, so ev_logpow, its copy one cycle later, changes only
  // while ev_valid is high. The strength compare below also reads the active list, which changes
  // only with an insertion or a switch.
  logic [SLOTS-1:0] expired_next;
  logic [7:0]       ev_logpow_next;
  logic             tone_load;
  logic             tone_clock;

  assign expired_next   = ev_valid ? next_expired : expired;
  assign ev_logpow_next = prev_logpow;
  assign tone_load      = ev_valid | insert_before | list_switched;

  ric_clock_gate u_gate_tone (
    .clk     (clk),
    .enable  (tone_load),
    .scan_en (scan_or_test),
    .gclk    (tone_clock)
  );

  always_ff @(posedge tone_clock) begin
    expired   <= expired_next;
    ev_logpow <= ev_logpow_next;
  end

  // strength against the next insertion, one cycle ahead
  // The compare runs in the cycle before the insertion, so no insertion into the active list falls
  // in between. The final insertion gets stale order bits, which no later insertion reads.

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      next_below[j] = (logpow[active_half][j] < prev_logpow);
      next_above[j] = (logpow[active_half][j] > prev_logpow);
    end
  end

  always_ff @(posedge tone_clock) begin
    below_new <= next_below;
    above_new <= next_above;
  end

  // strength order, bit (i, j) set when slot i is weaker than slot j
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (write_slot[i]) begin
          next_order[pair_index(i, j)] = above_new[j];
        end else if (write_slot[j]) begin
          next_order[pair_index(i, j)] = below_new[i];
        end else begin
          next_order[pair_index(i, j)] = order[pair_index(i, j)];
        end
      end
    end
  end

  logic order_clock;

  ric_clock_gate u_gate_order (
    .clk     (clk),
    .enable  (|write_slot),
    .scan_en (scan_en),
    .gclk    (order_clock)
  );

  always_ff @(posedge order_clock) begin
    order <= next_order;
  end

  // weakest slot, lowest log power with ties to the highest slot
  // Insertions are at least two cycles apart, so the weakest is registered from the order bits
  // written by the previous insertion. It is used only when all 16 slots are valid, and then every
  // slot has been written since the list was cleared.
  always_comb begin
    next_weakest_logpow = 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      next_weakest[i] = 1'b1;
      for (int j = 0; j < SLOTS; j++) begin
        if (j > i) begin
          next_weakest[i] = next_weakest[i] & order[pair_index(i, j)];
        end else if (j < i) begin
          next_weakest[i] = next_weakest[i] & ~order[pair_index(j, i)];
        end
      end
      next_weakest_logpow = next_weakest_logpow | ({8{next_weakest[i]}} & logpow[active_half][i]);
    end
  end

  // The order bits and the log powers change only with an insertion, so the weakest slot is found
  // again in the cycle after one, and after a switch of the active list.
  logic weakest_load;
  logic weakest_clock;

  assign weakest_load = insert_before | list_switched;

  ric_clock_gate u_gate_weakest (
    .clk     (clk),
    .enable  (weakest_load),
    .scan_en (scan_or_test),
    .gclk    (weakest_clock)
  );

  always_ff @(posedge weakest_clock) begin
    weakest        <= next_weakest;
    weakest_logpow <= next_weakest_logpow;
  end

  // list read port
  always_comb begin
    cand_valid = valid[cand_half];
    for (int k = 0; k < SLOTS; k++) begin
      cand_peak[11*k +: 11]  = peak[cand_half][k];
      cand_logpow[8*k +: 8]  = logpow[cand_half][k];
    end
  end

  // stream order
  // Replacement reads the weakest registered after the previous insertion, so a full list must
  // never see insertions in two cycles running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_before <= 1'b0;
    end else begin
      insert_before <= insert;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(det_valid & det_abort & ~det_first));
      assert (!(step & (ev_half != active_half)));
      assert (!(final_pending & step));
      assert (!(final_pending & ev_valid & (ev_half == final_half)));
      assert (!(insert & full & insert_before));
    end
  end

  // a closed gate holds exactly what the free-running registers would have loaded
  always @(posedge clk) begin
    if (rst_n === 1'b1 && !scan_or_test) begin
      if (!tone_load) begin
        expiry_held: assert (expired_next === expired && ev_logpow_next === ev_logpow);
        strength_held: assert (next_below === below_new && next_above === above_new);
      end
      if (!weakest_load) begin
        weakest_held: assert (next_weakest === weakest && next_weakest_logpow === weakest_logpow);
      end
    end
  end

endmodule
