// Tone-out receiver standing in for the equalizer, its ready put on the pin by the top module
`timescale 1ns/1ps
class ric_tb_tone_sink;
  // ready low for a percentage of cycles
  int low_percent;
  // ready held low by the bench
  bit hold_low;
  // ready low for stall_length cycles when tone stall_tone of a line-symbol is next
  int stall_tone;
  int stall_length;
  local int stall_left;
  local bit stall_done;
  local int next_tone;
  local longint unsigned pattern_state;

  function new();
    low_percent = 0;
    hold_low = 0;
    stall_tone = -1;
    stall_length = 1;
    stall_left = 0;
    stall_done = 0;
    next_tone = 0;
    pattern_state = 64'h0F1E2D3C4B5A6978;
  endfunction

  function bit random_low();
    if (low_percent <= 0)
      return 0;
    pattern_state = pattern_state ^ (pattern_state << 13);
    pattern_state = pattern_state ^ (pattern_state >> 7);
    pattern_state = pattern_state ^ (pattern_state << 17);
    return (pattern_state % 100) < longint'(low_percent);
  endfunction

  function void arm_stall(int tone, int length);
    stall_tone = tone;
    stall_length = length;
    stall_done = 0;
    stall_left = 0;
  endfunction

  // tout_ready for the next cycle, from what was on the port at this rising edge
  function bit step(logic valid, logic ready, logic sos);
    if (valid === 1'b1 && ready)
      next_tone = sos ? 1 : next_tone + 1;
    if (stall_left == 0 && !stall_done && stall_tone >= 0 && next_tone == stall_tone) begin
      stall_left = stall_length;
      stall_done = 1;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    return !hold_low && !random_low();
  endfunction
endclass
