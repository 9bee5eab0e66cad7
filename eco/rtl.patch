diff -ruN a/rtl/fenite_ric.sv b/rtl/fenite_ric.sv
--- a/rtl/fenite_ric.sv	2026-12-25 14:52:44.564045153 +0000
+++ b/rtl/fenite_ric.sv	2026-12-25 14:54:16.689578314 +0000
@@ -208,10 +208,28 @@
   logic [33:0]  stat_payload;
   logic         stat_ready;
 
+  // memory self-test
+  logic         in_sync;
+  logic         in_taken;
+  logic         in_sos_flag;
+  logic         bist_ready_allow;
+  logic         bist_kernel_allow;
+  logic         bist_kernel_refuse;
+  logic [17:0]  bist_op;
+  logic [5:0]   bist_fail;
+  logic [351:0] bist_bits;
+  logic [LANES-1:0] lane_bist_fail;
+  logic [LANES*32-1:0] lane_bist_bits;
+  logic         kernel_busy;
+  logic [31:0]  bist_rdata;
+  logic         bist_claim;
+  logic         bist_error;
+  logic         bist_irq;
+
   ric_ingress u_ingress (
     .clk          (core_clk),
     .rst_n        (rst_n),
-    .ready_enable (ready_enable),
+    .ready_enable (ready_enable & bist_ready_allow),
     .tin_valid    (tin_valid),
     .tin_ready    (tin_ready),
     .tin_i        (tin_i),
@@ -239,7 +257,10 @@
     .det_line     (det_line),
     .det_first    (det_first),
     .det_last     (det_last),
-    .det_abort    (det_abort)
+    .det_abort    (det_abort),
+    .in_sync      (in_sync),
+    .in_taken     (in_taken),
+    .in_sos_flag  (in_sos_flag)
   );
 
   ric_detector u_detector (
@@ -281,8 +302,11 @@
     .rd_en    (rd_en),
     .rd_half  (rd_half),
     .rd_tone  (rd_tone),
-    .rd_valid (rd_valid),
-    .rd_word  (rd_word)
+    .rd_valid  (rd_valid),
+    .rd_word   (rd_word),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail[3:0]),
+    .bist_bits (bist_bits[255:0])
   );
 
   ric_table u_table (
@@ -312,7 +336,10 @@
     .tbl_peak        (tbl_peak),
     .tbl_offset      (tbl_offset),
     .tbl_amp_i       (tbl_amp_i),
-    .tbl_amp_q       (tbl_amp_q)
+    .tbl_amp_q       (tbl_amp_q),
+    .bist_op         (bist_op),
+    .bist_fail       (bist_fail[4]),
+    .bist_bits       (bist_bits[319:256])
   );
 
   ric_fit #(
@@ -384,7 +411,10 @@
       .acc_c_q    (acc_c_q[n*35 +: 35]),
       .acc_e      (acc_e[n*35 +: 35]),
       .prod_i     (lane_prod_i[n*33 +: 33]),
-      .prod_q     (lane_prod_q[n*33 +: 33])
+      .prod_q     (lane_prod_q[n*33 +: 33]),
+      .bist_op    (bist_op),
+      .bist_fail  (lane_bist_fail[n]),
+      .bist_bits  (lane_bist_bits[n*32 +: 32])
     );
   end
 
@@ -493,7 +523,9 @@
     .kw_data         (kw_data),
     .stat_valid      (stat_valid),
     .stat_payload    (stat_payload),
-    .stat_ready      (stat_ready)
+    .stat_ready      (stat_ready),
+    .bist_kernel_allow  (bist_kernel_allow),
+    .bist_kernel_refuse (bist_kernel_refuse)
   );
 
   ric_apb_regs u_apb_regs (
@@ -517,7 +549,12 @@
     .req_err     (req_err),
     .stat_update (stat_update),
     .stat_data   (stat_data),
-    .core_down   (core_down)
+    .core_down   (core_down),
+    .kernel_busy (kernel_busy),
+    .bist_rdata  (bist_rdata),
+    .bist_claim  (bist_claim),
+    .bist_error  (bist_error),
+    .bist_irq    (bist_irq)
   );
 
   ric_cdc u_cdc (
@@ -547,4 +584,47 @@
     .apb_down     (apb_down)
   );
 
+  // memory self-test, kernel SRAM of lane 0 as the sixth SRAM
+  if (LANES != 1) begin : g_bist_lanes
+    $error("the memory self-test reports six SRAMs, so it is built for LANES = 1");
+  end
+
+  assign bist_fail[5] = lane_bist_fail[0];
+  assign bist_bits[351:320] = lane_bist_bits[31:0];
+
+  ric_bist u_bist (
+    .core_clk      (core_clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .apb_down      (apb_down),
+    .walk_done     (walk_done),
+    .in_sync       (in_sync),
+    .in_valid      (in_taken),
+    .in_sos        (in_sos_flag),
+    .half_free     (half_free),
+    .tout_valid    (tout_valid),
+    .kw_en         (kw_en),
+    .kreq_valid    (kreq_valid),
+    .ready_allow   (bist_ready_allow),
+    .kernel_allow  (bist_kernel_allow),
+    .kernel_refuse (bist_kernel_refuse),
+    .op            (bist_op),
+    .fail          (bist_fail),
+    .bits          (bist_bits),
+    .pclk          (pclk),
+    .prst_n        (prst_n),
+    .core_down     (core_down),
+    .apb_psel      (apb_psel),
+    .apb_penable   (apb_penable),
+    .apb_pwrite    (apb_pwrite),
+    .apb_paddr     (apb_paddr),
+    .apb_pwdata    (apb_pwdata),
+    .apb_pready    (apb_pready),
+    .kernel_active (kernel_busy),
+    .rdata         (bist_rdata),
+    .claim         (bist_claim),
+    .error         (bist_error),
+    .irq           (bist_irq)
+  );
+
 endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-25 14:52:44.564131545 +0000
+++ b/rtl/files.f	2026-12-25 14:54:18.466718019 +0000
@@ -1,6 +1,8 @@
 rtl/ric_sync.sv
 rtl/ric_reset_sync.sv
 rtl/ric_clock_gate.sv
+rtl/ric_latch.sv
+rtl/ric_bist_port.sv
 rtl/ric_sram_512x64.sv
 rtl/ric_sram_64x64.sv
 rtl/ric_sram_512x32.sv
@@ -15,4 +17,6 @@
 rtl/ric_sequencer.sv
 rtl/ric_cdc.sv
 rtl/ric_apb_regs.sv
+rtl/ric_bist_read.sv
+rtl/ric_bist.sv
 rtl/fenite_ric.sv
diff -ruN a/rtl/ric_apb_regs.sv b/rtl/ric_apb_regs.sv
--- a/rtl/ric_apb_regs.sv	2026-12-25 14:52:44.564168233 +0000
+++ b/rtl/ric_apb_regs.sv	2026-12-25 14:52:44.573412617 +0000
@@ -23,7 +23,12 @@
   input  logic         req_err,
   input  logic         stat_update,
   input  logic [33:0]  stat_data,
-  input  logic         core_down
+  input  logic         core_down,
+  output logic         kernel_busy,
+  input  logic [31:0]  bist_rdata,
+  input  logic         bist_claim,
+  input  logic         bist_error,
+  input  logic         bist_irq
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5249_4301;
@@ -169,7 +174,7 @@
     end else begin
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
-      irq <= |(irq_status_next & irq_enable_next);
+      irq <= |(irq_status_next & irq_enable_next) | bist_irq;
     end
   end
 
@@ -320,6 +325,9 @@
     end
   end
 
+  // The self-test block decodes its own words and the interrupt's bit 3, and answers them here.
+  assign kernel_busy = kernel_active;
+
   // APB answer
   // The answer registers have no reset, so that they can take the setup phase sampled at the
   // edge that ends reset. apb_pready is held low while the block is in reset.
@@ -327,8 +335,9 @@
 
   always_ff @(posedge pclk) begin
     answer_ready <= (start & ~(kernel_start & ~core_down)) | kernel_reply | kernel_drop;
-    apb_pslverr <= (start & ~mapped) | kernel_refuse | kernel_drop | (kernel_reply & req_err);
-    apb_prdata <= (start & ~apb_pwrite) ? read_value : 32'd0;
+    apb_pslverr <= (((start & ~mapped) | kernel_refuse | kernel_drop | (kernel_reply & req_err)) & ~bist_claim)
+                 | bist_error;
+    apb_prdata <= ((start & ~apb_pwrite) ? read_value : 32'd0) | bist_rdata;
   end
 
   assign apb_pready = answer_ready & prst_n;
diff -ruN a/rtl/ric_bist.sv b/rtl/ric_bist.sv
--- a/rtl/ric_bist.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ric_bist.sv	2026-12-25 14:54:25.744575031 +0000
@@ -0,0 +1,480 @@
+// Memory self-test controller. The pclk side holds the BIST registers and the interrupt bit and
+// sends a start toggle to the core. The core side starts the test when its own registers show that
+// no line-symbol or kernel write needs the SRAMs, holds tin_ready low, broadcasts one March
+// operation a cycle to the six BIST port units and keeps the first failure. Apart from the start
+// request and the status flags it runs on a gated clock that stops between tests, and the pclk
+// side reads the results only while the synchronized done flag says that they hold still.
+module ric_bist (
+  input  logic         core_clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic         apb_down,
+  input  logic         walk_done,
+  input  logic         in_sync,
+  input  logic         in_valid,
+  input  logic         in_sos,
+  input  logic [1:0]   half_free,
+  input  logic         tout_valid,
+  input  logic         kw_en,
+  input  logic         kreq_valid,
+  output logic         ready_allow,
+  output logic         kernel_allow,
+  output logic         kernel_refuse,
+  output logic [17:0]  op,
+  input  logic [5:0]   fail,
+  input  logic [4*64+64+32-1:0] bits,
+
+  input  logic         pclk,
+  input  logic         prst_n,
+  input  logic         core_down,
+  input  logic         apb_psel,
+  input  logic         apb_penable,
+  input  logic         apb_pwrite,
+  input  logic [11:0]  apb_paddr,
+  input  logic [31:0]  apb_pwdata,
+  input  logic         apb_pready,
+  input  logic         kernel_active,
+  output logic [31:0]  rdata,
+  output logic         claim,
+  output logic         error,
+  output logic         irq
+);
+
+  // ---------------------------------------------------------------- core side
+
+  // start request
+  logic start_toggle;
+  logic start_sync;
+  logic start_seen;
+  logic start_event;
+
+  ric_sync #(
+    .STAGES (3),
+    .WIDTH  (1)
+  ) u_start_sync (
+    .clk   (core_clk),
+    .rst_n (rst_n),
+    .clear (apb_down),
+    .d     (start_toggle),
+    .q     (start_sync)
+  );
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_seen <= 1'b0;
+    end else if (apb_down) begin
+      start_seen <= 1'b0;
+    end else begin
+      start_seen <= start_sync;
+    end
+  end
+
+  assign start_event = (start_sync ^ start_seen) & ~apb_down;
+
+  // clock gate
+  // The rest of the core side runs on the gated clock, but for the pending request and the done
+  // and idle flags, which must see every cycle. The gate closes a cycle after the test, once the
+  // broadcast operation has been loaded with zeros.
+  logic pending;
+  logic active;
+  logic gclk;
+
+  ric_clock_gate u_clock_gate (
+    .clk     (core_clk),
+    .enable  (pending | active | op[17]),
+    .scan_en (scan_en),
+    .gclk    (gclk)
+  );
+
+  // phases
+  typedef enum logic [2:0] {
+    IDLE,
+    LEAD,
+    MARCH,
+    TAIL,
+    FINISH
+  } phase_t;
+
+  phase_t     phase;
+  logic       sram_free;
+  logic       look;
+  logic       begin_test;
+  logic [3:0] count;
+  logic       last_op;
+
+  assign active = (phase != IDLE);
+  assign sram_free = walk_done & ~in_sync & ~(in_valid & in_sos) & (&half_free) & ~tout_valid & ~kw_en;
+
+  // A tone taken in the cycle in which the request finds the SRAMs free shows in the input register
+  // only a cycle later. We drop tin_ready for that look cycle and start if the SRAMs are still free.
+  assign begin_test = look & sram_free;
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      look <= 1'b0;
+    end else begin
+      look <= pending & ~active & sram_free & ~begin_test;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+    end else if (begin_test) begin
+      pending <= 1'b0;
+    end else if (start_event & ~active) begin
+      pending <= 1'b1;
+    end
+  end
+
+  // Done is set ten cycles before busy clears, more than three pclk periods, so the pclk side
+  // never sees both clear between the two.
+  logic done;
+  logic idle;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      done <= 1'b0;
+      idle <= 1'b1;
+    end else begin
+      idle <= ~(pending | active) & ~start_event;
+      if (begin_test) begin
+        done <= 1'b0;
+      end else if ((phase == TAIL) & (count == 4'd0)) begin
+        done <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= IDLE;
+      count <= '0;
+    end else begin
+      case (phase)
+        IDLE: begin
+          if (begin_test) begin
+            phase <= LEAD;
+            count <= 4'd1;
+          end
+        end
+        LEAD: begin
+          if (count == 4'd0) begin
+            phase <= MARCH;
+          end else begin
+            count <= count - 4'd1;
+          end
+        end
+        MARCH: begin
+          if (last_op) begin
+            phase <= TAIL;
+            count <= 4'd5;
+          end
+        end
+        TAIL: begin
+          if (count == 4'd0) begin
+            phase <= FINISH;
+            count <= 4'd9;
+          end else begin
+            count <= count - 4'd1;
+          end
+        end
+        default: begin
+          if (count == 4'd0) begin
+            phase <= IDLE;
+          end else begin
+            count <= count - 4'd1;
+          end
+        end
+      endcase
+    end
+  end
+
+  assign ready_allow = ~((pending & sram_free) | active);
+  assign kernel_allow = ~(pending | active);
+  assign kernel_refuse = kreq_valid & (pending | active);
+
+  // March position: element, address and operation in the element
+  logic [3:0] element;
+  logic [8:0] address;
+  logic [3:0] step;
+  logic [2:0] march;
+  logic       mask_pass;
+  logic       checkerboard;
+  logic       down;
+  logic [3:0] last_step;
+
+  assign mask_pass = (element == 4'd6);
+  assign march = (element < 4'd6) ? element[2:0] : 3'(element - 4'd7);
+  assign checkerboard = (element < 4'd6);
+  assign down = ~mask_pass & ((march == 3'd3) | (march == 3'd4));
+  assign last_step = mask_pass ? 4'd9 : (((march == 3'd0) | (march == 3'd5)) ? 4'd0 : 4'd1);
+  assign last_op = (element == 4'd12) & (address == 9'd511) & (step == last_step);
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      element <= '0;
+      address <= '0;
+      step <= '0;
+    end else if (phase != MARCH) begin
+      element <= '0;
+      address <= '0;
+      step <= '0;
+    end else if (step != last_step) begin
+      step <= step + 4'd1;
+    end else begin
+      step <= '0;
+      if (address == (down ? 9'd0 : 9'd511)) begin
+        element <= element + 4'd1;
+        address <= ((element == 4'd2) | (element == 4'd3) | (element == 4'd9) | (element == 4'd10))
+                 ? 9'd511 : 9'd0;
+      end else begin
+        address <= down ? address - 9'd1 : address + 9'd1;
+      end
+    end
+  end
+
+  // Operation at this position. March operations write every bit. Bit 0 of a data or mask pair
+  // is for the even bits. In a checkerboard the even bits of address a hold a[0] and the odd bits
+  // its inverse.
+  logic       op_write;
+  logic       inverse;
+  logic [1:0] op_data;
+  logic [1:0] op_mask;
+
+  always_comb begin
+    op_write = 1'b1;
+    inverse = 1'b0;
+    op_mask = 2'b11;
+    op_data = 2'b00;
+    if (mask_pass) begin
+      case (step)
+        4'd0: begin op_data = 2'b00; op_mask = 2'b11; end
+        4'd1: begin op_data = 2'b11; op_mask = 2'b01; end
+        4'd2: begin op_write = 1'b0; op_data = 2'b01; end
+        4'd3: begin op_data = 2'b00; op_mask = 2'b10; end
+        4'd4: begin op_write = 1'b0; op_data = 2'b01; end
+        4'd5: begin op_data = 2'b11; op_mask = 2'b10; end
+        4'd6: begin op_data = 2'b00; op_mask = 2'b01; end
+        4'd7: begin op_write = 1'b0; op_data = 2'b10; end
+        4'd8: begin op_data = 2'b11; op_mask = 2'b10; end
+        default: begin op_write = 1'b0; op_data = 2'b10; end
+      endcase
+    end else begin
+      case (march)
+        3'd0: begin inverse = 1'b0; end
+        3'd1, 3'd3: begin op_write = (step == 4'd1); inverse = (step == 4'd1); end
+        3'd2, 3'd4: begin op_write = (step == 4'd1); inverse = (step == 4'd0); end
+        default: begin op_write = 1'b0; inverse = 1'b0; end
+      endcase
+      op_data = {inverse ^ (checkerboard & ~address[0]), inverse ^ (checkerboard & address[0])};
+    end
+  end
+
+  // broadcast register
+  logic on;
+
+  assign on = (phase == LEAD) | (phase == MARCH) | ((phase == TAIL) & (count >= 4'd4));
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      op <= '0;
+    end else begin
+      op[17] <= active | begin_test;
+      op[16] <= begin_test;
+      op[15] <= on;
+      op[14] <= (phase == MARCH);
+      op[13] <= (phase == MARCH) & op_write;
+      op[12:11] <= (phase == MARCH) ? op_mask : 2'b00;
+      op[10:9] <= (phase == MARCH) ? op_data : 2'b00;
+      op[8:0] <= (phase == MARCH) ? address : 9'd0;
+    end
+  end
+
+  // Position of each operation until its compare comes back from the port units: one stage for
+  // the broadcast, one for the pins, two for the read and one for the compare.
+  logic [16:0] position [5];
+
+  always_ff @(posedge gclk) begin
+    position[0] <= {element, step, address};
+    for (int n = 1; n < 5; n++) begin
+      position[n] <= position[n-1];
+    end
+  end
+
+  // results, cleared when a test starts and kept over a core reset
+  logic       any_fail;
+  logic [5:0] failed;
+  logic [2:0] first;
+  logic [3:0] fail_element;
+  logic [3:0] fail_step;
+  logic [8:0] fail_address;
+  logic [2:0] lowest;
+
+  always_comb begin
+    lowest = 3'd0;
+    for (int n = 5; n >= 0; n--) begin
+      if (fail[n]) begin
+        lowest = 3'(n);
+      end
+    end
+  end
+
+  always_ff @(posedge gclk) begin
+    if (begin_test) begin
+      any_fail <= 1'b0;
+      failed <= '0;
+      first <= '0;
+      fail_element <= '0;
+      fail_step <= '0;
+      fail_address <= '0;
+    end else if (active & |fail) begin
+      any_fail <= 1'b1;
+      failed <= failed | fail;
+      if (~any_fail) begin
+        first <= lowest;
+        {fail_element, fail_step, fail_address} <= position[4];
+      end
+    end
+  end
+
+  // failing bits of the first failing SRAM
+  logic [63:0] first_bits;
+
+  always_comb begin
+    case (first)
+      3'd0: first_bits = bits[0 +: 64];
+      3'd1: first_bits = bits[64 +: 64];
+      3'd2: first_bits = bits[128 +: 64];
+      3'd3: first_bits = bits[192 +: 64];
+      3'd4: first_bits = bits[256 +: 64];
+      default: first_bits = {32'd0, bits[320 +: 32]};
+    endcase
+  end
+
+  // ---------------------------------------------------------------- pclk side
+
+  logic idle_p;
+  logic done_p;
+
+  ric_sync #(
+    .STAGES (2),
+    .WIDTH  (2)
+  ) u_status_sync (
+    .clk   (pclk),
+    .rst_n (prst_n),
+    .clear (core_down),
+    .d     ({done, idle}),
+    .q     ({done_p, idle_p})
+  );
+
+  // access decode for claims and writes, as the register block's
+  logic       start;
+  logic       end_write;
+  logic [9:0] word;
+  logic       sel_ctrl;
+  logic       sel_status;
+  logic       sel_fail_addr;
+  logic       sel_fail_bits0;
+  logic       sel_fail_bits1;
+  logic       sel_irq_status;
+  logic       sel_irq_enable;
+
+  assign start = apb_psel & ~kernel_active & ~(apb_penable & apb_pready);
+  assign end_write = apb_psel & apb_penable & apb_pready & apb_pwrite;
+  assign word = apb_paddr[11:2];
+  assign sel_irq_status = (word == 10'h002);
+  assign sel_irq_enable = (word == 10'h003);
+  assign sel_ctrl = (word == 10'h014);
+  assign sel_status = (word == 10'h015);
+  assign sel_fail_addr = (word == 10'h016);
+  assign sel_fail_bits0 = (word == 10'h017);
+  assign sel_fail_bits1 = (word == 10'h018);
+  assign claim = start & (sel_ctrl | sel_status | sel_fail_addr | sel_fail_bits0 | sel_fail_bits1);
+
+  // status as software sees it
+  logic requested;
+  logic busy;
+  logic shown;
+
+  assign busy = requested | ~idle_p | core_down;
+  assign shown = done_p & ~busy;
+
+  // START is judged when the access starts and taken when it ends, as the register block's writes
+  logic start_request;
+  logic start_ok;
+
+  assign start_request = start & apb_pwrite & sel_ctrl & apb_pwdata[0];
+  assign error = start_request & busy;
+
+  always_ff @(posedge pclk) begin
+    start_ok <= start_request & ~busy;
+  end
+
+  // The toggle is cleared while the core is in reset, as the other handshakes are, so the core's
+  // cleared synchronizer matches it when its reset ends.
+  always_ff @(posedge pclk or negedge prst_n) begin
+    if (!prst_n) begin
+      start_toggle <= 1'b0;
+      requested <= 1'b0;
+    end else begin
+      if (core_down) begin
+        start_toggle <= 1'b0;
+      end else if (end_write & sel_ctrl & start_ok) begin
+        start_toggle <= ~start_toggle;
+      end
+      if (core_down | ~idle_p) begin
+        requested <= 1'b0;
+      end else if (end_write & sel_ctrl & start_ok) begin
+        requested <= 1'b1;
+      end
+    end
+  end
+
+  // interrupt bit 3 of IRQ_STATUS and IRQ_ENABLE; a set wins over a clear in the same cycle
+  logic shown_last;
+  logic irq_status;
+  logic irq_enable;
+  logic irq_status_next;
+  logic irq_enable_next;
+
+  assign irq_status_next = (irq_status & ~(end_write & sel_irq_status & apb_pwdata[3])) | (shown & ~shown_last);
+  assign irq_enable_next = (end_write & sel_irq_enable) ? apb_pwdata[3] : irq_enable;
+  assign irq = irq_status_next & irq_enable_next;
+
+  always_ff @(posedge pclk or negedge prst_n) begin
+    if (!prst_n) begin
+      shown_last <= 1'b0;
+      irq_status <= 1'b0;
+      irq_enable <= 1'b0;
+    end else begin
+      shown_last <= shown;
+      irq_status <= irq_status_next;
+      irq_enable <= irq_enable_next;
+    end
+  end
+
+  // read data, held core results qualified by the synchronized done flag
+  logic        read;
+  logic [31:0] status_word;
+  logic [31:0] fail_address_word;
+  logic [63:0] fail_bits;
+
+  assign read = start & ~apb_pwrite;
+  assign status_word = {13'd0, shown ? first : 3'd0, 2'd0, shown ? failed : 6'd0, 5'd0, shown & any_fail,
+                        shown, busy};
+  assign fail_address_word = shown ? {8'd0, fail_step, fail_element, 7'd0, fail_address} : 32'd0;
+  assign fail_bits = shown ? first_bits : 64'd0;
+
+  ric_bist_read u_read (
+    .apb_paddr         (apb_paddr),
+    .read              (read),
+    .status_word       (status_word),
+    .fail_address_word (fail_address_word),
+    .fail_bits         (fail_bits),
+    .irq_status        (irq_status),
+    .irq_enable        (irq_enable),
+    .rdata             (rdata)
+  );
+
+endmodule
diff -ruN a/rtl/ric_bist_port.sv b/rtl/ric_bist_port.sv
--- a/rtl/ric_bist_port.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ric_bist_port.sv	2026-12-25 15:32:54.779655717 +0000
@@ -0,0 +1,159 @@
+// BIST port unit beside one SRAM. It registers the broadcast operation at the SRAM's BIST pins,
+// switches the SRAM to its BIST port through a latch that changes only while the clock is low, and
+// compares the wrapper's read register with the expected word two cycles after each read. Only the
+// mismatch pulse and the failing bits of the SRAM's first mismatch leave the unit, whose registers
+// are clocked only while the controller's clock bit is set or the core is in reset.
+module ric_bist_port #(
+  parameter int WIDTH     = 64,
+  parameter int ADDR_BITS = 9
+) (
+  input  logic                 clk,
+  input  logic                 run,
+  input  logic                 scan_en,
+  input  logic [17:0]          op,
+  output logic                 read,
+  input  logic [WIDTH-1:0]     rdata,
+  output logic                 pin_en,
+  output logic                 pin_men,
+  output logic                 pin_wen,
+  output logic                 pin_ren,
+  output logic [ADDR_BITS-1:0] pin_addr,
+  output logic [WIDTH-1:0]     pin_din,
+  output logic [WIDTH-1:0]     pin_bm,
+  output logic                 fail,
+  output logic [WIDTH-1:0]     bits
+);
+
+  // operation fields
+  logic       op_clock;
+  logic       op_clear;
+  logic       op_on;
+  logic       op_valid;
+  logic       op_write;
+  logic [1:0] op_mask;
+  logic [1:0] op_data;
+  logic [8:0] op_addr;
+  logic       in_range;
+
+  assign op_clock = op[17];
+  assign op_clear = op[16];
+  assign op_on    = op[15];
+  assign op_valid = op[14];
+  assign op_write = op[13];
+  assign op_mask  = op[12:11];
+  assign op_data  = op[10:9];
+  assign op_addr  = op[8:0];
+
+  // a smaller SRAM takes part only at its own addresses
+  if (ADDR_BITS < 9) begin : g_range
+    assign in_range = (op_addr[8:ADDR_BITS] == '0);
+  end else begin : g_full
+    assign in_range = 1'b1;
+  end
+
+  // clock gate
+  // The gate is open during a core reset, so the enables clear on clock edges as the functional
+  // pins' do.
+  logic gclk;
+
+  ric_clock_gate u_clock_gate (
+    .clk     (clk),
+    .enable  (op_clock | ~run),
+    .scan_en (scan_en),
+    .gclk    (gclk)
+  );
+
+  // pin registers
+  logic                 on_q;
+  logic                 men_q;
+  logic                 wen_q;
+  logic                 ren_q;
+  logic [ADDR_BITS-1:0] addr_q;
+  logic [1:0]           data_q;
+  logic [1:0]           mask_q;
+
+  // The enable falls a cycle after the last operation's enables. When a core reset stops the test,
+  // run clears the enables first and the enable follows a cycle later through men_q, so no
+  // operation comes within a cycle of an A_BIST_EN change.
+  always_ff @(posedge gclk) begin
+    men_q <= run & op_valid & in_range;
+    wen_q <= run & op_valid & in_range & op_write;
+    ren_q <= run & op_valid & in_range & ~op_write;
+    on_q  <= (run & op_on) | men_q;
+  end
+
+  always_ff @(posedge gclk) begin
+    addr_q <= op_addr[ADDR_BITS-1:0];
+    data_q <= op_data;
+    mask_q <= op_mask;
+  end
+
+  // enables held off during scan shift
+  assign pin_men = men_q & ~scan_en;
+  assign pin_wen = wen_q & ~scan_en;
+  assign pin_ren = ren_q & ~scan_en;
+  assign pin_addr = addr_q;
+
+  // bit 0 of each pair is an even bit
+  for (genvar i = 0; i < WIDTH; i++) begin : g_pattern
+    assign pin_din[i] = data_q[i % 2];
+    assign pin_bm[i]  = mask_q[i % 2];
+  end
+
+  ric_latch u_latch (
+    .clk (clk),
+    .d   (on_q),
+    .q   (pin_en)
+  );
+
+  // checks
+  assert property (@(posedge clk) disable iff (run !== 1'b1)
+    !(wen_q && ren_q));
+
+  // read strobe for the wrapper's read register, as a functional read's
+  always_ff @(posedge gclk) begin
+    read <= pin_men & pin_ren;
+  end
+
+  // expected word, two cycles behind the pins
+  logic       check_1;
+  logic       check_2;
+  logic       check_3;
+  logic [1:0] expect_1;
+  logic [1:0] expect_2;
+  logic [1:0] expect_3;
+
+  always_ff @(posedge gclk) begin
+    check_1  <= run & op_valid & in_range & ~op_write;
+    check_2  <= check_1 & ~scan_en;
+    check_3  <= check_2;
+    expect_1 <= op_data;
+    expect_2 <= expect_1;
+    expect_3 <= expect_2;
+  end
+
+  // compare
+  logic [WIDTH-1:0] expected;
+  logic [WIDTH-1:0] mismatch;
+  logic             failed;
+
+  for (genvar i = 0; i < WIDTH; i++) begin : g_expected
+    assign expected[i] = expect_3[i % 2];
+  end
+
+  assign mismatch = {WIDTH{check_3}} & (rdata ^ expected);
+
+  // Until the first mismatch every compare loads the bits, which are zero on a match, so their
+  // enable does not wait for the OR over the whole word
+  always_ff @(posedge gclk) begin
+    fail <= |mismatch;
+    if (op_clear) begin
+      failed <= 1'b0;
+      bits <= '0;
+    end else if (~failed) begin
+      failed <= |mismatch;
+      bits <= mismatch;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ric_bist_read.sv b/rtl/ric_bist_read.sv
--- a/rtl/ric_bist_read.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ric_bist_read.sv	2026-12-25 14:53:44.467686241 +0000
@@ -0,0 +1,44 @@
+// Read data of the self-test's registers, an AND-OR of held words under the word decode
+module ric_bist_read (
+  input  logic [11:0] apb_paddr,
+  input  logic        read,
+  input  logic [31:0] status_word,
+  input  logic [31:0] fail_address_word,
+  input  logic [63:0] fail_bits,
+  input  logic        irq_status,
+  input  logic        irq_enable,
+  output logic [31:0] rdata
+);
+
+  // word decode
+  logic [9:0] word;
+  logic       sel_irq_status;
+  logic       sel_irq_enable;
+  logic       sel_status;
+  logic       sel_fail_address;
+  logic       sel_fail_bits0;
+  logic       sel_fail_bits1;
+
+  assign word = apb_paddr[11:2];
+  assign sel_irq_status = (word == 10'h002);
+  assign sel_irq_enable = (word == 10'h003);
+  assign sel_status = (word == 10'h015);
+  assign sel_fail_address = (word == 10'h016);
+  assign sel_fail_bits0 = (word == 10'h017);
+  assign sel_fail_bits1 = (word == 10'h018);
+
+  // selection
+  logic [31:0] irq_word;
+  logic [31:0] selected;
+
+  assign irq_word = {28'd0, (sel_irq_status & irq_status) | (sel_irq_enable & irq_enable), 3'd0};
+
+  assign selected = irq_word
+                  | ({32{sel_status}} & status_word)
+                  | ({32{sel_fail_address}} & fail_address_word)
+                  | ({32{sel_fail_bits0}} & fail_bits[31:0])
+                  | ({32{sel_fail_bits1}} & fail_bits[63:32]);
+
+  assign rdata = {32{read}} & selected;
+
+endmodule
diff -ruN a/rtl/ric_ingress.sv b/rtl/ric_ingress.sv
--- a/rtl/ric_ingress.sv	2026-12-25 14:52:44.564416488 +0000
+++ b/rtl/ric_ingress.sv	2026-12-25 14:52:44.574293906 +0000
@@ -33,7 +33,10 @@
   output logic [1:0]  det_line,
   output logic        det_first,
   output logic        det_last,
-  output logic        det_abort
+  output logic        det_abort,
+  output logic        in_sync,
+  output logic        in_taken,
+  output logic        in_sos_flag
 );
 
   logic        in_valid;
@@ -139,6 +142,11 @@
     end
   end
 
+  // seen by the self-test
+  assign in_sync     = synchronized;
+  assign in_taken    = in_valid;
+  assign in_sos_flag = in_sos;
+
   // sequencer events
   assign fill_start = take_sos;
   assign fill_half  = current_half;
diff -ruN a/rtl/ric_lane.sv b/rtl/ric_lane.sv
--- a/rtl/ric_lane.sv	2026-12-25 14:52:44.564455210 +0000
+++ b/rtl/ric_lane.sv	2026-12-25 14:54:16.529315686 +0000
@@ -25,7 +25,10 @@
   output logic [34:0] acc_c_q,
   output logic [34:0] acc_e,
   output logic [32:0] prod_i,
-  output logic [32:0] prod_q
+  output logic [32:0] prod_q,
+  input  logic [17:0] bist_op,
+  output logic        bist_fail,
+  output logic [31:0] bist_bits
 );
 
   // kernel copy
@@ -44,7 +47,10 @@
     .we      (kw_en),
     .addr    (kernel_addr),
     .wdata   (kw_data),
-    .rdata   (kernel_word)
+    .rdata     (kernel_word),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail),
+    .bist_bits (bist_bits)
   );
 
   // request flags, named by the cycle after the request in which they are valid
diff -ruN a/rtl/ric_latch.sv b/rtl/ric_latch.sv
--- a/rtl/ric_latch.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ric_latch.sv	2026-12-25 14:52:44.574781449 +0000
@@ -0,0 +1,15 @@
+// Latch, open while the clock is low
+module ric_latch (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  sg13g2_dllrq_1 u_cell (
+    .D       (d),
+    .GATE_N  (clk),
+    .RESET_B (1'b1),
+    .Q       (q)
+  );
+
+endmodule
diff -ruN a/rtl/ric_sequencer.sv b/rtl/ric_sequencer.sv
--- a/rtl/ric_sequencer.sv	2026-12-25 14:52:44.564554056 +0000
+++ b/rtl/ric_sequencer.sv	2026-12-25 14:52:44.574962628 +0000
@@ -60,7 +60,9 @@
 
   output logic           stat_valid,
   output logic [33:0]    stat_payload,
-  input  logic           stat_ready
+  input  logic           stat_ready,
+  input  logic           bist_kernel_allow,
+  input  logic           bist_kernel_refuse
 );
 
   typedef enum logic [1:0] {
@@ -363,9 +365,9 @@
       kack_q <= 1'b0;
       kack_err_q <= 1'b0;
     end else begin
-      kw_en_q <= kreq_valid && !kernel_busy;
+      kw_en_q <= kreq_valid && !kernel_busy && bist_kernel_allow;
       kack_q <= kreq_valid;
-      kack_err_q <= kreq_valid && kernel_busy;
+      kack_err_q <= (kreq_valid && kernel_busy) || bist_kernel_refuse;
     end
   end
 
diff -ruN a/rtl/ric_sram_512x32.sv b/rtl/ric_sram_512x32.sv
--- a/rtl/ric_sram_512x32.sv	2026-12-25 14:52:44.564614909 +0000
+++ b/rtl/ric_sram_512x32.sv	2026-12-25 14:54:16.530317812 +0000
@@ -7,7 +7,10 @@
   input  logic        we,
   input  logic [8:0]  addr,
   input  logic [31:0] wdata,
-  output logic [31:0] rdata
+  output logic [31:0] rdata,
+  input  logic [17:0] bist_op,
+  output logic        bist_fail,
+  output logic [31:0] bist_bits
 );
 
   logic        men_q;
@@ -20,6 +23,14 @@
   logic        pin_ren;
   logic        read_q;
   logic [31:0] dout;
+  logic        bist_en;
+  logic        bist_men;
+  logic        bist_wen;
+  logic        bist_ren;
+  logic [8:0]  bist_addr;
+  logic [31:0] bist_din;
+  logic [31:0] bist_bm;
+  logic        bist_read;
 
   // pin registers
   always_ff @(posedge clk) begin
@@ -50,23 +61,45 @@
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  (bist_din),
+    .A_BIST_BM   (bist_bm)
   );
 
-  // read capture
+  // self-test port, beside the SRAM
+  ric_bist_port #(
+    .WIDTH     (32),
+    .ADDR_BITS (9)
+  ) u_bist (
+    .clk      (clk),
+    .run      (run),
+    .scan_en  (scan_en),
+    .op       (bist_op),
+    .read     (bist_read),
+    .rdata    (rdata),
+    .pin_en   (bist_en),
+    .pin_men  (bist_men),
+    .pin_wen  (bist_wen),
+    .pin_ren  (bist_ren),
+    .pin_addr (bist_addr),
+    .pin_din  (bist_din),
+    .pin_bm   (bist_bm),
+    .fail     (bist_fail),
+    .bits     (bist_bits)
+  );
+
+  // read capture, for functional and self-test reads
   always_ff @(posedge clk) begin
     read_q <= pin_men & pin_ren;
   end
 
   always_ff @(posedge clk) begin
-    if (read_q) begin
+    if (read_q | bist_read) begin
       rdata <= dout;
     end
   end
diff -ruN a/rtl/ric_sram_512x64.sv b/rtl/ric_sram_512x64.sv
--- a/rtl/ric_sram_512x64.sv	2026-12-25 14:52:44.564649334 +0000
+++ b/rtl/ric_sram_512x64.sv	2026-12-25 14:54:16.530844969 +0000
@@ -7,7 +7,10 @@
   input  logic        we,
   input  logic [8:0]  addr,
   input  logic [63:0] wdata,
-  output logic [63:0] rdata
+  output logic [63:0] rdata,
+  input  logic [17:0] bist_op,
+  output logic        bist_fail,
+  output logic [63:0] bist_bits
 );
 
   logic        men_q;
@@ -20,6 +23,14 @@
   logic        pin_ren;
   logic        read_q;
   logic [63:0] dout;
+  logic        bist_en;
+  logic        bist_men;
+  logic        bist_wen;
+  logic        bist_ren;
+  logic [8:0]  bist_addr;
+  logic [63:0] bist_din;
+  logic [63:0] bist_bm;
+  logic        bist_read;
 
   // pin registers
   always_ff @(posedge clk) begin
@@ -50,23 +61,45 @@
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  (bist_din),
+    .A_BIST_BM   (bist_bm)
   );
 
-  // read capture
+  // self-test port, beside the SRAM
+  ric_bist_port #(
+    .WIDTH     (64),
+    .ADDR_BITS (9)
+  ) u_bist (
+    .clk      (clk),
+    .run      (run),
+    .scan_en  (scan_en),
+    .op       (bist_op),
+    .read     (bist_read),
+    .rdata    (rdata),
+    .pin_en   (bist_en),
+    .pin_men  (bist_men),
+    .pin_wen  (bist_wen),
+    .pin_ren  (bist_ren),
+    .pin_addr (bist_addr),
+    .pin_din  (bist_din),
+    .pin_bm   (bist_bm),
+    .fail     (bist_fail),
+    .bits     (bist_bits)
+  );
+
+  // read capture, for functional and self-test reads
   always_ff @(posedge clk) begin
     read_q <= pin_men & pin_ren;
   end
 
   always_ff @(posedge clk) begin
-    if (read_q) begin
+    if (read_q | bist_read) begin
       rdata <= dout;
     end
   end
diff -ruN a/rtl/ric_sram_64x64.sv b/rtl/ric_sram_64x64.sv
--- a/rtl/ric_sram_64x64.sv	2026-12-25 14:52:44.564685862 +0000
+++ b/rtl/ric_sram_64x64.sv	2026-12-25 14:54:16.531310691 +0000
@@ -7,7 +7,10 @@
   input  logic        we,
   input  logic [5:0]  addr,
   input  logic [63:0] wdata,
-  output logic [63:0] rdata
+  output logic [63:0] rdata,
+  input  logic [17:0] bist_op,
+  output logic        bist_fail,
+  output logic [63:0] bist_bits
 );
 
   logic        men_q;
@@ -20,6 +23,14 @@
   logic        pin_ren;
   logic        read_q;
   logic [63:0] dout;
+  logic        bist_en;
+  logic        bist_men;
+  logic        bist_wen;
+  logic        bist_ren;
+  logic [5:0]  bist_addr;
+  logic [63:0] bist_din;
+  logic [63:0] bist_bm;
+  logic        bist_read;
 
   // pin registers
   always_ff @(posedge clk) begin
@@ -50,23 +61,45 @@
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (6'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  (bist_din),
+    .A_BIST_BM   (bist_bm)
   );
 
-  // read capture
+  // self-test port, beside the SRAM
+  ric_bist_port #(
+    .WIDTH     (64),
+    .ADDR_BITS (6)
+  ) u_bist (
+    .clk      (clk),
+    .run      (run),
+    .scan_en  (scan_en),
+    .op       (bist_op),
+    .read     (bist_read),
+    .rdata    (rdata),
+    .pin_en   (bist_en),
+    .pin_men  (bist_men),
+    .pin_wen  (bist_wen),
+    .pin_ren  (bist_ren),
+    .pin_addr (bist_addr),
+    .pin_din  (bist_din),
+    .pin_bm   (bist_bm),
+    .fail     (bist_fail),
+    .bits     (bist_bits)
+  );
+
+  // read capture, for functional and self-test reads
   always_ff @(posedge clk) begin
     read_q <= pin_men & pin_ren;
   end
 
   always_ff @(posedge clk) begin
-    if (read_q) begin
+    if (read_q | bist_read) begin
       rdata <= dout;
     end
   end
diff -ruN a/rtl/ric_table.sv b/rtl/ric_table.sv
--- a/rtl/ric_table.sv	2026-12-25 14:52:44.564795588 +0000
+++ b/rtl/ric_table.sv	2026-12-25 14:54:16.535017329 +0000
@@ -37,7 +37,10 @@
   output logic [16*11-1:0] tbl_peak,
   output logic [16*4-1:0]  tbl_offset,
   output logic [16*16-1:0] tbl_amp_i,
-  output logic [16*16-1:0] tbl_amp_q
+  output logic [16*16-1:0] tbl_amp_q,
+  input  logic [17:0]      bist_op,
+  output logic             bist_fail,
+  output logic [63:0]      bist_bits
 );
 
   typedef enum logic [2:0] {
@@ -264,7 +267,10 @@
     .we      (sram_we),
     .addr    (sram_addr),
     .wdata   (sram_wdata),
-    .rdata   (sram_rdata)
+    .rdata     (sram_rdata),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail),
+    .bist_bits (bist_bits)
   );
 
   // candidate unpack
diff -ruN a/rtl/ric_tone_buffer.sv b/rtl/ric_tone_buffer.sv
--- a/rtl/ric_tone_buffer.sv	2026-12-25 14:52:44.564849779 +0000
+++ b/rtl/ric_tone_buffer.sv	2026-12-25 14:54:16.538143290 +0000
@@ -11,7 +11,10 @@
   input  logic        rd_half,
   input  logic [10:0] rd_tone,
   output logic        rd_valid,
-  output logic [31:0] rd_word
+  output logic [31:0] rd_word,
+  input  logic [17:0]  bist_op,
+  output logic [3:0]   bist_fail,
+  output logic [255:0] bist_bits
 );
 
   logic [3:0]  write_select;
@@ -42,7 +45,10 @@
     .we      (write_select[0]),
     .addr    (addr[0]),
     .wdata   (wr_data),
-    .rdata   (rdata[0])
+    .rdata     (rdata[0]),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail[0]),
+    .bist_bits (bist_bits[0*64 +: 64])
   );
 
   ric_sram_512x64 u_tb1 (
@@ -53,7 +59,10 @@
     .we      (write_select[1]),
     .addr    (addr[1]),
     .wdata   (wr_data),
-    .rdata   (rdata[1])
+    .rdata     (rdata[1]),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail[1]),
+    .bist_bits (bist_bits[1*64 +: 64])
   );
 
   ric_sram_512x64 u_tb2 (
@@ -64,7 +73,10 @@
     .we      (write_select[2]),
     .addr    (addr[2]),
     .wdata   (wr_data),
-    .rdata   (rdata[2])
+    .rdata     (rdata[2]),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail[2]),
+    .bist_bits (bist_bits[2*64 +: 64])
   );
 
   ric_sram_512x64 u_tb3 (
@@ -75,7 +87,10 @@
     .we      (write_select[3]),
     .addr    (addr[3]),
     .wdata   (wr_data),
-    .rdata   (rdata[3])
+    .rdata     (rdata[3]),
+    .bist_op   (bist_op),
+    .bist_fail (bist_fail[3]),
+    .bist_bits (bist_bits[3*64 +: 64])
   );
 
   // read select follows the SRAM latency
