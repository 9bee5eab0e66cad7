// Reference model at N lanes against the specification's figures at one, two and three lanes
module ric_lane_model_test;
  import ric_model_pkg::*;
  import ric_lane_model_pkg::*;

  localparam int SIZES = 3;

  // +wrong_lanes builds each model with the next lane count (1 to 2, 2 to 3, 3 to 1) while every
  // figure stays that of its own count, so that every check below is seen to fail
  bit wrong_lanes;

  ric_lane_model models[SIZES];
  int checks;
  int failures;

  function automatic void check(string what, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("MISMATCH %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  function automatic void check_near(string what, real got, real expected, real fraction);
    real error;
    checks++;
    error = (got - expected) / expected;
    if (error < -fraction || error > fraction) begin
      failures++;
      $display("MISMATCH %s: got %0.1f, the specification gives about %0.1f", what, got, expected);
    end
  endfunction

  function automatic void check_true(string what, bit condition);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISMATCH %s", what);
    end
  endfunction

  function automatic ric_lane_model make_model(int lanes);
    ric_lane_model model;
    int built;
    built = wrong_lanes ? lanes % SIZES + 1 : lanes;
    model = new(built);
    return model;
  endfunction

  // seeded generator, so the stimulus is the same in every simulator
  longint unsigned state;

  function automatic int draw(int low, int high);
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return low + int'((state >> 33) % longint'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // issue groups: ceil(covering / N), at least 1

  task automatic test_issue_groups();
    int covering[8] = '{0, 1, 2, 3, 4, 5, 7, 16};
    int expected[SIZES][8] = '{'{1, 1, 2, 3, 4, 5, 7, 16},
                               '{1, 1, 1, 2, 2, 3, 4, 8},
                               '{1, 1, 1, 1, 2, 2, 3, 6}};
    $display("issue groups");
    for (int n = 0; n < SIZES; n++)
      foreach (covering[c])
        check($sformatf("groups of a tone covered %0d times at N = %0d", covering[c], n + 1),
              issue_groups(covering[c], models[n].lanes), expected[n][c]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // the cycle budget: an interferer's accumulation, the fit and the whole line-symbol

  task automatic test_cycle_budget();
    int accumulation[SIZES] = '{128, 64, 48};
    int lanes;
    int total;
    real overhead;
    $display("cycle budget");
    for (int n = 0; n < SIZES; n++) begin
      lanes = models[n].lanes;
      check($sformatf("accumulation of one interferer at N = %0d", n + 1), fit_accumulation_cycles(lanes),
            accumulation[n]);
      total = line_symbol_cycles(lanes);
      overhead = overhead_cycles(total, lanes);
      $display("  N = %0d: fit %0d, line-symbol %0d, overhead above 2,048/N %0.1f", n + 1, fit_cycles(SLOTS, lanes),
               total, overhead);
      check_true($sformatf("overhead at N = %0d within the requirements' 2,700", n + 1), overhead <= 2700.0);
      check_true($sformatf("subtract pass of 2,048 tones at N = %0d", n + 1), subtract_cycles(TONES) >= TONES);
    end

    // the table's figures at one and two lanes
    check_near("fit at N = 1", real'(fit_cycles(SLOTS, models[0].lanes)), 2190.0, 0.01);
    check_near("fit at N = 2", real'(fit_cycles(SLOTS, models[1].lanes)), 1180.0, 0.01);
    check_near("subtract pass", real'(subtract_cycles(TONES)), 2060.0, 0.01);
    check_near("line-symbol at N = 1", real'(line_symbol_cycles(models[0].lanes)), 4300.0, 0.01);
    check_near("overhead at N = 1", overhead_cycles(line_symbol_cycles(models[0].lanes), models[0].lanes), 2270.0,
               0.01);

    // four lines at 4,000 symbols a second
    check_near("cycles a second at N = 1", 16000.0 * line_symbol_cycles(models[0].lanes), 69.0e6, 0.01);
    check_near("cycles a second at N = 2", 16000.0 * line_symbol_cycles(models[1].lanes), 53.0e6, 0.01);
    check_near("cycles of a symbol period at N = 2", 4.0 * line_symbol_cycles(models[1].lanes), 13000.0, 0.02);
    check_true("a third lane shortens the line-symbol",
               line_symbol_cycles(models[2].lanes) < line_symbol_cycles(models[1].lanes));
  endtask

  // ---------------------------------------------------------------------------------------------
  // subtract pass length from the table's cover counts

  function automatic void set_entry(ric_lane_model model, int line, int slot, int peak, int offset, int amp_i,
                                    int amp_q);
    model.table_entry[line][slot].valid = 1;
    model.table_entry[line][slot].peak = peak;
    model.table_entry[line][slot].offset = offset;
    model.table_entry[line][slot].amp_i = amp_i;
    model.table_entry[line][slot].amp_q = amp_q;
    model.table_entry[line][slot].age = 0;
  endfunction

  // Three spans at 100, 104 and 108 cover tones 92 to 115 three times, and two at 500 and 508
  // cover tones 492 to 515 twice. By hand: at N = 1 every tone takes its cover count, 80 cycles
  // more than 2,048, at N = 2 only the 24 tones covered three times take a second cycle, and at
  // N = 3 none does.
  task automatic test_pass_length();
    int expected[SIZES] = '{2128, 2072, 2048};
    int groups_92[SIZES] = '{3, 2, 1};
    int groups_500[SIZES] = '{2, 1, 1};
    $display("subtract pass length");
    for (int n = 0; n < SIZES; n++) begin
      models[n].core_reset();
      models[n].line_enabled[1] = 1;
      set_entry(models[n], 1, 0, 100, 0, 0, 0);
      set_entry(models[n], 1, 3, 104, 0, 0, 0);
      set_entry(models[n], 1, 7, 108, 0, 0, 0);
      set_entry(models[n], 1, 9, 500, 0, 0, 0);
      set_entry(models[n], 1, 15, 508, 0, 0, 0);
      check($sformatf("cover count of tone 92 at N = %0d", n + 1), models[n].cover_count(1, 92), 3);
      check($sformatf("groups of tone 92 at N = %0d", n + 1), models[n].tone_groups(1, 92), groups_92[n]);
      check($sformatf("groups of tone 500 at N = %0d", n + 1), models[n].tone_groups(1, 500), groups_500[n]);
      check($sformatf("groups of tone 1,000 at N = %0d", n + 1), models[n].tone_groups(1, 1000), 1);
      check($sformatf("issue cycles of the pass at N = %0d", n + 1), models[n].pass_issue_cycles(1), expected[n]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // which lane's copy each read takes

  // One data tone covered by three interferers in slots 0, 1 and 2, each at its own offset, with
  // its tap different in every copy. By hand, V_i = 1000 * 2^15 - 16384 * 16384 - 4096 * k2_i and
  // V_q = -500 * 2^15 - 8192 * k1_i, where k1 and k2 are the second and third interferers' taps
  // from the copies that serve them.
  task automatic test_subtract_lanes();
    tone_t tin[TONES];
    tone_t tout[TONES];
    int expected_i[SIZES] = '{-8216, -8216, -6168};
    int expected_q[SIZES] = '{-1524, -2548, -2548};
    $display("subtract lanes");
    for (int t = 0; t < TONES; t++) begin
      tin[t].cls = 2'd0;
      tin[t].i = 0;
      tin[t].q = 0;
    end
    tin[200].i = 15'sd1000;
    tin[200].q = -15'sd500;
    for (int n = 0; n < SIZES; n++) begin
      models[n].core_reset();
      models[n].clear_kernel();
      models[n].line_enabled[2] = 1;
      set_entry(models[n], 2, 0, 200, 3, 16384, 0);
      set_entry(models[n], 2, 1, 201, 4, 0, 8192);
      set_entry(models[n], 2, 2, 202, 5, 4096, 0);
      models[n].write_copy(0, 3 * 32 + 16, {16'd16384, 16'd0});
      models[n].write_copy(1, 3 * 32 + 16, {16'd0, 16'd16384});
      models[n].write_copy(2, 3 * 32 + 16, {16'd0, -16'sd16384});
      models[n].write_copy(0, 4 * 32 + 15, {16'd4096, 16'd0});
      models[n].write_copy(1, 4 * 32 + 15, {16'd8192, 16'd0});
      models[n].write_copy(2, 4 * 32 + 15, {16'd8192, 16'd0});
      models[n].write_copy(0, 5 * 32 + 14, {16'd8192, 16'd0});
      models[n].write_copy(1, 5 * 32 + 14, {16'd16384, 16'd0});
      models[n].write_copy(2, 5 * 32 + 14, {-16'sd8192, 16'd0});
      models[n].subtract_lanes(2, tin, tout);
      check($sformatf("tone 200 I with three covering at N = %0d", n + 1), int'(tout[200].i), expected_i[n]);
      check($sformatf("tone 200 Q with three covering at N = %0d", n + 1), int'(tout[200].q), expected_q[n]);
      check($sformatf("tone 201 unchanged at N = %0d", n + 1), int'(tout[201].i), 0);
    end
  endtask

  // A notch of eight unused tones whose values are the taps of offset 5 over 16. Every
  // other offset has small taps, so with equal copies offset 5 wins. With the copy of the lane
  // that serves offset 5 (5 mod N) cleared, its e is 0 and it cannot win, and clearing any other
  // copy leaves it the winner.
  task automatic test_fit_lanes();
    tone_t tin[TONES];
    logic [31:0] words[WORDS];
    int owner;
    int fitted;
    $display("fit lanes");
    state = 64'd77;
    for (int a = 0; a < WORDS; a++)
      words[a] = {16'(draw(-300, 300)), 16'(draw(-300, 300))};
    for (int tap = 0; tap < TAPS; tap++)
      words[5 * 32 + tap] = {16'(draw(-12000, 12000)), 16'(draw(-12000, 12000))};
    for (int t = 0; t < TONES; t++) begin
      tin[t].cls = 2'd0;
      tin[t].i = 15'(draw(-2000, 2000));
      tin[t].q = 15'(draw(-2000, 2000));
    end
    for (int t = 996; t <= 1003; t++) begin
      tin[t].cls = 2'd2;
      tin[t].i = 15'(2 * $signed(words[5 * 32 + t - 1000 + 16][31:16]) / 32);
      tin[t].q = 15'(2 * $signed(words[5 * 32 + t - 1000 + 16][15:0]) / 32);
    end
    for (int n = 0; n < SIZES; n++) begin
      owner = 5 % (n + 1);
      for (int cleared = -1; cleared < SIZES; cleared++) begin
        models[n].core_reset();
        models[n].clear_kernel();
        for (int a = 0; a < WORDS; a++)
          models[n].write_kernel(a, words[a]);
        if (cleared >= 0)
          for (int a = 0; a < WORDS; a++)
            models[n].write_copy(cleared, a, 32'h0);
        set_entry(models[n], 0, 4, 1000, 0, 0, 0);
        models[n].fit_entry_lanes(0, 4, tin);
        fitted = models[n].table_entry[0][4].offset;
        if (cleared == owner)
          check_true($sformatf("offset 5 cannot win at N = %0d with copy %0d cleared", n + 1, cleared), fitted != 5);
        else
          check($sformatf("fitted offset at N = %0d with copy %0d cleared", n + 1, cleared), fitted, 5);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // equal copies: every N gives the release 1.0 model's result, tone for tone and word for word

  function automatic void make_symbol(int symbol, output tone_t tin[TONES]);
    int peaks[7] = '{300, 320, 700, 704, 708, 1500, 2000};
    for (int t = 0; t < TONES; t++) begin
      tin[t].cls = 2'd0;
      tin[t].i = 15'(draw(-3000, 3000));
      tin[t].q = 15'(draw(-3000, 3000));
    end
    foreach (peaks[n]) begin
      for (int t = peaks[n] - 4; t <= peaks[n] + 3; t++) begin
        tin[t].cls = 2'(1 + (t + n) % 3);
        tin[t].i = 15'(draw(-400, 400));
        tin[t].q = 15'(draw(-400, 400));
      end
      tin[peaks[n]].i = 15'(3000 + 500 * n + 100 * symbol);
      tin[peaks[n]].q = 15'(-1000 - 200 * n);
    end
  endfunction

  task automatic test_equal_copies();
    ric_model reference;
    tone_t tin[TONES];
    tone_t expected[TONES];
    tone_t got[TONES];
    sym_status_t expected_status;
    sym_status_t got_status;
    logic [31:0] word;
    int differing;
    $display("equal copies");
    state = 64'd1234;
    reference = new();
    for (int n = 0; n < SIZES; n++) begin
      models[n].core_reset();
      models[n].clear_kernel();
    end
    for (int a = 0; a < WORDS; a++) begin
      word = {16'(draw(-20000, 20000)), 16'(draw(-20000, 20000))};
      reference.write_kernel(a, word);
      for (int n = 0; n < SIZES; n++)
        models[n].write_kernel(a, word);
    end
    for (int symbol = 0; symbol < 3; symbol++) begin
      make_symbol(symbol, tin);
      reference.process_symbol(1, 1, 30'd1000000, 3, tin, expected, expected_status);
      for (int n = 0; n < SIZES; n++) begin
        models[n].process_symbol(1, 1, 30'd1000000, 3, tin, got, got_status);
        differing = 0;
        for (int t = 0; t < TONES; t++)
          if (got[t] !== expected[t])
            differing++;
        check($sformatf("tones that differ from release 1.0's model, symbol %0d at N = %0d", symbol, n + 1),
              differing, 0);
        check($sformatf("active count, symbol %0d at N = %0d", symbol, n + 1), got_status.active,
              expected_status.active);
        for (int slot = 0; slot < SLOTS; slot++)
          check_true($sformatf("state word %0d, symbol %0d at N = %0d", slot, symbol, n + 1),
                     models[n].state_word(1, slot) === reference.state_word(1, slot));
      end
      check_true($sformatf("symbol %0d opens interferers", symbol), expected_status.active >= 5);
    end

    // the same line-symbol at N = 2 with the second copy cleared: every fitted offset is even
    for (int a = 0; a < WORDS; a++)
      models[1].write_copy(1, a, 32'h0);
    models[1].process_symbol(1, 1, 30'd1000000, 3, tin, got, got_status);
    for (int slot = 0; slot < SLOTS; slot++)
      if (models[1].table_entry[1][slot].valid)
        check_true($sformatf("slot %0d fits an even offset with copy 1 cleared at N = 2", slot),
                   models[1].table_entry[1][slot].offset % 2 == 0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // per-line bypass and CONFIG's REVISION (release 2.3)

  task automatic test_bypass();
    logic [31:0] configs[SIZES][2] = '{'{32'h0000_0601, 32'h0000_1601},
                                       '{32'h0000_0702, 32'h0000_1702},
                                       '{32'h0000_0803, 32'h0000_1803}};
    // bit p of a line's mask is its stored enable under BYPASS pattern p with ENABLE set
    logic [15:0] enabled[LINES] = '{16'h5555, 16'h3333, 16'h0F0F, 16'h00FF};
    ric_lane_model model;
    ric_lane_model twin;
    tone_t tin[TONES];
    tone_t got[TONES];
    tone_t expected[TONES];
    sym_status_t status;
    logic [63:0] words[LINES][SLOTS];
    int differing;
    int covered;
    $display("bypass");

    for (int n = 0; n < SIZES; n++)
      for (int revision = 0; revision < 2; revision++)
        check($sformatf("CONFIG at N = %0d, REVISION %0d", n + 1, revision),
              int'(config_word(models[n].lanes, revision)), int'(configs[n][revision]));

    for (int pattern = 0; pattern < 16; pattern++)
      for (int line = 0; line < LINES; line++) begin
        check($sformatf("stored enable of line %0d with ENABLE set and BYPASS 0x%01h", line, pattern),
              stored_enable(1, 4'(pattern), line), enabled[line][pattern]);
        check($sformatf("stored enable of line %0d with ENABLE clear and BYPASS 0x%01h", line, pattern),
              stored_enable(0, 4'(pattern), line), 0);
      end

    // a cancelled line-symbol opens line 2's table
    state = 64'd4321;
    model = models[1];
    model.core_reset();
    for (int a = 0; a < WORDS; a++)
      model.write_kernel(a, {16'(draw(-20000, 20000)), 16'(draw(-20000, 20000))});
    make_symbol(0, tin);
    model.process_line_symbol(2, 1, 4'b1011, 30'd1000000, 3, tin, got, status);
    check_true("a line-symbol of line 2 with the other lines bypassed opens interferers", status.active >= 5);
    for (int line = 0; line < LINES; line++)
      for (int slot = 0; slot < SLOTS; slot++)
        words[line][slot] = model.state_word(line, slot);

    // bypassed, it passes unchanged and leaves every table as it was
    make_symbol(1, tin);
    model.process_line_symbol(2, 1, 4'b0100, 30'd1000000, 3, tin, got, status);
    differing = 0;
    covered = 0;
    for (int t = 0; t < TONES; t++) begin
      if (got[t] !== tin[t])
        differing++;
      covered += model.cover_count(2, t);
    end
    check("tones changed in a bypassed line-symbol", differing, 0);
    check("active count of a bypassed line-symbol", status.active, 0);
    check("interferers covering tones of a bypassed line-symbol", covered, 0);
    for (int line = 0; line < LINES; line++)
      for (int slot = 0; slot < SLOTS; slot++)
        check_true($sformatf("state word %0d of line %0d after a bypassed line-symbol of line 2", slot, line),
                   model.state_word(line, slot) === words[line][slot]);

    // with its own bit clear it is cancelled as with ENABLE alone
    twin = model.clone();
    model.process_line_symbol(2, 1, 4'b1011, 30'd1000000, 3, tin, got, status);
    twin.process_symbol(2, 1, 30'd1000000, 3, tin, expected, status);
    differing = 0;
    for (int t = 0; t < TONES; t++)
      if (got[t] !== expected[t])
        differing++;
    check("tones that differ from ENABLE alone with line 2's bit clear", differing, 0);
    differing = 0;
    for (int t = 0; t < TONES; t++)
      if (got[t] !== tin[t])
        differing++;
    check_true("a line-symbol of line 2 with line 2's bit clear is cancelled", differing > 0);
  endtask

  initial begin
    wrong_lanes = $test$plusargs("wrong_lanes");
    checks = 0;
    failures = 0;
    for (int n = 0; n < SIZES; n++)
      models[n] = make_model(n + 1);
    if (wrong_lanes)
      $display("models built with the wrong lane counts %0d, %0d and %0d", models[0].lanes, models[1].lanes,
               models[2].lanes);

    test_issue_groups();
    test_cycle_budget();
    test_pass_length();
    test_subtract_lanes();
    test_fit_lanes();
    test_equal_copies();
    test_bypass();

    if (failures != 0)
      $fatal(1, "MODEL TEST FAIL: %0d of %0d checks failed", failures, checks);
    $display("MODEL TEST PASS: %0d checks", checks);
    $finish;
  end

endmodule
