// Framing, prediction by the reference model, and output and status checks
`timescale 1ns/1ps
class ric_tb_scoreboard;
  ric_model_pkg::ric_model model;
  int lanes;

  // errors
  int errors;
  string first_error;
  int shown_limit;

  // ingress framing as the bench sees it at tone-in
  bit synced;
  int fill_count;
  int fill_line;
  ric_tb_pkg::config_t fill_config;
  longint fill_sos_cycle;
  ric_model_pkg::tone_t fill_tones[ric_tb_pkg::TONES];
  int discarded;
  int short_symbols;
  int serial;

  // line-symbols completed at tone-in and not yet out, oldest first
  ric_tb_symbol_record pending[$];
  ric_tb_symbol_record finished[$];

  // configuration that a new line-symbol gets, kept by the bench's tests
  ric_tb_pkg::config_t core_config;
  bit last_sos_enable;
  bit core_in_reset;

  // set by the tests from an accepted START until DONE is seen, while the self-test holds the SRAMs
  bit bist_running;

  // set by a test while a configuration crosses to the core, so that the next tin_sos may get
  // either configuration
  bit config_in_flight;
  ric_tb_pkg::config_t flight_config;
  bit fill_ambiguous;
  ric_tb_pkg::config_t fill_alternative;
  real fill_sos_time;

  // status expected in LINE_STATUS and IRQ_STATUS
  ric_tb_pkg::line_counts_t counts[ric_tb_pkg::LINES];
  bit status_known[ric_tb_pkg::LINES];
  logic [31:0] status_history[ric_tb_pkg::LINES][$];
  logic [3:0] irq_expected;
  bit irq_known;

  // output timing
  longint last_stall_cycle;
  int spacing_checked;
  longint tin_sos_cycles[$];
  longint tout_sos_cycles[$];
  int compared_tones;

  function new(int lane_count);
    model = new();
    lanes = lane_count;
    errors = 0;
    shown_limit = 40;
    first_error = "";
    serial = 0;
    discarded = 0;
    short_symbols = 0;
    spacing_checked = 0;
    compared_tones = 0;
    last_stall_cycle = -1000;
    core_config = ric_tb_pkg::CONFIG_RESET;
    config_in_flight = 0;
    core_in_reset = 1;
    bist_running = 0;
    irq_expected = 0;
    irq_known = 0;
    clear_core();
    foreach (status_known[line]) begin
      status_known[line] = 1;
      status_history[line].push_back(0);
    end
  endfunction

  function void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= shown_limit)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  function void clear_core();
    synced = 0;
    fill_count = 0;
    pending.delete();
    last_sos_enable = 0;
    foreach (counts[line]) begin
      counts[line].active = 0;
      counts[line].symbols = 0;
      counts[line].framing = 0;
      counts[line].overflows = 0;
    end
  endfunction

  // core reset: every line-symbol in the macro is lost and the table is walked to zero
  function void core_reset();
    clear_core();
    model.core_reset();
    config_in_flight = 0;
    core_in_reset = 1;
    bist_running = 0;
    foreach (status_known[line])
      status_known[line] = 0;
    irq_known = 0;
  endfunction

  function void core_reset_released();
    core_in_reset = 0;
  endfunction

  // APB reset: registers clear, and a snapshot in flight may be sent again
  function void apb_reset();
    foreach (status_known[line])
      status_known[line] = 0;
    irq_known = 0;
  endfunction

  function bit idle();
    return !synced && pending.size() == 0;
  endfunction

  function bit enabled_in_buffer();
    if (synced && fill_config.enable)
      return 1;
    foreach (pending[n])
      if (pending[n].enable)
        return 1;
    return 0;
  endfunction

  // the core's active ENABLE, as the rules for applying a configuration give it
  function bit active_enable();
    if (idle())
      return core_config.enable;
    return last_sos_enable;
  endfunction

  // 1 when a KERNEL_DATA write must end with an error
  function bit kernel_write_refused();
    return core_in_reset || bist_running || active_enable() || enabled_in_buffer();
  endfunction

  // tone-in transfer
  function void tin_transfer(ric_tb_pkg::tone_entry_t tone, longint cycle);
    if (tone.sos) begin
      if (synced) begin
        short_symbols++;
        if (counts[fill_line].framing < 255)
          counts[fill_line].framing++;
        status_known[fill_line] = 1;
        status_history[fill_line].push_back(ric_tb_pkg::line_status_word(counts[fill_line]));
        irq_expected |= ric_tb_pkg::IRQ_FRAME;
      end
      synced = 1;
      fill_count = 0;
      fill_line = int'(tone.line);
      fill_config = core_config;
      fill_sos_cycle = cycle;
      fill_sos_time = $realtime;
      last_sos_enable = core_config.enable;
      tin_sos_cycles.push_back(cycle);

      // whichever this line-symbol got, the configuration in flight is applied by the next one
      fill_ambiguous = config_in_flight;
      fill_alternative = flight_config;
      if (config_in_flight) begin
        core_config = flight_config;
        config_in_flight = 0;
      end
    end
    if (!synced) begin
      discarded++;
      return;
    end
    fill_tones[fill_count].cls = tone.cls;
    fill_tones[fill_count].i = tone.i;
    fill_tones[fill_count].q = tone.q;
    fill_count++;
    if (fill_count == ric_tb_pkg::TONES) begin
      synced = 0;
      complete_fill(cycle);
    end
  endfunction

  function void complete_fill(longint cycle);
    ric_tb_symbol_record record;
    record = new(serial);
    serial++;
    record.line = fill_line;
    record.cfg = fill_config;
    record.enable = fill_config.enable;
    record.sos_in_cycle = fill_sos_cycle;
    record.sos_in_time = fill_sos_time;
    record.last_in_cycle = cycle;
    record.tones_in = fill_tones;
    record.ambiguous = fill_ambiguous;
    record.alternative_cfg = fill_alternative;
    pending.push_back(record);
    predict_pending();
  endfunction

  // The model's whole state, for a line-symbol predicted two ways
  function ric_model_pkg::ric_model copy_model(ric_model_pkg::ric_model source);
    ric_model_pkg::ric_model copy;
    copy = new();
    copy.kernel = source.kernel;
    copy.table_entry = source.table_entry;
    copy.line_enabled = source.line_enabled;
    return copy;
  endfunction

  // issue cycles of each tone, from the cover counts of a prediction
  function void cover_groups(ric_model_pkg::ric_model predictor, ric_tb_symbol_record record, bit alternative);
    int covering;
    byte groups;
    for (int t = 0; t < ric_tb_pkg::TONES; t++) begin
      covering = predictor.cover_count(record.line, t);
      groups = byte'(covering <= lanes ? 1 : (covering + lanes - 1) / lanes);
      if (alternative) begin
        record.alternative_groups[t] = groups;
        if (covering > record.alternative_max_cover)
          record.alternative_max_cover = covering;
      end else begin
        record.groups[t] = groups;
        if (covering > record.max_cover)
          record.max_cover = covering;
      end
    end
  endfunction

  // Predict in order every line-symbol that no undecided line-symbol comes before, since the
  // table state it starts from depends on the configuration that the earlier one got.
  function void predict_pending();
    ric_tb_symbol_record record;
    foreach (pending[n]) begin
      record = pending[n];
      if (record.predicted) begin
        if (record.ambiguous && record.resolved < 0)
          return;
        continue;
      end
      if (record.ambiguous) begin
        record.alternative_model = copy_model(model);
        record.alternative_model.process_symbol(record.line, record.alternative_cfg.enable,
                                                ric_tb_pkg::config_thresh(record.alternative_cfg, record.line),
                                                int'(record.alternative_cfg.age_limit), record.tones_in,
                                                record.alternative_expected, record.alternative_status);
        cover_groups(record.alternative_model, record, 1);
      end
      model.process_symbol(record.line, record.cfg.enable, ric_tb_pkg::config_thresh(record.cfg, record.line),
                           int'(record.cfg.age_limit), record.tones_in, record.expected, record.status);
      cover_groups(model, record, 0);
      record.predicted = 1;
      if (record.ambiguous)
        return;
    end
  endfunction

  // Tone-out has decided which configuration an ambiguous line-symbol got. Exactly one of the two
  // predictions must match every tone.
  function void resolve(ric_tb_symbol_record record);
    if (record.mismatches == 0 && record.alternative_mismatches == 0) begin
      error($sformatf("symbol %0d line %0d: both configurations give the same tone-out, so the bench cannot tell them",
                      record.serial, record.line));
      record.resolved = 0;
    end else if (record.mismatches == 0) begin
      record.resolved = 0;
    end else if (record.alternative_mismatches == 0) begin
      record.resolved = 1;
      record.cfg = record.alternative_cfg;
      record.enable = record.alternative_cfg.enable;
      record.expected = record.alternative_expected;
      record.status = record.alternative_status;
      record.groups = record.alternative_groups;
      record.max_cover = record.alternative_max_cover;
      model = record.alternative_model;
    end else begin
      error($sformatf("symbol %0d line %0d matches neither configuration: %0d tones differ from the earlier one and %0d from the later one",
                      record.serial, record.line, record.mismatches, record.alternative_mismatches));
      record.resolved = 0;
    end
  endfunction

  function void tout_stall(longint cycle);
    last_stall_cycle = cycle;
    if (pending.size() > 0)
      pending[0].stall_cycles++;
  endfunction

  // Tone-out transfer. With no stall in the last 20 cycles, consecutive tones of a line-symbol
  // must be as far apart as the issue cycles of the later one: 1 when at most LANES interferers
  // cover it. That is the subtract pass running at one tone a cycle.
  function void tout_transfer(longint cycle, logic signed [14:0] i, logic signed [14:0] q,
                              logic [1:0] cls, logic [1:0] line, logic sos);
    ric_tb_symbol_record record;
    int t;
    int spacing;
    if (pending.size() == 0) begin
      error($sformatf("tone out with no line-symbol expected (line %0d sos %0d)", line, sos));
      return;
    end
    record = pending[0];
    t = record.received;
    if (!record.predicted) begin
      error($sformatf("symbol %0d left before the bench could predict it", record.serial));
      predict_pending();
    end
    if (t == 0)
      tout_sos_cycles.push_back(cycle);
    spacing = 0;
    if (t > 0 && last_stall_cycle < record.out_cycle[t - 1] - 20) begin
      spacing = int'(cycle - record.out_cycle[t - 1]);
      spacing_checked++;
    end
    if (record.ambiguous) begin
      if (!tone_is(record.expected[t], i, q, cls) || (spacing != 0 && spacing != int'(record.groups[t])))
        record.mismatches++;
      if (!tone_is(record.alternative_expected[t], i, q, cls)
          || (spacing != 0 && spacing != int'(record.alternative_groups[t])))
        record.alternative_mismatches++;
      if (sos !== (t == 0) || line !== 2'(record.line))
        error($sformatf("symbol %0d line %0d tone %0d: got line %0d sos %0d", record.serial, record.line, t,
                        line, sos));
    end else begin
      if (sos !== (t == 0) || line !== 2'(record.line) || !tone_is(record.expected[t], i, q, cls)) begin
        record.mismatches++;
        if (record.mismatches <= 4)
          error($sformatf("symbol %0d line %0d tone %0d: got i %0d q %0d class %0d line %0d sos %0d, expected i %0d q %0d class %0d line %0d sos %0d",
                          record.serial, record.line, t, i, q, cls, line, sos, record.expected[t].i,
                          record.expected[t].q, record.expected[t].cls, record.line, t == 0));
      end
      if (spacing != 0 && spacing != int'(record.groups[t]))
        error($sformatf("symbol %0d line %0d tone %0d left %0d cycles after tone %0d, expected %0d (cover count %0d)",
                        record.serial, record.line, t, spacing, t - 1, record.groups[t],
                        model.cover_count(record.line, t)));
    end
    record.out_i[t] = i;
    record.out_q[t] = q;
    record.out_sos[t] = sos;
    record.out_cycle[t] = cycle;
    compared_tones++;
    record.received++;
    if (record.received == ric_tb_pkg::TONES) begin
      if (record.ambiguous)
        resolve(record);
      void'(pending.pop_front());
      finished.push_back(record);
      drain(record);
      predict_pending();
    end
  endfunction

  function bit tone_is(ric_model_pkg::tone_t expected, logic signed [14:0] i, logic signed [14:0] q,
                       logic [1:0] cls);
    return cls === expected.cls && i === expected.i && q === expected.q;
  endfunction

  // the last tone has left: counts and event flags as the status snapshot carries them
  function void drain(ric_tb_symbol_record record);
    int line;
    line = record.line;
    counts[line].symbols = (counts[line].symbols + 1) & 255;
    if (record.status.overflow) begin
      if (counts[line].overflows < 255)
        counts[line].overflows++;
      irq_expected |= ric_tb_pkg::IRQ_OVERFLOW;
    end
    if (record.enable)
      counts[line].active = record.status.active;
    irq_expected |= ric_tb_pkg::IRQ_SYMBOL;
    status_known[line] = 1;
    status_history[line].push_back(ric_tb_pkg::line_status_word(counts[line]));
  endfunction

  // a LINE_STATUS value read while snapshots arrive must be one that the line has had
  function bit status_seen(int line, logic [31:0] value);
    foreach (status_history[line][n])
      if (status_history[line][n] == value)
        return 1;
    return 0;
  endfunction

  function ric_tb_symbol_record last_finished(int line);
    for (int n = finished.size() - 1; n >= 0; n--)
      if (finished[n].line == line)
        return finished[n];
    return null;
  endfunction
endclass
