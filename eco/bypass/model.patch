diff -ruN a/model/ric_model_pkg.sv b/model/ric_model_pkg.sv
--- a/model/ric_model_pkg.sv
+++ b/model/ric_model_pkg.sv
@@ -158,6 +158,12 @@
     return longint'(part);
   endfunction
 
+  // From release 2.3 a half stores ENABLE AND NOT BYPASS of its line when it takes the tin_sos
+  // tone, so a bypassed line's line-symbols are processed as if ENABLE were clear.
+  function automatic bit stored_enable(bit enable, logic [3:0] bypass, int line);
+    return enable && !bypass[line & 3];
+  endfunction
+
   class ric_model;
     logic [31:0] kernel[OFFSETS * TAPS];
     entry_t      table_entry[LINES][SLOTS];
diff -ruN a/dual_lane/model/ric_lane_model_pkg.sv b/dual_lane/model/ric_lane_model_pkg.sv
--- a/dual_lane/model/ric_lane_model_pkg.sv
+++ b/dual_lane/model/ric_lane_model_pkg.sv
@@ -48,6 +48,12 @@
     return real'(measured) - real'(TONES) / real'(lanes);
   endfunction
 
+  // CONFIG: LANES in [3:0], the SRAM count 5 + LANES in [11:8], and REVISION in [15:12], which is
+  // 1 from release 2.3 (CTRL's BYPASS) and 0 in releases 2.0 to 2.2
+  function automatic logic [31:0] config_word(int lanes, int revision);
+    return {16'b0, 4'(revision), 4'(5 + lanes), 4'b0, 4'(lanes)};
+  endfunction
+
   // The model of one macro with N lanes. Each lane reads its own kernel copy: in the fit lane n
   // takes the offsets o with o mod N = n, and in the subtract pass the covering interferers of a
   // tone are served in slot order, so the nth of them, counted from 0, is on lane n mod N. A
@@ -227,6 +233,13 @@
       end
     endfunction
 
+    // one line-symbol with the CTRL that its half stored, ENABLE and the four BYPASS bits
+    function void process_line_symbol(input int line, input bit enable, input logic [3:0] bypass,
+                                      input logic [29:0] thresh, input int age_limit, input tone_t tin[2048],
+                                      output tone_t tout[2048], output sym_status_t st);
+      process_symbol(line, stored_enable(enable, bypass, line), thresh, age_limit, tin, tout, st);
+    endfunction
+
     function void process_symbol(input int line, input bit enable, input logic [29:0] thresh,
                                  input int age_limit, input tone_t tin[2048],
                                  output tone_t tout[2048], output sym_status_t st);
diff -ruN a/tests/model/ric_lane_model_test.sv b/tests/model/ric_lane_model_test.sv
--- a/tests/model/ric_lane_model_test.sv
+++ b/tests/model/ric_lane_model_test.sv
@@ -307,6 +307,86 @@
                    models[1].table_entry[1][slot].offset % 2 == 0);
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // per-line bypass and CONFIG's REVISION (release 2.3)
+
+  task automatic test_bypass();
+    logic [31:0] configs[SIZES][2] = '{'{32'h0000_0601, 32'h0000_1601},
+                                       '{32'h0000_0702, 32'h0000_1702},
+                                       '{32'h0000_0803, 32'h0000_1803}};
+    // bit p of a line's mask is its stored enable under BYPASS pattern p with ENABLE set
+    logic [15:0] enabled[LINES] = '{16'h5555, 16'h3333, 16'h0F0F, 16'h00FF};
+    ric_lane_model model;
+    ric_lane_model twin;
+    tone_t tin[TONES];
+    tone_t got[TONES];
+    tone_t expected[TONES];
+    sym_status_t status;
+    logic [63:0] words[LINES][SLOTS];
+    int differing;
+    int covered;
+    $display("bypass");
+
+    for (int n = 0; n < SIZES; n++)
+      for (int revision = 0; revision < 2; revision++)
+        check($sformatf("CONFIG at N = %0d, REVISION %0d", n + 1, revision),
+              int'(config_word(models[n].lanes, revision)), int'(configs[n][revision]));
+
+    for (int pattern = 0; pattern < 16; pattern++)
+      for (int line = 0; line < LINES; line++) begin
+        check($sformatf("stored enable of line %0d with ENABLE set and BYPASS 0x%01h", line, pattern),
+              stored_enable(1, 4'(pattern), line), enabled[line][pattern]);
+        check($sformatf("stored enable of line %0d with ENABLE clear and BYPASS 0x%01h", line, pattern),
+              stored_enable(0, 4'(pattern), line), 0);
+      end
+
+    // a cancelled line-symbol opens line 2's table
+    state = 64'd4321;
+    model = models[1];
+    model.core_reset();
+    for (int a = 0; a < WORDS; a++)
+      model.write_kernel(a, {16'(draw(-20000, 20000)), 16'(draw(-20000, 20000))});
+    make_symbol(0, tin);
+    model.process_line_symbol(2, 1, 4'b1011, 30'd1000000, 3, tin, got, status);
+    check_true("a line-symbol of line 2 with the other lines bypassed opens interferers", status.active >= 5);
+    for (int line = 0; line < LINES; line++)
+      for (int slot = 0; slot < SLOTS; slot++)
+        words[line][slot] = model.state_word(line, slot);
+
+    // bypassed, it passes unchanged and leaves every table as it was
+    make_symbol(1, tin);
+    model.process_line_symbol(2, 1, 4'b0100, 30'd1000000, 3, tin, got, status);
+    differing = 0;
+    covered = 0;
+    for (int t = 0; t < TONES; t++) begin
+      if (got[t] !== tin[t])
+        differing++;
+      covered += model.cover_count(2, t);
+    end
+    check("tones changed in a bypassed line-symbol", differing, 0);
+    check("active count of a bypassed line-symbol", status.active, 0);
+    check("interferers covering tones of a bypassed line-symbol", covered, 0);
+    for (int line = 0; line < LINES; line++)
+      for (int slot = 0; slot < SLOTS; slot++)
+        check_true($sformatf("state word %0d of line %0d after a bypassed line-symbol of line 2", slot, line),
+                   model.state_word(line, slot) === words[line][slot]);
+
+    // with its own bit clear it is cancelled as with ENABLE alone
+    twin = model.clone();
+    model.process_line_symbol(2, 1, 4'b1011, 30'd1000000, 3, tin, got, status);
+    twin.process_symbol(2, 1, 30'd1000000, 3, tin, expected, status);
+    differing = 0;
+    for (int t = 0; t < TONES; t++)
+      if (got[t] !== expected[t])
+        differing++;
+    check("tones that differ from ENABLE alone with line 2's bit clear", differing, 0);
+    differing = 0;
+    for (int t = 0; t < TONES; t++)
+      if (got[t] !== tin[t])
+        differing++;
+    check_true("a line-symbol of line 2 with line 2's bit clear is cancelled", differing > 0);
+  endtask
+
   initial begin
     wrong_lanes = $test$plusargs("wrong_lanes");
     checks = 0;
@@ -323,6 +403,7 @@
     test_subtract_lanes();
     test_fit_lanes();
     test_equal_copies();
+    test_bypass();
 
     if (failures != 0)
       $fatal(1, "MODEL TEST FAIL: %0d of %0d checks failed", failures, checks);
