// Simulation models of the kit's three SRAMs for the derivative's benches. Each model is the kit's
// behavioral core (SRAM_1P_behavioral_bm_bist, read from the kit's own file) behind the macro's
// pins, as the kit's functional model is, with one stuck bit that a run may plant from a plusarg:
//
//   +sram_stuck_SITE=ADDRESS:BIT:VALUE:FROM_NS:TO_NS
//
// SITE is the SRAM's name in the self-test's index (tb0 to tb3, state, kernel0, kernel1), which the
// model finds in its own instance path; the RTL and the flat netlists name the instances alike.
// From FROM_NS until TO_NS the model sets the bit to VALUE at each falling edge of the SRAM's
// selected clock, so that every read in that time sees VALUE there, as a cell stuck at VALUE
// would show, and a write to it is lost at the next falling edge. Without the plusarg a model
// plants nothing. A plusarg that cannot be read stops the run with $fatal. The models of the four
// tone SRAMs also post each access at their pins, and each change of A_BIST_EN, to the package
// ric_tb_sram_pins_pkg, where the bench checks them against the rule for tone SRAM accesses.
`timescale 1ns/1ps
`include "dual_lane/tb/ric_tb_sram_pins_pkg.svh"

module ric_tb_sram_stuck #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0] A_DIN,
  input  wire                 A_DLY,
  output wire [DATA_BITS-1:0] A_DOUT,
  input  wire [DATA_BITS-1:0] A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0] A_BIST_DIN,
  input  wire [DATA_BITS-1:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(DATA_BITS),
    .P_ADDR_WIDTH(ADDR_BITS)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  string site = "";
  bit planted = 0;
  int address = 0;
  int bit_index = 0;
  int value = 0;
  int from_ns = 0;
  int to_ns = 0;
  int tone_sram = -1;
  logic bist_enable_seen = 1'b0;

  function automatic bit path_has(string path, string part);
    for (int n = 0; n + part.len() <= path.len(); n++)
      if (path.substr(n, n + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    string spec;
    int fields;
    path = $sformatf("%m");
    if (path_has(path, "u_tb0.")) site = "tb0";
    else if (path_has(path, "u_tb1.")) site = "tb1";
    else if (path_has(path, "u_tb2.")) site = "tb2";
    else if (path_has(path, "u_tb3.")) site = "tb3";
    else if (path_has(path, "u_state.")) site = "state";
    else if (path_has(path, "gen_lane[0].")) site = "kernel0";
    else if (path_has(path, "gen_lane[1].")) site = "kernel1";
    case (site)
      "tb0": tone_sram = 0;
      "tb1": tone_sram = 1;
      "tb2": tone_sram = 2;
      "tb3": tone_sram = 3;
      default: tone_sram = -1;
    endcase
    if (tone_sram >= 0)
      ric_tb_sram_pins_pkg::model_seen[tone_sram] = 1;
    case (site)
      "tb0": planted = $value$plusargs("sram_stuck_tb0=%s", spec);
      "tb1": planted = $value$plusargs("sram_stuck_tb1=%s", spec);
      "tb2": planted = $value$plusargs("sram_stuck_tb2=%s", spec);
      "tb3": planted = $value$plusargs("sram_stuck_tb3=%s", spec);
      "state": planted = $value$plusargs("sram_stuck_state=%s", spec);
      "kernel0": planted = $value$plusargs("sram_stuck_kernel0=%s", spec);
      "kernel1": planted = $value$plusargs("sram_stuck_kernel1=%s", spec);
      default: planted = 0;
    endcase
    if (planted) begin
      fields = $sscanf(spec, "%d:%d:%d:%d:%d", address, bit_index, value, from_ns, to_ns);
      if (fields != 5 || address < 0 || address >= 2 ** ADDR_BITS || bit_index < 0 || bit_index >= DATA_BITS
          || value < 0 || value > 1 || from_ns < 0 || to_ns <= from_ns)
        $fatal(1, "SRAM model %s: cannot read +sram_stuck_%s=%s (ADDRESS:BIT:VALUE:FROM_NS:TO_NS)", path, site, spec);
      $display("SRAM model %s: bit %0d of word %0d stuck at %0d from %0d ns to %0d ns", site, bit_index, address,
               value, from_ns, to_ns);
    end
  end

  always @(negedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (planted && $time >= from_ns && $time < to_ns)
      i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value[0];

  // pin events of a tone SRAM
  always @(posedge A_CLK)
    if (tone_sram >= 0) begin
      if (A_MEN !== 1'b0)
        ric_tb_sram_pins_pkg::post(tone_sram, ric_tb_sram_pins_pkg::PIN_FUNCTIONAL, A_MEN, A_WEN, A_REN,
                                   int'(A_ADDR), 64'(A_DIN), $realtime);
      if (A_BIST_EN !== bist_enable_seen)
        ric_tb_sram_pins_pkg::post(tone_sram, ric_tb_sram_pins_pkg::PIN_BIST_ENABLE, A_BIST_EN, 1'b0, 1'b0, 0,
                                   64'd0, $realtime);
      bist_enable_seen = A_BIST_EN;
    end

  always @(posedge A_BIST_CLK)
    if (tone_sram >= 0 && A_BIST_MEN !== 1'b0)
      ric_tb_sram_pins_pkg::post(tone_sram, ric_tb_sram_pins_pkg::PIN_BIST, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                                 int'(A_BIST_ADDR), 64'(A_BIST_DIN), $realtime);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  ric_tb_sram_stuck #(.ADDR_BITS(9), .DATA_BITS(64)) u_model (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  ric_tb_sram_stuck #(.ADDR_BITS(6), .DATA_BITS(64)) u_model (.*);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);
  ric_tb_sram_stuck #(.ADDR_BITS(9), .DATA_BITS(32)) u_model (.*);
endmodule
