// Framing, prediction by the reference model at N lanes, output, status and tone SRAM access checks
`timescale 1ns/1ps
class ric_tb_scoreboard;
  ric_lane_model_pkg::ric_lane_model model;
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
  int passes_checked;
  longint tin_sos_cycles[$];
  longint tout_sos_cycles[$];
  int compared_tones;

  function new(int lane_count);
    model = new(lane_count);
    lanes = lane_count;
    errors = 0;
    shown_limit = 40;
    first_error = "";
    serial = 0;
    discarded = 0;
    short_symbols = 0;
    spacing_checked = 0;
    passes_checked = 0;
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
    if (synced && ric_model_pkg::stored_enable(fill_config.enable, fill_config.bypass, fill_line))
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
    record.enable = ric_model_pkg::stored_enable(fill_config.enable, fill_config.bypass, fill_line);
    record.sos_in_cycle = fill_sos_cycle;
    record.sos_in_time = fill_sos_time;
    record.last_in_cycle = cycle;
    record.tones_in = fill_tones;
    record.ambiguous = fill_ambiguous;
    record.alternative_cfg = fill_alternative;
    pending.push_back(record);
    predict_pending();
  endfunction

  // issue cycles of each tone, from the cover counts of a prediction
  function void cover_groups(ric_lane_model_pkg::ric_lane_model predictor, ric_tb_symbol_record record,
                             bit alternative);
    int covering;
    byte groups;
    for (int t = 0; t < ric_tb_pkg::TONES; t++) begin
      covering = predictor.cover_count(record.line, t);
      groups = byte'(ric_lane_model_pkg::issue_groups(covering, lanes));
      if (alternative) begin
        record.alternative_groups[t] = groups;
        record.alternative_covers[t] = byte'(covering);
        if (covering > record.alternative_max_cover)
          record.alternative_max_cover = covering;
      end else begin
        record.groups[t] = groups;
        record.covers[t] = byte'(covering);
        if (covering > record.max_cover)
          record.max_cover = covering;
      end
    end
    if (alternative)
      record.alternative_pass_cycles = predictor.pass_issue_cycles(record.line);
    else
      record.pass_cycles = predictor.pass_issue_cycles(record.line);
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
        record.alternative_model = model.clone();
        record.alternative_model.process_line_symbol(record.line, record.alternative_cfg.enable,
                                                     record.alternative_cfg.bypass,
                                                     ric_tb_pkg::config_thresh(record.alternative_cfg, record.line),
                                                     int'(record.alternative_cfg.age_limit), record.tones_in,
                                                     record.alternative_expected, record.alternative_status);
        cover_groups(record.alternative_model, record, 1);
      end
      model.process_line_symbol(record.line, record.cfg.enable, record.cfg.bypass,
                                ric_tb_pkg::config_thresh(record.cfg, record.line), int'(record.cfg.age_limit),
                                record.tones_in, record.expected, record.status);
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
      record.enable = ric_model_pkg::stored_enable(record.alternative_cfg.enable, record.alternative_cfg.bypass,
                                                   record.line);
      record.expected = record.alternative_expected;
      record.status = record.alternative_status;
      record.groups = record.alternative_groups;
      record.covers = record.alternative_covers;
      record.max_cover = record.alternative_max_cover;
      record.pass_cycles = record.alternative_pass_cycles;
      model = record.alternative_model;
    end else begin
      error($sformatf("symbol %0d line %0d matches neither configuration: %0d tones differ from the earlier one and %0d from the later one",
                      record.serial, record.line, record.mismatches, record.alternative_mismatches));
      record.resolved = 0;
    end
  endfunction

  function void tout_stall(longint cycle);
    last_stall_cycle = cycle;
    if (pending.size() > 0) begin
      pending[0].stall_cycles++;
      pending[0].last_stall_cycle = cycle;
    end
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
      check_pass_length(record);
      void'(pending.pop_front());
      finished.push_back(record);
      drain(record);
      predict_pending();
    end
  endfunction

  // A line-symbol that left with tout_ready high throughout took exactly its issue cycles from its
  // first tone to its last, one a tone and one more for each further group of LANES interferers.
  function void check_pass_length(ric_tb_symbol_record record);
    longint span;
    if (record.stall_cycles != 0 || last_stall_cycle >= record.out_cycle[0] - 20)
      return;
    span = record.out_cycle[ric_tb_pkg::TONES - 1] - record.out_cycle[0];
    passes_checked++;
    if (span != longint'(record.pass_cycles - int'(record.groups[0])))
      error($sformatf("symbol %0d line %0d: tone-out took %0d cycles from tone 0 to tone 2,047, its %0d issue cycles give %0d",
                      record.serial, record.line, span, record.pass_cycles, record.pass_cycles - record.groups[0]));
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
    for (int n = 0; n < status_history[line].size(); n++)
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

// One line-symbol held by the engine, with the tone SRAM reads that it got
class ric_tb_sram_window;
  int half;
  ric_tb_symbol_record record;
  longint opened;
  longint closed;
  longint aborted;
  int read_sram[$];
  int read_word[$];
  longint read_edge[$];
  longint stalls[$];

  function new(int holding_half, ric_tb_symbol_record completed, longint last_write);
    half = holding_half;
    record = completed;
    opened = last_write;
    closed = -1;
    aborted = -1;
  endfunction
endclass

// The tone SRAMs' accesses, as the bench's SRAM models post them, against the rule of the
// specification, which the bench follows from the ports alone. Edges are core_clk's rising edges
// in the monitor's count, and a pin event is taken up at the edge after its own, once every model
// of that instant has posted.
class ric_tb_sram_check;
  virtual ric_tb_if vif;
  ric_tb_scoreboard sb;

  localparam int TONES = ric_tb_pkg::TONES;
  localparam int TONE_SRAMS = ric_tb_pkg::TONE_SRAMS;
  localparam int BIST_OPERATIONS = ric_tb_pkg::BIST_OPERATIONS;
  localparam int RING = 16;

  // edges of the rule
  localparam int WRITE_DELAY = 2;
  localparam int READ_TO_OUT = 7;
  localparam int RESET_DRAIN = 1;
  localparam int BIST_RESET_DRAIN = 3;
  localparam int BIST_ENABLE_LEAD = 2;
  localparam int BIST_ENABLE_TAIL = 3;
  localparam int BIST_CUT_TAIL = 2;

  // The start state is random, so no pin is judged until the first reset has cleared the pin
  // registers through the synchronized reset.
  localparam int STARTUP_EDGES = 8;

  bit decided;
  bit active;
  longint edge_now;
  real edge_time[RING];
  longint edge_count[RING];
  logic ready_at[RING];

  // core reset, and the edges up to which accesses already on their way may still arrive
  bit in_reset;
  longint drain_end;
  longint startup_end;

  // ingress as the tone-in port shows it
  bit synced;
  int tone_count;
  int fill_half;
  logic [31:0] even_word;

  // writes due
  typedef struct {
    int          sram;
    int          word;
    logic [63:0] data;
    longint      due;
    bit          optional;
  } write_due_t;

  write_due_t writes_due[$];

  // line-symbols held by the engine, oldest first
  ric_tb_sram_window windows[$];

  // self-test
  int starts;
  bit test_on;
  bit test_cut;
  longint test_first;
  longint test_drain_end;
  int test_operations[TONE_SRAMS];
  logic bist_enable[TONE_SRAMS];
  longint bist_enable_change[TONE_SRAMS];
  longint last_bist_operation[TONE_SRAMS];

  // figures for the summary
  int writes_checked;
  int fit_reads;
  int subtract_reads;
  int windows_checked;
  int windows_lost;
  int latencies_exact;
  int latencies_later;
  int bist_tests;
  int bist_operations;

  function new(virtual ric_tb_if bus, ric_tb_scoreboard scoreboard);
    vif = bus;
    sb = scoreboard;
    decided = 0;
    active = 0;
    edge_now = 0;
    foreach (edge_time[n]) begin
      edge_time[n] = -1.0;
      edge_count[n] = -1;
      ready_at[n] = 1'b0;
    end
    in_reset = 0;
    drain_end = -1;
    startup_end = -1;
    synced = 0;
    tone_count = 0;
    fill_half = 0;
    even_word = 0;
    starts = 0;
    test_on = 0;
    test_cut = 0;
    test_first = -1;
    test_drain_end = -1;
    foreach (test_operations[s]) begin
      test_operations[s] = 0;
      bist_enable[s] = 1'b0;
      bist_enable_change[s] = -1;
      last_bist_operation[s] = -1;
    end
    writes_checked = 0;
    fit_reads = 0;
    subtract_reads = 0;
    windows_checked = 0;
    windows_lost = 0;
    latencies_exact = 0;
    latencies_later = 0;
    bist_tests = 0;
    bist_operations = 0;
  endfunction

  function void error(string message);
    sb.error($sformatf("tone SRAM access: %s", message));
  endfunction

  function string sram_name(int sram);
    return ric_tb_pkg::sram_name(sram);
  endfunction

  // the edge of a pin event, from the edges of the last cycles
  function longint edge_of(real at);
    for (int n = 0; n < RING; n++)
      if (edge_count[n] >= 0 && edge_time[n] > at - 0.001 && edge_time[n] < at + 0.001)
        return edge_count[n];
    return -1;
  endfunction

  function logic ready_on(longint at_edge);
    if (edge_count[at_edge % RING] != at_edge)
      return 1'bx;
    return ready_at[at_edge % RING];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // each core_clk edge, after the monitor has passed the ports' transfers to the scoreboard

  function void step(longint count);
    edge_now = count;
    edge_time[count % RING] = $realtime;
    edge_count[count % RING] = count;
    ready_at[count % RING] = vif.tin_ready;
    if (!decided)
      decide();
    if (!active) begin
      ric_tb_sram_pins_pkg::events.delete();
      return;
    end
    take_pin_events();
    close_due();
    bist_tail();
    watch_ports();
  endfunction

  // Fault runs use the kit's own SRAM models, which post nothing. Anywhere else a tone SRAM
  // without the bench's model leaves its accesses unchecked, which fails the run.
  function void decide();
    decided = 1;
    if (ric_tb_pkg::faults_present) begin
      $display("tone SRAM access: not checked, the fault runs use the kit's own SRAM models");
      return;
    end
    active = 1;
    for (int s = 0; s < TONE_SRAMS; s++)
      if (!ric_tb_sram_pins_pkg::model_seen[s]) begin
        error($sformatf("no bench model at the pins of %s, so its accesses cannot be checked", sram_name(s)));
        active = 0;
      end
  endfunction

  function void take_pin_events();
    ric_tb_sram_pins_pkg::pin_event_t entry;
    longint at_edge;
    while (ric_tb_sram_pins_pkg::events.size() > 0 && ric_tb_sram_pins_pkg::events[0].at < $realtime - 0.001) begin
      entry = ric_tb_sram_pins_pkg::events.pop_front();
      at_edge = edge_of(entry.at);
      if (at_edge < 0) begin
        error($sformatf("%s: a pin event at %0.3f ns is on no core_clk edge", sram_name(entry.sram), entry.at));
        continue;
      end
      if (at_edge <= startup_end) begin
        if (entry.kind == ric_tb_sram_pins_pkg::PIN_BIST_ENABLE) begin
          bist_enable[entry.sram] = entry.enable;
          bist_enable_change[entry.sram] = at_edge;
        end
        continue;
      end
      case (entry.kind)
        ric_tb_sram_pins_pkg::PIN_FUNCTIONAL: functional_access(entry, at_edge);
        ric_tb_sram_pins_pkg::PIN_BIST: bist_access(entry, at_edge);
        default: bist_enable_changed(entry, at_edge);
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // the functional port

  function void functional_access(ric_tb_sram_pins_pkg::pin_event_t entry, longint at_edge);
    string name;
    name = sram_name(entry.sram);
    if ($isunknown({entry.enable, entry.write, entry.read}) || entry.write == entry.read) begin
      error($sformatf("%s: A_MEN %b with A_WEN %b and A_REN %b at edge %0d", name, entry.enable, entry.write,
                      entry.read, at_edge));
      return;
    end
    if (bist_enable[entry.sram] !== 1'b0)
      error($sformatf("%s: functional %s at edge %0d while A_BIST_EN is %b, so the SRAM ignores it", name,
                      entry.write ? "write" : "read", at_edge, bist_enable[entry.sram]));
    if (entry.write)
      write_access(entry, at_edge);
    else
      read_access(entry, at_edge);
  endfunction

  function void write_access(ric_tb_sram_pins_pkg::pin_event_t entry, longint at_edge);
    foreach (writes_due[n])
      if (writes_due[n].due == at_edge) begin
        if (writes_due[n].sram != entry.sram || writes_due[n].word != entry.address
            || writes_due[n].data !== entry.data)
          error($sformatf("%s written at word %0d with 0x%016h at edge %0d, where %s word %0d was due with 0x%016h",
                          sram_name(entry.sram), entry.address, entry.data, at_edge,
                          sram_name(writes_due[n].sram), writes_due[n].word, writes_due[n].data));
        writes_checked++;
        writes_due.delete(n);
        return;
      end
    error($sformatf("%s written at word %0d at edge %0d, where no tone pair was due", sram_name(entry.sram),
                    entry.address, at_edge));
  endfunction

  // A read belongs to the line-symbol that the engine holds, the oldest one not yet out.
  function void read_access(ric_tb_sram_pins_pkg::pin_event_t entry, longint at_edge);
    ric_tb_sram_window window;
    string name;
    name = $sformatf("%s read at word %0d at edge %0d", sram_name(entry.sram), entry.address, at_edge);
    if (windows.size() == 0) begin
      error($sformatf("%s, while the engine holds no line-symbol", name));
      return;
    end
    window = windows[0];
    if (window.aborted >= 0 && at_edge > drain_end) begin
      error($sformatf("%s, after the core reset at edge %0d", name, window.aborted));
      return;
    end
    if (entry.sram / 2 != window.half) begin
      error($sformatf("%s, while the engine holds half %s", name, window.half ? "B" : "A"));
      return;
    end
    if (at_edge <= window.opened) begin
      error($sformatf("%s, before the write of the last tone pair at edge %0d", name, window.opened));
      return;
    end
    window.read_sram.push_back(entry.sram);
    window.read_word.push_back(entry.address);
    window.read_edge.push_back(at_edge);
  endfunction

  // Every write due by the last edge has been seen by now, and every line-symbol that left has
  // had all of its reads.
  function void close_due();
    while (writes_due.size() > 0 && writes_due[0].due < edge_now) begin
      if (!writes_due[0].optional)
        error($sformatf("%s word %0d not written at edge %0d, when its tone pair was due", sram_name(writes_due[0].sram),
                        writes_due[0].word, writes_due[0].due));
      void'(writes_due.pop_front());
    end
    while (windows.size() > 0) begin
      if (windows[0].closed >= 0 && windows[0].closed < edge_now) begin
        check_window(windows[0]);
        void'(windows.pop_front());
      end else if (windows[0].aborted >= 0 && drain_end < edge_now) begin
        windows_lost++;
        void'(windows.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  // The last 2,048 reads are the subtract pass, tone by tone, and the fit's reads come before
  // them, inside the spans of the interferers that the line-symbol's fit works on.
  function void check_window(ric_tb_sram_window window);
    ric_tb_symbol_record record;
    int first;
    int reads;
    int sram;
    int word;
    int tone;
    int stall;
    longint gap;
    longint expected;
    bit stalled;
    record = window.record;
    reads = window.read_sram.size();
    windows_checked++;
    if (reads < TONES) begin
      error($sformatf("symbol %0d line %0d: %0d tone SRAM reads, fewer than its %0d tones", record.serial,
                      record.line, reads, TONES));
      return;
    end
    first = reads - TONES;
    if (first > 0 && !record.enable)
      error($sformatf("symbol %0d line %0d: %0d reads before the subtract pass, but it was started with ENABLE clear",
                      record.serial, record.line, first));
    for (int n = 0; n < first; n++) begin
      tone = 1024 * (window.read_sram[n] % 2) + 2 * window.read_word[n];
      if (record.covers[tone] == 0 && record.covers[tone + 1] == 0)
        error($sformatf("symbol %0d line %0d: fit read of %s word %0d at edge %0d, tones %0d and %0d lie in no interferer's span",
                        record.serial, record.line, sram_name(window.read_sram[n]), window.read_word[n],
                        window.read_edge[n], tone, tone + 1));
    end
    fit_reads += first;
    stall = 0;
    for (int t = 0; t < TONES; t++) begin
      sram = 2 * window.half + t / 1024;
      word = (t % 1024) / 2;
      if (window.read_sram[first + t] != sram || window.read_word[first + t] != word) begin
        error($sformatf("symbol %0d line %0d: subtract read %0d was %s word %0d at edge %0d, tone %0d is in %s word %0d",
                        record.serial, record.line, t, sram_name(window.read_sram[first + t]),
                        window.read_word[first + t], window.read_edge[first + t], t, sram_name(sram), word));
        return;
      end
      // The issue rule looks at the output two edges ahead of the read, so a stall at the edge
      // before the read can still hold the tone back.
      gap = record.out_cycle[t] - window.read_edge[first + t];
      expected = READ_TO_OUT + longint'(record.groups[t]) - 1;
      while (stall < window.stalls.size() && window.stalls[stall] < window.read_edge[first + t] - 1)
        stall++;
      stalled = stall < window.stalls.size() && window.stalls[stall] < record.out_cycle[t];
      if (gap < expected || (!stalled && gap != expected))
        error($sformatf("symbol %0d line %0d: tone %0d left %0d edges after its read at edge %0d, expected %0s%0d (%0d issue cycles)",
                        record.serial, record.line, t, gap, window.read_edge[first + t], stalled ? "at least " : "",
                        expected, record.groups[t]));
      else if (stalled)
        latencies_later++;
      else
        latencies_exact++;
    end
    subtract_reads += TONES;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // the ports at this edge

  function void watch_ports();
    int t;
    int sram;
    ric_tb_symbol_record record;
    ric_tb_sram_window window;

    if (vif.core_rst_n !== 1'b1) begin
      if (!in_reset)
        reset_fell();
      return;
    end
    if (in_reset) begin
      // a START accepted before the end of the reset never reaches a test
      in_reset = 0;
      starts = 0;
    end

    if (vif.tin_valid && vif.tin_ready === 1'b1) begin
      if (vif.tin_sos === 1'b1) begin
        synced = 1;
        tone_count = 0;
      end
      if (synced) begin
        t = tone_count;
        if (t % 2 == 0) begin
          even_word = {vif.tin_class, vif.tin_i, vif.tin_q};
        end else begin
          sram = 2 * fill_half + t / 1024;
          writes_due.push_back('{sram: sram, word: (t % 1024) / 2,
                                 data: {vif.tin_class, vif.tin_i, vif.tin_q, even_word},
                                 due: edge_now + WRITE_DELAY, optional: 0});
        end
        tone_count++;
        if (tone_count == TONES) begin
          synced = 0;
          record = sb.pending.size() > 0 ? sb.pending[sb.pending.size() - 1] : null;
          if (record == null || record.last_in_cycle != edge_now)
            error($sformatf("the line-symbol completed at edge %0d is not the scoreboard's last", edge_now));
          else begin
            window = new(fill_half, record, edge_now + WRITE_DELAY);
            windows.push_back(window);
          end
          fill_half = 1 - fill_half;
        end
      end
    end

    foreach (windows[n])
      if (windows[n].closed < 0 && windows[n].aborted < 0) begin
        if (vif.tout_valid === 1'b1 && vif.tout_ready !== 1'b1)
          windows[n].stalls.push_back(edge_now);
        if (windows[n].record.received == TONES)
          windows[n].closed = edge_now;
        break;
      end
  endfunction

  // The pin registers are cleared by a synchronized copy of the reset, so what they hold still
  // reaches the SRAMs for a few edges. A write due then may or may not be made.
  function void reset_fell();
    in_reset = 1;
    drain_end = edge_now + RESET_DRAIN - 1;
    if (startup_end < 0)
      startup_end = edge_now + STARTUP_EDGES - 1;
    synced = 0;
    tone_count = 0;
    fill_half = 0;
    foreach (writes_due[n])
      if (writes_due[n].due >= edge_now)
        writes_due[n].optional = 1;
    foreach (windows[n])
      if (windows[n].closed < 0 && windows[n].aborted < 0)
        windows[n].aborted = edge_now;
    if (test_on) begin
      test_cut = 1;
      test_drain_end = edge_now + BIST_RESET_DRAIN - 1;
    end
    starts = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // the self-test's BIST port

  // an accepted START, seen at the APB pins by the top module
  function void start_accepted();
    starts++;
  endfunction

  function void bist_access(ric_tb_sram_pins_pkg::pin_event_t entry, longint at_edge);
    string name;
    name = sram_name(entry.sram);
    if ($isunknown({entry.enable, entry.write, entry.read}) || (entry.write == entry.read)) begin
      error($sformatf("%s: A_BIST_MEN %b with A_BIST_WEN %b and A_BIST_REN %b at edge %0d", name, entry.enable,
                      entry.write, entry.read, at_edge));
      return;
    end
    if (bist_enable[entry.sram] !== 1'b1 || (test_operations[entry.sram] == 0 || !test_on)
        && bist_enable_change[entry.sram] != at_edge - BIST_ENABLE_LEAD)
      error($sformatf("%s: self-test operation at edge %0d with A_BIST_EN %b%s", name, at_edge, bist_enable[entry.sram],
                      bist_enable_change[entry.sram] < 0 ? "" : $sformatf(" since edge %0d", bist_enable_change[entry.sram])));
    if (!test_on)
      test_begin(at_edge);
    if (!test_on)
      return;
    if (test_operations[entry.sram] == 0 ? at_edge != test_first : at_edge != last_bist_operation[entry.sram] + 1)
      error($sformatf("%s: self-test operation %0d at edge %0d, in a test that began at edge %0d", name,
                      test_operations[entry.sram], at_edge, test_first));
    if (test_operations[entry.sram] >= BIST_OPERATIONS || (test_cut && at_edge > test_drain_end))
      error($sformatf("%s: self-test operation %0d at edge %0d, after the end of the test that began at edge %0d",
                      name, test_operations[entry.sram], at_edge, test_first));
    if (ready_on(at_edge) !== 1'b0)
      error($sformatf("%s: self-test operation at edge %0d with tin_ready %b", name, at_edge, ready_on(at_edge)));
    test_operations[entry.sram]++;
    last_bist_operation[entry.sram] = at_edge;
    bist_operations++;
  endfunction

  // A test uses one accepted START and starts only with no line-symbol in the macro.
  function void test_begin(longint at_edge);
    if (starts == 0) begin
      error($sformatf("self-test operation at edge %0d with no START accepted since the last core reset", at_edge));
      return;
    end
    if (windows.size() != 0 || synced || writes_due.size() != 0)
      error($sformatf("self-test began at edge %0d with a line-symbol in the macro", at_edge));
    starts--;
    test_on = 1;
    test_cut = 0;
    test_first = at_edge;
    foreach (test_operations[s])
      test_operations[s] = 0;
  endfunction

  function void test_end();
    if (!test_cut)
      foreach (test_operations[s])
        if (test_operations[s] != BIST_OPERATIONS)
          error($sformatf("%s: %0d self-test operations in the test from edge %0d, expected %0d", sram_name(s),
                          test_operations[s], test_first, BIST_OPERATIONS));
    test_on = 0;
    bist_tests++;
  endfunction

  // A_BIST_EN rises two edges ahead of a test's first operation and falls three edges after its
  // last, or two after it where a core reset stops the test.
  function void bist_enable_changed(ric_tb_sram_pins_pkg::pin_event_t entry, longint at_edge);
    int s;
    bit operated;
    s = entry.sram;
    operated = last_bist_operation[s] > bist_enable_change[s];
    if (entry.enable === 1'b1) begin
      if (starts == 0 || in_reset)
        error($sformatf("%s: A_BIST_EN rose at edge %0d with no START accepted", sram_name(s), at_edge));
    end else if (entry.enable === 1'b0) begin
      if (operated && last_bist_operation[s] != at_edge - (test_cut ? BIST_CUT_TAIL : BIST_ENABLE_TAIL))
        error($sformatf("%s: A_BIST_EN fell at edge %0d, the last operation was at edge %0d", sram_name(s), at_edge,
                        last_bist_operation[s]));
      if (!operated && !(in_reset || at_edge <= drain_end + BIST_ENABLE_TAIL))
        error($sformatf("%s: A_BIST_EN fell at edge %0d after no operation since it rose at edge %0d", sram_name(s),
                        at_edge, bist_enable_change[s]));
    end else begin
      error($sformatf("%s: A_BIST_EN is %b at edge %0d", sram_name(s), entry.enable, at_edge));
    end
    bist_enable[s] = entry.enable;
    bist_enable_change[s] = at_edge;
  endfunction

  function void bist_tail();
    if (!test_on)
      return;
    if ((test_cut && edge_now > test_drain_end + 1) || edge_now > test_first + BIST_OPERATIONS + 1)
      test_end();
  endfunction

  function void summary();
    if (!active)
      return;
    take_pin_events();
    $display("summary: tone SRAM accesses: %0d writes, %0d fit and %0d subtract reads in %0d line-symbols (%0d lost to resets), %0d tones out at once and %0d later after a stall, %0d self-test operations in %0d tests",
             writes_checked, fit_reads, subtract_reads, windows_checked, windows_lost, latencies_exact,
             latencies_later, bist_operations, bist_tests);
  endfunction
endclass
