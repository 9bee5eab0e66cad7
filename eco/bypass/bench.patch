diff -ruN a/dual_lane/tb/ric_tb_env.sv b/dual_lane/tb/ric_tb_env.sv
--- a/dual_lane/tb/ric_tb_env.sv
+++ b/dual_lane/tb/ric_tb_env.sv
@@ -265,7 +265,7 @@
     if (!is_mapped(address))
       return 1;
     case (word)
-      REG_CTRL[11:2]: value = {31'b0, reg_config.enable};
+      REG_CTRL[11:2]: value = ctrl_read(reg_config);
       REG_AGE_LIMIT[11:2]: value = {24'b0, reg_config.age_limit};
       REG_IRQ_STATUS[11:2]: begin
         value = {28'b0, sb.irq_expected};
@@ -310,9 +310,11 @@
   task apply_write(logic [11:0] address, logic [31:0] data);
     logic [9:0] word;
     word = address[11:2];
-    if (word == REG_CTRL[11:2])
+    if (word == REG_CTRL[11:2]) begin
       reg_config.enable = data[0];
-    else if (word == REG_AGE_LIMIT[11:2])
+      if (REVISION >= 1)
+        reg_config.bypass = data[7:4];
+    end else if (word == REG_AGE_LIMIT[11:2])
       reg_config.age_limit = data[7:0];
     else if (word == REG_IRQ_STATUS[11:2])
       sb.irq_expected = sb.irq_expected & ~data[3:0];
@@ -420,13 +422,14 @@
     apb_write(REG_THRESH0 + 4, 32'(cfg.thresh1));
     apb_write(REG_THRESH0 + 8, 32'(cfg.thresh2));
     apb_write(REG_THRESH0 + 12, 32'(cfg.thresh3));
-    apb_write(REG_CTRL, 32'(cfg.enable));
+    apb_write(REG_CTRL, ctrl_word(cfg.enable, cfg.bypass));
     sb.core_config = reg_config;
     hold_sos_end();
   endtask
 
   function config_t make_config(bit enable, int age_limit, logic [29:0] thresh);
     config_t cfg;
+    cfg.bypass = 4'b0;
     cfg.enable = enable;
     cfg.age_limit = 8'(age_limit);
     cfg.thresh0 = thresh;
diff -ruN a/dual_lane/tb/ric_tb_pkg.sv b/dual_lane/tb/ric_tb_pkg.sv
--- a/dual_lane/tb/ric_tb_pkg.sv
+++ b/dual_lane/tb/ric_tb_pkg.sv
@@ -6,6 +6,15 @@
   // read the design's LANES from outside, so the registers test checks CONFIG against this copy.
   localparam int LANES = `LANES;
 
+  // The release under test, as CONFIG's REVISION gives it: 1 for release 2.3, whose CTRL has
+  // BYPASS, and 0 for releases 2.0 to 2.2. The design description sets the define, and a bench
+  // built without it expects REVISION 0.
+`ifdef REVISION
+  localparam int REVISION = `REVISION;
+`else
+  localparam int REVISION = 0;
+`endif
+
   localparam int TONES = 2048;
   localparam int LINES = 4;
 
@@ -64,7 +73,7 @@
   localparam logic [31:0] BIST_DONE = 32'h2;
   localparam logic [31:0] BIST_FAIL = 32'h4;
   localparam int BIST_SRAMS = 5 + LANES;
-  localparam logic [31:0] CONFIG_VALUE = {20'b0, 4'(BIST_SRAMS), 4'b0, 4'(LANES)};
+  localparam logic [31:0] CONFIG_VALUE = ric_lane_model_pkg::config_word(LANES, REVISION);
   localparam int BIST_OPERATIONS = 15360;
   // tin_ready is low from the look cycle, in which the core starts the test, until busy clears
   localparam int BIST_READY_LOW = 15380;
@@ -148,6 +157,7 @@
 
   // configuration as held by the registers and applied by the core
   typedef struct packed {
+    logic [3:0]  bypass;
     logic        enable;
     logic [7:0]  age_limit;
     logic [29:0] thresh3;
@@ -156,7 +166,7 @@
     logic [29:0] thresh0;
   } config_t;
 
-  localparam config_t CONFIG_RESET = '{enable: 1'b0, age_limit: 8'(AGE_LIMIT_RESET),
+  localparam config_t CONFIG_RESET = '{bypass: 4'b0, enable: 1'b0, age_limit: 8'(AGE_LIMIT_RESET),
                                        thresh3: THRESH_RESET, thresh2: THRESH_RESET,
                                        thresh1: THRESH_RESET, thresh0: THRESH_RESET};
 
@@ -181,6 +191,15 @@
     return result;
   endfunction
 
+  // CTRL as written, and as it reads back in the release under test
+  function automatic logic [31:0] ctrl_word(logic enable, logic [3:0] bypass);
+    return {24'b0, bypass, 3'b0, enable};
+  endfunction
+
+  function automatic logic [31:0] ctrl_read(config_t cfg);
+    return ctrl_word(cfg.enable, REVISION >= 1 ? cfg.bypass : 4'b0);
+  endfunction
+
   // LINE_STATUS fields
   typedef struct {
     int active;
diff -ruN a/dual_lane/tb/ric_tb_scoreboard.sv b/dual_lane/tb/ric_tb_scoreboard.sv
--- a/dual_lane/tb/ric_tb_scoreboard.sv
+++ b/dual_lane/tb/ric_tb_scoreboard.sv
@@ -130,7 +130,7 @@
   endfunction
 
   function bit enabled_in_buffer();
-    if (synced && fill_config.enable)
+    if (synced && ric_model_pkg::stored_enable(fill_config.enable, fill_config.bypass, fill_line))
       return 1;
     foreach (pending[n])
       if (pending[n].enable)
@@ -198,7 +198,7 @@
     serial++;
     record.line = fill_line;
     record.cfg = fill_config;
-    record.enable = fill_config.enable;
+    record.enable = ric_model_pkg::stored_enable(fill_config.enable, fill_config.bypass, fill_line);
     record.sos_in_cycle = fill_sos_cycle;
     record.sos_in_time = fill_sos_time;
     record.last_in_cycle = cycle;
@@ -248,14 +248,16 @@
       end
       if (record.ambiguous) begin
         record.alternative_model = model.clone();
-        record.alternative_model.process_symbol(record.line, record.alternative_cfg.enable,
-                                                ric_tb_pkg::config_thresh(record.alternative_cfg, record.line),
-                                                int'(record.alternative_cfg.age_limit), record.tones_in,
-                                                record.alternative_expected, record.alternative_status);
+        record.alternative_model.process_line_symbol(record.line, record.alternative_cfg.enable,
+                                                     record.alternative_cfg.bypass,
+                                                     ric_tb_pkg::config_thresh(record.alternative_cfg, record.line),
+                                                     int'(record.alternative_cfg.age_limit), record.tones_in,
+                                                     record.alternative_expected, record.alternative_status);
         cover_groups(record.alternative_model, record, 1);
       end
-      model.process_symbol(record.line, record.cfg.enable, ric_tb_pkg::config_thresh(record.cfg, record.line),
-                           int'(record.cfg.age_limit), record.tones_in, record.expected, record.status);
+      model.process_line_symbol(record.line, record.cfg.enable, record.cfg.bypass,
+                                ric_tb_pkg::config_thresh(record.cfg, record.line), int'(record.cfg.age_limit),
+                                record.tones_in, record.expected, record.status);
       cover_groups(model, record, 0);
       record.predicted = 1;
       if (record.ambiguous)
@@ -275,7 +277,8 @@
     end else if (record.alternative_mismatches == 0) begin
       record.resolved = 1;
       record.cfg = record.alternative_cfg;
-      record.enable = record.alternative_cfg.enable;
+      record.enable = ric_model_pkg::stored_enable(record.alternative_cfg.enable, record.alternative_cfg.bypass,
+                                                   record.line);
       record.expected = record.alternative_expected;
       record.status = record.alternative_status;
       record.groups = record.alternative_groups;
diff -ruN a/dual_lane/tb/ric_tb_tests.sv b/dual_lane/tb/ric_tb_tests.sv
--- a/dual_lane/tb/ric_tb_tests.sv
+++ b/dual_lane/tb/ric_tb_tests.sv
@@ -1256,6 +1256,7 @@
     logic [31:0] value;
     apb_read(REG_CTRL, value);
     cfg.enable = value[0];
+    cfg.bypass = value[7:4];
     apb_read(REG_AGE_LIMIT, value);
     cfg.age_limit = value[7:0];
     apb_read(REG_THRESH0, value);
@@ -2004,7 +2005,7 @@
   // in the engine, so the configuration can be applied only at the tin_sos. While idle, no half is
   // in use and it is applied as soon as it arrives. Either way the new line-symbol gets the new
   // configuration exactly when the core received it before the tin_sos was taken.
-  task crossing_sweep(bit busy);
+  task crossing_sweep(bit busy, bit bypass_field = 0);
     ric_tb_symbol_record records[$];
     real delays[$];
     logic [11:0] address;
@@ -2020,7 +2021,7 @@
     string mode;
     string outcomes;
 
-    mode = busy ? "busy" : "idle";
+    mode = {bypass_field ? "BYPASS " : "", busy ? "busy" : "idle"};
     if (busy) begin
       send_symbol(plans[0]);
       wait_tones_taken(source.taken + TONES, "crossing start");
@@ -2058,6 +2059,14 @@
         end
       endcase
 
+      // or line 0's BYPASS bit alone, with the other lines bypassed throughout
+      if (bypass_field) begin
+        next = reg_config;
+        next.bypass = (k % 2 == 0) ? 4'b1111 : 4'b1110;
+        address = REG_CTRL;
+        value = ctrl_word(next.enable, next.bypass);
+      end
+
       source.hold_sos = 1;
       send_symbol(plans[0]);
       serial_before = sb.serial;
@@ -3218,8 +3227,9 @@
     shared = 0;
     for (int n = first; n < sb.finished.size(); n++) begin
       record = sb.finished[n];
-      equal.process_symbol(record.line, record.cfg.enable, config_thresh(record.cfg, record.line),
-                           int'(record.cfg.age_limit), record.tones_in, expected, status);
+      equal.process_line_symbol(record.line, record.cfg.enable, record.cfg.bypass,
+                                config_thresh(record.cfg, record.line), int'(record.cfg.age_limit),
+                                record.tones_in, expected, status);
       for (int t = 0; t < TONES; t++)
         if (expected[t] !== record.expected[t]) begin
           if (record.covers[t] >= 2)
@@ -3556,6 +3566,477 @@
       sb.error("bist_model_faults: no time at which a planted bit is on, so no test ran");
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // per-line bypass (release 2.3)
+
+  // The bypass runs need a release with BYPASS. Each reads CONFIG first, which must give the
+  // bench's REVISION, and on a bench built for REVISION 0 each fails, since it could check nothing.
+  task bypass_begin(string where, output bit usable);
+    logic [31:0] value;
+    bit error;
+    int outcome;
+    apb_access(0, REG_CONFIG, 0, value, error, outcome);
+    $display("%s: CONFIG reads 0x%08h, REVISION %0d; the bench is built for REVISION %0d", where, value,
+             value[15:12], REVISION);
+    if (value !== CONFIG_VALUE || error)
+      sb.error($sformatf("%s: CONFIG read 0x%08h with apb_pslverr %b, expected 0x%08h", where, value, error,
+                         CONFIG_VALUE));
+    usable = REVISION >= 1;
+    if (!usable)
+      sb.error($sformatf("%s: the bench is built for REVISION %0d, which has no BYPASS", where, REVISION));
+  endtask
+
+  // the line and stored enable that the run means each line-symbol it sends to get
+  int intended_first;
+  int intended_lines[$];
+  bit intended_enables[$];
+
+  function void intend_begin();
+    intended_first = sb.finished.size();
+    intended_lines.delete();
+    intended_enables.delete();
+  endfunction
+
+  function void intend(int line, bit enable);
+    intended_lines.push_back(line);
+    intended_enables.push_back(enable);
+  endfunction
+
+  task send_round(bit enable, logic [3:0] bypass);
+    for (int line = 0; line < LINES; line++) begin
+      send_symbol(plans[line]);
+      intend(line, enable && !bypass[line]);
+    end
+  endtask
+
+  // Every line-symbol sent must have left with the stored enable meant for it. A cancelled one
+  // must also change a tone in the model's prediction, or tone-out could not tell it from a
+  // bypassed one.
+  function void check_intended(string where);
+    ric_tb_symbol_record record;
+    string got;
+    string meant;
+    bit wrong;
+    int changed;
+    int cancelled;
+    if (sb.finished.size() - intended_first != intended_lines.size()) begin
+      sb.error($sformatf("%s: %0d line-symbols left, the run sent %0d", where, sb.finished.size() - intended_first,
+                         intended_lines.size()));
+      return;
+    end
+    got = "";
+    meant = "";
+    wrong = 0;
+    cancelled = 0;
+    foreach (intended_lines[n]) begin
+      record = sb.finished[intended_first + n];
+      got = {got, $sformatf(" %0d:%0d", record.line, record.enable)};
+      meant = {meant, $sformatf(" %0d:%0d", intended_lines[n], intended_enables[n])};
+      if (record.line != intended_lines[n] || record.enable != intended_enables[n])
+        wrong = 1;
+      changed = 0;
+      for (int t = 0; t < TONES; t++)
+        if (record.expected[t] !== record.tones_in[t])
+          changed++;
+      if (record.enable) begin
+        cancelled++;
+        if (changed == 0)
+          sb.error($sformatf("%s: symbol %0d line %0d is cancelled, but the model changes none of its tones",
+                             where, record.serial, record.line));
+      end
+    end
+    $display("%s: %0d line-symbols, %0d cancelled and %0d passed uncancelled", where, intended_lines.size(),
+             cancelled, intended_lines.size() - cancelled);
+    if (wrong)
+      sb.error($sformatf("%s: line-symbols left as line:enable%s, the run meant%s", where, got, meant));
+  endfunction
+
+  // Tests run before in the same +test may have left stalls, ENABLE, the kernel or full tables
+  // behind. A core reset walks the tables to zero, and the intended kernel is loaded again.
+  task bypass_clean(string where);
+    source.stall_percent = 0;
+    sink.low_percent = 0;
+    config_write(REG_CTRL, 32'h0);
+    wait_drained(where);
+    core_reset_pulse($sformatf("%s setup", where));
+    after_core_reset($sformatf("%s setup", where));
+    wait_drained(where);
+    load_kernel(kernel.words);
+  endtask
+
+  // a light plan on every line and ENABLE set, then one round with every line cancelled, so that
+  // every table is open
+  task bypass_setup(string where, output bit usable);
+    bypass_begin(where, usable);
+    if (!usable)
+      return;
+    bypass_clean(where);
+    for (int line = 0; line < LINES; line++) begin
+      plans[line] = new(line);
+      plan_light(plans[line], line, 3);
+    end
+    program_config(make_config(1, 4, 30'd200000));
+    intend_begin();
+    send_round(1, 4'b0000);
+    wait_drained(where);
+  endtask
+
+  // a KERNEL_DATA write of the word already there, which must be taken or refused as stated
+  task kernel_probe(string where, bit expect_refused);
+    bit refused;
+    int address;
+    address = 23 + 7 * (apb.accesses % 64);
+    kernel_set_address(address);
+    kernel_write(kernel_shadow[address], refused);
+    if (refused && !expect_refused)
+      sb.error($sformatf("%s: a kernel write was refused", where));
+    else if (!refused && expect_refused)
+      sb.error($sformatf("%s: a kernel write was taken", where));
+  endtask
+
+  // whether a line-symbol that completed at tone-in is still in use
+  function bit in_buffer(int serial);
+    foreach (sb.pending[n])
+      if (sb.pending[n].serial == serial)
+        return 1;
+    return 0;
+  endfunction
+
+  task test_bypass_registers();
+    logic [31:0] patterns[8] = '{32'h0000_00F0, 32'hFFFF_FFFF, 32'hFFFF_FF0F, 32'h0000_0050, 32'h0000_00A1,
+                                 32'hFFFF_FF3E, 32'h0000_0081, 32'h0000_0000};
+    logic [31:0] value;
+    bit error;
+    int outcome;
+    bit usable;
+
+    bypass_begin("bypass_registers", usable);
+    if (!usable)
+      return;
+
+    // REVISION, and CONFIG and ID unchanged by writes
+    apb_access(0, REG_CONFIG, 0, value, error, outcome);
+    if (value[15:12] !== 4'd1)
+      sb.error($sformatf("bypass_registers: CONFIG read 0x%08h, whose REVISION is not 1", value));
+    apb_write(REG_CONFIG, 32'h0);
+    apb_check(REG_CONFIG, "CONFIG after a write of 0");
+    apb_check(REG_ID, "ID with BYPASS");
+    apb_check(REG_CTRL, "CTRL reset value");
+
+    // each BYPASS bit alone, with ENABLE clear and set
+    for (int n = 0; n < 8; n++) begin
+      config_write(REG_CTRL, ctrl_word(n / 4, 4'(1 << (n % 4))));
+      apb_check(REG_CTRL, $sformatf("CTRL with BYPASS bit %0d and ENABLE %0d", n % 4, n / 4));
+    end
+
+    // unused bits set, through byte addresses 0 to 3
+    foreach (patterns[n]) begin
+      config_write(REG_CTRL | 12'(n % 4), patterns[n]);
+      apb_check(REG_CTRL | 12'((n + 1) % 4), $sformatf("CTRL after a write of 0x%08h", patterns[n]));
+    end
+
+    // every field set, and no other register moves
+    config_write(REG_CTRL, 32'hFFFF_FFFF);
+    apb_read(REG_CTRL, value);
+    if (value !== 32'h0000_00F1)
+      sb.error($sformatf("bypass_registers: CTRL read 0x%08h after a write of all ones, expected 0x000000F1", value));
+    check_all_registers("BYPASS set");
+    config_write(REG_CTRL, 32'h0);
+    check_all_registers("BYPASS clear");
+  endtask
+
+  task test_bypass_lines();
+    logic [3:0] pattern;
+    int start;
+    bit usable;
+
+    bypass_setup("bypass_lines", usable);
+    if (!usable)
+      return;
+
+    // each line bypassed alone, written with the stream stopped
+    for (int line = 0; line < LINES; line++) begin
+      config_write(REG_CTRL, ctrl_word(1, 4'(1 << line)));
+      send_round(1, 4'(1 << line));
+      wait_drained($sformatf("line %0d bypassed", line));
+      check_status($sformatf("line %0d bypassed", line));
+    end
+
+    // all 16 patterns in an order in which most writes change several lines, each written while
+    // the last line-symbol under the pattern before is on tone-in
+    start = source.taken;
+    for (int step = 0; step < 16; step++) begin
+      pattern = 4'((7 * step) % 16);
+      config_write(REG_CTRL, ctrl_word(1, pattern));
+      send_round(1, pattern);
+      wait_tones_taken(start + (4 * step + 3) * TONES + 500, "BYPASS patterns");
+    end
+    wait_drained("BYPASS patterns");
+    check_intended("bypass_lines");
+    check_status("bypass_lines");
+  endtask
+
+  task test_bypass_changes();
+    logic [3:0] patterns[3] = '{4'b0011, 4'b0110, 4'b1000};
+    int during[3] = '{1, 5, 10};
+    logic [3:0] pattern;
+    int start;
+    bit usable;
+
+    bypass_setup("bypass_changes", usable);
+    if (!usable)
+      return;
+
+    // Sixteen line-symbols in line order, and three writes, each while line-symbol during[w] is on
+    // tone-in. That one keeps the pattern it started with, and from the next one on every line
+    // takes the new pattern, so each line changes both ways at some point.
+    start = source.taken;
+    for (int n = 0; n < 16; n++) begin
+      pattern = 4'b0000;
+      foreach (during[w])
+        if (n > during[w])
+          pattern = patterns[w];
+      send_symbol(plans[n % LINES]);
+      intend(n % LINES, !pattern[n % LINES]);
+    end
+    foreach (during[w]) begin
+      wait_tones_taken(start + during[w] * TONES + 1000, "BYPASS changes");
+      config_write(REG_CTRL, ctrl_word(1, patterns[w]));
+    end
+    wait_drained("BYPASS changes");
+    check_intended("bypass_changes");
+    check_status("bypass_changes");
+  endtask
+
+  task test_bypass_crossing();
+    bit usable;
+
+    bypass_begin("bypass_crossing", usable);
+    if (!usable)
+      return;
+    bypass_clean("bypass_crossing");
+    plans[0] = new(0);
+    plan_light(plans[0], 0, 2);
+    program_config(make_config(1, 1, 30'd200000));
+    config_write(REG_CTRL, ctrl_word(1, 4'b1110));
+    crossing_sweep(1, 1);
+    crossing_sweep(0, 1);
+    check_status("bypass_crossing");
+  endtask
+
+  task test_bypass_disabled();
+    logic [3:0] patterns[2] = '{4'b1111, 4'b0101};
+    int start;
+    bit usable;
+
+    bypass_setup("bypass_disabled", usable);
+    if (!usable)
+      return;
+
+    // ENABLE clear: no line is cancelled whatever BYPASS holds, and kernel writes are taken in traffic
+    foreach (patterns[n]) begin
+      config_write(REG_CTRL, ctrl_word(0, patterns[n]));
+      start = source.taken;
+      send_round(0, patterns[n]);
+      wait_tones_taken(start + TONES + 500, "ENABLE clear with BYPASS");
+      kernel_probe($sformatf("ENABLE clear with BYPASS 0x%01h in traffic", patterns[n]), 0);
+      kernel_probe($sformatf("ENABLE clear with BYPASS 0x%01h in traffic", patterns[n]), 0);
+      wait_drained("ENABLE clear with BYPASS");
+    end
+
+    // ENABLE set again, and every table is as the cancelled round left it
+    config_write(REG_CTRL, ctrl_word(1, 4'b0000));
+    send_round(1, 4'b0000);
+    wait_drained("ENABLE set again");
+
+    // lines 1 and 3 bypassed with ENABLE set, then ENABLE cleared with the same BYPASS
+    config_write(REG_CTRL, ctrl_word(1, 4'b1010));
+    send_round(1, 4'b1010);
+    wait_drained("lines 1 and 3 bypassed");
+    config_write(REG_CTRL, ctrl_word(0, 4'b1010));
+    send_round(0, 4'b1010);
+    wait_drained("lines 1 and 3 bypassed, ENABLE clear");
+    check_intended("bypass_disabled");
+    check_status("bypass_disabled");
+  endtask
+
+  // Line 0's line-symbol with the given BYPASS and ENABLE set, then ENABLE cleared and a line-symbol
+  // of line 1, whose tin_sos makes the active ENABLE 0. A kernel write while line 0's line-symbol is
+  // still in use is then decided by the enable that its half stored.
+  task stored_enable_case(logic [3:0] bypass, string where);
+    int start;
+    int serial;
+    start = source.taken;
+    config_write(REG_CTRL, ctrl_word(1, bypass));
+    send_symbol(plans[0]);
+    intend(0, !bypass[0]);
+    wait_tones_taken(start + TONES, where);
+    serial = sb.serial - 1;
+    config_write(REG_CTRL, ctrl_word(0, bypass));
+    send_symbol(plans[1]);
+    intend(1, 0);
+    wait_tones_taken(start + TONES + 300, where);
+    if (!in_buffer(serial))
+      sb.error($sformatf("%s: line 0's line-symbol left before the kernel write", where));
+    kernel_probe(where, !bypass[0]);
+    if (!in_buffer(serial))
+      sb.error($sformatf("%s: line 0's line-symbol left during the kernel write", where));
+
+    // once it has left, only line 1's line-symbol, stored with ENABLE clear, is in use
+    while (in_buffer(serial))
+      @(posedge vif.core_clk);
+    core_cycles(20);
+    if (sb.idle())
+      sb.error($sformatf("%s: line 1's line-symbol left before the second kernel write", where));
+    kernel_probe({where, ", after line 0's line-symbol left"}, 0);
+    wait_drained(where);
+  endtask
+
+  task test_bypass_kernel();
+    int start;
+    bit usable;
+
+    bypass_setup("bypass_kernel", usable);
+    if (!usable)
+      return;
+
+    // ENABLE set refuses the write while every line is bypassed, with the stream stopped and in traffic
+    config_write(REG_CTRL, ctrl_word(1, 4'b1111));
+    kernel_probe("ENABLE set, every line bypassed, stream stopped", 1);
+    start = source.taken;
+    send_round(1, 4'b1111);
+    wait_tones_taken(start + TONES + 500, "every line bypassed");
+    kernel_probe("ENABLE set, every line bypassed, in traffic", 1);
+    wait_tones_taken(start + 3 * TONES + 500, "every line bypassed");
+    kernel_probe("ENABLE set, every line bypassed, in traffic", 1);
+    wait_drained("every line bypassed");
+
+    // ENABLE cleared with the stream stopped takes effect at once
+    config_write(REG_CTRL, ctrl_word(0, 4'b1111));
+    kernel_probe("ENABLE clear, every line bypassed, stream stopped", 0);
+
+    // the stored enable of a line-symbol in use: ENABLE AND NOT BYPASS of its line
+    stored_enable_case(4'b1111, "line 0 bypassed in use");
+    stored_enable_case(4'b1110, "line 0 not bypassed in use");
+
+    // the kernel is intact, and every line cancels again
+    config_write(REG_CTRL, ctrl_word(1, 4'b0000));
+    send_round(1, 4'b0000);
+    wait_drained("bypass_kernel end");
+    check_intended("bypass_kernel");
+    check_status("bypass_kernel");
+  endtask
+
+  // One CTRL write carrying BYPASS per iteration, with the reset one core cycle later each time,
+  // from the setup phase to well after the transfer. Every third iteration sends a line-symbol of a
+  // bypassed line and one of a line that is not, under CTRL as it then reads, or after presetn
+  // under the configuration written again.
+  task bypass_transfer_sweep(bit core, string where);
+    config_t cfg;
+    logic [3:0] pattern;
+    real anchor;
+    int bypassed;
+    int kept;
+    program_config(make_config(1, 4, 30'd200000));
+    for (int k = 0; k < 28; k++) begin
+      pattern = 4'((5 * k + 3) % 16);
+      @(posedge vif.pclk);
+      anchor = $realtime;
+      fork
+        apb_write(REG_CTRL, ctrl_word(k % 3 != 0, pattern));
+        reset_pulse_at(core, !core, anchor + 20.37 + k * core_period, RESET_MIN_NS, where);
+      join
+      if (core) begin
+        after_core_reset(where);
+      end else begin
+        offer_hunting_tones();
+        apb_check(REG_CTRL, $sformatf("%s, first access after presetn", where));
+        check_all_registers($sformatf("%s, after presetn", where));
+      end
+      enable_probe(where);
+      if (k % 3 == 2) begin
+        if (!core) begin
+          cfg = make_config(1, 4, 30'd200000);
+          cfg.bypass = pattern;
+          program_config(cfg);
+        end
+        bypassed = 0;
+        while (!pattern[bypassed])
+          bypassed++;
+        kept = 0;
+        while (pattern[kept])
+          kept++;
+        send_symbol(plans[bypassed]);
+        intend(bypassed, 0);
+        send_symbol(plans[kept]);
+        intend(kept, 1);
+        wait_drained(where);
+        enable_probe(where);
+      end
+    end
+  endtask
+
+  task test_bypass_resets();
+    config_t read_back;
+    int start;
+    bit usable;
+
+    bypass_setup("bypass_resets", usable);
+    if (!usable)
+      return;
+    apb_write(REG_IRQ_ENABLE, 32'h7);
+
+    // presetn alone while line 1's line-symbol, bypassed, is on tone-in: it and line 0's keep
+    // their stored enables, the later ones get the reset configuration, and the first access reads
+    // CTRL as 0
+    config_write(REG_CTRL, ctrl_word(1, 4'b1010));
+    start = source.taken;
+    send_symbol(plans[0]);
+    intend(0, 1);
+    send_symbol(plans[1]);
+    intend(1, 0);
+    send_symbol(plans[2]);
+    intend(2, 0);
+    send_symbol(plans[3]);
+    intend(3, 0);
+    wait_tones_taken(start + TONES + 1000, "presetn with BYPASS set");
+    apb_reset_pulse();
+    apb_check(REG_CTRL, "first access after presetn with BYPASS set");
+    wait_drained("presetn with BYPASS set");
+    check_all_registers("after presetn with BYPASS set");
+    read_back_config(read_back);
+    if (read_back !== CONFIG_RESET)
+      sb.error($sformatf("bypass_resets: after presetn CTRL reads 0x%08h and the configuration read back is not the reset one",
+                         ctrl_word(read_back.enable, read_back.bypass)));
+    check_status("presetn with BYPASS set");
+
+    // ENABLE alone written after the reset: no line is bypassed any more
+    program_config(make_config(1, 4, 30'd200000));
+    send_round(1, 4'b0000);
+    wait_drained("ENABLE after presetn");
+
+    // each reset in every core cycle of a transfer that carries BYPASS
+    bypass_transfer_sweep(0, "presetn in a BYPASS transfer");
+    bypass_transfer_sweep(1, "core reset in a BYPASS transfer");
+
+    // A core reset alone in mid-traffic. CTRL keeps BYPASS, and the configuration sent again after
+    // the reset bypasses the same lines. The line-symbols in the macro at the reset are lost.
+    check_intended("bypass_resets before the core reset");
+    config_write(REG_CTRL, ctrl_word(1, 4'b0101));
+    start = source.taken;
+    send_round(1, 4'b0101);
+    wait_tones_taken(start + TONES + 700, "core reset with BYPASS set");
+    core_reset_pulse("core reset with BYPASS set");
+    after_core_reset("core reset with BYPASS set");
+    intend_begin();
+    intend(2, 0);
+    intend(3, 1);
+    send_round(1, 4'b0101);
+    wait_drained("core reset with BYPASS set");
+    check_intended("bypass_resets after the core reset");
+    check_status("bypass_resets");
+  endtask
+
   task run();
     string names[$];
     int first;
@@ -3602,6 +4083,13 @@
         "bist_alias": test_bist_faults(FAULT_ALIAS);
         "bist_mask": test_bist_faults(FAULT_MASK);
         "bist_model_faults": test_bist_model_faults();
+        "bypass_registers": test_bypass_registers();
+        "bypass_lines": test_bypass_lines();
+        "bypass_changes": test_bypass_changes();
+        "bypass_crossing": test_bypass_crossing();
+        "bypass_disabled": test_bypass_disabled();
+        "bypass_kernel": test_bypass_kernel();
+        "bypass_resets": test_bypass_resets();
         default: sb.error($sformatf("unknown test %s", names[n]));
       endcase
     if (sb.pending.size() != 0)
