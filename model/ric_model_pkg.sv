// Fenite-RIC bit-exact reference model, one completed line-symbol at a time
package ric_model_pkg;

  typedef struct packed {
    logic [1:0]         cls;
    logic signed [14:0] i;
    logic signed [14:0] q;
  } tone_t;

  typedef struct {
    int active;
    bit overflow;
    int candidates;
  } sym_status_t;

  localparam int TONES = 2048;
  localparam int SLOTS = 16;
  localparam int LINES = 4;
  localparam int WINDOW = 2;
  localparam int GATHER = 8;
  localparam int OFFSETS = 16;
  localparam int TAPS = 32;
  localparam int METRIC_MIN = -8388608;

  typedef struct {
    bit valid;
    bit confirmed;
    int peak;
    int logpow;
  } candidate_t;

  typedef struct {
    bit     valid;
    int     peak;
    int     offset;
    longint amp_i;
    longint amp_q;
    int     age;
  } entry_t;

  // number of bits needed for x, 0 for x = 0
  function automatic int bit_length(longint unsigned x);
    int n;
    n = 0;
    while (x != 0) begin
      n++;
      x = x >> 1;
    end
    return n;
  endfunction

  // round(65536 * log2(1 + index / 64)), the table point T[index]
  function automatic int log_point(int index);
    return int'($floor(65536.0 * $ln(1.0 + real'(index) / 64.0) / $ln(2.0) + 0.5));
  endfunction

  // LOG(x): the leading-one index n above 16 fraction bits, interpolated in segment i of the
  // table from the 15 bits of x below its leading one
  function automatic int interpolated_log(longint unsigned x);
    int n;
    longint unsigned below;
    int segment;
    int rest;
    int base;
    if (x == 0)
      return 0;
    n = bit_length(x) - 1;
    below = (n >= 15) ? (x >> (n - 15)) : (x << (15 - n));
    below = below & 64'h7fff;
    segment = int'(below >> 9);
    rest = int'(below & 64'h1ff);
    base = log_point(segment);
    return 65536 * n + base + (log_point(segment + 1) - base) * rest / 512;
  endfunction

  function automatic int logp(longint unsigned p);
    int m;
    longint unsigned f;
    if (p == 0)
      return 0;
    m = bit_length(p) - 1;
    f = ((p << 3) >> m) & 64'd7;
    return 8 * m + int'(f);
  endfunction

  function automatic longint magnitude(longint x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int distance(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic int fit_metric(longint c_i, longint c_q, longint unsigned e);
    int l;
    int sc;
    int se;
    longint ci_reduced;
    longint cq_reduced;
    longint unsigned pc;
    longint unsigned e_reduced;

    // L is the bit length of the larger magnitude
    l = bit_length(longint'(magnitude(c_i)));
    if (bit_length(longint'(magnitude(c_q))) > l)
      l = bit_length(longint'(magnitude(c_q)));
    sc = (l > 15) ? l - 15 : 0;
    ci_reduced = c_i >>> sc;
    cq_reduced = c_q >>> sc;
    pc = longint'(ci_reduced * ci_reduced + cq_reduced * cq_reduced);

    se = (bit_length(e) > 16) ? bit_length(e) - 16 : 0;
    e_reduced = e >> se;

    if (pc == 0 || e == 0)
      return METRIC_MIN;
    return interpolated_log(pc) - interpolated_log(e_reduced) + 65536 * (2 * sc - se);
  endfunction

  function automatic longint saturate(longint x, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  // SAT16(TRUNC(c * 2^15 / e)); SystemVerilog division truncates toward zero
  function automatic longint fit_amplitude(longint c, longint unsigned e);
    if (e == 0)
      return 0;
    return saturate((c <<< 15) / longint'(e), 16);
  endfunction

  // nearest, ties away from zero, then SAT15
  function automatic longint round_saturate(longint v);
    longint r;
    if (v >= 0)
      r = (v + 16384) >>> 15;
    else
      r = -((-v + 16384) >>> 15);
    return saturate(r, 15);
  endfunction

  function automatic longint kernel_real(logic [31:0] word);
    logic signed [15:0] part;
    part = word[31:16];
    return longint'(part);
  endfunction

  function automatic longint kernel_imag(logic [31:0] word);
    logic signed [15:0] part;
    part = word[15:0];
    return longint'(part);
  endfunction

  // From release 2.3 a half stores ENABLE AND NOT BYPASS of its line when it takes the tin_sos
  // tone, so a bypassed line's line-symbols are processed as if ENABLE were clear.
  function automatic bit stored_enable(bit enable, logic [3:0] bypass, int line);
    return enable && !bypass[line & 3];
  endfunction

  class ric_model;
    logic [31:0] kernel[OFFSETS * TAPS];
    entry_t      table_entry[LINES][SLOTS];
    bit          line_enabled[LINES];

    function new();
      foreach (kernel[a])
        kernel[a] = 32'h0;
      core_reset();
    endfunction

    function void core_reset();
      for (int line = 0; line < LINES; line++) begin
        line_enabled[line] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++)
          clear_entry(line, slot);
      end
    endfunction

    function void write_kernel(int unsigned addr, logic [31:0] data);
      kernel[addr % (OFFSETS * TAPS)] = data;
    endfunction

    function void clear_entry(int line, int slot);
      table_entry[line][slot].valid = 1'b0;
      table_entry[line][slot].peak = 0;
      table_entry[line][slot].offset = 0;
      table_entry[line][slot].amp_i = 0;
      table_entry[line][slot].amp_q = 0;
      table_entry[line][slot].age = 0;
    endfunction

    function logic [31:0] kernel_word(int offset, int tap);
      return kernel[offset * TAPS + tap];
    endfunction

    // list insertion, with weakest replacement when all 16 are valid
    function void insert_candidate(ref candidate_t list[SLOTS], input int peak, input int logpow,
                                   input bit confirmed, ref bit overflow);
      int weakest;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!list[slot].valid) begin
          list[slot].valid = 1'b1;
          list[slot].confirmed = confirmed;
          list[slot].peak = peak;
          list[slot].logpow = logpow;
          return;
        end
      end

      overflow = 1'b1;
      weakest = 0;
      for (int slot = 1; slot < SLOTS; slot++)
        if (list[slot].logpow <= list[weakest].logpow)
          weakest = slot;
      if (logpow > list[weakest].logpow) begin
        list[weakest].confirmed = confirmed;
        list[weakest].peak = peak;
        list[weakest].logpow = logpow;
      end
    endfunction

    function bit data_between(const ref tone_t tin[TONES], input int first, input int last);
      for (int t = (first < 0) ? 0 : first; t <= last && t < TONES; t++)
        if (tin[t].cls == 2'd0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void detect(const ref tone_t tin[TONES], input logic [29:0] thresh,
                         ref candidate_t list[SLOTS], ref bit overflow);
      longint unsigned power[TONES];
      bit pilot_free[TONES];
      bit candidate[TONES];

      for (int t = 0; t < TONES; t++) begin
        longint yi;
        longint yq;
        yi = longint'(tin[t].i);
        yq = longint'(tin[t].q);
        power[t] = longint'(yi * yi + yq * yq);
        pilot_free[t] = (tin[t].cls != 2'd0);
      end

      // candidacy
      for (int t = 0; t < TONES; t++) begin
        bit left;
        bit right;
        left = (t == 0) || !pilot_free[t - 1] || (power[t] > power[t - 1]);
        right = (t == TONES - 1) || !pilot_free[t + 1] || (power[t] >= power[t + 1]);
        candidate[t] = pilot_free[t] && (power[t] >= longint'(thresh)) && left && right;
      end

      foreach (list[slot])
        list[slot] = '{valid: 1'b0, confirmed: 1'b0, peak: 0, logpow: 0};
      overflow = 1'b0;

      // sequential list update
      for (int u = 0; u < TONES; u++) begin
        if (!pilot_free[u])
          foreach (list[slot])
            if (list[slot].valid && !list[slot].confirmed && list[slot].peak + 15 >= u)
              list[slot].confirmed = 1'b1;

        foreach (list[slot])
          if (list[slot].valid && !list[slot].confirmed && list[slot].peak + 15 < u)
            list[slot].valid = 1'b0;

        if (u >= 1 && candidate[u - 1])
          insert_candidate(list, u - 1, logp(power[u - 1]), data_between(tin, u - 17, u),
                           overflow);
      end

      // final step after tone 2,047
      if (candidate[TONES - 1])
        insert_candidate(list, TONES - 1, logp(power[TONES - 1]),
                         data_between(tin, TONES - 17, TONES - 1), overflow);
      foreach (list[slot])
        if (!list[slot].confirmed)
          list[slot].valid = 1'b0;
    endfunction

    function bit entry_within_window(int line, int peak);
      for (int slot = 0; slot < SLOTS; slot++)
        if (table_entry[line][slot].valid &&
            distance(table_entry[line][slot].peak, peak) <= WINDOW)
          return 1'b1;
      return 1'b0;
    endfunction

    // the waiting candidate of highest log power, ties to the lower list slot, -1 for none
    function int strongest(const ref candidate_t list[SLOTS], const ref bit waiting[SLOTS]);
      int best;
      best = -1;
      for (int c = 0; c < SLOTS; c++)
        if (waiting[c] && (best < 0 || list[c].logpow > list[best].logpow))
          best = c;
      return best;
    endfunction

    // the nearest unmatched entry within W of peak, ties to the lower slot, -1 for none
    function int nearest_unmatched(int line, int peak, const ref bit matched[SLOTS]);
      int chosen;
      chosen = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!table_entry[line][slot].valid || matched[slot] ||
            distance(table_entry[line][slot].peak, peak) > WINDOW)
          continue;
        if (chosen < 0 ||
            distance(table_entry[line][slot].peak, peak) < distance(table_entry[line][chosen].peak, peak))
          chosen = slot;
      end
      return chosen;
    endfunction

    function bit matched_within_window(int line, int peak, const ref bit matched[SLOTS]);
      for (int slot = 0; slot < SLOTS; slot++)
        if (matched[slot] && distance(table_entry[line][slot].peak, peak) <= WINDOW)
          return 1'b1;
      return 1'b0;
    endfunction

    function void merge(int line, int age_limit, const ref candidate_t list[SLOTS]);
      bit matched[SLOTS];
      bit waiting[SLOTS];
      bit pending[SLOTS];
      int limit;

      // Match strongest first. A window compares with the peaks as earlier matches of this merge
      // have moved them, as a table that updates its registers one candidate at a time.
      foreach (matched[slot]) begin
        matched[slot] = 1'b0;
        waiting[slot] = list[slot].valid;
        pending[slot] = 1'b0;
      end
      forever begin
        int c;
        int chosen;
        c = strongest(list, waiting);
        if (c < 0)
          break;
        waiting[c] = 1'b0;
        if (!entry_within_window(line, list[c].peak)) begin
          pending[c] = 1'b1;
          continue;
        end
        chosen = nearest_unmatched(line, list[c].peak, matched);
        if (chosen >= 0) begin
          matched[chosen] = 1'b1;
          table_entry[line][chosen].peak = list[c].peak;
          table_entry[line][chosen].age = 0;
        end
      end

      // Age and retire. An unmatched entry within W of a matched one follows the same carrier and
      // is cleared, so that no carrier is fitted and subtracted twice.
      limit = age_limit & 255;
      if (limit == 0)
        limit = 1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!table_entry[line][slot].valid || matched[slot])
          continue;
        if (matched_within_window(line, table_entry[line][slot].peak, matched)) begin
          clear_entry(line, slot);
          continue;
        end
        if (table_entry[line][slot].age < 255)
          table_entry[line][slot].age++;
        if (table_entry[line][slot].age >= limit)
          clear_entry(line, slot);
      end

      // open, strongest first
      forever begin
        int best;
        int free_slot;
        best = strongest(list, pending);
        if (best < 0)
          break;
        pending[best] = 1'b0;
        if (entry_within_window(line, list[best].peak))
          continue;
        free_slot = -1;
        for (int slot = 0; slot < SLOTS && free_slot < 0; slot++)
          if (!table_entry[line][slot].valid)
            free_slot = slot;
        if (free_slot < 0)
          break;
        clear_entry(line, free_slot);
        table_entry[line][free_slot].valid = 1'b1;
        table_entry[line][free_slot].peak = list[best].peak;
      end
    endfunction

    function void fit_entry(int line, int slot, const ref tone_t tin[TONES]);
      int peak;
      int found;
      int position[GATHER];
      int best_offset;
      int best_metric;
      longint best_c_i;
      longint best_c_q;
      longint unsigned best_e;

      // gather order p, p-1, p+1, ..., p-15, p+15, p-16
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
          word = kernel_word(o, position[j] - peak + 16);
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

    function bit covers(int line, int slot, int t);
      return table_entry[line][slot].valid &&
             t >= table_entry[line][slot].peak - 16 && t <= table_entry[line][slot].peak + 15;
    endfunction

    function void subtract(int line, const ref tone_t tin[TONES], ref tone_t tout[TONES]);
      for (int t = 0; t < TONES; t++) begin
        longint v_i;
        longint v_q;
        tout[t] = tin[t];
        if (tin[t].cls != 2'd0)
          continue;
        v_i = longint'(tin[t].i) <<< 15;
        v_q = longint'(tin[t].q) <<< 15;
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic [31:0] word;
          longint ki;
          longint kq;
          longint ai;
          longint aq;
          if (!covers(line, slot, t))
            continue;
          word = kernel_word(table_entry[line][slot].offset, t - table_entry[line][slot].peak + 16);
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
          fit_entry(l, slot, tin);
        end
      end
      subtract(l, tin, tout);
    endfunction

    function logic [63:0] state_word(int line, int slot);
      entry_t entry;
      entry = table_entry[line & 3][slot & 15];
      return {entry.valid, 11'(entry.peak), 4'(entry.offset), 16'(entry.amp_i), 16'(entry.amp_q),
              8'(entry.age), 8'h00};
    endfunction

    // interferers served at tone t in the last subtract pass of the line
    function int cover_count(int line, int t);
      int count;
      count = 0;
      if (!line_enabled[line & 3])
        return 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (covers(line & 3, slot, t))
          count++;
      return count;
    endfunction
  endclass

endpackage
