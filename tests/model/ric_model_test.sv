// Reference model self-test on hand-computed cases
module ric_model_test;
  import ric_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int FFT_SIZE = 4096;

  ric_model    model;
  tone_t       tin[TONES];
  tone_t       tout[TONES];
  sym_status_t st;

  // stimulus under construction
  int  clean_i[TONES];
  int  clean_q[TONES];
  bit  [1:0] tone_class[TONES];
  real leak_i[TONES];
  real leak_q[TONES];

  int checks;
  int failures;

  function automatic void check(string what, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("MISMATCH %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  function automatic void check_word(string what, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("MISMATCH %s: got %h, expected %h", what, got, expected);
    end
  endfunction

  function automatic void check_true(string what, bit condition);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISMATCH %s", what);
    end
  endfunction

  function automatic int state_field(logic [63:0] word, string name);
    case (name)
      "valid": return int'(word[63]);
      "peak": return int'(word[62:52]);
      "offset": return int'(word[51:48]);
      "amp_i": return int'($signed(word[47:32]));
      "amp_q": return int'($signed(word[31:16]));
      "age": return int'(word[15:8]);
      default: return -1;
    endcase
  endfunction

  function automatic void check_entry(string what, int line, int slot, int valid, int peak,
                                      int offset, int amp_i, int amp_q, int age);
    logic [63:0] word;
    word = model.state_word(line, slot);
    check({what, " valid"}, state_field(word, "valid"), valid);
    check({what, " peak"}, state_field(word, "peak"), peak);
    check({what, " offset"}, state_field(word, "offset"), offset);
    check({what, " amp_i"}, state_field(word, "amp_i"), amp_i);
    check({what, " amp_q"}, state_field(word, "amp_q"), amp_q);
    check({what, " age"}, state_field(word, "age"), age);
    check({what, " low byte"}, int'(word[7:0]), 0);
  endfunction

  function automatic void check_empty(string what, int line, int first_slot);
    for (int slot = first_slot; slot < SLOTS; slot++)
      check_word($sformatf("%s slot %0d word", what, slot), model.state_word(line, slot), 64'h0);
  endfunction

  // Dirichlet kernel
  // Leakage into a bin x tones away from a carrier, for an FFT of FFT_SIZE points. The carrier
  // of offset o sits o/16 tone above its peak, so tap idx sees x = idx - 16 - o/16.
  function automatic void dirichlet(real x, output real re, output real im);
    real amplitude;
    real phase;
    if (x > -1.0e-12 && x < 1.0e-12)
      amplitude = 1.0;
    else
      amplitude = $sin(PI * x) / (FFT_SIZE * $sin(PI * x / FFT_SIZE));
    phase = -PI * x * (FFT_SIZE - 1) / FFT_SIZE;
    re = amplitude * $cos(phase);
    im = amplitude * $sin(phase);
  endfunction

  function automatic int round_real(real v);
    return (v >= 0.0) ? $rtoi(v + 0.5) : -$rtoi(-v + 0.5);
  endfunction

  function automatic int q15(real v);
    int r;
    r = round_real(v * 32768.0);
    if (r > 32767)
      r = 32767;
    if (r < -32768)
      r = -32768;
    return r;
  endfunction

  function automatic logic [31:0] kernel_pack(int k_i, int k_q);
    return {16'(k_i), 16'(k_q)};
  endfunction

  task automatic load_dirichlet_kernel(ric_model target);
    real re;
    real im;
    for (int o = 0; o < OFFSETS; o++)
      for (int tap = 0; tap < TAPS; tap++) begin
        dirichlet(real'(tap - 16) - real'(o) / 16.0, re, im);
        target.write_kernel(o * TAPS + tap, kernel_pack(q15(re), q15(im)));
      end
  endtask

  task automatic load_zero_kernel(ric_model target);
    for (int a = 0; a < OFFSETS * TAPS; a++)
      target.write_kernel(a, 32'h0);
  endtask

  // stimulus
  task automatic data_everywhere(int seed);
    for (int t = 0; t < TONES; t++) begin
      tone_class[t] = 2'd0;
      clean_i[t] = ((t * 7919 + seed * 104729) % 4001) - 2000;
      clean_q[t] = ((t * 6113 + seed * 130363) % 4001) - 2000;
      leak_i[t] = 0.0;
      leak_q[t] = 0.0;
    end
  endtask

  task automatic pilot_free(int first, int last, bit [1:0] cls);
    for (int t = first; t <= last; t++) begin
      tone_class[t] = cls;
      clean_i[t] = 0;
      clean_q[t] = 0;
    end
  endtask

  // The stimulus confines each carrier's leakage to its 32-tone kernel span, so the residual
  // measures the fit and the subtraction rather than the kernel's length.
  task automatic add_carrier(int peak, int offset, real amp_i, real amp_q);
    real re;
    real im;
    for (int t = peak - 16; t <= peak + 15; t++) begin
      if (t < 0 || t >= TONES)
        continue;
      dirichlet(real'(t - peak) - real'(offset) / 16.0, re, im);
      leak_i[t] += amp_i * re - amp_q * im;
      leak_q[t] += amp_i * im + amp_q * re;
    end
  endtask

  task automatic set_tone(int t, int value_i, int value_q);
    clean_i[t] = value_i;
    clean_q[t] = value_q;
  endtask

  function automatic int clamp15(int v);
    if (v > 16383)
      return 16383;
    if (v < -16384)
      return -16384;
    return v;
  endfunction

  task automatic build_input();
    for (int t = 0; t < TONES; t++) begin
      tin[t].cls = tone_class[t];
      tin[t].i = 15'(clamp15(clean_i[t] + round_real(leak_i[t])));
      tin[t].q = 15'(clamp15(clean_q[t] + round_real(leak_q[t])));
    end
  endtask

  task automatic run(int line, bit enable, logic [29:0] thresh, int age_limit);
    build_input();
    model.process_symbol(line, enable, thresh, age_limit, tin, tout, st);
  endtask

  function automatic int count_changed();
    int changed;
    changed = 0;
    for (int t = 0; t < TONES; t++)
      if (tout[t] != tin[t])
        changed++;
    return changed;
  endfunction

  // residual against the clean tones over the data tones of one span
  task automatic check_cancelled(string what, int peak, real min_depth_db, int max_error);
    real leak_power;
    real residual_power;
    int worst;
    real depth;
    leak_power = 0.0;
    residual_power = 0.0;
    worst = 0;
    for (int t = peak - 16; t <= peak + 15; t++) begin
      int error_i;
      int error_q;
      if (t < 0 || t >= TONES || tone_class[t] != 2'd0)
        continue;
      leak_power += real'(int'(tin[t].i) - clean_i[t]) ** 2;
      leak_power += real'(int'(tin[t].q) - clean_q[t]) ** 2;
      error_i = int'(tout[t].i) - clean_i[t];
      error_q = int'(tout[t].q) - clean_q[t];
      residual_power += real'(error_i) ** 2 + real'(error_q) ** 2;
      if (error_i < 0)
        error_i = -error_i;
      if (error_q < 0)
        error_q = -error_q;
      if (error_i > worst)
        worst = error_i;
      if (error_q > worst)
        worst = error_q;
    end
    // a residual of zero counts as 200 dB
    depth = (residual_power == 0.0) ? 200.0 : 10.0 * $log10(leak_power / residual_power);
    if (residual_power == 0.0)
      $display("  %s: leakage %0.0f, no residual", what, leak_power);
    else
      $display("  %s: leakage %0.0f, residual %0.0f, depth %0.1f dB, worst error %0d", what,
               leak_power, residual_power, depth, worst);
    check_true($sformatf("%s depth %0.1f dB >= %0.1f dB", what, depth, min_depth_db),
               depth >= min_depth_db);
    check_true($sformatf("%s worst error %0d <= %0d", what, worst, max_error), worst <= max_error);
  endtask

  function automatic bit near(int value, int target, int tolerance);
    return value >= target - tolerance && value <= target + tolerance;
  endfunction

  real log2_scale = 65536.0 / $ln(2.0);

  // LOG against 65536 log2(x) for every 15 bits below the leading one, once exact and once with
  // all 16 bits below them set, where the cut is largest
  task automatic log_bound();
    real low;
    real high;
    low = 0.0;
    high = 0.0;
    for (longint unsigned fraction = 0; fraction < 32768; fraction++) begin
      longint unsigned x;
      real error;
      x = 32768 + fraction;
      error = real'(interpolated_log(x)) - log2_scale * $ln(real'(x));
      low = (error < low) ? error : low;
      high = (error > high) ? error : high;
      x = (x << 16) | 64'hffff;
      error = real'(interpolated_log(x)) - log2_scale * $ln(real'(x));
      low = (error < low) ? error : low;
      high = (error > high) ? error : high;
    end
    $display("  LOG lies %0.3f to %0.3f counts from 65536 log2(x)", low, high);
    check_true($sformatf("LOG error %0.3f to %0.3f within -6.76 to 0.49", low, high),
               low >= -6.76 && high <= 0.49);
  endtask

  // METRIC against 65536 log2(P / e) for c and e of every length up to 35 bits
  task automatic metric_bound();
    longint unsigned state;
    real low;
    real high;
    state = 64'h2545_f491_4f6c_dd1d;
    low = 0.0;
    high = 0.0;
    for (int n = 0; n < 20000; n++) begin
      longint c[2];
      longint unsigned e;
      real error;
      for (int part = 0; part < 3; part++) begin
        longint unsigned bits;
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        if (part < 2) begin
          bits = state >> (30 + (state % 34));
          c[part] = state[63] ? -longint'(bits) : longint'(bits);
        end else begin
          bits = state >> (29 + (state % 35));
          e = (bits == 0) ? 1 : bits;
        end
      end
      if (c[0] == 0 && c[1] == 0)
        continue;
      error = real'(fit_metric(c[0], c[1], e))
              - log2_scale * $ln((real'(c[0]) * real'(c[0]) + real'(c[1]) * real'(c[1])) / real'(e));
      low = (error < low) ? error : low;
      high = (error > high) ? error : high;
    end
    $display("  METRIC lies %0.3f to %0.3f counts from 65536 log2(P/e)", low, high);
    check_true($sformatf("METRIC error %0.3f to %0.3f within 21.2 either way", low, high),
               low > -21.2 && high < 21.2);
  endtask

  // helper functions
  task automatic test_helpers();
    $display("helpers");
    check("LOG table 0", log_point(0), 0);
    check("LOG table 1", log_point(1), 1466);
    check("LOG table 32", log_point(32), 38336);
    // the entry nearest a rounding tie, 44990.4985
    check("LOG table 39", log_point(39), 44990);
    check("LOG table 63", log_point(63), 64794);
    check("LOG table 64", log_point(64), 65536);
    check("LOG(0)", interpolated_log(0), 0);
    check("LOG(1)", interpolated_log(1), 0);
    check("LOG(2)", interpolated_log(2), 65536);
    // n = 1, g = 0x4000, i = 32, r = 0
    check("LOG(3)", interpolated_log(3), 103872);
    check("LOG(255)", interpolated_log(255), 523917);
    check("LOG(256)", interpolated_log(256), 524288);
    // n = 9, g = 31232, i = 61, r = 0, T[61] = 63294
    check("LOG(1000)", interpolated_log(1000), 653118);
    check("LOG(65535)", interpolated_log(65535), 1048574);
    // n = 16, g = 0x0100 with the low bit dropped, i = 0, r = 256, floor(1466 * 256 / 512) = 733
    check("LOG(0x10201)", interpolated_log(64'h1_0201), 1049309);
    check("LOG(0x12345678)", interpolated_log(64'h1234_5678), 1847208);
    // the 16 bits below g are dropped
    check("LOG(0x8000ffff)", interpolated_log(64'h8000_ffff), 2031616);
    check("LOG(2^34+2^33)", interpolated_log(64'h6_0000_0000), 2266560);
    // n = 34, i = 63, r = 511, 64794 + floor(742 * 511 / 512) = 65534
    check("LOG(2^35-1)", interpolated_log(64'h7_ffff_ffff), 2293758);
    check("LOGP(0)", logp(0), 0);
    check("LOGP(1)", logp(1), 0);
    check("LOGP(2)", logp(2), 8);
    check("LOGP(3)", logp(3), 12);
    check("LOGP(7)", logp(7), 22);
    check("LOGP(1000)", logp(1000), 79);
    check("LOGP(1000000)", logp(1000000), 159);
    check("LOGP(4000000)", logp(4000000), 175);
    check("LOGP(2^29)", logp(64'h2000_0000), 232);

    check("METRIC c=0", fit_metric(0, 0, 100), -8388608);
    check("METRIC e=0", fit_metric(5, 0, 0), -8388608);
    // LOG(10^6) - LOG(1000), against 653117.6 exact
    check("METRIC small", fit_metric(1000, 0, 1000), 653117);
    check("METRIC large", fit_metric(-64'sd3221225472, 64'sd1048576, 64'h2_0000_0005), 1977216);
    check("METRIC shift of negative c", fit_metric(-64'sd1048577, 0, 1), 2621451);

    // L = 16 and sc = 1, c_i' = floor(-32831 / 2) = -16416, Pc = 269485056 = 257.0009 * 2^20
    check("METRIC floor of negative c", fit_metric(-64'sd32831, 0, 1), 1966446);

    log_bound();
    metric_bound();

    check("amplitude 5/3", int'(fit_amplitude(5, 98304)), 1);
    check("amplitude -5/3", int'(fit_amplitude(-5, 98304)), -1);
    check("amplitude saturates low", int'(fit_amplitude(-7, 3)), -32768);
    check("amplitude saturates high", int'(fit_amplitude(7, 3)), 32767);
    check("amplitude e=0", int'(fit_amplitude(12345, 0)), 0);

    check("RND +0.5", int'(round_saturate(16384)), 1);
    check("RND -0.5", int'(round_saturate(-16384)), -1);
    check("RND +0.49997", int'(round_saturate(16383)), 0);
    check("RND -0.49997", int'(round_saturate(-16383)), 0);
    check("RND -2.49997", int'(round_saturate(-81919)), -2);
    check("RND -2.5", int'(round_saturate(-81920)), -3);
    check("RND top rail", int'(round_saturate(64'sd68719476735)), 16383);
    check("RND bottom rail", int'(round_saturate(-64'sd68719476736)), -16384);
  endtask

  // single on-tone interferer
  task automatic test_on_tone();
    $display("on-tone interferer");
    model.core_reset();
    load_dirichlet_kernel(model);
    data_everywhere(1);
    pilot_free(1000, 1039, 2'd2);
    add_carrier(1035, 0, 1000.0, -700.0);
    run(0, 1'b1, 30'd100000, 4);
    check("on-tone candidates", st.candidates, 1);
    check("on-tone overflow", int'(st.overflow), 0);
    check("on-tone active", st.active, 1);

    // c = 32767 A and e = 32767^2, so a = TRUNC(A * 32768 / 32767) = A
    check_entry("on-tone slot 0", 0, 0, 1, 1035, 0, 1000, -700, 0);
    check_empty("on-tone", 0, 1);

    // offset 0 taps are zero off the peak, so no data tone moves
    check("on-tone changed tones", count_changed(), 0);
  endtask

  // lone off-tone carrier, amplitude scale
  task automatic test_lone_carrier();
    logic [63:0] word;
    $display("lone carrier");
    model.core_reset();
    load_dirichlet_kernel(model);
    data_everywhere(2);
    pilot_free(1000, 1039, 2'd2);
    add_carrier(1035, 6, 6000.0, 2500.0);
    run(0, 1'b1, 30'd100000, 4);
    check("lone carrier active", st.active, 1);
    word = model.state_word(0, 0);
    check("lone carrier peak", state_field(word, "peak"), 1035);
    check("lone carrier offset", state_field(word, "offset"), 6);
    $display("  amplitude %0d %0d", state_field(word, "amp_i"), state_field(word, "amp_q"));
    check_true("lone carrier amp_i near 6000", near(state_field(word, "amp_i"), 6000, 3));
    check_true("lone carrier amp_q near 2500", near(state_field(word, "amp_q"), 2500, 3));
    check_cancelled("lone carrier", 1035, 40.0, 2);
    for (int t = 0; t < TONES; t++)
      if (t < 1019 || t > 1050)
        check($sformatf("lone carrier tone %0d outside the span", t), int'(tout[t]),
              int'(tin[t]));
  endtask

  // rounding ties and saturation through the subtract pass
  // The kernel has 32767 on tap 16 of offset 0 and nothing else on the gathered taps, and the
  // carrier is y = (A, 0) on tone 604, so the fit gives exactly a = (A, 0). A data tap then
  // subtracts A * (k_i, k_q) / 2^15 from its tone.
  int round_y[$];
  int round_k[$];
  int round_expected[$];

  task automatic add_point(int y, int k, int expected);
    round_y.push_back(y);
    round_k.push_back(k);
    round_expected.push_back(expected);
  endtask

  task automatic run_rounding(string what, int amplitude);
    int point;
    model.core_reset();
    load_zero_kernel(model);
    model.write_kernel(16, kernel_pack(32767, 0));
    data_everywhere(3);
    pilot_free(600, 608, 2'd1);
    set_tone(604, amplitude, 0);

    point = 0;
    for (int t = 588; t <= 619; t++) begin
      int k_i;
      int k_q;
      int y_i;
      int y_q;
      if (tone_class[t] != 2'd0)
        continue;
      k_i = 0;
      k_q = 0;
      y_i = 100;
      y_q = -100;
      if (point < round_y.size()) begin
        y_i = round_y[point];
        k_i = round_k[point];
      end
      if (point + 1 < round_y.size()) begin
        y_q = round_y[point + 1];
        k_q = round_k[point + 1];
      end
      set_tone(t, y_i, y_q);
      model.write_kernel(t - 588, kernel_pack(k_i, k_q));
      point += 2;
    end
    check_true({what, " has room for every point"}, point >= round_y.size());

    run(1, 1'b1, 30'd1, 4);
    check({what, " active"}, st.active, 1);
    check_entry({what, " slot 0"}, 1, 0, 1, 604, 0, amplitude, 0, 0);

    point = 0;
    for (int t = 588; t <= 619; t++) begin
      if (tone_class[t] != 2'd0)
        continue;
      if (point < round_y.size())
        check($sformatf("%s y=%0d k=%0d (I)", what, round_y[point], round_k[point]),
              int'(tout[t].i), round_expected[point]);
      if (point + 1 < round_y.size())
        check($sformatf("%s y=%0d k=%0d (Q)", what, round_y[point + 1], round_k[point + 1]),
              int'(tout[t].q), round_expected[point + 1]);
      point += 2;
    end
    for (int t = 0; t < TONES; t++)
      if (t < 588 || t > 619)
        check($sformatf("%s tone %0d outside the span", what, t), int'(tout[t]),
              int'(tin[t]));
  endtask

  task automatic test_rounding();
    $display("rounding and saturation");

    // a = 1, so V = y * 2^15 - k
    round_y.delete();
    round_k.delete();
    round_expected.delete();
    add_point(0, -16384, 1);
    add_point(0, 16384, -1);
    add_point(0, -16383, 0);
    add_point(0, 16383, 0);
    add_point(0, -16385, 1);
    add_point(0, 16385, -1);
    add_point(2, 16384, 2);
    add_point(-2, -16384, -2);
    add_point(2, -16384, 3);
    add_point(-2, 16384, -3);
    add_point(-2, 16383, -2);
    add_point(2, -16383, 2);
    add_point(-2, 16385, -3);
    add_point(2, -16385, 3);
    add_point(1, 16384, 1);
    add_point(-1, -16384, -1);
    add_point(16383, -16384, 16383);
    add_point(16383, -16383, 16383);
    add_point(-16384, 16384, -16384);
    add_point(-16384, 16383, -16384);
    add_point(16383, -32768, 16383);
    add_point(-16384, 32767, -16384);
    add_point(16382, -16384, 16383);
    add_point(-16383, 16384, -16384);
    add_point(100, 0, 100);
    run_rounding("unit amplitude", 1);

    // a = 16000, so V = y * 2^15 - 16000 k, far past both rails
    round_y.delete();
    round_k.delete();
    round_expected.delete();
    add_point(10000, -32768, 16383);
    add_point(-10000, 32767, -16384);
    add_point(0, -32768, 16000);
    add_point(0, 32767, -16000);
    add_point(383, -32768, 16383);
    add_point(-384, 32767, -16384);
    add_point(382, -32768, 16382);
    add_point(-383, 32767, -16383);
    run_rounding("large amplitude", 16000);
  endtask

  // fewer than eight pilot-free tones, and a zero kernel
  task automatic test_underdetermined();
    logic [63:0] word;
    $display("under-determined fit");
    model.core_reset();
    load_dirichlet_kernel(model);
    data_everywhere(4);
    pilot_free(700, 705, 2'd2);
    add_carrier(703, 5, 3000.0, 0.0);
    run(2, 1'b1, 30'd100000, 4);
    check("six tones candidates", st.candidates, 1);
    check("six tones active", st.active, 1);
    check_entry("six tones slot 0", 2, 0, 1, 703, 0, 0, 0, 0);
    check("six tones changed tones", count_changed(), 0);

    // seven pilot-free tones are still too few
    model.core_reset();
    data_everywhere(4);
    pilot_free(699, 705, 2'd3);
    add_carrier(703, 5, 3000.0, 0.0);
    run(2, 1'b1, 30'd100000, 4);
    check("seven tones active", st.active, 1);
    check_entry("seven tones slot 0", 2, 0, 1, 703, 0, 0, 0, 0);
    check("seven tones changed tones", count_changed(), 0);

    // eight reserved tones are enough
    model.core_reset();
    data_everywhere(4);
    pilot_free(698, 705, 2'd3);
    add_carrier(703, 5, 3000.0, 0.0);
    run(2, 1'b1, 30'd100000, 4);
    word = model.state_word(2, 0);
    check("eight tones offset", state_field(word, "offset"), 5);
    check_true("eight tones amp_i near 3000", near(state_field(word, "amp_i"), 3000, 3));
    check_cancelled("eight tones", 703, 40.0, 2);

    // zero kernel: every METRIC is the minimum and e = 0 gives amplitude 0
    begin
      ric_model blank;
      blank = new();
      data_everywhere(5);
      pilot_free(1000, 1039, 2'd2);
      add_carrier(1035, 6, 6000.0, 2500.0);
      build_input();
      blank.process_symbol(0, 1'b1, 30'd100000, 4, tin, tout, st);
      check("zero kernel active", st.active, 1);
      check_word("zero kernel word", blank.state_word(0, 0),
                 {1'b1, 11'd1035, 4'd0, 16'd0, 16'd0, 8'd0, 8'd0});
      check("zero kernel changed tones", count_changed(), 0);
    end
  endtask

  // detector edges
  task automatic lone_tone(int t, int value);
    set_tone(t, value, 0);
  endtask

  task automatic test_detector_edges();
    $display("detector edges");
    load_zero_kernel(model);

    // a plateau of two equal tones gives one candidate, on the lower tone
    model.core_reset();
    data_everywhere(11);
    pilot_free(900, 910, 2'd2);
    lone_tone(905, 1000);
    lone_tone(906, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("plateau candidates", st.candidates, 1);
    check_entry("plateau slot 0", 0, 0, 1, 905, 0, 0, 0, 0);

    // the only data tone at peak - 16 or at peak + 15 confirms
    model.core_reset();
    data_everywhere(11);
    pilot_free(884, 930, 2'd2);
    lone_tone(899, 1000);
    lone_tone(916, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("span edges inside candidates", st.candidates, 2);
    check("span edges inside active", st.active, 2);

    // one tone further in, the span holds no data tone and both are dropped
    model.core_reset();
    data_everywhere(11);
    pilot_free(884, 930, 2'd2);
    lone_tone(900, 1000);
    lone_tone(915, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("span edges outside candidates", st.candidates, 0);
    check("span edges outside active", st.active, 0);
    check_empty("span edges outside", 0, 0);

    // tones 0 and 2,047
    model.core_reset();
    data_everywhere(11);
    pilot_free(0, 9, 2'd1);
    pilot_free(2038, 2047, 2'd1);
    lone_tone(0, 1000);
    lone_tone(2047, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("end tones candidates", st.candidates, 2);
    check_entry("end tones slot 0", 0, 0, 1, 0, 0, 0, 0, 0);
    check_entry("end tones slot 1", 0, 1, 1, 2047, 0, 0, 0, 0);
    check("cover count of tone 0", model.cover_count(0, 0), 1);
    check("cover count of tone 15", model.cover_count(0, 15), 1);
    check("cover count of tone 16", model.cover_count(0, 16), 0);
    check("cover count of tone 2,031", model.cover_count(0, 2031), 1);
    check("cover count of tone 2,030", model.cover_count(0, 2030), 0);

    // after tone 2,047 the last candidate is confirmed by data at 2,031 but not at 2,030
    model.core_reset();
    data_everywhere(11);
    pilot_free(2032, 2047, 2'd3);
    lone_tone(2047, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("last tone confirmed", st.candidates, 1);
    model.core_reset();
    data_everywhere(11);
    pilot_free(2031, 2047, 2'd3);
    lone_tone(2047, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("last tone dropped", st.candidates, 0);

    // below the threshold
    model.core_reset();
    data_everywhere(11);
    pilot_free(900, 910, 2'd2);
    lone_tone(905, 1000);
    run(0, 1'b1, 30'd1000001, 4);
    check("threshold candidates", st.candidates, 0);
    run(0, 1'b1, 30'd1000000, 4);
    check("threshold equal candidates", st.candidates, 1);
  endtask

  // gather order
  // As in the rounding cases, tap 16 of offset 0 is 32767 and y(p) = (2000, 0), so a = (2000, 0)
  // unless a tone with a nonzero tap and value is gathered as well.
  task automatic gather_setup();
    model.core_reset();
    load_zero_kernel(model);
    model.write_kernel(16, kernel_pack(32767, 0));
    data_everywhere(12);
    set_tone(1200, 2000, 0);
  endtask

  task automatic test_gather();
    $display("gather order");

    // nine tones p-4 to p+4: p-4 is the eighth, so p+4 and its tap stay out
    gather_setup();
    model.write_kernel(20, kernel_pack(16384, 0));
    pilot_free(1196, 1204, 2'd2);
    set_tone(1200, 2000, 0);
    set_tone(1204, -1000, 0);
    run(0, 1'b1, 30'd2000000, 4);
    check_entry("p+4 left out", 0, 0, 1, 1200, 0, 2000, 0, 0);

    // and the same tap on p-4 is taken: c = 32767 * 2000 - 16384 * 1000 and
    // e = 32767^2 + 16384^2, so a = 1200.0098 truncates to 1200
    gather_setup();
    model.write_kernel(12, kernel_pack(16384, 0));
    pilot_free(1196, 1204, 2'd2);
    set_tone(1200, 2000, 0);
    set_tone(1196, -1000, 0);
    run(0, 1'b1, 30'd2000000, 4);
    check_entry("p-4 taken", 0, 0, 1, 1200, 0, 1200, 0, 0);

    // p-16 is the last position searched, so it completes eight tones
    gather_setup();
    pilot_free(1197, 1203, 2'd2);
    pilot_free(1184, 1184, 2'd2);
    set_tone(1200, 2000, 0);
    run(0, 1'b1, 30'd2000000, 4);
    check_entry("p-16 searched", 0, 0, 1, 1200, 0, 2000, 0, 0);

    // p+16 is outside the span and never searched
    gather_setup();
    pilot_free(1197, 1203, 2'd2);
    pilot_free(1216, 1216, 2'd2);
    set_tone(1200, 2000, 0);
    run(0, 1'b1, 30'd2000000, 4);
    check_entry("p+16 not searched", 0, 0, 1, 1200, 0, 0, 0, 0);
  endtask

  // 20 carriers, 16 far from data tones and 4 beside them
  task automatic test_twenty_carriers();
    int near_peak[4];
    int near_offset[4];
    int found[4];
    $display("twenty carriers");
    near_peak = '{1004, 1095, 1804, 1895};
    near_offset = '{3, 7, 2, 5};
    model.core_reset();
    load_dirichlet_kernel(model);
    data_everywhere(6);
    pilot_free(1000, 1099, 2'd2);
    pilot_free(1200, 1599, 2'd2);
    pilot_free(1800, 1899, 2'd1);
    for (int n = 0; n < 16; n++)
      add_carrier(1220 + 24 * n, 0, 8000.0, 0.0);
    add_carrier(1004, 3, 2500.0, 1000.0);
    add_carrier(1095, 7, -1800.0, 2200.0);
    add_carrier(1804, 2, 2000.0, -2000.0);
    add_carrier(1895, 5, -2600.0, -900.0);
    run(3, 1'b1, 30'd1000000, 4);
    check("twenty carriers overflow", int'(st.overflow), 0);
    check("twenty carriers candidates", st.candidates, 4);
    check("twenty carriers active", st.active, 4);

    found = '{0, 0, 0, 0};
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [63:0] word;
      word = model.state_word(3, slot);
      if (!word[63])
        continue;
      for (int n = 0; n < 4; n++)
        if (state_field(word, "peak") == near_peak[n]) begin
          found[n]++;
          check($sformatf("carrier %0d offset", near_peak[n]), state_field(word, "offset"),
                near_offset[n]);
        end
    end
    for (int n = 0; n < 4; n++) begin
      check($sformatf("carrier %0d opened", near_peak[n]), found[n], 1);
      check_cancelled($sformatf("carrier %0d", near_peak[n]), near_peak[n], 40.0, 2);
    end
  endtask

  // candidate list overflow
  task automatic isolated_candidates(int count, int value);
    data_everywhere(7);
    for (int n = 0; n < count; n++) begin
      pilot_free(100 + 10 * n, 100 + 10 * n, 2'd1);
      set_tone(100 + 10 * n, value, 0);
    end
  endtask

  task automatic test_overflow();
    $display("candidate list overflow");

    // 17 equal candidates: the 17th is not stronger than the weakest and is discarded
    model.core_reset();
    isolated_candidates(17, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("equal overflow", int'(st.overflow), 1);
    check("equal candidates", st.candidates, 16);
    check("equal active", st.active, 16);
    for (int slot = 0; slot < SLOTS; slot++)
      check_entry($sformatf("equal slot %0d", slot), 0, slot, 1, 100 + 10 * slot, 0, 0, 0, 0);
    check("equal changed tones", count_changed(), 0);

    // a stronger 17th replaces list slot 15, the highest of the tied weakest, and opens first
    model.core_reset();
    isolated_candidates(17, 1000);
    set_tone(260, 2000, 0);
    run(0, 1'b1, 30'd500000, 4);
    check("stronger overflow", int'(st.overflow), 1);
    check("stronger candidates", st.candidates, 16);
    check_entry("stronger slot 0", 0, 0, 1, 260, 0, 0, 0, 0);
    for (int slot = 1; slot < SLOTS; slot++)
      check_entry($sformatf("stronger slot %0d", slot), 0, slot, 1, 100 + 10 * (slot - 1), 0, 0,
                  0, 0);

    // the one weak entry, in list slot 5, is replaced by the 17th, and a weak 18th is discarded
    model.core_reset();
    isolated_candidates(18, 2000);
    set_tone(150, 1000, 0);
    set_tone(270, 1000, 0);
    run(0, 1'b1, 30'd500000, 4);
    check("weak slot overflow", int'(st.overflow), 1);
    check("weak slot candidates", st.candidates, 16);
    for (int slot = 0; slot < SLOTS; slot++)
      check_entry($sformatf("weak slot %0d", slot), 0, slot, 1,
                  (slot == 5) ? 260 : 100 + 10 * slot, 0, 0, 0, 0);

    // 16 candidates fill the list without overflow
    model.core_reset();
    isolated_candidates(16, 1000);
    run(0, 1'b1, 30'd500000, 4);
    check("sixteen overflow", int'(st.overflow), 0);
    check("sixteen candidates", st.candidates, 16);
  endtask

  // merge: matching, ageing, retirement and disabled line-symbols
  task automatic test_ageing();
    $display("ageing and retirement");
    model.core_reset();
    load_dirichlet_kernel(model);

    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    add_carrier(1035, 0, 1000.0, 0.0);
    run(1, 1'b1, 30'd100000, 3);
    check_entry("open", 1, 0, 1, 1035, 0, 1000, 0, 0);

    // gone: age 1, refitted on what is there
    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    run(1, 1'b1, 30'd100000, 3);
    check("first miss active", st.active, 1);
    check_entry("first miss", 1, 0, 1, 1035, 0, 0, 0, 1);

    // moved by W: matched, peak follows, age back to 0
    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    add_carrier(1033, 0, 1000.0, 0.0);
    run(1, 1'b1, 30'd100000, 3);
    check_entry("matched", 1, 0, 1, 1033, 0, 1000, 0, 0);
    check_empty("matched", 1, 1);

    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    run(1, 1'b1, 30'd100000, 3);
    check_entry("unmatched", 1, 0, 1, 1033, 0, 0, 0, 1);

    // a disabled line-symbol passes through and leaves the table alone
    data_everywhere(9);
    pilot_free(1000, 1039, 2'd2);
    add_carrier(1020, 4, 3000.0, 0.0);
    add_carrier(1036, 3, 3000.0, 0.0);
    run(1, 1'b0, 30'd100000, 3);
    check("disabled active", st.active, 0);
    check("disabled candidates", st.candidates, 1);
    check("disabled changed tones", count_changed(), 0);
    check_entry("disabled", 1, 0, 1, 1033, 0, 0, 0, 1);
    check("disabled cover count", model.cover_count(1, 1033), 0);

    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    run(1, 1'b1, 30'd100000, 3);
    check_entry("second miss", 1, 0, 1, 1033, 0, 0, 0, 2);
    check("cover count at the peak", model.cover_count(1, 1033), 1);
    check("cover count at the span start", model.cover_count(1, 1017), 1);
    check("cover count at the span end", model.cover_count(1, 1048), 1);
    check("cover count before the span", model.cover_count(1, 1016), 0);
    check("cover count after the span", model.cover_count(1, 1049), 0);

    // three tones away is outside W: the old entry retires at age 3 and the new one takes slot 0
    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    add_carrier(1030, 0, 1000.0, 0.0);
    run(1, 1'b1, 30'd100000, 3);
    check("retire and open active", st.active, 1);
    check_entry("retire and open", 1, 0, 1, 1030, 0, 1000, 0, 0);
    check_empty("retire and open", 1, 1);

    // AGE_LIMIT 0 acts as 1
    data_everywhere(8);
    pilot_free(1000, 1039, 2'd2);
    run(1, 1'b1, 30'd100000, 0);
    check("limit 0 active", st.active, 0);
    check_empty("limit 0", 1, 0);

    // other lines untouched
    check_empty("line 0", 0, 0);
    check_empty("line 2", 2, 0);
    check_empty("line 3", 3, 0);
  endtask

  // up to three lone pilot-free tones at 1000, -1 for none
  task automatic isolated_at(int first, int second, int third);
    data_everywhere(10);
    foreach (tone_class[t])
      if (t == first || t == second || t == third) begin
        pilot_free(t, t, 2'd2);
        set_tone(t, 1000, 0);
      end
  endtask

  task automatic test_matching();
    $display("matching");
    model.core_reset();

    isolated_at(500, 503, -1);
    run(2, 1'b1, 30'd500000, 4);
    check_entry("two open 500", 2, 0, 1, 500, 0, 0, 0, 0);
    check_entry("two open 503", 2, 1, 1, 503, 0, 0, 0, 0);

    // 502 is within W of both: the nearer slot 1 takes it, and slot 0, within W of the match, is
    // cleared
    isolated_at(502, -1, -1);
    run(2, 1'b1, 30'd500000, 4);
    check("nearest active", st.active, 1);
    check_word("nearest slot 0 word", model.state_word(2, 0), 64'h0);
    check_entry("nearest slot 1", 2, 1, 1, 502, 0, 0, 0, 0);
    check_empty("nearest", 2, 2);

    // 499 takes the nearer entry at 500, and the one at 497 is cleared rather than following the
    // same carrier
    model.core_reset();
    isolated_at(497, 500, -1);
    run(2, 1'b1, 30'd500000, 4);
    check("one carrier two entries open", st.active, 2);
    isolated_at(499, -1, -1);
    run(2, 1'b1, 30'd500000, 4);
    check("one carrier two entries active", st.active, 1);
    check_word("one carrier two entries slot 0 word", model.state_word(2, 0), 64'h0);
    check_entry("one carrier two entries slot 1", 2, 1, 1, 499, 0, 0, 0, 0);
    check_empty("one carrier two entries", 2, 2);

    // a weak carrier two tones below a strong one comes first in the list, but the strong one is
    // matched first and keeps its entry, and the weak one finds only a matched entry and is dropped
    model.core_reset();
    isolated_at(500, -1, -1);
    run(2, 1'b1, 30'd500000, 4);
    isolated_at(498, 500, -1);
    set_tone(500, 3000, 0);
    run(2, 1'b1, 30'd500000, 4);
    check("strong keeps candidates", st.candidates, 2);
    check("strong keeps active", st.active, 1);
    check_entry("strong keeps slot 0", 2, 0, 1, 500, 0, 0, 0, 0);
    check_empty("strong keeps", 2, 1);

    model.core_reset();
    isolated_at(500, 503, -1);
    run(2, 1'b1, 30'd500000, 4);

    // equal powers go in list order: 499 takes slot 0, 501 finds slot 0 used and takes slot 1,
    // and 503 finds only slot 1 and drops
    isolated_at(499, 501, 503);
    run(2, 1'b1, 30'd500000, 4);
    check("three on two candidates", st.candidates, 3);
    check("three on two active", st.active, 2);
    check_entry("three on two slot 0", 2, 0, 1, 499, 0, 0, 0, 0);
    check_entry("three on two slot 1", 2, 1, 1, 501, 0, 0, 0, 0);
    check_empty("three on two", 2, 2);

    // windows use the peaks as updated by earlier matches: once 498 has moved slot 0 from 500,
    // 502 is more than W from every entry and opens a new one
    model.core_reset();
    isolated_at(500, -1, -1);
    run(2, 1'b1, 30'd500000, 4);
    isolated_at(498, 502, -1);
    run(2, 1'b1, 30'd500000, 4);
    check("moving window active", st.active, 2);
    check_entry("moving window slot 0", 2, 0, 1, 498, 0, 0, 0, 0);
    check_entry("moving window slot 1", 2, 1, 1, 502, 0, 0, 0, 0);

    // open strongest first, dropping one within W of an entry opened before it
    model.core_reset();
    isolated_at(800, 802, 810);
    set_tone(802, 3000, 0);
    set_tone(810, 2000, 0);
    run(2, 1'b1, 30'd500000, 4);
    check("open order active", st.active, 2);
    check_entry("open order slot 0", 2, 0, 1, 802, 0, 0, 0, 0);
    check_entry("open order slot 1", 2, 1, 1, 810, 0, 0, 0, 0);
    check_empty("open order", 2, 2);
  endtask

  // merge alone, on a table and a candidate list set by hand
  task automatic set_entry(int line, int slot, int peak, int age);
    model.table_entry[line][slot].valid = 1'b1;
    model.table_entry[line][slot].peak = peak;
    model.table_entry[line][slot].offset = 5;
    model.table_entry[line][slot].amp_i = 1000 + slot;
    model.table_entry[line][slot].amp_q = -1000 - slot;
    model.table_entry[line][slot].age = age;
  endtask

  task automatic clear_list(ref candidate_t list[SLOTS]);
    foreach (list[slot])
      list[slot] = '{valid: 1'b0, confirmed: 1'b0, peak: 0, logpow: 0};
  endtask

  task automatic add_candidate(ref candidate_t list[SLOTS], input int peak, input int logpow);
    for (int slot = 0; slot < SLOTS; slot++)
      if (!list[slot].valid) begin
        list[slot] = '{valid: 1'b1, confirmed: 1'b1, peak: peak, logpow: logpow};
        return;
      end
  endtask

  // a matched entry keeps its fit until the fit runs, with its new peak and age 0
  task automatic check_matched(string what, int slot, int peak);
    check_entry(what, 1, slot, 1, peak, 5, 1000 + slot, -1000 - slot, 0);
  endtask

  task automatic test_merge_rule();
    candidate_t list[SLOTS];
    $display("merge rule");

    // a candidate on one of two entries a tone apart matches that one and clears the other
    model.core_reset();
    set_entry(1, 0, 99, 2);
    set_entry(1, 1, 100, 2);
    clear_list(list);
    add_candidate(list, 100, 40);
    model.merge(1, 4, list);
    check_word("distance 0 slot 0 word", model.state_word(1, 0), 64'h0);
    check_matched("distance 0 slot 1", 1, 100);
    check_empty("distance 0", 1, 2);

    // one tone beats two tones, and the entry two tones from the match is cleared
    model.core_reset();
    set_entry(1, 0, 97, 0);
    set_entry(1, 1, 100, 0);
    clear_list(list);
    add_candidate(list, 99, 40);
    model.merge(1, 4, list);
    check_word("distance 1 slot 0 word", model.state_word(1, 0), 64'h0);
    check_matched("distance 1 slot 1", 1, 99);

    // entries at equal distance go to the lower slot, and the other one is cleared
    model.core_reset();
    set_entry(1, 0, 98, 1);
    set_entry(1, 1, 102, 1);
    clear_list(list);
    add_candidate(list, 100, 40);
    model.merge(1, 4, list);
    check_matched("equal distance slot 0", 0, 100);
    check_word("equal distance slot 1 word", model.state_word(1, 1), 64'h0);

    // an entry three tones from the match is outside W and only ages
    model.core_reset();
    set_entry(1, 0, 100, 0);
    set_entry(1, 1, 103, 1);
    clear_list(list);
    add_candidate(list, 100, 40);
    model.merge(1, 4, list);
    check_matched("outside W slot 0", 0, 100);
    check_entry("outside W slot 1", 1, 1, 1, 103, 5, 1001, -1001, 2);

    // The stronger candidate, in the higher list slot, is matched first. The weaker one then finds
    // only the matched entry and is dropped, so no entry opens for it.
    model.core_reset();
    set_entry(1, 0, 500, 0);
    clear_list(list);
    add_candidate(list, 498, 30);
    add_candidate(list, 500, 60);
    model.merge(1, 4, list);
    check_matched("power order slot 0", 0, 500);
    check_empty("power order", 1, 1);

    // the same list with the powers swapped: 498 moves the entry, and 500, within W of it, drops
    model.core_reset();
    set_entry(1, 0, 500, 0);
    clear_list(list);
    add_candidate(list, 498, 60);
    add_candidate(list, 500, 30);
    model.merge(1, 4, list);
    check_matched("swapped power slot 0", 0, 498);
    check_empty("swapped power", 1, 1);

    // the stronger 502 moves slot 0 from 500, so 498, four tones away, meets no entry and opens one
    model.core_reset();
    set_entry(1, 0, 500, 0);
    clear_list(list);
    add_candidate(list, 498, 30);
    add_candidate(list, 502, 60);
    model.merge(1, 4, list);
    check_matched("moved first slot 0", 0, 502);
    check_entry("moved first slot 1", 1, 1, 1, 498, 0, 0, 0, 0);

    // An entry within W of one match and later matched itself is kept. 101 takes slot 0 (both at
    // one tone), then 103 finds slot 0 used and takes slot 1.
    model.core_reset();
    set_entry(1, 0, 100, 0);
    set_entry(1, 1, 102, 0);
    clear_list(list);
    add_candidate(list, 103, 50);
    add_candidate(list, 101, 60);
    model.merge(1, 4, list);
    check_matched("both matched slot 0", 0, 101);
    check_matched("both matched slot 1", 1, 103);

    // clearing within W comes before the age limit: an entry that would still age is cleared
    model.core_reset();
    set_entry(1, 0, 700, 0);
    set_entry(1, 1, 702, 0);
    clear_list(list);
    add_candidate(list, 700, 40);
    model.merge(1, 255, list);
    check_matched("before ageing slot 0", 0, 700);
    check_word("before ageing slot 1 word", model.state_word(1, 1), 64'h0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // offset grid under the intended kernel

  // The intended kernel as the bench builds it, with the same arithmetic, so that a case here and
  // the same case on the RTL see the same taps and tones. Offset o sits (o - 8)/16 tone above the
  // peak. x is the carrier's position above the tone.
  function automatic void intended_leakage(real x, output real re, output real im);
    real magnitude;
    real phase;
    real size;
    if (x < 1.0e-9 && x > -1.0e-9) begin
      re = 1.0;
      im = 0.0;
      return;
    end
    size = real'(FFT_SIZE);
    magnitude = $sin(PI * x) / (size * $sin(PI * x / size));
    phase = PI * x * (size - 1.0) / size;
    re = magnitude * $cos(phase);
    im = magnitude * $sin(phase);
  endfunction

  function automatic int intended_q15(real value);
    longint scaled;
    scaled = longint'($floor(value * 32767.0 + 0.5));
    if (scaled > 32767)
      scaled = 32767;
    if (scaled < -32768)
      scaled = -32768;
    return int'(scaled);
  endfunction

  function automatic real grid_position(int offset);
    return (offset - 8) / 16.0;
  endfunction

  task automatic load_intended_kernel(ric_model target);
    real re;
    real im;
    for (int o = 0; o < OFFSETS; o++)
      for (int tap = 0; tap < TAPS; tap++) begin
        intended_leakage(grid_position(o) - (tap - 16), re, im);
        target.write_kernel(o * TAPS + tap, kernel_pack(intended_q15(re), intended_q15(im)));
      end
  endtask

  // Tone neighbourhoods of a peak, by distance from it: a notch of the eight nearest tones, data
  // on both tones beside the peak, and data on the three tones either side so that the fit
  // gathers p and tones four to seven away.
  localparam int NOTCH = 0;
  localparam int BESIDE = 1;
  localparam int FAR = 2;

  function automatic string neighbourhood_name(int neighbourhood);
    case (neighbourhood)
      NOTCH: return "notch";
      BESIDE: return "beside";
      default: return "far";
    endcase
  endfunction

  function automatic bit neighbourhood_pilot_free(int neighbourhood, int distance);
    int span;
    span = (distance < 0) ? -distance : distance;
    case (neighbourhood)
      NOTCH: return distance >= -4 && distance <= 3;
      BESIDE: return distance == 0 || (span >= 2 && span <= 5);
      default: return distance == 0 || (span >= 4 && span <= 8);
    endcase
  endfunction

  typedef struct {
    string name;
    int    neighbourhood;
    int    position;
    real   amplitude;
    real   phase;
    int    first_allowed;
    int    last_allowed;
  } grid_case_t;

  grid_case_t grid_cases[$];
  int notch_scan_steps[2] = '{17, 26};

  // Each offset on its grid point (position in 1/32 tone), and each point halfway between two
  // neighbours, where either neighbour may win. Amplitudes stay in 4,000 to 7,750, so one
  // threshold of 4,500,000 takes every peak and no side tone.
  task automatic make_grid_cases();
    grid_case_t entry;
    grid_cases.delete();
    for (int n = 0; n < 3; n++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        entry.name = $sformatf("%s offset %0d", neighbourhood_name(n), o);
        entry.neighbourhood = n;
        entry.position = 2 * (o - 8);
        entry.amplitude = 4000.0 + 250.0 * o;
        entry.phase = 0.5 + 0.77 * o + 1.9 * n;
        entry.first_allowed = o;
        entry.last_allowed = o;
        grid_cases.push_back(entry);
      end
      for (int o = 0; o < OFFSETS - 1; o++) begin
        entry.name = $sformatf("%s between %0d and %0d", neighbourhood_name(n), o, o + 1);
        entry.neighbourhood = n;
        entry.position = 2 * (o - 8) + 1;
        entry.amplitude = 4125.0 + 250.0 * o;
        entry.phase = 0.9 + 0.61 * o + 1.3 * n;
        entry.first_allowed = o;
        entry.last_allowed = o + 1;
        grid_cases.push_back(entry);
      end
    end

    // two amplitudes at which the notch misses offset 6, found by the scan below
    foreach (notch_scan_steps[n]) begin
      entry.neighbourhood = NOTCH;
      entry.position = 2 * (6 - 8);
      entry.amplitude = 2000.0 * (2.0 ** (notch_scan_steps[n] / 16.0));
      entry.phase = 0.3 + 0.41 * notch_scan_steps[n] + 0.13 * 6;
      entry.name = $sformatf("notch offset 6 at amplitude %0d", int'(entry.amplitude));
      entry.first_allowed = 6;
      entry.last_allowed = 6;
      grid_cases.push_back(entry);
    end
  endtask

  // Cases that the former metric, a straight line between powers of two, ranked wrongly. They are
  // run with +grid_misses.
  string grid_missed[] = '{
    "notch offset 6 at amplitude 4177", "notch offset 6 at amplitude 6169",
    "beside offset 1", "beside offset 2", "beside offset 4", "beside offset 5", "beside offset 6",
    "beside offset 8", "beside offset 9", "beside offset 10", "beside offset 11", "beside offset 12",
    "beside offset 14", "beside offset 15",
    "beside between 0 and 1", "beside between 2 and 3", "beside between 4 and 5",
    "beside between 5 and 6", "beside between 6 and 7", "beside between 7 and 8",
    "beside between 8 and 9", "beside between 9 and 10", "beside between 10 and 11",
    "beside between 11 and 12", "beside between 14 and 15",
    "far offset 0", "far offset 1", "far offset 3", "far offset 5", "far offset 6", "far offset 7",
    "far offset 8", "far offset 9", "far offset 10", "far offset 11", "far offset 13",
    "far offset 14",
    "far between 1 and 2", "far between 3 and 4", "far between 4 and 5", "far between 5 and 6",
    "far between 6 and 7", "far between 7 and 8", "far between 8 and 9", "far between 9 and 10",
    "far between 10 and 11", "far between 13 and 14", "far between 14 and 15"};

  function automatic bit grid_is_missed(string name);
    foreach (grid_missed[n])
      if (grid_missed[n] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // one carrier's tones around peak, leakage kept to the 32-tone span
  task automatic place_grid_case(grid_case_t entry, int peak);
    real re;
    real im;
    real amp_i;
    real amp_q;
    amp_i = entry.amplitude * $cos(entry.phase);
    amp_q = entry.amplitude * $sin(entry.phase);
    for (int t = peak - 16; t <= peak + 15; t++) begin
      if (neighbourhood_pilot_free(entry.neighbourhood, t - peak)) begin
        tone_class[t] = 2'(1 + t % 3);
        clean_i[t] = 0;
        clean_q[t] = 0;
      end
      intended_leakage(entry.position / 32.0 - (t - peak), re, im);
      leak_i[t] = amp_i * re - amp_q * im;
      leak_q[t] = amp_i * im + amp_q * re;
    end
  endtask

  // the bench's rounding of a tone, nearest with ties up
  task automatic build_grid_input();
    for (int t = 0; t < TONES; t++) begin
      tin[t].cls = tone_class[t];
      tin[t].i = 15'(clamp15(int'($floor(clean_i[t] + leak_i[t] + 0.5))));
      tin[t].q = 15'(clamp15(int'($floor(clean_q[t] + leak_q[t] + 0.5))));
    end
  endtask

  // c and e of every offset over the tones that the fit gathers at peak, as the specification
  // states them
  task automatic grid_sums(int peak, output longint c_i[OFFSETS], output longint c_q[OFFSETS],
                           output longint unsigned e[OFFSETS]);
    int found;
    int position[GATHER];
    found = 0;
    for (int n = 0; n < TAPS && found < GATHER; n++) begin
      int t;
      t = (n % 2 == 1) ? peak - (n + 1) / 2 : peak + n / 2;
      if (t >= 0 && t < TONES && tin[t].cls != 2'd0) begin
        position[found] = t;
        found++;
      end
    end
    for (int o = 0; o < OFFSETS; o++) begin
      c_i[o] = 0;
      c_q[o] = 0;
      e[o] = 0;
      for (int j = 0; j < found; j++) begin
        longint k_i;
        longint k_q;
        longint y_i;
        longint y_q;
        k_i = kernel_real(model.kernel_word(o, position[j] - peak + 16));
        k_q = kernel_imag(model.kernel_word(o, position[j] - peak + 16));
        y_i = longint'(tin[position[j]].i);
        y_q = longint'(tin[position[j]].q);
        c_i[o] += k_i * y_i + k_q * y_q;
        c_q[o] += k_i * y_q - k_q * y_i;
        e[o] += longint'(k_i * k_i + k_q * k_q);
      end
    end
  endtask

  function automatic real octaves(real ratio);
    return $ln(ratio) / $ln(2.0);
  endfunction

  // 65536 log2(P / e) in full precision
  function automatic real exact_counts(longint c_i, longint c_q, longint unsigned e);
    real power;
    power = real'(c_i) * real'(c_i) + real'(c_q) * real'(c_q);
    return 65536.0 * octaves(power / real'(e));
  endfunction

  task automatic show_grid_metrics(string what, int peak);
    longint c_i[OFFSETS];
    longint c_q[OFFSETS];
    longint unsigned e[OFFSETS];
    string line;
    grid_sums(peak, c_i, c_q, e);
    line = "";
    for (int o = 0; o < OFFSETS; o++)
      line = {line, $sformatf(" %0d:%0d/%0.1f", o, fit_metric(c_i[o], c_q[o], e[o]),
                              exact_counts(c_i[o], c_q[o], e[o]))};
    $display("  %s METRIC/exact by offset:%s", what, line);
  endtask

  // The listed cases, up to 16 to a line-symbol at peaks 120 tones apart, through the whole
  // model. Each case must open one interferer at its peak and fit an allowed offset.
  task automatic run_grid_cases(bit misses);
    grid_case_t batch[$];
    int selected;
    int symbols;
    selected = 0;
    symbols = 0;
    load_intended_kernel(model);
    foreach (grid_cases[n]) begin
      if (grid_is_missed(grid_cases[n].name) != misses)
        continue;
      selected++;
      batch.push_back(grid_cases[n]);
      if (batch.size() == SLOTS) begin
        run_grid_batch(batch, symbols % LINES);
        symbols++;
        batch.delete();
      end
    end
    if (batch.size() > 0) begin
      run_grid_batch(batch, symbols % LINES);
      symbols++;
    end
    $display("  %0d grid cases in %0d line-symbols", selected, symbols);
  endtask

  task automatic run_grid_batch(grid_case_t batch[$], int line);
    model.core_reset();
    data_everywhere(20 + line);
    foreach (batch[n])
      place_grid_case(batch[n], 100 + 120 * n);
    build_grid_input();
    model.process_symbol(line, 1'b1, 30'd4500000, 1, tin, tout, st);
    check($sformatf("grid line %0d candidates", line), st.candidates, batch.size());
    check($sformatf("grid line %0d active", line), st.active, batch.size());
    foreach (batch[n]) begin
      int peak;
      int found;
      int offset;
      peak = 100 + 120 * n;
      found = 0;
      offset = -1;
      for (int slot = 0; slot < SLOTS; slot++)
        if (model.table_entry[line][slot].valid && model.table_entry[line][slot].peak == peak) begin
          found++;
          offset = model.table_entry[line][slot].offset;
        end
      check($sformatf("%s interferer at its peak", batch[n].name), found, 1);
      checks++;
      if (offset < batch[n].first_allowed || offset > batch[n].last_allowed) begin
        failures++;
        $display("MISMATCH %s: fitted offset %0d, allowed %0d to %0d", batch[n].name, offset,
                 batch[n].first_allowed, batch[n].last_allowed);
        show_grid_metrics(batch[n].name, peak);
      end
    end
  endtask

  // Separation of P / e between the true offset and the others, for a carrier exactly on each
  // grid point with no rounding of its tones. Taps are the loaded integers. The true offset must
  // have the largest P / e, so a full-precision comparison would always find it.
  task automatic grid_separation();
    real power[OFFSETS];
    $display("  separation of P/e from the true offset, in octaves and METRIC counts:");
    for (int n = 0; n < 3; n++) begin
      real nearest_low;
      real nearest_high;
      real other_low;
      nearest_low = 1.0e9;
      nearest_high = 0.0;
      other_low = 1.0e9;
      for (int o = 0; o < OFFSETS; o++) begin
        int best;
        for (int candidate = 0; candidate < OFFSETS; candidate++) begin
          real c_re;
          real c_im;
          real energy;
          c_re = 0.0;
          c_im = 0.0;
          energy = 0.0;
          for (int d = -16; d <= 15; d++) begin
            real y_re;
            real y_im;
            real k_re;
            real k_im;
            if (!neighbourhood_pilot_free(n, d))
              continue;
            intended_leakage(grid_position(o) - d, y_re, y_im);
            k_re = real'(kernel_real(model.kernel_word(candidate, d + 16)));
            k_im = real'(kernel_imag(model.kernel_word(candidate, d + 16)));
            c_re += k_re * y_re + k_im * y_im;
            c_im += k_re * y_im - k_im * y_re;
            energy += k_re * k_re + k_im * k_im;
          end
          power[candidate] = (c_re * c_re + c_im * c_im) / energy;
        end
        best = 0;
        for (int candidate = 1; candidate < OFFSETS; candidate++)
          if (power[candidate] > power[best])
            best = candidate;
        check($sformatf("%s offset %0d has the largest P/e", neighbourhood_name(n), o), best, o);
        for (int candidate = 0; candidate < OFFSETS; candidate++) begin
          real separation;
          if (candidate == o)
            continue;
          separation = octaves(power[o] / power[candidate]);
          if (candidate == o - 1 || candidate == o + 1) begin
            if (separation < nearest_low)
              nearest_low = separation;
            if (separation > nearest_high)
              nearest_high = separation;
          end
          if (separation < other_low)
            other_low = separation;
        end
      end
      $display("  %s: neighbours %0.4f to %0.4f octave (%0.2f to %0.2f counts), nearest of all %0.4f octave",
               neighbourhood_name(n), nearest_low, nearest_high, 65536.0 * nearest_low,
               65536.0 * nearest_high, other_low);
    end
  endtask

  // Every offset at 48 amplitudes from 2,000 to 15,000 in each neighbourhood, through the
  // model's own fit: how often METRIC misses, and how far it strays from 256 log2(P / e).
  task automatic grid_scan();
    longint c_i[OFFSETS];
    longint c_q[OFFSETS];
    longint unsigned e[OFFSETS];
    grid_case_t entry;
    for (int n = 0; n < 3; n++) begin
      int missed;
      int total;
      real low_error;
      real high_error;
      low_error = 0.0;
      high_error = 0.0;
      missed = 0;
      total = 0;
      for (int o = 0; o < OFFSETS; o++)
        for (int k = 0; k < 48; k++) begin
          data_everywhere(30);
          entry.neighbourhood = n;
          entry.position = 2 * (o - 8);
          entry.amplitude = 2000.0 * (2.0 ** (k / 16.0));
          entry.phase = 0.3 + 0.41 * k + 0.13 * o;
          place_grid_case(entry, 1000);
          build_grid_input();
          model.clear_entry(0, 0);
          model.table_entry[0][0].valid = 1'b1;
          model.table_entry[0][0].peak = 1000;
          model.fit_entry(0, 0, tin);
          total++;
          if (model.table_entry[0][0].offset != o)
            missed++;
          grid_sums(1000, c_i, c_q, e);
          for (int candidate = 0; candidate < OFFSETS; candidate++) begin
            real error;
            error = real'(fit_metric(c_i[candidate], c_q[candidate], e[candidate]))
                    - exact_counts(c_i[candidate], c_q[candidate], e[candidate]);
            if (error < low_error)
              low_error = error;
            if (error > high_error)
              high_error = error;
          end
        end
      $display("  %s: METRIC misses the offset in %0d of %0d carriers on the grid, and lies %0.1f to %0.1f counts from 65536 log2(P/e)",
               neighbourhood_name(n), missed, total, low_error, high_error);
    end
  endtask

  task automatic test_grid();
    $display("offset grid");
    model.core_reset();
    load_intended_kernel(model);
    make_grid_cases();
    grid_separation();
    grid_scan();
    run_grid_cases($test$plusargs("grid_misses"));
  endtask

  initial begin
    checks = 0;
    failures = 0;
    model = new();

    test_helpers();
    test_on_tone();
    test_lone_carrier();
    test_rounding();
    test_underdetermined();
    test_detector_edges();
    test_gather();
    test_twenty_carriers();
    test_overflow();
    test_ageing();
    test_matching();
    test_merge_rule();
    test_grid();

    if (failures != 0)
      $fatal(1, "MODEL TEST FAIL: %0d of %0d checks failed", failures, checks);
    $display("MODEL TEST PASS: %0d checks", checks);
    $finish;
  end

endmodule
