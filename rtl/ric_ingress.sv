// Tone-in port, line-symbol framing and tone pair packing.
// The tone bus is registered at the west edge. Ingress hunts for tin_sos after reset and after
// each complete line-symbol, claims the halves in turn and writes one 64-bit word per tone pair
// into the half being filled, while the same tones go on to the detector.
module ric_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_enable,
  input  logic        tin_valid,
  output logic        tin_ready,
  input  logic [14:0] tin_i,
  input  logic [14:0] tin_q,
  input  logic [1:0]  tin_class,
  input  logic [1:0]  tin_line,
  input  logic        tin_sos,
  input  logic [1:0]  half_free,
  output logic        fill_start,
  output logic        fill_half,
  output logic [1:0]  fill_line,
  output logic        fill_done,
  output logic        fill_abort,
  output logic [1:0]  abort_line,
  output logic        wr_en,
  output logic        wr_half,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        det_valid,
  output logic [10:0] det_tone,
  output logic [14:0] det_i,
  output logic [14:0] det_q,
  output logic [1:0]  det_class,
  output logic        det_half,
  output logic [1:0]  det_line,
  output logic        det_first,
  output logic        det_last,
  output logic        det_abort,
  output logic        in_sync,
  output logic        in_taken,
  output logic        in_sos_flag
);

  logic        in_valid;
  logic [14:0] in_i;
  logic [14:0] in_q;
  logic [1:0]  in_class;
  logic [1:0]  in_line;
  logic        in_sos;

  logic        synchronized;
  logic        current_half;
  logic [10:0] tone_count;
  logic [1:0]  symbol_line;
  logic [31:0] even_tone;

  logic        take_sos;
  logic        take_tone;
  logic [10:0] tone;
  logic        tone_last;
  logic [31:0] tone_word;

  logic        next_synchronized;
  logic        next_half;
  logic [10:0] next_count;
  logic        safe_idle;
  logic        safe_busy;

  // west edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tin_valid & tin_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_i     <= tin_i;
    in_q     <= tin_q;
    in_class <= tin_class;
    in_line  <= tin_line;
    in_sos   <= tin_sos;
  end

  // framing
  assign take_sos  = in_valid & in_sos;
  assign take_tone = in_valid & (in_sos | synchronized);
  assign tone      = in_sos ? 11'd0 : tone_count;
  assign tone_last = take_tone & (&tone);
  assign tone_word = {in_class, in_i, in_q};

  always_comb begin
    next_synchronized = synchronized;
    next_half         = current_half;
    next_count        = tone_count;
    if (take_tone) begin
      next_synchronized = ~tone_last;
      next_count        = tone + 11'd1;
    end
    if (tone_last) begin
      next_half = ~current_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
      current_half <= 1'b0;
      tone_count   <= 11'd0;
    end else begin
      synchronized <= next_synchronized;
      current_half <= next_half;
      tone_count   <= next_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_line <= 2'd0;
    end else if (take_sos) begin
      symbol_line <= in_line;
    end
  end

  always_ff @(posedge clk) begin
    if (take_tone & ~tone[0]) begin
      even_tone <= tone_word;
    end
  end

  // ready
  // The tone taken in this cycle is not seen yet, so while ready is high we assume it may be tone
  // 2,047 and hold ready low unless the next half in turn is free. Ready never looks at tin_valid.
  assign safe_idle = next_synchronized | half_free[next_half];
  assign safe_busy = next_synchronized ? (~(&next_count) | half_free[~next_half])
                                       : half_free[next_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tin_ready <= 1'b0;
    end else begin
      tin_ready <= ready_enable & (tin_ready ? safe_busy : safe_idle);
    end
  end

  // seen by the self-test
  assign in_sync     = synchronized;
  assign in_taken    = in_valid;
  assign in_sos_flag = in_sos;

  // sequencer events
  assign fill_start = take_sos;
  assign fill_half  = current_half;
  assign fill_line  = in_line;
  assign fill_done  = tone_last;
  assign fill_abort = take_sos & synchronized;
  assign abort_line = symbol_line;

  // tone buffer write
  assign wr_en   = take_tone & tone[0];
  assign wr_half = current_half;
  assign wr_addr = tone[10:1];
  assign wr_data = {tone_word, even_tone};

  // detector stream
  assign det_valid = take_tone;
  assign det_tone  = tone;
  assign det_i     = in_i;
  assign det_q     = in_q;
  assign det_class = in_class;
  assign det_half  = current_half;
  assign det_line  = in_sos ? in_line : symbol_line;
  assign det_first = take_sos;
  assign det_last  = tone_last;
  assign det_abort = take_sos & synchronized;

  // a claim always finds its half free
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(take_sos & ~synchronized) | half_free[current_half]);
    end
  end

endmodule
