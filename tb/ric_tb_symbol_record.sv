// One completed line-symbol: what went in, what must come out, what did
`timescale 1ns/1ps
class ric_tb_symbol_record;
  int serial;
  int line;
  bit enable;
  ric_tb_pkg::config_t cfg;

  ric_model_pkg::tone_t tones_in[ric_tb_pkg::TONES];
  ric_model_pkg::tone_t expected[ric_tb_pkg::TONES];
  ric_model_pkg::sym_status_t status;
  byte groups[ric_tb_pkg::TONES];
  int max_cover;

  // A line-symbol whose tin_sos met a configuration on its way to the core is predicted with
  // both, and tone-out decides which one it got.
  bit predicted;
  bit ambiguous;
  int resolved;
  real sos_in_time;
  ric_tb_pkg::config_t alternative_cfg;
  ric_model_pkg::tone_t alternative_expected[ric_tb_pkg::TONES];
  ric_model_pkg::sym_status_t alternative_status;
  byte alternative_groups[ric_tb_pkg::TONES];
  int alternative_max_cover;
  int alternative_mismatches;
  ric_model_pkg::ric_model alternative_model;

  // output side
  int received;
  int mismatches;
  int stall_cycles;
  longint sos_in_cycle;
  longint last_in_cycle;
  longint out_cycle[ric_tb_pkg::TONES];
  logic signed [14:0] out_i[ric_tb_pkg::TONES];
  logic signed [14:0] out_q[ric_tb_pkg::TONES];
  logic out_sos[ric_tb_pkg::TONES];

  function new(int serial_number);
    serial = serial_number;
    received = 0;
    mismatches = 0;
    stall_cycles = 0;
    max_cover = 0;
    predicted = 0;
    ambiguous = 0;
    resolved = -1;
    alternative_mismatches = 0;
    alternative_max_cover = 0;
  endfunction
endclass
