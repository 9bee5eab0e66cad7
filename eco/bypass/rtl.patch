diff -ruN a/dual_lane/rtl/ric_apb_regs.sv b/dual_lane/rtl/ric_apb_regs.sv
--- a/dual_lane/rtl/ric_apb_regs.sv	2026-12-26 14:03:06.093332436 +0000
+++ b/dual_lane/rtl/ric_apb_regs.sv	2026-12-26 14:04:07.342591517 +0000
@@ -8,6 +8,7 @@
   input  logic         pclk,
   input  logic         prst_n,
   input  logic         scan_en,
+  input  logic         test_mode,
   input  logic         apb_psel,
   input  logic         apb_penable,
   input  logic         apb_pwrite,
@@ -20,6 +21,7 @@
   output logic         req_send,
   output logic         req_kernel,
   output logic [128:0] req_payload,
+  output logic [3:0]   req_bypass,
   input  logic         req_busy,
   input  logic         req_done,
   input  logic         req_err,
@@ -34,7 +36,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5249_4302;
-  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(5 + LANES), 4'd0, 4'(LANES)};
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] CONFIG_VALUE = {16'd0, REVISION, 4'(5 + LANES), 4'd0, 4'(LANES)};
 
   // access start and end
   // An access is answered when it starts and written when it ends. A setup phase in the last
@@ -157,6 +160,31 @@
 
   assign config_word = {ctrl_enable, age_limit, thresh[3], thresh[2], thresh[1], thresh[0]};
 
+  // per-line bypass
+  // Its gates open in test mode as well as in shift, as the gates added for power do.
+  logic       gate_open;
+  logic [3:0] ctrl_bypass;
+  logic       ctrl_bypass_load;
+  logic       ctrl_bypass_clk;
+
+  assign gate_open = scan_en | test_mode;
+  assign ctrl_bypass_load = wr_ctrl | in_reset;
+
+  ric_clock_gate u_bypass_gate (
+    .clk     (pclk),
+    .enable  (ctrl_bypass_load),
+    .scan_en (gate_open),
+    .gclk    (ctrl_bypass_clk)
+  );
+
+  always_ff @(posedge ctrl_bypass_clk or negedge prst_n) begin
+    if (!prst_n) begin
+      ctrl_bypass <= 4'd0;
+    end else begin
+      ctrl_bypass <= apb_pwdata[7:4];
+    end
+  end
+
   // interrupt
   logic [2:0] irq_status;
   logic [2:0] irq_enable;
@@ -296,6 +324,23 @@
     req_payload[40:0] <= send_kernel ? {kernel_addr, apb_pwdata} : config_word[40:0];
   end
 
+  // The bypass bits load with the payload and are held by the same rule.
+  logic bypass_payload_load;
+  logic bypass_payload_clk;
+
+  assign bypass_payload_load = send_config | send_kernel;
+
+  ric_clock_gate u_bypass_payload_gate (
+    .clk     (pclk),
+    .enable  (bypass_payload_load),
+    .scan_en (gate_open),
+    .gclk    (bypass_payload_clk)
+  );
+
+  always_ff @(posedge bypass_payload_clk) begin
+    req_bypass <= ctrl_bypass;
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -303,6 +348,7 @@
     read_value = 32'd0;
     if (sel_ctrl) begin
       read_value[0] = ctrl_enable;
+      read_value[7:4] = ctrl_bypass;
     end
     if (sel_age_limit) begin
       read_value[7:0] = age_limit;
@@ -354,4 +400,17 @@
   assert property (@(posedge pclk) disable iff (prst_n !== 1'b1)
                    kernel_active |-> (apb_psel & apb_penable & apb_pwrite));
 
+  // bypass groups hold while their gates are closed
+  logic [3:0] ctrl_bypass_next;
+  logic [3:0] req_bypass_next;
+
+  assign ctrl_bypass_next = wr_ctrl ? apb_pwdata[7:4] : ctrl_bypass;
+  assign req_bypass_next = (send_config | send_kernel) ? ctrl_bypass : req_bypass;
+
+  bypass_held : assert property (@(posedge pclk) disable iff (prst_n !== 1'b1)
+    !ctrl_bypass_load && !gate_open |-> ctrl_bypass_next === ctrl_bypass);
+
+  bypass_payload_held : assert property (@(posedge pclk) disable iff (prst_n !== 1'b1)
+    !bypass_payload_load && !gate_open |-> req_bypass_next === req_bypass);
+
 endmodule
diff -ruN a/low_power/rtl/fenite_ric_dual_lane.sv b/low_power/rtl/fenite_ric_dual_lane.sv
--- a/low_power/rtl/fenite_ric_dual_lane.sv	2026-12-26 14:03:06.097043212 +0000
+++ b/low_power/rtl/fenite_ric_dual_lane.sv	2026-12-26 14:04:26.184827743 +0000
@@ -190,6 +190,9 @@
   logic         req_send;
   logic         req_kernel;
   logic [128:0] req_payload;
+  // BYPASS passes beside the crossing unit, which only wires the payload through, so that the unit
+  // stays as it is. The sequencer takes it on cfg_valid, as it takes cfg_payload.
+  logic [3:0]   req_bypass;
   logic         req_busy;
   logic         req_done;
   logic         req_err;
@@ -521,6 +524,7 @@
     .phase_subtract     (phase_subtract),
     .cfg_valid          (cfg_valid),
     .cfg_payload        (cfg_payload),
+    .cfg_bypass         (req_bypass),
     .thresh             (thresh),
     .kreq_valid         (kreq_valid),
     .kreq_addr          (kreq_addr),
@@ -544,6 +548,7 @@
     .pclk        (pclk),
     .prst_n      (prst_n),
     .scan_en     (scan_en),
+    .test_mode   (test_mode),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
@@ -556,6 +561,7 @@
     .req_send    (req_send),
     .req_kernel  (req_kernel),
     .req_payload (req_payload),
+    .req_bypass  (req_bypass),
     .req_busy    (req_busy),
     .req_done    (req_done),
     .req_err     (req_err),
diff -ruN a/low_power/rtl/ric_sequencer.sv b/low_power/rtl/ric_sequencer.sv
--- a/low_power/rtl/ric_sequencer.sv	2026-12-26 14:03:06.097402364 +0000
+++ b/low_power/rtl/ric_sequencer.sv	2026-12-26 14:04:20.736353775 +0000
@@ -47,6 +47,7 @@
 
   input  logic           cfg_valid,
   input  logic [128:0]   cfg_payload,
+  input  logic [3:0]     cfg_bypass,
   output logic [4*30-1:0] thresh,
 
   input  logic           kreq_valid,
@@ -124,6 +125,13 @@
   logic          apply;
   logic          start_enable;
   logic [7:0]    start_age;
+  logic [3:0]    shadow_bypass;
+  logic [3:0]    active_bypass;
+  logic [3:0]    start_bypass;
+  logic          bypass_shadow_load;
+  logic          bypass_active_load;
+  logic          bypass_shadow_clk;
+  logic          bypass_active_clk;
   logic          cfg_applied;
   logic          ready_enable_q;
 
@@ -202,7 +210,7 @@
       half_line_next[h] = half_line[h];
       half_age_next[h] = half_age[h];
       if (fill_start && fill_half == 1'(h)) begin
-        half_enable_next[h] = start_enable;
+        half_enable_next[h] = start_enable & ~start_bypass[fill_line];
         half_line_next[h] = fill_line;
         half_age_next[h] = start_age;
       end
@@ -381,6 +389,35 @@
     active_thresh <= shadow[119:0];
   end
 
+  // per-line bypass, shadow and active beside the configuration's
+  // The active bits have no reset, like the active age: the first apply after a core reset loads
+  // them before tin_ready rises.
+  assign start_bypass = shadow_pending ? shadow_bypass : active_bypass;
+  assign bypass_shadow_load = cfg_valid;
+  assign bypass_active_load = apply;
+
+  ric_clock_gate u_bypass_shadow_gate (
+    .clk     (clk),
+    .enable  (bypass_shadow_load),
+    .scan_en (scan_or_test),
+    .gclk    (bypass_shadow_clk)
+  );
+
+  ric_clock_gate u_bypass_active_gate (
+    .clk     (clk),
+    .enable  (bypass_active_load),
+    .scan_en (scan_or_test),
+    .gclk    (bypass_active_clk)
+  );
+
+  always_ff @(posedge bypass_shadow_clk) begin
+    shadow_bypass <= cfg_bypass;
+  end
+
+  always_ff @(posedge bypass_active_clk) begin
+    active_bypass <= shadow_bypass;
+  end
+
   // The detector takes its line's threshold a few cycles after det_first, when an apply at that
   // sos has landed, and the active registers then hold still until the next sos.
   assign thresh = active_thresh;
@@ -564,6 +601,12 @@
   end
 
   // a closed gate holds exactly what the free-running registers would have loaded
+  logic [3:0] shadow_bypass_next;
+  logic [3:0] active_bypass_next;
+
+  assign shadow_bypass_next = cfg_valid ? cfg_bypass : shadow_bypass;
+  assign active_bypass_next = apply ? shadow_bypass : active_bypass;
+
   always @(posedge clk) begin
     if (rst_n === 1'b1 && !scan_or_test) begin
       if (!half_load) begin
@@ -586,6 +629,12 @@
         end
         payload_held: assert (stat_payload_next === stat_payload_q);
       end
+      if (!bypass_shadow_load) begin
+        bypass_shadow_held: assert (shadow_bypass_next === shadow_bypass);
+      end
+      if (!bypass_active_load) begin
+        bypass_active_held: assert (active_bypass_next === active_bypass);
+      end
     end
   end
 
