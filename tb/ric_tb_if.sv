// Fenite-RIC port bundle for the testbench classes
`timescale 1ns/1ps
interface ric_tb_if;
  logic               core_clk;
  logic               pclk;
  logic               core_rst_n;
  logic               presetn;
  logic               test_mode;

  // tone-in
  logic               tin_valid;
  logic               tin_ready;
  logic signed [14:0] tin_i;
  logic signed [14:0] tin_q;
  logic [1:0]         tin_class;
  logic [1:0]         tin_line;
  logic               tin_sos;

  // tone-out
  logic               tout_valid;
  logic               tout_ready;
  logic signed [14:0] tout_i;
  logic signed [14:0] tout_q;
  logic [1:0]         tout_class;
  logic [1:0]         tout_line;
  logic               tout_sos;

  // APB
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [11:0]        apb_paddr;
  logic [31:0]        apb_pwdata;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               irq;
endinterface
