// Both ends of the two handshakes between pclk and core_clk, and the peer resets.
// The request channel carries a configuration or a kernel write to the core, and the status
// channel carries line snapshots back. Each is a toggle request with a payload register held
// stable until a toggle acknowledge returns. A side holds its ends cleared while its own reset or
// the other side's reset, seen through a two-stage synchronizer, is asserted.
module ric_cdc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         run,
  input  logic         pclk,
  input  logic         prst_n,
  // pclk side
  input  logic         req_send,
  input  logic         req_kernel,
  input  logic [128:0] req_payload,
  output logic         req_busy,
  output logic         req_done,
  output logic         req_err,
  output logic         stat_update,
  output logic [33:0]  stat_data,
  output logic         core_down,
  // core side
  output logic         cfg_valid,
  output logic [128:0] cfg_payload,
  output logic         kreq_valid,
  output logic [8:0]   kreq_addr,
  output logic [31:0]  kreq_data,
  input  logic         kack,
  input  logic         kack_err,
  input  logic         stat_valid,
  input  logic [33:0]  stat_payload,
  output logic         stat_ready,
  output logic         apb_down
);

  // peer resets
  logic core_in_reset;
  logic apb_in_reset;

  assign core_in_reset = ~core_rst_n;
  assign apb_in_reset = ~prst_n;

  ric_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_down_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .clear (1'b0),
    .d     (core_in_reset),
    .q     (core_down)
  );

  ric_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_apb_down_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .clear (1'b0),
    .d     (apb_in_reset),
    .q     (apb_down)
  );

  // request, pclk end
  logic req_toggle;
  logic req_ack;
  logic req_ack_error;
  logic req_ack_sync;
  logic req_ack_last;
  logic req_ack_event;

  ric_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_req_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .clear (core_down),
    .d     (req_ack),
    .q     (req_ack_sync)
  );

  // The acknowledge edge is registered before it is used, so a toggle cleared by a core reset
  // arrives a cycle after core_down and is never taken as an answer.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      req_toggle <= 1'b0;
      req_busy <= 1'b0;
      req_done <= 1'b0;
      req_ack_last <= 1'b0;
      req_ack_event <= 1'b0;
    end else if (core_down) begin
      req_toggle <= 1'b0;
      req_busy <= 1'b0;
      req_done <= req_busy | req_send;
      req_ack_last <= 1'b0;
      req_ack_event <= 1'b0;
    end else begin
      req_ack_last <= req_ack_sync;
      req_ack_event <= req_ack_sync ^ req_ack_last;
      req_done <= req_busy & req_ack_event;
      if (req_send) begin
        req_toggle <= ~req_toggle;
        req_busy <= 1'b1;
      end else if (req_ack_event) begin
        req_busy <= 1'b0;
      end
    end
  end

  // answer bit, taken only on an acknowledge edge
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      req_err <= 1'b0;
    end else if (core_down) begin
      req_err <= 1'b1;
    end else if (req_ack_event) begin
      req_err <= req_ack_error;
    end
  end

  // request, core end
  logic req_sync;
  logic req_seen;
  logic req_new;
  logic kernel_wait;

  ric_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .clear (apb_down),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // No request is taken while run is low, since kreq_valid is still held clear in the first cycles
  // after the core reset ends.
  assign req_new = (req_sync ^ req_seen) & ~kernel_wait & ~apb_down & run;

  // A configuration is answered as the sequencer takes it. A kernel write is answered by kack,
  // and acknowledging with a copy of req_seen lets a late kack after an APB reset change nothing.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
      req_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (apb_down) begin
      req_seen <= 1'b0;
      req_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= req_new & ~req_kernel;
      if (req_new) begin
        req_seen <= req_sync;
      end
      if (cfg_valid | (kack & kernel_wait)) begin
        req_ack <= req_seen;
      end
    end
  end

  // The kernel request opens the gate of the sequencer's kernel address and data registers and
  // makes its write enable. It is cleared by run, not by the asynchronous reset, so a core reset
  // cannot load the address without the enable or the enable without the address.
  always_ff @(posedge core_clk) begin
    if (!run || apb_down) begin
      kreq_valid <= 1'b0;
    end else begin
      kreq_valid <= req_new & req_kernel;
    end
  end

  // The sequencer owes an answer to every kreq_valid, so this flag ignores the APB reset and
  // keeps a new request waiting until that answer has come.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kernel_wait <= 1'b0;
    end else if (req_new & req_kernel) begin
      kernel_wait <= 1'b1;
    end else if (kack) begin
      kernel_wait <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      req_ack_error <= 1'b0;
    end else if (kack & kernel_wait) begin
      req_ack_error <= kack_err;
    end
  end

  // request payload, held by the register block until req_done
  assign cfg_payload = req_payload;
  assign kreq_addr = req_payload[40:32];
  assign kreq_data = req_payload[31:0];

  // status, core end
  logic        stat_toggle;
  logic        stat_busy;
  logic        stat_take;
  logic        stat_ack;
  logic        stat_ack_sync;
  logic        stat_ack_last;
  logic        stat_ack_event;
  logic [33:0] stat_hold;

  ric_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_stat_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .clear (apb_down),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // stat_ready pulses when the snapshot has been stored on the pclk side. One dropped by an APB
  // reset gets no stat_ready, and the still-offered stat_payload is taken again afterwards.
  assign stat_take = stat_valid & ~stat_busy & ~stat_ready & ~apb_down;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_toggle <= 1'b0;
      stat_busy <= 1'b0;
      stat_ready <= 1'b0;
      stat_ack_last <= 1'b0;
      stat_ack_event <= 1'b0;
    end else if (apb_down) begin
      stat_toggle <= 1'b0;
      stat_busy <= 1'b0;
      stat_ready <= 1'b0;
      stat_ack_last <= 1'b0;
      stat_ack_event <= 1'b0;
    end else begin
      stat_ack_last <= stat_ack_sync;
      stat_ack_event <= stat_ack_sync ^ stat_ack_last;
      stat_ready <= stat_busy & stat_ack_event;
      if (stat_take) begin
        stat_toggle <= ~stat_toggle;
        stat_busy <= 1'b1;
      end else if (stat_ack_event) begin
        stat_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stat_take) begin
      stat_hold <= stat_payload;
    end
  end

  assign stat_data = stat_hold;

  // status, pclk end
  logic stat_sync;
  logic stat_seen;

  ric_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_stat_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .clear (core_down),
    .d     (stat_toggle),
    .q     (stat_sync)
  );

  // acknowledge one cycle after stat_update, once the register block has stored stat_data
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      stat_seen <= 1'b0;
      stat_update <= 1'b0;
      stat_ack <= 1'b0;
    end else if (core_down) begin
      stat_seen <= 1'b0;
      stat_update <= 1'b0;
      stat_ack <= 1'b0;
    end else begin
      stat_seen <= stat_sync;
      stat_update <= stat_sync ^ stat_seen;
      if (stat_update) begin
        stat_ack <= stat_seen;
      end
    end
  end

  // handshake rules of the neighbours
  assert property (@(posedge pclk) disable iff (prst_n !== 1'b1) !(req_send & req_busy));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(stat_busy & ~stat_valid));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(kack & ~kernel_wait));

endmodule
