// Fenite-RIC reference model at N lanes: kernel copies, issue groups and the cycle budget
package ric_lane_model_pkg;
  import ric_model_pkg::*;

  localparam int MAX_LANES = 3;
  localparam int WORDS = OFFSETS * TAPS;

  // cycle budget of an enabled line-symbol with 16 interferers
  localparam int LOAD_CYCLES = 20;
  localparam int MERGE_CYCLES = 40;
  localparam int INTERFERER_CYCLES = 6;
  localparam int SUBTRACT_DRAIN_CYCLES = 12;
  localparam int HANDOVER_CYCLES = 4;

  // The budget gives the fit as 16 x (8 ceil(16/N) + 6) plus the gather of the first interferer
  // and the division of the last, about 2,190 cycles at one lane and 1,180 at two. We take 50
  // cycles for those two, which gives exactly the overhead of 2,270 cycles at one lane.
  localparam int FIT_EDGE_CYCLES = 50;

  // issue cycles of a tone covered by this many interferers
  function automatic int issue_groups(int covering, int lanes);
    if (covering <= lanes)
      return 1;
    return (covering + lanes - 1) / lanes;
  endfunction

  // accumulation cycles of one interferer: each lane takes its offsets one tap a cycle
  function automatic int fit_accumulation_cycles(int lanes);
    return GATHER * ((OFFSETS + lanes - 1) / lanes);
  endfunction

  function automatic int fit_cycles(int interferers, int lanes);
    return interferers * (fit_accumulation_cycles(lanes) + INTERFERER_CYCLES) + FIT_EDGE_CYCLES;
  endfunction

  // subtract pass of a line-symbol whose tones take this many issue cycles in all
  function automatic int subtract_cycles(int issue_cycles);
    return issue_cycles + SUBTRACT_DRAIN_CYCLES;
  endfunction

  // one line-symbol with 16 interferers and at most N covering any tone
  function automatic int line_symbol_cycles(int lanes);
    return LOAD_CYCLES + MERGE_CYCLES + fit_cycles(SLOTS, lanes) + subtract_cycles(TONES) + HANDOVER_CYCLES;
  endfunction

  // cycles above the 2,048/N of the requirements' throughput formula
  function automatic real overhead_cycles(int measured, int lanes);
    return real'(measured) - real'(TONES) / real'(lanes);
  endfunction

  // CONFIG: LANES in [3:0], the SRAM count 5 + LANES in [11:8], and REVISION in [15:12], which is
  // 1 from release 2.3 (CTRL's BYPASS) and 0 in releases 2.0 to 2.2
  function automatic logic [31:0] config_word(int lanes, int revision);
    return {16'b0, 4'(revision), 4'(5 + lanes), 4'b0, 4'(lanes)};
  endfunction

  // The model of one macro with N lanes. Each lane reads its own kernel copy: in the fit lane n
  // takes the offsets o with o mod N = n, and in the subtract pass the covering interferers of a
  // tone are served in slot order, so the nth of them, counted from 0, is on lane n mod N. A
  // kernel write goes to every copy, so the copies differ only where a test plants a difference.
  class ric_lane_model extends ric_model;
    int lanes;
    logic [31:0] copy[MAX_LANES][WORDS];

    function new(int lane_count);
      super.new();
      lanes = lane_count;
      for (int n = 0; n < MAX_LANES; n++)
        for (int a = 0; a < WORDS; a++)
          copy[n][a] = 32'h0;
    endfunction

    function void write_kernel(int unsigned addr, logic [31:0] data);
      super.write_kernel(addr, data);
      for (int n = 0; n < lanes; n++)
        copy[n][addr % WORDS] = data;
    endfunction

    // one word of one copy alone, as only a planted SRAM can change it
    function void write_copy(int lane, int unsigned addr, logic [31:0] data);
      copy[lane][addr % WORDS] = data;
    endfunction

    function void clear_kernel();
      foreach (kernel[a])
        kernel[a] = 32'h0;
      for (int n = 0; n < MAX_LANES; n++)
        for (int a = 0; a < WORDS; a++)
          copy[n][a] = 32'h0;
    endfunction

    // the whole state, for a line-symbol predicted two ways
    function ric_lane_model clone();
      ric_lane_model twin;
      twin = new(lanes);
      twin.kernel = kernel;
      twin.copy = copy;
      twin.table_entry = table_entry;
      twin.line_enabled = line_enabled;
      return twin;
    endfunction

    function int offset_lane(int offset);
      return offset % lanes;
    endfunction

    function int cover_lane(int position);
      return position % lanes;
    endfunction

    function logic [31:0] lane_word(int lane, int offset, int tap);
      return copy[lane][offset * TAPS + tap];
    endfunction

    function int tone_groups(int line, int t);
      return issue_groups(cover_count(line, t), lanes);
    endfunction

    // issue cycles of the last subtract pass of the line
    function int pass_issue_cycles(int line);
      int cycles;
      cycles = 0;
      for (int t = 0; t < TONES; t++)
        cycles += tone_groups(line, t);
      return cycles;
    endfunction

    // the fit of one entry, each offset on its own lane's copy
    function void fit_entry_lanes(int line, int slot, const ref tone_t tin[TONES]);
      int peak;
      int found;
      int position[GATHER];
      int best_offset;
      int best_metric;
      longint best_c_i;
      longint best_c_q;
      longint unsigned best_e;

      peak = table_entry[line][slot].peak;
      found = 0;
      for (int n = 0; n < TAPS && found < GATHER; n++) begin
        int t;
        t = (n % 2 == 1) ? peak - (n + 1) / 2 : peak + n / 2;
        if (t < 0 || t >= TONES)
          continue;
        if (tin[t].cls != 2'd0) begin
          position[found] = t;
          found++;
        end
      end

      if (found < GATHER) begin
        table_entry[line][slot].offset = 0;
        table_entry[line][slot].amp_i = 0;
        table_entry[line][slot].amp_q = 0;
        return;
      end

      best_offset = 0;
      best_metric = 0;
      best_c_i = 0;
      best_c_q = 0;
      best_e = 0;
      for (int o = 0; o < OFFSETS; o++) begin
        longint c_i;
        longint c_q;
        longint unsigned e;
        int metric;
        c_i = 0;
        c_q = 0;
        e = 0;
        for (int j = 0; j < GATHER; j++) begin
          logic [31:0] word;
          longint ki;
          longint kq;
          longint yi;
          longint yq;
          word = lane_word(offset_lane(o), o, position[j] - peak + 16);
          ki = kernel_real(word);
          kq = kernel_imag(word);
          yi = longint'(tin[position[j]].i);
          yq = longint'(tin[position[j]].q);
          c_i += ki * yi + kq * yq;
          c_q += ki * yq - kq * yi;
          e += longint'(ki * ki + kq * kq);
        end
        metric = fit_metric(c_i, c_q, e);
        if (o == 0 || metric > best_metric) begin
          best_offset = o;
          best_metric = metric;
          best_c_i = c_i;
          best_c_q = c_q;
          best_e = e;
        end
      end

      table_entry[line][slot].offset = best_offset;
      table_entry[line][slot].amp_i = fit_amplitude(best_c_i, best_e);
      table_entry[line][slot].amp_q = fit_amplitude(best_c_q, best_e);
    endfunction

    // the subtract pass, each covering interferer on the lane that serves it
    function void subtract_lanes(int line, const ref tone_t tin[TONES], ref tone_t tout[TONES]);
      for (int t = 0; t < TONES; t++) begin
        longint v_i;
        longint v_q;
        int position;
        tout[t] = tin[t];
        if (tin[t].cls != 2'd0)
          continue;
        v_i = longint'(tin[t].i) <<< 15;
        v_q = longint'(tin[t].q) <<< 15;
        position = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic [31:0] word;
          longint ki;
          longint kq;
          longint ai;
          longint aq;
          if (!covers(line, slot, t))
            continue;
          word = lane_word(cover_lane(position), table_entry[line][slot].offset, t - table_entry[line][slot].peak + 16);
          position++;
          ki = kernel_real(word);
          kq = kernel_imag(word);
          ai = table_entry[line][slot].amp_i;
          aq = table_entry[line][slot].amp_q;
          v_i -= ai * ki - aq * kq;
          v_q -= ai * kq + aq * ki;
        end
        tout[t].i = 15'(round_saturate(v_i));
        tout[t].q = 15'(round_saturate(v_q));
      end
    endfunction

    // one line-symbol with the CTRL that its half stored, ENABLE and the four BYPASS bits
    function void process_line_symbol(input int line, input bit enable, input logic [3:0] bypass,
                                      input logic [29:0] thresh, input int age_limit, input tone_t tin[2048],
                                      output tone_t tout[2048], output sym_status_t st);
      process_symbol(line, stored_enable(enable, bypass, line), thresh, age_limit, tin, tout, st);
    endfunction

    function void process_symbol(input int line, input bit enable, input logic [29:0] thresh,
                                 input int age_limit, input tone_t tin[2048],
                                 output tone_t tout[2048], output sym_status_t st);
      candidate_t list[SLOTS];
      bit overflow;
      int l;

      l = line & 3;
      detect(tin, thresh, list, overflow);
      st.overflow = overflow;
      st.candidates = 0;
      foreach (list[slot])
        if (list[slot].valid)
          st.candidates++;
      st.active = 0;
      line_enabled[l] = enable;

      if (!enable) begin
        tout = tin;
        return;
      end

      merge(l, age_limit, list);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (table_entry[l][slot].valid) begin
          st.active++;
          fit_entry_lanes(l, slot, tin);
        end
      end
      subtract_lanes(l, tin, tout);
    endfunction
  endclass

endpackage
