// Interferer table: the state SRAM and the 16 table registers of the line in the engine.
// After reset we walk the 64 state words to zero. Load reads a line's words into the registers and
// ranks the candidates by log power as the words arrive. Merge takes the candidates strongest first,
// one registered probe a cycle, so each step sees the entries as the step before left them: a match
// moves the nearest unmatched entry within W, the age step clears every unmatched entry within W of
// a match, and candidates that met no entry open new ones. Write-back returns the words during the
// subtract pass.
// Every entry has clock gates for peak and valid, for age and for the fit result, so all entries
// load from shared buses and no register needs a hold path.
module ric_table (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           run,
  input  logic           scan_en,
  output logic           walk_done,

  input  logic           load_start,
  input  logic [1:0]     load_line,
  output logic           load_done,

  input  logic           merge_start,
  input  logic [7:0]     age_limit,
  output logic           merge_done,
  output logic [4:0]     active_count,

  input  logic           writeback_start,
  output logic           writeback_done,

  input  logic [15:0]    cand_valid,
  input  logic [16*11-1:0] cand_peak,
  input  logic [16*8-1:0]  cand_logpow,

  input  logic           res_wr,
  input  logic [3:0]     res_slot,
  input  logic [3:0]     res_offset,
  input  logic [15:0]    res_amp_i,
  input  logic [15:0]    res_amp_q,

  output logic [15:0]    tbl_valid,
  output logic [16*11-1:0] tbl_peak,
  output logic [16*4-1:0]  tbl_offset,
  output logic [16*16-1:0] tbl_amp_i,
  output logic [16*16-1:0] tbl_amp_q,
  input  logic [17:0]      bist_op,
  output logic             bist_fail,
  output logic [63:0]      bist_bits,
  input  logic             test_mode
);

  typedef enum logic [2:0] {
    WALK,
    IDLE,
    LOAD,
    MATCH,
    AGE,
    OPEN,
    COUNT,
    WRITEBACK
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic [1:0]  line;
  logic        walk_done_q;
  logic        load_done_q;
  logic        merge_done_q;
  logic        writeback_done_q;
  logic [4:0]  active_count_q;

  // The gates added for power also open in test_mode, and the older ones on scan_en alone.
  logic        scan_or_test;
  logic        busy_load;
  logic        busy_clk;
  logic [5:0]  step_next;
  logic [4:0]  active_count_next;
  logic [3:0]  load_pipe_next;
  logic [3:0]  capture_slot_next;
  logic [10:0] probe_peak_next;
  logic [7:0]  probe_logpow_next;
  logic [15:0] matched_next;
  logic [15:0] shadowed_next;

  assign scan_or_test = scan_en | test_mode;

  // table registers
  logic [15:0] entry_valid;
  logic [10:0] entry_peak   [16];
  logic [3:0]  entry_offset [16];
  logic [15:0] entry_amp_i  [16];
  logic [15:0] entry_amp_q  [16];
  logic [7:0]  entry_age    [16];

  logic [15:0] load_slot;
  logic [15:0] age_step;
  logic [15:0] retire_step;
  logic [15:0] fit_slot;
  logic [15:0] key_write;
  logic [15:0] age_write;
  logic [15:0] fit_write;
  logic [11:0] key_bus;
  logic [7:0]  age_bus;
  logic [35:0] fit_bus;
  logic [7:0]  age_next [16];

  // candidate fields
  logic [10:0] cand_peak_of   [16];
  logic [7:0]  cand_logpow_of [16];

  // load pipeline
  logic        load_issue;
  logic [3:0]  load_pipe;
  logic [3:0]  capture_slot;
  logic        load_capture;

  // probe register
  logic        probe_live;
  logic [10:0] probe_peak;
  logic [7:0]  probe_logpow;
  logic [3:0]  probe_index;
  logic [15:0] probe_select;
  logic        probe_select_any;
  logic [3:0]  select_index;
  logic [10:0] select_peak;
  logic [7:0]  select_logpow;

  // merge bookkeeping
  logic [15:0] matched;
  logic [15:0] shadowed;
  logic        rank_clk;
  logic        rank_shift;
  logic        remaining_clk;
  logic        remaining_shift;
  logic [15:0] remaining;
  logic [3:0]  rank [16];

  // probe compare
  logic signed [11:0] distance [16];
  logic [15:0] near;
  logic [15:0] near_zero;
  logic [15:0] near_one;
  logic        near_any;
  logic [15:0] match_free;
  logic [15:0] match_nearest;
  logic [15:0] match_pick;
  logic [15:0] beats;
  logic [4:0]  beats_count;
  logic [4:0]  valid_count;
  logic [15:0] free_slot;
  logic [15:0] open_pick;
  logic [15:0] retire;
  logic [7:0]  age_limit_less;

  // SRAM port
  logic        sram_ce;
  logic        sram_we;
  logic [5:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [63:0] entry_word [16];

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WALK;
      walk_done_q <= 1'b0;
      load_done_q <= 1'b0;
      merge_done_q <= 1'b0;
      writeback_done_q <= 1'b0;
    end else begin
      load_done_q <= 1'b0;
      merge_done_q <= 1'b0;
      writeback_done_q <= 1'b0;
      case (state)
        WALK: begin
          if (run && step == 6'd63) begin
            state <= IDLE;
            walk_done_q <= 1'b1;
          end
        end
        IDLE: begin
          if (load_start) begin
            state <= LOAD;
          end else if (merge_start) begin
            state <= MATCH;
          end else if (writeback_start) begin
            state <= WRITEBACK;
          end
        end
        LOAD: begin
          if (load_capture && capture_slot == 4'd15) begin
            state <= IDLE;
            load_done_q <= 1'b1;
          end
        end
        MATCH: begin
          if (step == 6'd16) begin
            state <= AGE;
          end
        end
        AGE: begin
          state <= OPEN;
        end
        OPEN: begin
          if (step == 6'd16) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          state <= IDLE;
          merge_done_q <= 1'b1;
        end
        WRITEBACK: begin
          if (step == 6'd15) begin
            state <= IDLE;
            writeback_done_q <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step counter, still while the table is idle
  always_comb begin
    step_next = step;
    case (state)
      WALK: begin
        if (run) begin
          step_next = step + 6'd1;
        end
      end
      IDLE: begin
        step_next = '0;
      end
      LOAD: begin
        if (load_issue) begin
          step_next = step + 6'd1;
        end
      end
      MATCH, OPEN, WRITEBACK: begin
        step_next = step + 6'd1;
      end
      AGE: begin
        step_next = '0;
      end
      default: begin
      end
    endcase
  end

  // phase registers
  // Step, count, load pipeline, probe and match flags move only while a phase runs, except that
  // the step clears and the load pipeline drains in the first idle cycle, and the match flags clear
  // with merge_start.
  assign busy_load = (state != IDLE) || (step != 6'd0) || merge_start;

  ric_clock_gate u_busy_gate (
    .clk     (clk),
    .enable  (busy_load),
    .scan_en (scan_or_test),
    .gclk    (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && load_start) begin
      line <= load_line;
    end
  end

  assign active_count_next = (state == COUNT) ? valid_count : active_count_q;

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count_q <= '0;
    end else begin
      active_count_q <= active_count_next;
    end
  end

  assign walk_done = walk_done_q;
  assign load_done = load_done_q;
  assign merge_done = merge_done_q;
  assign writeback_done = writeback_done_q;
  assign active_count = active_count_q;

  // load pipeline
  assign load_issue = (state == LOAD) && !step[4];
  assign load_capture = load_pipe[2];

  always_comb begin
    load_pipe_next = {load_pipe[2:0], load_issue};
    capture_slot_next = capture_slot;
    if (state == IDLE) begin
      capture_slot_next = '0;
    end else if (load_capture) begin
      capture_slot_next = capture_slot + 4'd1;
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe <= '0;
      capture_slot <= '0;
    end else begin
      load_pipe <= load_pipe_next;
      capture_slot <= capture_slot_next;
    end
  end

  // state SRAM
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      entry_word[s] = {entry_valid[s], entry_peak[s], entry_offset[s], entry_amp_i[s], entry_amp_q[s],
                       entry_age[s], 8'h00};
    end
  end

  assign sram_ce = (state == WALK && run) || load_issue || (state == WRITEBACK);
  assign sram_we = (state == WALK) || (state == WRITEBACK);
  assign sram_addr = (state == WALK) ? step : {line, step[3:0]};
  assign sram_wdata = (state == WRITEBACK) ? entry_word[step[3:0]] : 64'd0;

  ric_sram_64x64 u_state (
    .clk       (clk),
    .run       (run),
    .scan_en   (scan_en),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata),
    .bist_op   (bist_op),
    .bist_fail (bist_fail),
    .bist_bits (bist_bits),
    .test_mode (test_mode)
  );

  // candidate unpack
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      cand_peak_of[k] = cand_peak[k*11 +: 11];
      cand_logpow_of[k] = cand_logpow[k*8 +: 8];
    end
  end

  // probe select
  // Load probes list slot k with the capture of word k, not with its read. When the engine was idle
  // as the line-symbol ended, the detector's last list update lands in the cycle of the first
  // capture, so an earlier probe could rank a stale list.
  always_comb begin
    probe_select = '0;
    for (int k = 0; k < 16; k++) begin
      if (state == LOAD) begin
        probe_select[k] = load_capture && (capture_slot == 4'(k)) && cand_valid[k];
      end else if (state == MATCH) begin
        probe_select[k] = cand_valid[k] && (rank[k] == step[3:0]) && !step[4];
      end else if (state == OPEN) begin
        probe_select[k] = cand_valid[k] && remaining[step[3:0]] && (rank[k] == step[3:0]) && !step[4];
      end
    end
  end

  assign probe_select_any = |probe_select;

  always_comb begin
    select_index = '0;
    for (int k = 0; k < 16; k++) begin
      select_index = select_index | ({4{probe_select[k]}} & 4'(k));
    end
  end

  always_comb begin
    select_peak = '0;
    select_logpow = '0;
    for (int k = 0; k < 16; k++) begin
      select_peak = select_peak | ({11{probe_select[k]}} & cand_peak_of[k]);
      select_logpow = select_logpow | ({8{probe_select[k]}} & cand_logpow_of[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_live <= 1'b0;
    end else begin
      probe_live <= probe_select_any;
    end
  end

  always_ff @(posedge clk) begin
    probe_index <= select_index;
  end

  assign probe_peak_next = select_peak;
  assign probe_logpow_next = select_logpow;

  always_ff @(posedge busy_clk) begin
    probe_peak <= probe_peak_next;
    probe_logpow <= probe_logpow_next;
  end

  // probe against the entries
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      distance[s] = $signed({1'b0, entry_peak[s]}) - $signed({1'b0, probe_peak});
      near[s] = entry_valid[s] && (distance[s] >= -12'sd2) && (distance[s] <= 12'sd2);
      near_zero[s] = near[s] && (distance[s] == 12'sd0);
      near_one[s] = near[s] && ((distance[s] == 12'sd1) || (distance[s] == -12'sd1));
    end
  end

  assign near_any = |near;
  assign match_free = near & ~matched;
  assign free_slot = ~entry_valid;

  // nearest unmatched entries in the window
  always_comb begin
    if (|(match_free & near_zero)) begin
      match_nearest = match_free & near_zero;
    end else if (|(match_free & near_one)) begin
      match_nearest = match_free & near_one;
    end else begin
      match_nearest = match_free;
    end
  end

  // lowest of those, lowest free slot
  always_comb begin
    match_pick = '0;
    open_pick = '0;
    for (int s = 15; s >= 0; s--) begin
      if (match_nearest[s]) begin
        match_pick = 16'(1) << s;
      end
      if (free_slot[s]) begin
        open_pick = 16'(1) << s;
      end
    end
    if (!(probe_live && state == MATCH)) begin
      match_pick = '0;
    end
    if (!(probe_live && state == OPEN && !near_any)) begin
      open_pick = '0;
    end
  end

  // rank by log power, ties to the lower list slot
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      beats[j] = cand_valid[j] &&
                 ((cand_logpow_of[j] > probe_logpow) ||
                  ((cand_logpow_of[j] == probe_logpow) && (4'(j) < probe_index)));
    end
  end

  always_comb begin
    beats_count = '0;
    valid_count = '0;
    for (int j = 0; j < 16; j++) begin
      beats_count = beats_count + 5'(beats[j]);
      valid_count = valid_count + 5'(entry_valid[j]);
    end
  end

  // matched entries, and entries within W of a match
  always_comb begin
    matched_next = matched;
    shadowed_next = shadowed;
    if (state == IDLE && merge_start) begin
      matched_next = '0;
      shadowed_next = '0;
    end else if (state == MATCH) begin
      matched_next = matched | match_pick;
      if (|match_pick) begin
        shadowed_next = shadowed | (near & ~match_pick);
      end
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= '0;
      shadowed <= '0;
    end else begin
      matched <= matched_next;
      shadowed <= shadowed_next;
    end
  end

  // The cycle after each load capture shifts in the rank of the slot probed with it, so after
  // sixteen shifts slot k's rank sits at index k. A probe never beats itself, so its count fits.
  // The last shift falls in the first idle cycle after load.
  assign rank_shift = load_pipe[3];

  ric_clock_gate u_rank_gate (
    .clk     (clk),
    .enable  (rank_shift),
    .scan_en (scan_en),
    .gclk    (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int k = 0; k < 15; k++) begin
      rank[k] <= rank[k+1];
    end
    rank[15] <= beats_count[3:0];
  end

  // Each match cycle after the first shifts in the open flag of the candidate just compared, so
  // after sixteen shifts the flag of rank r sits at index r. As with the rank, the gate is the
  // shift's enable, so it opens on scan_en alone.
  assign remaining_shift = (state == MATCH) && (step != 6'd0);

  ric_clock_gate u_remaining_gate (
    .clk     (clk),
    .enable  (remaining_shift),
    .scan_en (scan_en),
    .gclk    (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    for (int k = 0; k < 15; k++) begin
      remaining[k] <= remaining[k+1];
    end
    remaining[15] <= probe_live && !near_any;
  end

  // age step
  // An entry of age 255 retires under every limit, so the new age needs no saturation. An entry
  // within W of a match follows the same carrier and retires at once.
  assign age_limit_less = (age_limit == 8'd0) ? 8'd0 : age_limit - 8'd1;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      retire[s] = (entry_age[s] >= age_limit_less) || shadowed[s];
      age_next[s] = ((state == AGE) && !retire[s]) ? entry_age[s] + 8'd1 : age_bus;
    end
  end

  // write buses
  always_comb begin
    key_bus = '0;
    age_bus = '0;
    fit_bus = '0;
    if (load_capture) begin
      key_bus = sram_rdata[63:52];
      age_bus = sram_rdata[15:8];
      fit_bus = sram_rdata[51:16];
    end else if (state == MATCH || state == OPEN) begin
      key_bus = {1'b1, probe_peak};
    end else if (res_wr) begin
      fit_bus = {res_offset, res_amp_i, res_amp_q};
    end
  end

  // write enables
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      load_slot[s] = load_capture && (capture_slot == 4'(s));
      age_step[s] = (state == AGE) && entry_valid[s] && !matched[s];
      retire_step[s] = age_step[s] && retire[s];
      fit_slot[s] = res_wr && (res_slot == 4'(s));
    end
  end

  assign key_write = load_slot | match_pick | open_pick | retire_step;
  assign age_write = load_slot | match_pick | open_pick | age_step;
  assign fit_write = load_slot | open_pick | retire_step | fit_slot;

  // entries
  for (genvar s = 0; s < 16; s++) begin : gen_entry
    logic        key_clk;
    logic        age_clk;
    logic        fit_clk;
    logic        valid_q;
    logic [10:0] peak_q;
    logic [3:0]  offset_q;
    logic [15:0] amp_i_q;
    logic [15:0] amp_q_q;
    logic [7:0]  age_q;

    ric_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (key_write[s]),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    ric_clock_gate u_age_gate (
      .clk     (clk),
      .enable  (age_write[s]),
      .scan_en (scan_en),
      .gclk    (age_clk)
    );

    ric_clock_gate u_fit_gate (
      .clk     (clk),
      .enable  (fit_write[s]),
      .scan_en (scan_en),
      .gclk    (fit_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= key_bus[11];
      end
    end

    always_ff @(posedge key_clk) begin
      peak_q <= key_bus[10:0];
    end

    always_ff @(posedge age_clk) begin
      age_q <= age_next[s];
    end

    always_ff @(posedge fit_clk) begin
      offset_q <= fit_bus[35:32];
      amp_i_q <= fit_bus[31:16];
      amp_q_q <= fit_bus[15:0];
    end

    assign entry_valid[s] = valid_q;
    assign entry_peak[s] = peak_q;
    assign entry_offset[s] = offset_q;
    assign entry_amp_i[s] = amp_i_q;
    assign entry_amp_q[s] = amp_q_q;
    assign entry_age[s] = age_q;

    assign tbl_valid[s] = entry_valid[s];
    assign tbl_peak[s*11 +: 11] = entry_peak[s];
    assign tbl_offset[s*4 +: 4] = entry_offset[s];
    assign tbl_amp_i[s*16 +: 16] = entry_amp_i[s];
    assign tbl_amp_q[s*16 +: 16] = entry_amp_q[s];
  end

  // starts arrive only while the table is idle
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && (load_start || merge_start || writeback_start)) begin
      assert (state == IDLE);
    end
    if (rst_n === 1'b1 && res_wr) begin
      assert (state == IDLE);
    end
  end

  // a closed gate holds exactly what the free-running registers would have loaded
  always @(posedge clk) begin
    if (rst_n === 1'b1 && !scan_or_test && !busy_load) begin
      step_held: assert (step_next === step);
      count_held: assert (active_count_next === active_count_q);
      pipe_held: assert (load_pipe_next === load_pipe && capture_slot_next === capture_slot);
      probe_held: assert (probe_peak_next === probe_peak && probe_logpow_next === probe_logpow);
      matched_held: assert (matched_next === matched);
      shadowed_held: assert (shadowed_next === shadowed);
    end
  end

  // the list stays as ranked until the merge ends
  list_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rank_shift || (state inside {MATCH, AGE, OPEN, COUNT}) |-> $stable({cand_valid, cand_peak, cand_logpow}));

  // every rank below the candidate count names exactly one candidate, with that many stronger
  rank_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state == MATCH |-> $onehot0(probe_select) && probe_select_any == (step < 6'($countones(cand_valid))));

  rank_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state == MATCH && probe_live |-> beats_count == 5'(step - 6'd1));

endmodule
