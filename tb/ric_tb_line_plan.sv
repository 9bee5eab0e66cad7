// One line's bit-loading table, interferers and symbol synthesis
`timescale 1ns/1ps
class ric_tb_line_plan;
  int line;
  logic [1:0] classes[ric_tb_pkg::TONES];

  // complex carriers at fractional tone positions, and their complex amplitudes in the last symbol
  real carrier_position[$];
  real carrier_amplitude[$];
  real carrier_phase[$];
  real carrier_i[$];
  real carrier_q[$];

  int data_amplitude;
  int noise_amplitude;

  // parts of the last symbol made, for depth measurements
  real leak_i[ric_tb_pkg::TONES];
  real leak_q[ric_tb_pkg::TONES];
  int clean_i[ric_tb_pkg::TONES];
  int clean_q[ric_tb_pkg::TONES];

  function new(int line_number);
    line = line_number;
    data_amplitude = 4000;
    noise_amplitude = 2;
    for (int t = 0; t < ric_tb_pkg::TONES; t++)
      classes[t] = ric_tb_pkg::CLASS_DATA;
  endfunction

  function void set_classes(int first, int last, logic [1:0] value);
    for (int t = first; t <= last; t++)
      if (t >= 0 && t < ric_tb_pkg::TONES)
        classes[t] = value;
  endfunction

  // band plan: unused below the band, guard tones at both band edges
  function void default_band();
    set_classes(0, 31, ric_tb_pkg::CLASS_UNUSED);
    set_classes(32, 35, ric_tb_pkg::CLASS_GUARD);
    set_classes(2040, 2047, ric_tb_pkg::CLASS_GUARD);
  endfunction

  // A phase of 0 to 2 pi holds the carrier's phase in every symbol, and a negative one draws a
  // new phase for each symbol.
  function void add_carrier(real position, real amplitude, real phase = -1.0);
    carrier_position.push_back(position);
    carrier_amplitude.push_back(amplitude);
    carrier_phase.push_back(phase);
  endfunction

  function void clear_carriers();
    carrier_position.delete();
    carrier_amplitude.delete();
    carrier_phase.delete();
    carrier_i.delete();
    carrier_q.delete();
  endfunction

  // leakage of carrier n alone into tone t, in the last symbol
  function void carrier_leak(int n, int t, output real re, output real im);
    real kernel_re;
    real kernel_im;
    ric_tb_kernel::dirichlet(carrier_position[n] - t, kernel_re, kernel_im);
    re = carrier_i[n] * kernel_re - carrier_q[n] * kernel_im;
    im = carrier_i[n] * kernel_im + carrier_q[n] * kernel_re;
  endfunction

  function bit is_data(int t);
    return t >= 0 && t < ric_tb_pkg::TONES && classes[t] == ric_tb_pkg::CLASS_DATA;
  endfunction

  static function int saturate_15(real value);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    if (rounded > 16383)
      rounded = 16383;
    if (rounded < -16384)
      rounded = -16384;
    return int'(rounded);
  endfunction

  // Data tones carry random points, pilot-free tones carry nothing. Every carrier gets a new
  // phase each symbol, as a real carrier does between FFT frames.
  function void make_symbol(ric_tb_random random, output ric_tb_pkg::tone_entry_t tones[ric_tb_pkg::TONES]);
    real re;
    real im;
    real phase;
    real amplitude_i;
    real amplitude_q;
    int first;
    int last;

    for (int t = 0; t < ric_tb_pkg::TONES; t++) begin
      leak_i[t] = 0.0;
      leak_q[t] = 0.0;
      if (classes[t] == ric_tb_pkg::CLASS_DATA) begin
        clean_i[t] = random.range(-data_amplitude, data_amplitude);
        clean_q[t] = random.range(-data_amplitude, data_amplitude);
      end else begin
        clean_i[t] = 0;
        clean_q[t] = 0;
      end
    end

    // leakage is summed within 600 tones of each carrier, where it is above a tenth of a unit
    carrier_i.delete();
    carrier_q.delete();
    foreach (carrier_position[n]) begin
      phase = 2.0 * ric_tb_pkg::PI * random.fraction();
      if (carrier_phase[n] >= 0.0)
        phase = carrier_phase[n];
      amplitude_i = carrier_amplitude[n] * $cos(phase);
      amplitude_q = carrier_amplitude[n] * $sin(phase);
      carrier_i.push_back(amplitude_i);
      carrier_q.push_back(amplitude_q);
      first = int'($floor(carrier_position[n])) - 600;
      last = int'($floor(carrier_position[n])) + 600;
      if (first < 0)
        first = 0;
      if (last > ric_tb_pkg::TONES - 1)
        last = ric_tb_pkg::TONES - 1;
      for (int t = first; t <= last; t++) begin
        ric_tb_kernel::dirichlet(carrier_position[n] - t, re, im);
        leak_i[t] += amplitude_i * re - amplitude_q * im;
        leak_q[t] += amplitude_i * im + amplitude_q * re;
      end
    end

    for (int t = 0; t < ric_tb_pkg::TONES; t++) begin
      tones[t].sos = (t == 0);
      tones[t].line = 2'(line);
      tones[t].cls = classes[t];
      tones[t].i = 15'(saturate_15(clean_i[t] + leak_i[t]
                                   + random.range(-noise_amplitude, noise_amplitude)));
      tones[t].q = 15'(saturate_15(clean_q[t] + leak_q[t]
                                   + random.range(-noise_amplitude, noise_amplitude)));
    end
  endfunction
endclass
