// Tone SRAM pin events, posted by the bench's SRAM models and read by the bench
`ifndef RIC_TB_SRAM_PINS_PKG
`define RIC_TB_SRAM_PINS_PKG
`timescale 1ns/1ps
package ric_tb_sram_pins_pkg;

  // A model posts one entry at each rising edge of an SRAM clock at which a chip enable is high or
  // unknown, and one when A_BIST_EN has changed since the last edge of A_CLK.
  localparam int PIN_FUNCTIONAL = 0;
  localparam int PIN_BIST = 1;
  localparam int PIN_BIST_ENABLE = 2;

  typedef struct {
    int          sram;
    int          kind;
    logic        enable;
    logic        write;
    logic        read;
    int          address;
    logic [63:0] data;
    real         at;
  } pin_event_t;

  pin_event_t events[$];
  // tb0 to tb3, set by each one's model at the start
  bit model_seen[4] = '{default: 0};

  function automatic void post(int sram, int kind, logic enable, logic write, logic read, int address,
                               logic [63:0] data, real at);
    pin_event_t entry;
    entry.sram = sram;
    entry.kind = kind;
    entry.enable = enable;
    entry.write = write;
    entry.read = read;
    entry.address = address;
    entry.data = data;
    entry.at = at;
    events.push_back(entry);
  endfunction

endpackage
`endif
