// Release 2.3's per-line bypass as logic on release 2.2's signals. Each input is a base net that the
// patch reads and each output the new signal of a base pin that moves, so that the module can be
// synthesized onto spare cells alone and joined to the routed layout in metal. The registers and their
// gates keep the names of the patched RTL.
module ric_bypass_patch (
  input  logic pclk,
  input  logic core_clk,
  input  logic prst_n,
  input  logic scan_or_test,

  // register block
  input  logic wr_ctrl,
  input  logic in_reset,
  input  logic payload_load,
  input  logic read,
  input  logic read_n,
  input  logic sel_ctrl_n,
  input  logic sel_config,
  input  logic pwdata4,
  input  logic pwdata5,
  input  logic pwdata6,
  input  logic pwdata7,
  input  logic prdata_next4,
  input  logic prdata_next5,
  input  logic prdata_next6,
  input  logic prdata_next7,
  input  logic prdata_next12,
  output logic prdata_d4,
  output logic prdata_d5,
  output logic prdata_d6,
  output logic prdata_d7,
  output logic prdata_d12,

  // sequencer
  input  logic cfg_valid,
  input  logic apply,
  input  logic shadow_pending,
  input  logic fill_line0,
  input  logic fill_line1,
  input  logic start_enable_n,
  output logic start_enable_kept
);

  // CTRL.BYPASS
  logic [3:0] ctrl_bypass;
  logic       ctrl_bypass_load;
  logic       ctrl_bypass_clk;

  assign ctrl_bypass_load = wr_ctrl | in_reset;

  ric_clock_gate u_bypass_gate (
    .clk     (pclk),
    .enable  (ctrl_bypass_load),
    .scan_en (scan_or_test),
    .gclk    (ctrl_bypass_clk)
  );

  always_ff @(posedge ctrl_bypass_clk or negedge prst_n) begin
    if (!prst_n) begin
      ctrl_bypass <= 4'd0;
    end else begin
      ctrl_bypass <= {pwdata7, pwdata6, pwdata5, pwdata4};
    end
  end

  // request payload
  logic [3:0] req_bypass;
  logic       bypass_payload_clk;

  ric_clock_gate u_bypass_payload_gate (
    .clk     (pclk),
    .enable  (payload_load),
    .scan_en (scan_or_test),
    .gclk    (bypass_payload_clk)
  );

  always_ff @(posedge bypass_payload_clk) begin
    req_bypass <= ctrl_bypass;
  end

  // Read data. The base read data has zeros in CTRL[7:4] and CONFIG[15:12], so the new bits are ORed
  // into the D of the read data registers. A CTRL read takes the base's read_n and sel_ctrl_n.
  logic       ctrl_read;
  logic [3:0] bypass_read;
  logic       revision;

  assign ctrl_read = ~(read_n | sel_ctrl_n);
  assign bypass_read = ctrl_read ? ctrl_bypass : 4'd0;
  assign revision = read & sel_config;

  assign prdata_d4 = prdata_next4 | bypass_read[0];
  assign prdata_d5 = prdata_next5 | bypass_read[1];
  assign prdata_d6 = prdata_next6 | bypass_read[2];
  assign prdata_d7 = prdata_next7 | bypass_read[3];
  assign prdata_d12 = prdata_next12 | revision;

  // shadow and active bypass
  logic [3:0] shadow_bypass;
  logic [3:0] active_bypass;
  logic       bypass_shadow_clk;
  logic       bypass_active_clk;

  ric_clock_gate u_bypass_shadow_gate (
    .clk     (core_clk),
    .enable  (cfg_valid),
    .scan_en (scan_or_test),
    .gclk    (bypass_shadow_clk)
  );

  ric_clock_gate u_bypass_active_gate (
    .clk     (core_clk),
    .enable  (apply),
    .scan_en (scan_or_test),
    .gclk    (bypass_active_clk)
  );

  always_ff @(posedge bypass_shadow_clk) begin
    shadow_bypass <= req_bypass;
  end

  always_ff @(posedge bypass_active_clk) begin
    active_bypass <= shadow_bypass;
  end

  // enable of a starting half
  logic [3:0] start_bypass;
  logic [1:0] fill_line;
  logic       line_bypass;

  assign start_bypass = shadow_pending ? shadow_bypass : active_bypass;
  assign fill_line = {fill_line1, fill_line0};
  assign line_bypass = start_bypass[fill_line];
  assign start_enable_kept = ~(start_enable_n | line_bypass);

endmodule
