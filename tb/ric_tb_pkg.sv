// Fenite-RIC testbench constants and shared types
`timescale 1ns/1ps
package ric_tb_pkg;

  localparam int TONES = 2048;
  localparam int LINES = 4;

  // 2,048 tones a line-symbol come from a 4,096-point FFT
  localparam int FFT_SIZE = 4096;
  localparam real PI = 3.14159265358979323846;

  // run limits
  localparam real RUN_LIMIT_NS = 3_000_000.0;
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
  localparam logic [11:0] REG_ID = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h52494301;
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
  localparam logic [2:0] IRQ_SYMBOL = 3'b001;
  localparam logic [2:0] IRQ_FRAME = 3'b010;
  localparam logic [2:0] IRQ_OVERFLOW = 3'b100;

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
    logic        enable;
    logic [7:0]  age_limit;
    logic [29:0] thresh3;
    logic [29:0] thresh2;
    logic [29:0] thresh1;
    logic [29:0] thresh0;
  } config_t;

  localparam config_t CONFIG_RESET = '{enable: 1'b0, age_limit: 8'(AGE_LIMIT_RESET),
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
