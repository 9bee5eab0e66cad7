// Sinc-leakage kernel, 16 offsets by 32 taps in Q1.15
`timescale 1ns/1ps
class ric_tb_kernel;
  logic [31:0] words[512];

  // Leakage of a unit complex carrier into a tone x tones below it, for a rectangular window:
  // D(x) = exp(j pi x (M-1)/M) sin(pi x) / (M sin(pi x / M)) with M the FFT size.
  static function void dirichlet(real x, output real re, output real im);
    real magnitude;
    real phase;
    real size;
    if (x < 1.0e-9 && x > -1.0e-9) begin
      re = 1.0;
      im = 0.0;
      return;
    end
    size = real'(ric_tb_pkg::FFT_SIZE);
    magnitude = $sin(ric_tb_pkg::PI * x) / (size * $sin(ric_tb_pkg::PI * x / size));
    phase = ric_tb_pkg::PI * x * (size - 1.0) / size;
    re = magnitude * $cos(phase);
    im = magnitude * $sin(phase);
  endfunction

  // Offset o puts the carrier (o - 8)/16 of a tone above the peak, so the grid spans -1/2 to 7/16.
  static function real offset_position(int offset);
    return (offset - 8) / 16.0;
  endfunction

  static function logic [15:0] q15(real value);
    longint scaled;
    scaled = longint'($floor(value * 32767.0 + 0.5));
    if (scaled > 32767)
      scaled = 32767;
    if (scaled < -32768)
      scaled = -32768;
    return 16'(scaled);
  endfunction

  // tap t sits at tone peak + t - 16
  function void build_dirichlet();
    real re;
    real im;
    for (int offset = 0; offset < 16; offset++)
      for (int tap = 0; tap < 32; tap++) begin
        dirichlet(offset_position(offset) - (tap - 16), re, im);
        words[offset * 32 + tap] = {q15(re), q15(im)};
      end
  endfunction

  function new();
    build_dirichlet();
  endfunction
endclass
