// Memory self-test controller. The pclk side holds the BIST registers and the interrupt bit and
// sends a start toggle to the core. The core side starts the test when its own registers show that
// no line-symbol or kernel write needs the SRAMs, holds tin_ready low, broadcasts one March
// operation a cycle to the six BIST port units and keeps the first failure. Apart from the start
// request and the status flags it runs on a gated clock that stops between tests, and the pclk
// side reads the results only while the synchronized done flag says that they hold still.
module ric_bist (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apb_down,
  input  logic         walk_done,
  input  logic         in_sync,
  input  logic         in_valid,
  input  logic         in_sos,
  input  logic [1:0]   half_free,
  input  logic         tout_valid,
  input  logic         kw_en,
  input  logic         kreq_valid,
  output logic         ready_allow,
  output logic         kernel_allow,
  output logic         kernel_refuse,
  output logic [17:0]  op,
  input  logic [5:0]   fail,
  input  logic [4*64+64+32-1:0] bits,

  input  logic         pclk,
  input  logic         prst_n,
  input  logic         core_down,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         apb_pready,
  input  logic         kernel_active,
  output logic [31:0]  rdata,
  output logic         claim,
  output logic         error,
  output logic         irq
);

  // ---------------------------------------------------------------- core side

  // start request
  logic start_toggle;
  logic start_sync;
  logic start_seen;
  logic start_event;

  ric_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_start_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .clear (apb_down),
    .d     (start_toggle),
    .q     (start_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else if (apb_down) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start_event = (start_sync ^ start_seen) & ~apb_down;

  // clock gate
  // The rest of the core side runs on the gated clock, but for the pending request and the done
  // and idle flags, which must see every cycle. The gate closes a cycle after the test, once the
  // broadcast operation has been loaded with zeros.
  logic pending;
  logic active;
  logic gclk;

  ric_clock_gate u_clock_gate (
    .clk     (core_clk),
    .enable  (pending | active | op[17]),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // phases
  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL,
    FINISH
  } phase_t;

  phase_t     phase;
  logic       sram_free;
  logic       look;
  logic       begin_test;
  logic [3:0] count;
  logic       last_op;

  assign active = (phase != IDLE);
  assign sram_free = walk_done & ~in_sync & ~(in_valid & in_sos) & (&half_free) & ~tout_valid & ~kw_en;

  // A tone taken in the cycle in which the request finds the SRAMs free shows in the input register
  // only a cycle later. We drop tin_ready for that look cycle and start if the SRAMs are still free.
  assign begin_test = look & sram_free;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      look <= 1'b0;
    end else begin
      look <= pending & ~active & sram_free & ~begin_test;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (begin_test) begin
      pending <= 1'b0;
    end else if (start_event & ~active) begin
      pending <= 1'b1;
    end
  end

  // Done is set ten cycles before busy clears, more than three pclk periods, so the pclk side
  // never sees both clear between the two.
  logic done;
  logic idle;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      idle <= 1'b1;
    end else begin
      idle <= ~(pending | active) & ~start_event;
      if (begin_test) begin
        done <= 1'b0;
      end else if ((phase == TAIL) & (count == 4'd0)) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (begin_test) begin
            phase <= LEAD;
            count <= 4'd1;
          end
        end
        LEAD: begin
          if (count == 4'd0) begin
            phase <= MARCH;
          end else begin
            count <= count - 4'd1;
          end
        end
        MARCH: begin
          if (last_op) begin
            phase <= TAIL;
            count <= 4'd5;
          end
        end
        TAIL: begin
          if (count == 4'd0) begin
            phase <= FINISH;
            count <= 4'd9;
          end else begin
            count <= count - 4'd1;
          end
        end
        default: begin
          if (count == 4'd0) begin
            phase <= IDLE;
          end else begin
            count <= count - 4'd1;
          end
        end
      endcase
    end
  end

  assign ready_allow = ~((pending & sram_free) | active);
  assign kernel_allow = ~(pending | active);
  assign kernel_refuse = kreq_valid & (pending | active);

  // March position: element, address and operation in the element
  logic [3:0] element;
  logic [8:0] address;
  logic [3:0] step;
  logic [2:0] march;
  logic       mask_pass;
  logic       checkerboard;
  logic       down;
  logic [3:0] last_step;

  assign mask_pass = (element == 4'd6);
  assign march = (element < 4'd6) ? element[2:0] : 3'(element - 4'd7);
  assign checkerboard = (element < 4'd6);
  assign down = ~mask_pass & ((march == 3'd3) | (march == 3'd4));
  assign last_step = mask_pass ? 4'd9 : (((march == 3'd0) | (march == 3'd5)) ? 4'd0 : 4'd1);
  assign last_op = (element == 4'd12) & (address == 9'd511) & (step == last_step);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      step <= '0;
    end else if (phase != MARCH) begin
      element <= '0;
      address <= '0;
      step <= '0;
    end else if (step != last_step) begin
      step <= step + 4'd1;
    end else begin
      step <= '0;
      if (address == (down ? 9'd0 : 9'd511)) begin
        element <= element + 4'd1;
        address <= ((element == 4'd2) | (element == 4'd3) | (element == 4'd9) | (element == 4'd10))
                 ? 9'd511 : 9'd0;
      end else begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // Operation at this position. March operations write every bit. Bit 0 of a data or mask pair
  // is for the even bits. In a checkerboard the even bits of address a hold a[0] and the odd bits
  // its inverse.
  logic       op_write;
  logic       inverse;
  logic [1:0] op_data;
  logic [1:0] op_mask;

  always_comb begin
    op_write = 1'b1;
    inverse = 1'b0;
    op_mask = 2'b11;
    op_data = 2'b00;
    if (mask_pass) begin
      case (step)
        4'd0: begin op_data = 2'b00; op_mask = 2'b11; end
        4'd1: begin op_data = 2'b11; op_mask = 2'b01; end
        4'd2: begin op_write = 1'b0; op_data = 2'b01; end
        4'd3: begin op_data = 2'b00; op_mask = 2'b10; end
        4'd4: begin op_write = 1'b0; op_data = 2'b01; end
        4'd5: begin op_data = 2'b11; op_mask = 2'b10; end
        4'd6: begin op_data = 2'b00; op_mask = 2'b01; end
        4'd7: begin op_write = 1'b0; op_data = 2'b10; end
        4'd8: begin op_data = 2'b11; op_mask = 2'b10; end
        default: begin op_write = 1'b0; op_data = 2'b10; end
      endcase
    end else begin
      case (march)
        3'd0: begin inverse = 1'b0; end
        3'd1, 3'd3: begin op_write = (step == 4'd1); inverse = (step == 4'd1); end
        3'd2, 3'd4: begin op_write = (step == 4'd1); inverse = (step == 4'd0); end
        default: begin op_write = 1'b0; inverse = 1'b0; end
      endcase
      op_data = {inverse ^ (checkerboard & ~address[0]), inverse ^ (checkerboard & address[0])};
    end
  end

  // broadcast register
  logic on;

  assign on = (phase == LEAD) | (phase == MARCH) | ((phase == TAIL) & (count >= 4'd4));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
    end else begin
      op[17] <= active | begin_test;
      op[16] <= begin_test;
      op[15] <= on;
      op[14] <= (phase == MARCH);
      op[13] <= (phase == MARCH) & op_write;
      op[12:11] <= (phase == MARCH) ? op_mask : 2'b00;
      op[10:9] <= (phase == MARCH) ? op_data : 2'b00;
      op[8:0] <= (phase == MARCH) ? address : 9'd0;
    end
  end

  // Position of each operation until its compare comes back from the port units: one stage for
  // the broadcast, one for the pins, two for the read and one for the compare.
  logic [16:0] position [5];

  always_ff @(posedge gclk) begin
    position[0] <= {element, step, address};
    for (int n = 1; n < 5; n++) begin
      position[n] <= position[n-1];
    end
  end

  // results, cleared when a test starts and kept over a core reset
  logic       any_fail;
  logic [5:0] failed;
  logic [2:0] first;
  logic [3:0] fail_element;
  logic [3:0] fail_step;
  logic [8:0] fail_address;
  logic [2:0] lowest;

  always_comb begin
    lowest = 3'd0;
    for (int n = 5; n >= 0; n--) begin
      if (fail[n]) begin
        lowest = 3'(n);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (begin_test) begin
      any_fail <= 1'b0;
      failed <= '0;
      first <= '0;
      fail_element <= '0;
      fail_step <= '0;
      fail_address <= '0;
    end else if (active & |fail) begin
      any_fail <= 1'b1;
      failed <= failed | fail;
      if (~any_fail) begin
        first <= lowest;
        {fail_element, fail_step, fail_address} <= position[4];
      end
    end
  end

  // failing bits of the first failing SRAM
  logic [63:0] first_bits;

  always_comb begin
    case (first)
      3'd0: first_bits = bits[0 +: 64];
      3'd1: first_bits = bits[64 +: 64];
      3'd2: first_bits = bits[128 +: 64];
      3'd3: first_bits = bits[192 +: 64];
      3'd4: first_bits = bits[256 +: 64];
      default: first_bits = {32'd0, bits[320 +: 32]};
    endcase
  end

  // ---------------------------------------------------------------- pclk side

  logic idle_p;
  logic done_p;

  ric_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .clear (core_down),
    .d     ({done, idle}),
    .q     ({done_p, idle_p})
  );

  // access decode for claims and writes, as the register block's
  logic       start;
  logic       end_write;
  logic [9:0] word;
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_fail_addr;
  logic       sel_fail_bits0;
  logic       sel_fail_bits1;
  logic       sel_irq_status;
  logic       sel_irq_enable;

  assign start = apb_psel & ~kernel_active & ~(apb_penable & apb_pready);
  assign end_write = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign word = apb_paddr[11:2];
  assign sel_irq_status = (word == 10'h002);
  assign sel_irq_enable = (word == 10'h003);
  assign sel_ctrl = (word == 10'h014);
  assign sel_status = (word == 10'h015);
  assign sel_fail_addr = (word == 10'h016);
  assign sel_fail_bits0 = (word == 10'h017);
  assign sel_fail_bits1 = (word == 10'h018);
  assign claim = start & (sel_ctrl | sel_status | sel_fail_addr | sel_fail_bits0 | sel_fail_bits1);

  // status as software sees it
  logic requested;
  logic busy;
  logic shown;

  assign busy = requested | ~idle_p | core_down;
  assign shown = done_p & ~busy;

  // START is judged when the access starts and taken when it ends, as the register block's writes
  logic start_request;
  logic start_ok;

  assign start_request = start & apb_pwrite & sel_ctrl & apb_pwdata[0];
  assign error = start_request & busy;

  always_ff @(posedge pclk) begin
    start_ok <= start_request & ~busy;
  end

  // The toggle is cleared while the core is in reset, as the other handshakes are, so the core's
  // cleared synchronizer matches it when its reset ends.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      start_toggle <= 1'b0;
      requested <= 1'b0;
    end else begin
      if (core_down) begin
        start_toggle <= 1'b0;
      end else if (end_write & sel_ctrl & start_ok) begin
        start_toggle <= ~start_toggle;
      end
      if (core_down | ~idle_p) begin
        requested <= 1'b0;
      end else if (end_write & sel_ctrl & start_ok) begin
        requested <= 1'b1;
      end
    end
  end

  // interrupt bit 3 of IRQ_STATUS and IRQ_ENABLE; a set wins over a clear in the same cycle
  logic shown_last;
  logic irq_status;
  logic irq_enable;
  logic irq_status_next;
  logic irq_enable_next;

  assign irq_status_next = (irq_status & ~(end_write & sel_irq_status & apb_pwdata[3])) | (shown & ~shown_last);
  assign irq_enable_next = (end_write & sel_irq_enable) ? apb_pwdata[3] : irq_enable;
  assign irq = irq_status_next & irq_enable_next;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      shown_last <= 1'b0;
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      shown_last <= shown;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  // read data, held core results qualified by the synchronized done flag
  logic        read;
  logic [31:0] status_word;
  logic [31:0] fail_address_word;
  logic [63:0] fail_bits;

  assign read = start & ~apb_pwrite;
  assign status_word = {13'd0, shown ? first : 3'd0, 2'd0, shown ? failed : 6'd0, 5'd0, shown & any_fail,
                        shown, busy};
  assign fail_address_word = shown ? {8'd0, fail_step, fail_element, 7'd0, fail_address} : 32'd0;
  assign fail_bits = shown ? first_bits : 64'd0;

  ric_bist_read u_read (
    .apb_paddr         (apb_paddr),
    .read              (read),
    .status_word       (status_word),
    .fail_address_word (fail_address_word),
    .fail_bits         (fail_bits),
    .irq_status        (irq_status),
    .irq_enable        (irq_enable),
    .rdata             (rdata)
  );

endmodule
