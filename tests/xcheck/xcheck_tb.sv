// Four-state reset check: no control output is unknown after reset, with idle inputs
`timescale 1ns / 1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP fenite_ric
`endif

module xcheck_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 80.0;

  // Checks start four pclk cycles after the release, which covers both reset synchronizers.
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 6;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        tin_ready;
  logic        tout_valid;
  logic [14:0] tout_i;
  logic [14:0] tout_q;
  logic [1:0]  tout_class;
  logic [1:0]  tout_line;
  logic        tout_sos;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  `DESIGN_TOP dut (
    .tin_valid   (1'b0),
    .tin_ready   (tin_ready),
    .tin_i       (15'd0),
    .tin_q       (15'd0),
    .tin_class   (2'd0),
    .tin_line    (2'd0),
    .tin_sos     (1'b0),
    .tout_valid  (tout_valid),
    .tout_ready  (1'b1),
    .tout_i      (tout_i),
    .tout_q      (tout_q),
    .tout_class  (tout_class),
    .tout_line   (tout_line),
    .tout_sos    (tout_sos),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // control outputs
  string names [OUTPUTS] = '{"tin_ready", "tout_valid", "apb_pready", "apb_pslverr", "irq", "scan_out"};
  logic  [OUTPUTS-1:0] unknown;
  int    unknown_count [OUTPUTS];
  bit    checking = 1'b0;
  int    samples = 0;
  realtime tin_ready_rise = -1.0;

  assign unknown = {$isunknown(scan_out), $isunknown(irq), $isunknown(apb_pslverr),
                    $isunknown(apb_pready), $isunknown(tout_valid), $isunknown(tin_ready)};

  // Both clock edges of both clocks are sampled, so a glitch to X between edges of one clock
  // is still seen at the other's.
  always @(core_clk or pclk) begin
    if (checking) begin
      #0.1;
      samples++;
      for (int n = 0; n < OUTPUTS; n++) begin
        if (unknown[n]) begin
          if (unknown_count[n] == 0) begin
            $error("%t: %s is unknown", $realtime, names[n]);
          end
          unknown_count[n]++;
        end
      end
      if (tin_ready === 1'b1 && tin_ready_rise < 0.0) begin
        tin_ready_rise = $realtime;
      end
    end
  end

  initial begin
    int failures;

    $timeformat(-9, 3, " ns", 0);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %t", $realtime);

    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    $display("checks from %t", $realtime);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #1;
    checking = 1'b0;

    failures = 0;
    for (int n = 0; n < OUTPUTS; n++) begin
      $display("%s unknown in %0d of %0d samples", names[n], unknown_count[n], samples);
      if (unknown_count[n] != 0) begin
        failures++;
      end
    end
    $display("tin_ready after the checks began: %s", tin_ready_rise < 0.0 ? "stayed low" :
             $sformatf("rose at %0.1f ns", tin_ready_rise));
    if (failures != 0 || samples == 0) begin
      $fatal(1, "XCHECK FAIL: %0d control outputs unknown after reset", failures);
    end
    $display("XCHECK PASS: control outputs known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
