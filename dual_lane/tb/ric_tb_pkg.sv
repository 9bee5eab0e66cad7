// Fenite-RIC two-lane testbench constants and shared types
`timescale 1ns/1ps
package ric_tb_pkg;

  // The lane count comes from the bench's define, which the design description sets. Nothing can
  // read the design's LANES from outside, so the registers test checks CONFIG against this copy.
  localparam int LANES = `LANES;

  // The release under test, as CONFIG's REVISION gives it: 1 for release 2.3, whose CTRL has
  // BYPASS, and 0 for releases 2.0 to 2.2. The design description sets the define, and a bench
  // built without it expects REVISION 0.
`ifdef REVISION
  localparam int REVISION = `REVISION;
`else
  localparam int REVISION = 0;
`endif

  localparam int TONES = 2048;
  localparam int LINES = 4;

  // 2,048 tones a line-symbol come from a 4,096-point FFT
  localparam int FFT_SIZE = 4096;
  localparam real PI = 3.14159265358979323846;

  // run limits
  localparam real RUN_LIMIT_NS = 5_000_000.0;
  localparam real RESET_MIN_NS = 80.0;
  localparam int READY_LIMIT_CYCLES = 200;

  // Time the bench allows a configuration write to reach the core. The bench offers no new tin_sos
  // inside this window, because the specification leaves open which line-symbol gets it there.
  localparam real SETTLE_NS = 1000.0;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_THRESH0 = 12'h010;
  localparam logic [11:0] REG_KERNEL_ADDR = 12'h020;
  localparam logic [11:0] REG_KERNEL_DATA = 12'h024;
  localparam logic [11:0] REG_LINE_STATUS0 = 12'h040;
  localparam logic [11:0] REG_BIST_CTRL = 12'h050;
  localparam logic [11:0] REG_BIST_STATUS = 12'h054;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h058;
  localparam logic [11:0] REG_BIST_FAIL_BITS0 = 12'h05C;
  localparam logic [11:0] REG_BIST_FAIL_BITS1 = 12'h060;
  localparam logic [11:0] REG_CONFIG = 12'h0F8;
  localparam logic [11:0] REG_ID = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h52494302;
  localparam logic [29:0] THRESH_RESET = 30'h3FFFFFFF;
  localparam int AGE_LIMIT_RESET = 4;

  // APB access outcome
  localparam int APB_DONE = 0;
  localparam int APB_TIMEOUT = 1;
  localparam int APB_ABORTED = 2;

  // tone classes
  localparam logic [1:0] CLASS_DATA = 2'd0;
  localparam logic [1:0] CLASS_GUARD = 2'd1;
  localparam logic [1:0] CLASS_UNUSED = 2'd2;
  localparam logic [1:0] CLASS_RESERVED = 2'd3;

  // interrupt bits
  localparam logic [3:0] IRQ_SYMBOL = 4'b0001;
  localparam logic [3:0] IRQ_FRAME = 4'b0010;
  localparam logic [3:0] IRQ_OVERFLOW = 4'b0100;
  localparam logic [3:0] IRQ_BIST = 4'b1000;

  // memory self-test: BIST_STATUS fields, SRAM indices and the length of the March sequence
  localparam logic [31:0] BIST_BUSY = 32'h1;
  localparam logic [31:0] BIST_DONE = 32'h2;
  localparam logic [31:0] BIST_FAIL = 32'h4;
  localparam int BIST_SRAMS = 5 + LANES;
  localparam logic [31:0] CONFIG_VALUE = ric_lane_model_pkg::config_word(LANES, REVISION);
  localparam int BIST_OPERATIONS = 15360;
  // tin_ready is low from the look cycle, in which the core starts the test, until busy clears
  localparam int BIST_READY_LOW = 15380;
  // core cycles from the end of the START write to irq, with the synchronizers both ways
  localparam int BIST_IRQ_FIRST = 15389;
  localparam int BIST_IRQ_LAST = 15392;
  // idle time over which the results and the gated clocks must hold still
  localparam int BIST_IDLE_CYCLES = 20000;
  // SRAM indices: tb0 to tb3, state, then lane n's kernel at 5 + n
  localparam int TONE_SRAMS = 4;
  localparam int SRAM_KERNEL = 5;

  function automatic string sram_name(int sram);
    case (sram)
      0: return "tb0";
      1: return "tb1";
      2: return "tb2";
      3: return "tb3";
      4: return "state";
      default: return $sformatf("kernel%0d", sram - SRAM_KERNEL);
    endcase
  endfunction

  function automatic int sram_width(int sram);
    return sram >= SRAM_KERNEL ? 32 : 64;
  endfunction

  // Bench-only SRAM faults. The tests post one here, and the fault module, where it is compiled
  // in, applies it to the SRAM model and sets faults_present.
  typedef enum int {FAULT_NONE, FAULT_STUCK, FAULT_ALIAS, FAULT_MASK} fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int          sram;
    int          address;
    int          other_address;
    int          bit_index;
    bit          value;
  } sram_fault_t;

  sram_fault_t sram_fault = '{kind: FAULT_NONE, sram: -1, address: 0, other_address: 0, bit_index: 0, value: 0};
  bit faults_present = 0;

  // Bench-only contents of one lane's kernel copy: the tests post the words and the lane, and the
  // fault module writes them into that copy's SRAM model and sets the lane back to -1.
  int plant_lane = -1;
  logic [31:0] plant_words[512];

  // Rising edges of the self-test's gated clocks: the controller's and one for each SRAM's port
  // unit. Only an RTL run can see them, so the probe that counts them is compiled in there alone
  // and sets gate_probe_present. The settled copy is taken between core_clk edges.
  localparam int BIST_GATES = BIST_SRAMS + 1;
  longint gate_edges[BIST_GATES] = '{default: 0};
  longint gate_edges_settled[BIST_GATES] = '{default: 0};
  bit gate_probe_present = 0;

  function automatic string gate_name(int gate);
    return gate == 0 ? "controller" : sram_name(gate - 1);
  endfunction

  // one run of cycles with tin_ready low, by the bench's count of core_clk edges
  typedef struct {
    longint fall;
    longint rise;
  } ready_low_t;

  // one tone as offered on tone-in
  typedef struct packed {
    logic               sos;
    logic [1:0]         line;
    logic [1:0]         cls;
    logic signed [14:0] i;
    logic signed [14:0] q;
  } tone_entry_t;

  // one reset edge, driven by the top module at its time
  typedef struct {
    bit  core;
    bit  value;
    real at;
  } reset_command_t;

  // configuration as held by the registers and applied by the core
  typedef struct packed {
    logic [3:0]  bypass;
    logic        enable;
    logic [7:0]  age_limit;
    logic [29:0] thresh3;
    logic [29:0] thresh2;
    logic [29:0] thresh1;
    logic [29:0] thresh0;
  } config_t;

  localparam config_t CONFIG_RESET = '{bypass: 4'b0, enable: 1'b0, age_limit: 8'(AGE_LIMIT_RESET),
                                       thresh3: THRESH_RESET, thresh2: THRESH_RESET,
                                       thresh1: THRESH_RESET, thresh0: THRESH_RESET};

  function automatic logic [29:0] config_thresh(config_t cfg, int line);
    case (line & 3)
      0: return cfg.thresh0;
      1: return cfg.thresh1;
      2: return cfg.thresh2;
      default: return cfg.thresh3;
    endcase
  endfunction

  function automatic config_t config_with_thresh(config_t cfg, int line, logic [29:0] value);
    config_t result;
    result = cfg;
    case (line & 3)
      0: result.thresh0 = value;
      1: result.thresh1 = value;
      2: result.thresh2 = value;
      default: result.thresh3 = value;
    endcase
    return result;
  endfunction

  // CTRL as written, and as it reads back in the release under test
  function automatic logic [31:0] ctrl_word(logic enable, logic [3:0] bypass);
    return {24'b0, bypass, 3'b0, enable};
  endfunction

  function automatic logic [31:0] ctrl_read(config_t cfg);
    return ctrl_word(cfg.enable, REVISION >= 1 ? cfg.bypass : 4'b0);
  endfunction

  // LINE_STATUS fields
  typedef struct {
    int active;
    int symbols;
    int framing;
    int overflows;
  } line_counts_t;

  function automatic logic [31:0] line_status_word(line_counts_t counts);
    return {8'(counts.overflows), 8'(counts.framing), 8'(counts.symbols), 3'b000, 5'(counts.active)};
  endfunction

  // nearest with ties away from zero, then 15-bit saturation, for directed checks
  function automatic int round_saturate_15(longint value);
    longint rounded;
    if (value >= 0)
      rounded = (value + 64'sd16384) >>> 15;
    else
      rounded = -((-value + 64'sd16384) >>> 15);
    if (rounded > 16383)
      rounded = 16383;
    if (rounded < -16384)
      rounded = -16384;
    return int'(rounded);
  endfunction

endpackage
