// Seeded generator, identical in every simulator
`timescale 1ns/1ps
class ric_tb_random;
  // xorshift64*, so a seed gives the same stimulus everywhere
  local longint unsigned state;

  function new(longint unsigned seed);
    state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (state == 0)
      state = 64'h1;
    void'(next());
    void'(next());
  endfunction

  function longint unsigned next();
    longint unsigned product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545F4914F6CDD1D;
    return product;
  endfunction

  // uniform in [low, high]
  function int range(int low, int high);
    longint unsigned span;
    if (high <= low)
      return low;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'((next() >> 16) % span));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  // uniform in [0, 1)
  function real fraction();
    return real'(next() >> 11) / 9007199254740992.0;
  endfunction
endclass
