// Tone-in stream standing in for the FFT, put on the pins by the top module
`timescale 1ns/1ps
class ric_tb_tone_source;
  virtual ric_tb_if vif;
  ric_tb_pkg::tone_entry_t queue[$];

  // idle cycles between tones: a percentage, and a seeded choice
  int stall_percent;
  // set by the bench while the configuration that a new line-symbol gets is uncertain
  bit hold_sos;
  int taken;
  local longint unsigned stall_state;

  function new(virtual ric_tb_if bus);
    vif = bus;
    stall_percent = 0;
    hold_sos = 0;
    taken = 0;
    stall_state = 64'h0123456789ABCDEF;
  endfunction

  function bit stall_now();
    if (stall_percent <= 0)
      return 0;
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 7);
    stall_state = stall_state ^ (stall_state << 17);
    return (stall_state % 100) < longint'(stall_percent);
  endfunction

  function bit sos_offered();
    return vif.tin_valid && vif.tin_sos;
  endfunction

  // At each rising edge: a tone stays on the port until it is taken, and once taken the next one
  // may follow at once. Between tones the data lines carry noise.
  function void step(input logic valid, input logic ready, output bit change, output bit next_valid,
                     output ric_tb_pkg::tone_entry_t tone);
    change = 0;
    next_valid = 0;
    tone = ric_tb_pkg::tone_entry_t'($urandom);
    if (valid && ready === 1'b1)
      taken++;
    if (!valid || ready === 1'b1) begin
      change = 1;
      if (queue.size() > 0 && !stall_now() && !(queue[0].sos && hold_sos)) begin
        next_valid = 1;
        tone = queue.pop_front();
      end
    end
  endfunction
endclass
