// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP fenite_ric
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  // Every bit that enters a chain is checked at its output, and the stream runs this many bits past
  // the longest chain.
  localparam int EXTRA_BITS = 256;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // shift mode, resets held off through the test_mode bypass
  `DESIGN_TOP dut (
    .tin_valid   (1'b0),
    .tin_ready   (tin_ready),
    .tin_i       (15'd0),
    .tin_q       (15'd0),
    .tin_class   (2'd0),
    .tin_line    (2'd0),
    .tin_sos     (1'b0),
    .tout_valid  (tout_valid),
    .tout_ready  (1'b0),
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
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .pclk        (clock),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  int bits;
  bit stream [CHAINS][];
  logic seen [CHAINS][];

  // Each chain gets its own stream: a 16-bit chain signature, a walking one over 16 bits, then a
  // maximal-length LFSR sequence from a seed of its own.
  function automatic void make_stream(int chain);
    logic [15:0] lfsr;
    logic [15:0] signature;
    signature = 16'hC0DE ^ (16'(chain) << 12) ^ 16'(chain);
    lfsr = 16'hACE1 ^ (16'(chain + 1) * 16'h1F35);
    stream[chain] = new[bits];
    for (int n = 0; n < bits; n++) begin
      if (n < 16) begin
        stream[chain][n] = signature[15-n];
      end else if (n < 32) begin
        stream[chain][n] = (n - 16 == chain);
      end else begin
        stream[chain][n] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // The delay and source chain that explain what a chain's output showed, if any does
  function automatic string explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay < bits - 32; delay++) begin
        bit fits = 1'b1;
        for (int n = delay; n <= bits && fits; n++) begin
          if (seen[chain][n] !== logic'(stream[source][n-delay])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          return $sformatf("shows the stream of scan_in[%0d] after %0d cycles", source, delay);
        end
      end
    end
    return "matches no scan_in stream at any delay";
  endfunction

  initial begin
    int longest;
    int failures;
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int checked;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    bits = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain);
      seen[chain] = new[bits + 1];
    end

    // Bit n is held at the inputs up to rising edge n + 1, so after edge m a chain of length L
    // shows bit m - L.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int m = 1; m <= bits; m++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][m] = scan_out[chain];
        if (m >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== stream[chain][m-length[chain]]) begin
            mismatches[chain]++;
          end
        end
        if (m < bits) begin
          scan_in[chain] = stream[chain][m];
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = bits + 1 - length[chain];
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], checked);
      end else begin
        failures++;
        $error("chain %0d: %0d flops expected, %0d mismatches and %0d unknown of %0d bits; scan_out[%0d] %s",
               chain, length[chain], mismatches[chain], unknowns[chain], checked, chain, explain(chain));
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d bits each", CHAINS, bits);
    $finish;
  end

endmodule
