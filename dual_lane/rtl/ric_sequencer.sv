// Sequencer: owns the two tone-buffer halves and steps the engine through a line-symbol.
// A half goes free, filling, full, engine and back to free. The engine loads, merges and fits
// enabled line-symbols, then runs the subtract pass with the table write-back beside it, waits
// for the egress to drain, and releases the half with a status event for its line.
// It also applies the configuration from the request channel, answers kernel writes and sends
// per-line status snapshots, lowest pending line first.
module ric_sequencer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           run,
  input  logic           scan_en,

  input  logic           fill_start,
  input  logic           fill_half,
  input  logic [1:0]     fill_line,
  input  logic           fill_done,
  input  logic           fill_abort,
  input  logic [1:0]     abort_line,
  output logic [1:0]     half_free,
  output logic           ready_enable,

  input  logic [1:0]     list_ready,
  input  logic [1:0]     list_overflow,
  output logic           cand_half,

  input  logic           walk_done,
  output logic           load_start,
  output logic [1:0]     load_line,
  input  logic           load_done,
  output logic           merge_start,
  output logic [7:0]     age_limit,
  input  logic           merge_done,
  input  logic [4:0]     active_count,
  output logic           writeback_start,
  input  logic           writeback_done,

  output logic           fit_start,
  output logic           fit_half,
  input  logic           fit_done,

  output logic           sub_start,
  output logic           sub_half,
  output logic           sub_enable,
  output logic [1:0]     sub_line,
  input  logic           sub_issue_done,
  input  logic           egress_empty,
  output logic           phase_subtract,

  input  logic           cfg_valid,
  input  logic [128:0]   cfg_payload,
  output logic [4*30-1:0] thresh,

  input  logic           kreq_valid,
  input  logic [8:0]     kreq_addr,
  input  logic [31:0]    kreq_data,
  output logic           kack,
  output logic           kack_err,
  output logic           kw_en,
  output logic [8:0]     kw_addr,
  output logic [31:0]    kw_data,

  output logic           stat_valid,
  output logic [33:0]    stat_payload,
  input  logic           stat_ready,
  input  logic           bist_kernel_allow,
  input  logic           bist_kernel_refuse
);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_FULL,
    HALF_ENGINE
  } half_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_LIST,
    ENGINE_MERGE,
    ENGINE_FIT,
    ENGINE_SUBTRACT,
    ENGINE_DRAIN
  } engine_state_t;

  // halves
  half_state_t   half_state [2];
  logic [1:0]    half_line  [2];
  logic [1:0]    half_enable;
  logic [7:0]    half_age   [2];
  logic [1:0]    half_in_use;
  logic          all_free;

  // engine
  engine_state_t engine_state;
  logic          engine_half;
  logic          take;
  logic          take_half;
  logic          release_half;
  logic          issue_seen;
  logic          writeback_seen;
  logic          load_start_q;
  logic          merge_start_q;
  logic          fit_start_q;
  logic          sub_start_q;
  logic          writeback_start_q;
  logic          phase_subtract_q;
  logic [1:0]    engine_line;
  logic          engine_enable;

  // configuration
  logic          shadow_clk;
  logic          active_clk;
  logic [128:0]  shadow;
  logic          shadow_pending;
  logic          active_enable;
  logic [7:0]    active_age;
  logic [119:0]  active_thresh;
  logic          apply;
  logic          start_enable;
  logic [7:0]    start_age;
  logic          cfg_applied;
  logic          ready_enable_q;

  // kernel writes
  logic          kernel_busy;
  logic          kw_en_q;
  logic          kernel_clk;
  logic [8:0]    kw_addr_q;
  logic [31:0]   kw_data_q;
  logic          kack_q;
  logic          kack_err_q;

  // status
  logic [7:0]    count_symbols  [4];
  logic [7:0]    count_framing  [4];
  logic [7:0]    count_overflow [4];
  logic [4:0]    count_active   [4];
  logic [3:0]    flag_symbol;
  logic [3:0]    flag_frame;
  logic [3:0]    flag_overflow;
  logic [3:0]    pending;
  logic [3:0]    symbol_event;
  logic [3:0]    frame_event;
  logic [3:0]    overflow_event;
  logic [3:0]    snapshot;
  logic [1:0]    snapshot_line;
  logic          stat_valid_q;
  logic [33:0]   stat_payload_q;

  // half ownership
  assign all_free = (half_state[0] == HALF_FREE) && (half_state[1] == HALF_FREE);
  assign take = (engine_state == ENGINE_IDLE) && ((half_state[0] == HALF_FULL) || (half_state[1] == HALF_FULL));
  assign take_half = (half_state[0] != HALF_FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      half_enable <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (fill_start && fill_half == 1'(h)) begin
          half_state[h] <= HALF_FILLING;
          half_enable[h] <= start_enable;
        end else if (fill_abort && half_state[h] == HALF_FILLING) begin
          half_state[h] <= HALF_FREE;
        end else if (fill_done && half_state[h] == HALF_FILLING) begin
          half_state[h] <= HALF_FULL;
        end else if (take && take_half == 1'(h)) begin
          half_state[h] <= HALF_ENGINE;
        end else if (release_half && engine_half == 1'(h)) begin
          half_state[h] <= HALF_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (fill_start && fill_half == 1'(h)) begin
        half_line[h] <= fill_line;
        half_age[h] <= start_age;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = (half_state[h] == HALF_FREE);
      half_in_use[h] = (half_state[h] != HALF_FREE);
    end
  end

  // engine phases
  assign release_half = (engine_state == ENGINE_DRAIN) && egress_empty && list_ready[engine_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_half <= 1'b0;
      issue_seen <= 1'b0;
      writeback_seen <= 1'b0;
      load_start_q <= 1'b0;
      merge_start_q <= 1'b0;
      fit_start_q <= 1'b0;
      sub_start_q <= 1'b0;
      writeback_start_q <= 1'b0;
    end else begin
      load_start_q <= 1'b0;
      merge_start_q <= 1'b0;
      fit_start_q <= 1'b0;
      sub_start_q <= 1'b0;
      writeback_start_q <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (take) begin
            engine_half <= take_half;
            if (half_enable[take_half]) begin
              engine_state <= ENGINE_LOAD;
              load_start_q <= 1'b1;
            end else begin
              engine_state <= ENGINE_SUBTRACT;
              sub_start_q <= 1'b1;
              issue_seen <= 1'b0;
              writeback_seen <= 1'b1;
            end
          end
        end
        ENGINE_LOAD: begin
          if (load_done) begin
            engine_state <= ENGINE_LIST;
          end
        end
        ENGINE_LIST: begin
          if (list_ready[engine_half]) begin
            engine_state <= ENGINE_MERGE;
            merge_start_q <= 1'b1;
          end
        end
        ENGINE_MERGE: begin
          if (merge_done) begin
            engine_state <= ENGINE_FIT;
            fit_start_q <= 1'b1;
          end
        end
        ENGINE_FIT: begin
          if (fit_done) begin
            engine_state <= ENGINE_SUBTRACT;
            sub_start_q <= 1'b1;
            writeback_start_q <= 1'b1;
            issue_seen <= 1'b0;
            writeback_seen <= 1'b0;
          end
        end
        ENGINE_SUBTRACT: begin
          if (sub_issue_done) begin
            issue_seen <= 1'b1;
          end
          if (writeback_done) begin
            writeback_seen <= 1'b1;
          end
          if (issue_seen && writeback_seen) begin
            engine_state <= ENGINE_DRAIN;
          end
        end
        ENGINE_DRAIN: begin
          if (release_half) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // The subtract phase chooses between the fit's and the subtract pass's kernel read requests, and
  // run clears it in place of the asynchronous reset. It follows the engine into and out of
  // ENGINE_SUBTRACT.
  always_ff @(posedge clk) begin
    if (!run) begin
      phase_subtract_q <= 1'b0;
    end else if (engine_state == ENGINE_IDLE && take && !half_enable[take_half]) begin
      phase_subtract_q <= 1'b1;
    end else if (engine_state == ENGINE_FIT && fit_done) begin
      phase_subtract_q <= 1'b1;
    end else if (engine_state == ENGINE_DRAIN && release_half) begin
      phase_subtract_q <= 1'b0;
    end
  end

  assign engine_line = half_line[engine_half];
  assign engine_enable = half_enable[engine_half];

  assign cand_half = engine_half;
  assign load_start = load_start_q;
  assign load_line = engine_line;
  assign merge_start = merge_start_q;
  assign age_limit = half_age[engine_half];
  assign writeback_start = writeback_start_q;
  assign fit_start = fit_start_q;
  assign fit_half = engine_half;
  assign sub_start = sub_start_q;
  assign sub_half = engine_half;
  assign sub_enable = engine_enable;
  assign sub_line = engine_line;
  assign phase_subtract = phase_subtract_q;

  // configuration shadow and active registers
  assign apply = shadow_pending && (fill_start || all_free);
  assign start_enable = shadow_pending ? shadow[128] : active_enable;
  assign start_age = shadow_pending ? shadow[127:120] : active_age;

  ric_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (cfg_valid),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  ric_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= cfg_payload;
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
    end else begin
      active_enable <= shadow[128];
    end
  end

  always_ff @(posedge active_clk) begin
    active_age <= shadow[127:120];
    active_thresh <= shadow[119:0];
  end

  // The detector takes its line's threshold a few cycles after det_first, when an apply at that
  // sos has landed, and the active registers then hold still until the next sos.
  assign thresh = active_thresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pending <= 1'b0;
      cfg_applied <= 1'b0;
      ready_enable_q <= 1'b0;
    end else begin
      if (cfg_valid) begin
        shadow_pending <= 1'b1;
      end else if (apply) begin
        shadow_pending <= 1'b0;
      end
      if (apply) begin
        cfg_applied <= 1'b1;
      end
      ready_enable_q <= walk_done && cfg_applied;
    end
  end

  assign ready_enable = ready_enable_q;

  // kernel writes
  assign kernel_busy = active_enable || |(half_in_use & half_enable) || (fill_start && start_enable);

  // The write enable goes to the kernel SRAM pin registers and is cleared by run, not by the
  // asynchronous reset. A core reset can then neither cut a write between clock edges nor part it
  // from its address, and a write taken in the cycles before run falls still lands whole.
  always_ff @(posedge clk) begin
    kw_en_q <= run && kreq_valid && !kernel_busy && bist_kernel_allow;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kack_q <= 1'b0;
      kack_err_q <= 1'b0;
    end else begin
      kack_q <= kreq_valid;
      kack_err_q <= (kreq_valid && kernel_busy) || bist_kernel_refuse;
    end
  end

  // The request payload comes straight from the pclk register, so it is taken here, where the
  // synchronized request says it is stable, before it reaches the kernel SRAM pins.
  ric_clock_gate u_kernel_gate (
    .clk     (clk),
    .enable  (kreq_valid),
    .scan_en (scan_en),
    .gclk    (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kw_addr_q <= kreq_addr;
    kw_data_q <= kreq_data;
  end

  assign kw_en = kw_en_q;
  assign kw_addr = kw_addr_q;
  assign kw_data = kw_data_q;
  assign kack = kack_q;
  assign kack_err = kack_err_q;

  // status events
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      symbol_event[l] = release_half && (engine_line == 2'(l));
      overflow_event[l] = symbol_event[l] && list_overflow[engine_half];
      frame_event[l] = fill_abort && (abort_line == 2'(l));
    end
  end

  // lowest pending line
  always_comb begin
    snapshot_line = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (pending[l]) begin
        snapshot_line = 2'(l);
      end
    end
    snapshot = '0;
    if (!stat_valid_q && |pending) begin
      snapshot[snapshot_line] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        count_symbols[l] <= '0;
        count_framing[l] <= '0;
        count_overflow[l] <= '0;
        count_active[l] <= '0;
      end
      flag_symbol <= '0;
      flag_frame <= '0;
      flag_overflow <= '0;
      pending <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (symbol_event[l]) begin
          count_symbols[l] <= count_symbols[l] + 8'd1;
        end
        if (symbol_event[l] && engine_enable) begin
          count_active[l] <= active_count;
        end
        if (overflow_event[l] && count_overflow[l] != 8'd255) begin
          count_overflow[l] <= count_overflow[l] + 8'd1;
        end
        if (frame_event[l] && count_framing[l] != 8'd255) begin
          count_framing[l] <= count_framing[l] + 8'd1;
        end
      end
      flag_symbol <= (flag_symbol & ~snapshot) | symbol_event;
      flag_frame <= (flag_frame & ~snapshot) | frame_event;
      flag_overflow <= (flag_overflow & ~snapshot) | overflow_event;
      pending <= (pending & ~snapshot) | symbol_event | frame_event;
    end
  end

  // status channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid_q <= 1'b0;
    end else if (|snapshot) begin
      stat_valid_q <= 1'b1;
    end else if (stat_ready) begin
      stat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|snapshot) begin
      stat_payload_q <= {snapshot_line, count_active[snapshot_line], count_symbols[snapshot_line],
                         count_framing[snapshot_line], count_overflow[snapshot_line],
                         flag_symbol[snapshot_line], flag_frame[snapshot_line],
                         flag_overflow[snapshot_line]};
    end
  end

  assign stat_valid = stat_valid_q;
  assign stat_payload = stat_payload_q;

  // halves change hands only as the protocol allows
  always_ff @(posedge clk) begin
    if (fill_start) begin
      assert (half_state[fill_half] == HALF_FREE || fill_abort);
    end
    if (fill_done) begin
      assert (half_state[0] == HALF_FILLING || half_state[1] == HALF_FILLING);
    end
  end

endmodule
