// Two-lane bench environment: drivers, register model, configuration and reset control
`timescale 1ns/1ps
import ric_tb_pkg::*;

class ric_tb_env;
  virtual ric_tb_if vif;
  ric_tb_apb_master apb;
  ric_tb_tone_source source;
  ric_tb_tone_sink sink;
  ric_tb_scoreboard sb;
  ric_tb_sram_check sram;
  ric_tb_random random;
  ric_tb_kernel kernel;
  ric_tb_line_plan plans[LINES];
  int lanes;
  string test_name;
  int seed;
  real core_period;
  real pclk_period;
  real pclk_phase;
  longint cycle;
  bit checks_armed;
  bit test_mode_request;
  bit finished;

  // registers as software sees them
  config_t reg_config;
  logic [3:0] irq_enable;
  int kernel_address;
  logic [31:0] kernel_shadow[512];

  // memory self-test registers as they read once DONE is seen, and whether they hold them now
  logic [31:0] bist_status_expected;
  logic [31:0] bist_fail_address_expected;
  logic [63:0] bist_fail_bits_expected;
  bit bist_settled;

  // what the run did, for its summary
  int core_resets;
  int apb_resets;
  int kernel_accepted;
  int kernel_refused;
  int status_compared;
  int ready_cycles_max;
  int ready_probes;

  // port monitor state
  tone_entry_t tin_tone;
  bit tout_held;
  logic [34:0] tout_held_value;

  function new(virtual ric_tb_if bus, int lane_count, string name, int run_seed, real core_clock_period,
               real pclk_clock_period, real pclk_start);
    vif = bus;
    lanes = lane_count;
    last_core_reset_time = -1.0;
    last_apb_reset_time = -1.0;
    test_name = name;
    seed = run_seed;
    core_period = core_clock_period;
    pclk_period = pclk_clock_period;
    pclk_phase = pclk_start;
    cycle = 0;
    checks_armed = 0;
    test_mode_request = 0;
    finished = 0;
    tout_held = 0;
    core_resets = 0;
    apb_resets = 0;
    kernel_accepted = 0;
    kernel_refused = 0;
    status_compared = 0;
    ready_cycles_max = 0;
    ready_probes = 0;
    bist_status_expected = 0;
    bist_fail_address_expected = 0;
    bist_fail_bits_expected = 0;
    bist_settled = 1;
    bist_tests = 0;
    bist_length = 0;
    bist_watch = 0;
    bist_edges = 0;
    bist_edge_time = 0.0;
    gate_quiet = 0;
    gate_quiet_checks = 0;
    gate_busy_checks = 0;
    apb = new(bus);
    source = new(bus);
    sink = new();
    sb = new(lane_count);
    sram = new(bus, sb);
    random = new(longint'(run_seed));
    kernel = new();
    foreach (plans[line])
      plans[line] = new(line);
  endfunction

  // port monitor
  task monitor();
    forever begin
      @(posedge vif.core_clk);
      cycle++;
      if (checks_armed) begin
        if (vif.core_rst_n === 1'b0) begin
          if (vif.tin_ready !== 1'b0)
            sb.error("tin_ready is not low during the core reset");
          if (vif.tout_valid !== 1'b0)
            sb.error("tout_valid is not low during the core reset");
          tout_held = 0;
        end else begin
          if ($isunknown(vif.tin_ready) || $isunknown(vif.tout_valid))
            sb.error("tin_ready or tout_valid is unknown");
          if (vif.tin_valid && vif.tin_ready === 1'b1) begin
            tin_tone.sos = vif.tin_sos;
            tin_tone.line = vif.tin_line;
            tin_tone.cls = vif.tin_class;
            tin_tone.i = vif.tin_i;
            tin_tone.q = vif.tin_q;
            sb.tin_transfer(tin_tone, cycle);
          end
          if (tout_held && (vif.tout_valid !== 1'b1
                            || {vif.tout_sos, vif.tout_line, vif.tout_class, vif.tout_i, vif.tout_q} !== tout_held_value))
            sb.error("tone-out changed or fell while it waited for tout_ready");
          if (vif.tout_valid === 1'b1 && vif.tout_ready) begin
            if ($isunknown({vif.tout_sos, vif.tout_line, vif.tout_class, vif.tout_i, vif.tout_q}))
              sb.error("tone-out carries unknown bits");
            sb.tout_transfer(cycle, vif.tout_i, vif.tout_q, vif.tout_class, vif.tout_line, vif.tout_sos);
          end else if (vif.tout_valid === 1'b1) begin
            sb.tout_stall(cycle);
          end
          tout_held = vif.tout_valid === 1'b1 && !vif.tout_ready;
          tout_held_value = {vif.tout_sos, vif.tout_line, vif.tout_class, vif.tout_i, vif.tout_q};
        end
      end
      sram.step(cycle);
    end
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE, checked where both are known
  task check_irq_pin(logic [3:0] status);
    if (vif.irq !== |(status & irq_enable))
      sb.error($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", vif.irq, status, irq_enable));
  endtask

  task finish_run();
    if (finished)
      return;
    finished = 1;
    $display("summary: test %s seed %0d, %0d line-symbols out, %0d tones compared, %0d spacings and %0d pass lengths checked, %0d APB accesses",
             test_name, seed, sb.finished.size(), sb.compared_tones, sb.spacing_checked, sb.passes_checked,
             apb.accesses);
    $display("summary: %0d core resets, %0d APB resets, kernel writes %0d taken and %0d refused, %0d status words compared, tin_ready up at most %0d cycles after a core reset",
             core_resets, apb_resets, kernel_accepted, kernel_refused, status_compared, ready_cycles_max);
    $display("summary: tin_ready held in %0d cycles while tin_valid and the tone moved", ready_probes);
    if (bist_tests > 0)
      $display("summary: %0d memory self-tests ran to DONE, %0d cycles each", bist_tests, bist_length);
    gate_quiet_check("end of the run");
    sram.summary();
    if (gate_probe_present)
      $display("summary: gated clocks still over %0d spans without a test, and clocking in %0d tests", gate_quiet_checks,
               gate_busy_checks);
    if (ready_probes == 0)
      sb.error("the tin_ready probe never ran");
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", sb.errors, sb.first_error);
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // waiting

  task core_cycles(int count);
    repeat (count) @(posedge vif.core_clk);
  endtask

  task wait_tin_ready(string where);
    int count;
    count = 0;
    while (vif.tin_ready !== 1'b1 && count < READY_LIMIT_CYCLES) begin
      @(posedge vif.core_clk);
      count++;
    end
    if (vif.tin_ready !== 1'b1)
      sb.error($sformatf("%s: tin_ready still low %0d cycles after the core reset ended", where, count));
    else if (count > ready_cycles_max)
      ready_cycles_max = count;
  endtask

  // the source has sent everything and every completed line-symbol has left
  task wait_drained(string where, real limit_ns = 400_000.0);
    real start;
    int quiet;
    start = $realtime;
    quiet = 0;
    // quiet on two edges in a row, since the source and the monitor act on the same edge
    while (quiet < 2) begin
      @(posedge vif.core_clk);
      if (source.queue.size() > 0 || vif.tin_valid || sb.pending.size() > 0)
        quiet = 0;
      else
        quiet++;
      if ($realtime - start > limit_ns) begin
        sb.error($sformatf("%s: traffic did not drain in %0.0f ns (%0d tones queued, %0d line-symbols pending)",
                           where, limit_ns, source.queue.size(), sb.pending.size()));
        return;
      end
    end
    core_cycles(120);
  endtask

  task wait_tones_taken(int count, string where);
    real start;
    start = $realtime;
    while (source.taken < count) begin
      @(posedge vif.core_clk);
      if ($realtime - start > 400_000.0) begin
        sb.error($sformatf("%s: tone-in stopped at %0d tones", where, source.taken));
        return;
      end
    end
  endtask

  task wait_tones_out(int count, string where);
    real start;
    start = $realtime;
    while (sb.compared_tones < count) begin
      @(posedge vif.core_clk);
      if ($realtime - start > 400_000.0) begin
        sb.error($sformatf("%s: tone-out stopped at %0d tones", where, sb.compared_tones));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // APB

  function bit is_mapped(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word <= 10'h009 || (word >= 10'h010 && word <= 10'h018) || word == REG_CONFIG[11:2] || word == REG_ID[11:2];
  endfunction

  function bit is_read_only(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word == REG_ID[11:2] || word == REG_CONFIG[11:2] || (word >= REG_LINE_STATUS0[11:2] && word <= REG_LINE_STATUS0[11:2] + 3)
           || (word >= REG_BIST_STATUS[11:2] && word <= REG_BIST_FAIL_BITS1[11:2]);
  endfunction

  function bit is_identity(logic [11:0] address);
    return address[11:2] == REG_ID[11:2] || address[11:2] == REG_CONFIG[11:2];
  endfunction

  function string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // what a read must return, when the bench knows it
  function bit expected_read(logic [11:0] address, output logic [31:0] value);
    logic [9:0] word;
    int line;
    word = address[11:2];
    value = 0;
    if (!is_mapped(address))
      return 1;
    case (word)
      REG_CTRL[11:2]: value = ctrl_read(reg_config);
      REG_AGE_LIMIT[11:2]: value = {24'b0, reg_config.age_limit};
      REG_IRQ_STATUS[11:2]: begin
        value = {28'b0, sb.irq_expected};
        return sb.irq_known;
      end
      REG_IRQ_ENABLE[11:2]: value = {28'b0, irq_enable};
      REG_KERNEL_ADDR[11:2]: value = 32'(kernel_address);
      REG_KERNEL_DATA[11:2]: value = 0;
      REG_BIST_CTRL[11:2]: value = 0;
      REG_BIST_STATUS[11:2]: begin
        value = bist_status_expected;
        return bist_settled;
      end
      REG_BIST_FAIL_ADDR[11:2]: begin
        value = bist_fail_address_expected;
        return bist_settled;
      end
      REG_BIST_FAIL_BITS0[11:2]: begin
        value = bist_fail_bits_expected[31:0];
        return bist_settled;
      end
      REG_BIST_FAIL_BITS1[11:2]: begin
        value = bist_fail_bits_expected[63:32];
        return bist_settled;
      end
      REG_CONFIG[11:2]: value = CONFIG_VALUE;
      REG_ID[11:2]: value = ID_VALUE;
      default: begin
        if (word >= REG_THRESH0[11:2] && word <= REG_THRESH0[11:2] + 3) begin
          value = {2'b0, config_thresh(reg_config, int'(word) - int'(REG_THRESH0[11:2]))};
        end else begin
          line = int'(word) - int'(REG_LINE_STATUS0[11:2]);
          value = line_status_word(sb.counts[line]);
          return sb.status_known[line];
        end
      end
    endcase
    return 1;
  endfunction

  // register model after a completed write
  task apply_write(logic [11:0] address, logic [31:0] data);
    logic [9:0] word;
    word = address[11:2];
    if (word == REG_CTRL[11:2]) begin
      reg_config.enable = data[0];
      if (REVISION >= 1)
        reg_config.bypass = data[7:4];
    end else if (word == REG_AGE_LIMIT[11:2])
      reg_config.age_limit = data[7:0];
    else if (word == REG_IRQ_STATUS[11:2])
      sb.irq_expected = sb.irq_expected & ~data[3:0];
    else if (word == REG_IRQ_ENABLE[11:2])
      irq_enable = data[3:0];
    else if (word >= REG_THRESH0[11:2] && word <= REG_THRESH0[11:2] + 3)
      reg_config = config_with_thresh(reg_config, int'(word) - int'(REG_THRESH0[11:2]), data[29:0]);
    else if (word == REG_KERNEL_ADDR[11:2])
      kernel_address = int'(data[8:0]);
  endtask

  task apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error, output int outcome);
    int waits;
    apb.access(write, address, data, read_data, error, waits, outcome);
    if (outcome == APB_TIMEOUT) begin
      sb.error($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", access_name(write),
                         address, waits));
      return;
    end
    if (outcome == APB_ABORTED)
      return;
    if (waits != 0 && !(write && address[11:2] == REG_KERNEL_DATA[11:2]))
      sb.error($sformatf("APB %s of 0x%03h took %0d wait states", access_name(write), address, waits));
    // KERNEL_DATA and BIST_CTRL have their own rules, and the interface leaves apb_pslverr open on
    // writes to RO registers other than CONFIG and ID
    if (error !== (is_mapped(address) ? 1'b0 : 1'b1) && !(write && is_read_only(address) && !is_identity(address))
        && !(write && address[11:2] == REG_KERNEL_DATA[11:2]) && !(write && address[11:2] == REG_BIST_CTRL[11:2]))
      sb.error($sformatf("APB %s of 0x%03h: apb_pslverr %b", access_name(write), address, error));
    if (write && !error && !reset_after_access())
      apply_write(address, data);
  endtask

  // A presetn after the access ended has already put the register model back to reset values,
  // and the class may only now see that the access ended.
  function bit reset_after_access();
    return last_apb_reset_time > apb.completion_time;
  endfunction

  task apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int outcome;
    apb_access(1, address, data, unused, error, outcome);
  endtask

  // read and compare with the register model
  task apb_check(logic [11:0] address, string where);
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    int outcome;
    apb_access(0, address, 0, value, error, outcome);
    if (outcome != APB_DONE || reset_after_access())
      return;
    if (expected_read(address, expected)) begin
      if (address[11:2] >= REG_LINE_STATUS0[11:2] && address[11:2] <= REG_LINE_STATUS0[11:2] + 3)
        status_compared++;
      if (value !== expected)
        sb.error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", where, value, address, expected));
    end
  endtask

  task apb_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    int outcome;
    apb_access(0, address, 0, value, error, outcome);
  endtask

  // ---------------------------------------------------------------------------------------------
  // configuration

  // Hold back new line-symbols while a configuration may be on its way to the core.
  task hold_sos_begin();
    int count;
    source.hold_sos = 1;
    @(posedge vif.core_clk);
    count = 0;
    while (source.sos_offered()) begin
      @(posedge vif.core_clk);
      count++;
      if (count > 20000) begin
        sb.error("a tin_sos tone waited for 20,000 cycles");
        return;
      end
    end
  endtask

  task hold_sos_end();
    #(SETTLE_NS);
    source.hold_sos = 0;
  endtask

  task config_write(logic [11:0] address, logic [31:0] data);
    hold_sos_begin();
    apb_write(address, data);
    sb.core_config = reg_config;
    hold_sos_end();
  endtask

  task program_config(config_t cfg);
    hold_sos_begin();
    apb_write(REG_AGE_LIMIT, 32'(cfg.age_limit));
    apb_write(REG_THRESH0, 32'(cfg.thresh0));
    apb_write(REG_THRESH0 + 4, 32'(cfg.thresh1));
    apb_write(REG_THRESH0 + 8, 32'(cfg.thresh2));
    apb_write(REG_THRESH0 + 12, 32'(cfg.thresh3));
    apb_write(REG_CTRL, ctrl_word(cfg.enable, cfg.bypass));
    sb.core_config = reg_config;
    hold_sos_end();
  endtask

  function config_t make_config(bit enable, int age_limit, logic [29:0] thresh);
    config_t cfg;
    cfg.bypass = 4'b0;
    cfg.enable = enable;
    cfg.age_limit = 8'(age_limit);
    cfg.thresh0 = thresh;
    cfg.thresh1 = thresh + 1000;
    cfg.thresh2 = thresh + 2000;
    cfg.thresh3 = thresh + 3000;
    return cfg;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // kernel

  task kernel_set_address(int address);
    apb_write(REG_KERNEL_ADDR, 32'(address));
  endtask

  // one KERNEL_DATA write, checked against the acceptance rule
  task kernel_write(logic [31:0] data, output bit refused);
    logic [31:0] unused;
    bit expect_refused;
    int outcome;
    int address;
    address = kernel_address;
    expect_refused = sb.kernel_write_refused();
    apb_access(1, REG_KERNEL_DATA, data, unused, refused, outcome);
    if (outcome != APB_DONE || reset_after_access()) begin
      refused = 1;
      return;
    end
    if (refused != expect_refused)
      sb.error($sformatf("KERNEL_DATA write to word %0d %s, expected %s", address,
                         refused ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
    if (refused)
      kernel_refused++;
    else
      kernel_accepted++;
    if (!refused) begin
      sb.model.write_kernel(address, data);
      kernel_shadow[address] = data;
    end
    kernel_address = (kernel_address + 1) % 512;
  endtask

  task load_kernel_words(logic [31:0] words[512], int first, int count);
    bit refused;
    kernel_set_address(first);
    for (int n = 0; n < count; n++)
      kernel_write(words[(first + n) % 512], refused);
  endtask

  task load_kernel(logic [31:0] words[512]);
    load_kernel_words(words, 0, 512);
  endtask

  // ---------------------------------------------------------------------------------------------
  // memory self-test

  // The window of a test as the ports show it, kept by bist_monitor from the end of an accepted
  // START: the cycle of that end, every run of cycles with tin_ready low, and the first cycle with
  // irq high. The test itself is the last low run before DONE. Cycles are counted in edges of
  // core_clk, and an edge counts the cycle that it ends.
  bit bist_watch;
  longint bist_edges;
  real bist_edge_time;
  longint bist_start_cycle;
  real bist_start_time;
  longint bist_first_fall;
  longint bist_low_since;
  longint bist_fall_cycle;
  longint bist_rise_cycle;
  longint bist_irq_cycle;
  int bist_tout_in_low;
  int bist_tout_in_window;
  bit bist_cut;
  bit bist_irq_at_start;
  ready_low_t bist_low_runs[$];

  // tone-in and tone-out since the START: the first cycle with a tin_sos tone offered, the first
  // in which one was taken, and the last tone-out transfer
  longint bist_sos_offered;
  longint bist_sos_taken;
  longint bist_tout_last;

  // The same events kept in every cycle, so that a START whose end the bench sees a pclk cycle late
  // still gets those that came after its end.
  longint low_edge;
  longint sos_offer_edge;
  longint sos_taken_edge;
  longint tout_edge;
  bit sos_was_offered;
  int reset_high_edges;

  // the gated clocks' edges at the last fall and rise of tin_ready
  longint bist_gate_at_fall[BIST_GATES];
  longint bist_gate_at_rise[BIST_GATES];

  // the test length in this run, which every full test must repeat exactly
  int bist_length;
  int bist_tests;

  // times of the last window, for the power figure's window
  real bist_fall_time;
  real bist_rise_time;

  task bist_monitor();
    bit offered;
    ready_low_t run;
    low_edge = -1;
    sos_offer_edge = -1;
    sos_taken_edge = -1;
    tout_edge = -1;
    sos_was_offered = 0;
    reset_high_edges = 0;
    forever begin
      @(posedge vif.core_clk);
      bist_edges++;
      bist_edge_time = $realtime;

      // events at the ports
      if (vif.core_rst_n === 1'b1) begin
        if (vif.tin_ready !== 1'b1 && low_edge < 0)
          low_edge = bist_edges;
        else if (vif.tin_ready === 1'b1)
          low_edge = -1;
        offered = vif.tin_valid === 1'b1 && vif.tin_sos === 1'b1;
        if (offered && !sos_was_offered)
          sos_offer_edge = bist_edges;
        sos_was_offered = offered;
        if (offered && vif.tin_ready === 1'b1)
          sos_taken_edge = bist_edges;
        if (vif.tout_valid === 1'b1 && vif.tout_ready === 1'b1)
          tout_edge = bist_edges;
      end else begin
        low_edge = -1;
        sos_was_offered = 0;
      end

      // the gated clocks are quiet from eight cycles after a core reset, once the port units' run
      // inputs have risen, unless a START has come already
      if (vif.core_rst_n !== 1'b1) begin
        reset_high_edges = 0;
      end else if (reset_high_edges < 8) begin
        reset_high_edges++;
        if (reset_high_edges == 8 && !sb.bist_running)
          gate_quiet_begin("eight cycles after the core reset", gate_edges_settled);
      end

      if (bist_watch && vif.core_rst_n === 1'b1) begin
        if (bist_sos_offered < 0 && sos_offer_edge > bist_start_cycle)
          bist_sos_offered = sos_offer_edge;
        if (bist_sos_taken < 0 && sos_taken_edge > bist_start_cycle)
          bist_sos_taken = sos_taken_edge;
        if (tout_edge > bist_start_cycle)
          bist_tout_last = tout_edge;
        if (vif.tin_ready !== 1'b1) begin
          if (bist_low_since < 0) begin
            bist_low_since = bist_edges;
            bist_tout_in_low = 0;
            bist_gate_at_fall = gate_edges_settled;
            if (bist_first_fall < 0)
              bist_first_fall = bist_edges;
          end
          if (vif.tout_valid === 1'b1)
            bist_tout_in_low++;
        end else if (bist_low_since >= 0) begin
          bist_fall_cycle = bist_low_since;
          bist_rise_cycle = bist_edges;
          bist_rise_time = $realtime;
          bist_fall_time = $realtime - (bist_rise_cycle - bist_fall_cycle) * core_period;
          bist_tout_in_window = bist_tout_in_low;
          bist_gate_at_rise = gate_edges_settled;
          run.fall = bist_fall_cycle;
          run.rise = bist_rise_cycle;
          bist_low_runs.push_back(run);
          bist_low_since = -1;
        end
        if (vif.irq === 1'b1 && bist_irq_cycle < 0)
          bist_irq_cycle = bist_edges;
      end
    end
  endtask

  // Edges of core_clk after a time up to now. One at that very time counts as before it, since a
  // register that it clocks still takes the old value.
  function longint edges_after(real at_time);
    if (bist_edge_time <= at_time + 0.001)
      return 0;
    return longint'($floor((bist_edge_time - at_time - 0.001) / core_period)) + 1;
  endfunction

  // The watch starts at the end of the START write, which the bench may see a pclk cycle late.
  function void bist_watch_begin(string where);
    gate_quiet_check(where);
    gate_quiet = 0;
    bist_watch = 1;
    bist_start_time = apb.completion_time;
    bist_start_cycle = bist_edges - edges_after(apb.completion_time);
    bist_first_fall = low_edge > bist_start_cycle ? low_edge : -1;
    bist_low_since = bist_first_fall;
    bist_fall_cycle = -1;
    bist_rise_cycle = -1;
    bist_irq_cycle = -1;
    bist_tout_in_low = 0;
    bist_tout_in_window = 0;
    bist_cut = 0;
    bist_irq_at_start = vif.irq === 1'b1;
    bist_low_runs.delete();
    bist_sos_offered = -1;
    bist_sos_taken = -1;
    bist_tout_last = -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // gated clocks of the self-test, where the probe is compiled in

  // From a mark to the next START or core reset, no gate may pass an edge.
  bit gate_quiet;
  longint gate_quiet_from[BIST_GATES];
  string gate_quiet_since;
  int gate_quiet_checks;
  int gate_busy_checks;

  function void gate_quiet_begin(string since, longint counts[BIST_GATES]);
    gate_quiet = gate_probe_present;
    gate_quiet_from = counts;
    gate_quiet_since = since;
  endfunction

  function void gate_quiet_check(string where);
    if (!gate_quiet)
      return;
    gate_quiet_checks++;
    foreach (gate_edges[g])
      if (gate_edges[g] != gate_quiet_from[g])
        sb.error($sformatf("%s: the %s clock gate passed %0d edges from %s, with no test pending", where,
                           gate_name(g), gate_edges[g] - gate_quiet_from[g], gate_quiet_since));
  endfunction

  // every gate clocks each operation of the test
  function void gate_busy_check(string where);
    if (!gate_probe_present)
      return;
    gate_busy_checks++;
    foreach (gate_edges[g])
      if (bist_gate_at_rise[g] - bist_gate_at_fall[g] < BIST_OPERATIONS)
        sb.error($sformatf("%s: the %s clock gate passed %0d edges in the test, fewer than its %0d operations",
                           where, gate_name(g), bist_gate_at_rise[g] - bist_gate_at_fall[g], BIST_OPERATIONS));
  endfunction

  // one write of 1 to BIST_CTRL.START, whose outcome the caller judges
  task bist_write_start(string where, output bit refused);
    logic [31:0] unused;
    int outcome;
    apb_access(1, REG_BIST_CTRL, 32'h1, unused, refused, outcome);
    if (outcome != APB_DONE) begin
      sb.error($sformatf("%s: the START write did not complete", where));
      refused = 1;
      return;
    end
    // a core reset after the write's end but before the bench saw it has already dropped the request
    if (!refused && last_core_reset_time < apb.completion_time) begin
      bist_watch_begin(where);
      sb.bist_running = 1;
      bist_settled = 0;
    end
  endtask

  function string start_outcome(bit refused);
    if (refused)
      return "refused";
    return "accepted";
  endfunction

  // one START against the outcome that the test expects
  task bist_start(string where, bit expect_refused, output bit refused);
    bist_write_start(where, refused);
    if (refused != expect_refused)
      sb.error($sformatf("%s: START %s, expected %s", where, start_outcome(refused), start_outcome(expect_refused)));
  endtask

  // the length of a test as measured in this run, or as the specification gives it
  function int bist_expected_length();
    return bist_length > 0 ? bist_length : BIST_OPERATIONS;
  endfunction

  // BIST_STATUS as a finished test leaves it
  function logic [31:0] bist_status_word(int failed, int first);
    if (failed == 0)
      return BIST_DONE;
    return BIST_DONE | BIST_FAIL | (32'(failed) << 8) | (32'(first) << 16);
  endfunction

  // Wait for DONE, by irq or by reading BIST_STATUS, back to back over the last 200 cycles. While
  // polling, every read before DONE must show BUSY alone, since every other field reads 0 until DONE
  // is set, and DONE comes with BUSY clear and the final results.
  task bist_wait_done(string where, bit by_interrupt, logic [31:0] final_status, output bit done);
    logic [31:0] value;
    real start;
    int reads;
    start = $realtime;
    done = 0;
    reads = 0;
    while (!done) begin
      if ($realtime - start > (BIST_OPERATIONS + 2000) * core_period) begin
        sb.error($sformatf("%s: no DONE %0d cycles after START", where, BIST_OPERATIONS + 2000));
        return;
      end
      if (by_interrupt) begin
        if (bist_irq_at_start) begin
          sb.error($sformatf("%s: irq was already high at START, so DONE cannot be waited for by it", where));
          return;
        end
        @(posedge vif.pclk);
        done = bist_irq_cycle >= 0;
      end else begin
        apb_read(REG_BIST_STATUS, value);
        reads++;
        if (value[1]) begin
          done = 1;
          if (value !== final_status)
            sb.error($sformatf("%s: BIST_STATUS read 0x%08h as DONE rose, expected 0x%08h", where, value,
                               final_status));
        end else if (value !== BIST_BUSY) begin
          sb.error($sformatf("%s: BIST_STATUS read 0x%08h during the test, expected 0x%08h", where, value,
                             BIST_BUSY));
        end
        if (!done && bist_edges < bist_start_cycle + bist_expected_length() - 200)
          #(200.0);
      end
    end
    if (!by_interrupt && reads < 20)
      sb.error($sformatf("%s: DONE after only %0d reads of BIST_STATUS", where, reads));
  endtask

  // The test has ended: SRAMs hold zeros, so the model's kernel and table are cleared, the
  // window at the ports is checked, and the result registers are read.
  task bist_finish(string where, logic [31:0] status, logic [31:0] fail_address, logic [63:0] fail_bits,
                   bit idle_start, bit window_is_test = 1);
    int length;
    sb.bist_running = 0;
    bist_watch = 0;
    sb.model.clear_kernel();
    foreach (kernel_shadow[a])
      kernel_shadow[a] = 0;
    sb.model.core_reset();
    sb.irq_expected |= IRQ_BIST;
    bist_status_expected = status;
    bist_fail_address_expected = fail_address;
    bist_fail_bits_expected = fail_bits;
    bist_settled = 1;
    bist_tests++;

    if (bist_rise_cycle < 0) begin
      sb.error($sformatf("%s: tin_ready never fell and rose again during the test", where));
    end else if (!window_is_test) begin
      if (bist_tout_in_window != 0)
        sb.error($sformatf("%s: tout_valid high in %0d cycles of the test", where, bist_tout_in_window));
    end else begin
      length = int'(bist_rise_cycle - bist_fall_cycle);
      $display("bist: %s, tin_ready low for %0d cycles, from %0d to %0d cycles after the START write ended",
               where, length, bist_fall_cycle - bist_start_cycle, bist_rise_cycle - bist_start_cycle);
      if (length != BIST_READY_LOW)
        sb.error($sformatf("%s: tin_ready low for %0d cycles, the specification gives %0d",
                           where, length, BIST_READY_LOW));
      if (bist_length == 0)
        bist_length = length;
      else if (length != bist_length)
        sb.error($sformatf("%s: the test took %0d cycles, an earlier one %0d", where, length, bist_length));
      if (bist_tout_in_window != 0)
        sb.error($sformatf("%s: tout_valid high in %0d cycles of the test", where, bist_tout_in_window));
      // The request passes the toggle's three stages, the edge copy and the pending flag, so on an
      // idle macro the look cycle is the fifth after the write's end, or up to a pclk cycle later.
      if (idle_start && (bist_fall_cycle - bist_start_cycle < 6 || bist_fall_cycle - bist_start_cycle > 9))
        sb.error($sformatf("%s: tin_ready fell %0d cycles after START on an idle macro, expected 6 to 9",
                           where, bist_fall_cycle - bist_start_cycle));
      if (bist_irq_cycle >= 0 && !bist_irq_at_start && (bist_irq_cycle - bist_rise_cycle < 1 || bist_irq_cycle - bist_rise_cycle > 12))
        sb.error($sformatf("%s: irq rose %0d cycles after tin_ready, expected 1 to 12 for DONE to reach the interrupt",
                           where, bist_irq_cycle - bist_rise_cycle));
      if (idle_start && bist_irq_cycle >= 0 && !bist_irq_at_start
          && (bist_irq_cycle - bist_start_cycle < BIST_IRQ_FIRST || bist_irq_cycle - bist_start_cycle > BIST_IRQ_LAST))
        sb.error($sformatf("%s: irq rose %0d cycles after the START write ended, the specification gives %0d to %0d",
                           where, bist_irq_cycle - bist_start_cycle, BIST_IRQ_FIRST, BIST_IRQ_LAST));
      gate_busy_check(where);
    end
    if (bist_rise_cycle >= 0)
      gate_quiet_begin($sformatf("the end of %s", where), bist_gate_at_rise);
    check_bist_registers(where);
  endtask

  // result registers against the bench, where it knows them
  task check_bist_registers(string where);
    apb_check(REG_BIST_STATUS, where);
    apb_check(REG_BIST_FAIL_ADDR, where);
    apb_check(REG_BIST_FAIL_BITS0, where);
    apb_check(REG_BIST_FAIL_BITS1, where);
    apb_check(REG_BIST_CTRL, where);
  endtask

  // a whole fault-free test from an idle macro, waited for either way
  task bist_run(string where, bit by_interrupt);
    bit refused;
    bit done;
    bist_start(where, 0, refused);
    if (refused)
      return;
    bist_wait_done(where, by_interrupt, BIST_DONE, done);
    if (done)
      bist_finish(where, BIST_DONE, 0, 0, 1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // Reset edges are posted with their times and driven by the top module, which acts on them from
  // the clock edge before. So an edge is posted at least one core period ahead.
  reset_command_t reset_commands[$];
  real last_core_reset_time;
  real last_apb_reset_time;
  string reset_where;

  // an asynchronous reset edge kept 0.15 ns or more away from the clock edges, so the bench's own
  // sampling has no race
  function real off_edges(real at_time);
    real core_half;
    real core_phase;
    real pclk_offset;
    for (int n = 0; n < 4; n++) begin
      core_half = core_period / 2.0;
      core_phase = at_time - core_half * $floor(at_time / core_half);
      pclk_offset = at_time - pclk_phase;
      pclk_offset = pclk_offset - pclk_period / 2.0 * $floor(pclk_offset / (pclk_period / 2.0));
      if (core_phase < 0.15 || core_phase > core_half - 0.15 || pclk_offset < 0.15
          || pclk_offset > pclk_period / 2.0 - 0.15)
        at_time += 0.3;
    end
    return at_time;
  endfunction

  function real reset_time_ahead(real delay = 0.0);
    return off_edges($realtime + core_period + delay);
  endfunction

  function void post_reset(bit core, bit value, real at_time);
    reset_command_t command;
    int position;
    command.core = core;
    command.value = value;
    command.at = at_time;
    if (at_time < $realtime + core_period / 2.0)
      sb.error($sformatf("bench: reset edge posted %0.2f ns ahead", at_time - $realtime));
    position = reset_commands.size();
    while (position > 0 && reset_commands[position - 1].at > at_time)
      position--;
    reset_commands.insert(position, command);
  endfunction

  task wait_until(real at_time);
    if (at_time > $realtime)
      #(at_time - $realtime);
    #0.01;
  endtask

  // bookkeeping at the moment the top module drives a reset edge
  function void on_reset_edge(bit core, bit value);
    if (core && !value) begin
      gate_quiet_check("core reset");
      gate_quiet = 0;
      checks_armed = 1;
      core_resets++;
      last_core_reset_time = $realtime;
      if (sb.bist_running)
        bist_cut = 1;
      bist_status_expected = 0;
      bist_fail_address_expected = 0;
      bist_fail_bits_expected = 0;
      bist_settled = 0;
      sb.core_reset();
    end else if (core) begin
      sb.core_config = reg_config;
      sb.core_reset_released();
    end else if (!value) begin
      apb_resets++;
      last_apb_reset_time = $realtime;
      reg_config = CONFIG_RESET;
      irq_enable = 0;
      kernel_address = 0;
      bist_settled = 0;
      sb.apb_reset();
    end else begin
      // the pclk side sends the reset configuration when presetn ends
      sb.core_config = reg_config;
    end
  endfunction

  // called by the top module shortly after core_rst_n falls
  function void check_outputs_in_reset();
    if (vif.tin_ready !== 1'b0 || vif.tout_valid !== 1'b0)
      sb.error($sformatf("%s: tin_ready %b tout_valid %b just after core_rst_n fell", reset_where, vif.tin_ready,
                         vif.tout_valid));
  endfunction

  task assert_core_reset(string where);
    real at_time;
    reset_where = where;
    at_time = reset_time_ahead();
    post_reset(1, 0, at_time);
    wait_until(at_time);
  endtask

  task release_core_reset();
    real at_time;
    at_time = reset_time_ahead();
    post_reset(1, 1, at_time);
    wait_until(at_time);
  endtask

  task release_apb_reset();
    real at_time;
    at_time = reset_time_ahead();
    post_reset(0, 1, at_time);
    wait_until(at_time);
  endtask

  // a reset of one domain or both at an absolute time, for exactly its length
  task reset_pulse_at(bit core, bit apb_side, real at_time, real length, string where);
    real release_time;
    reset_where = where;
    at_time = off_edges(at_time);
    release_time = off_edges(at_time + length);
    if (core) begin
      post_reset(1, 0, at_time);
      post_reset(1, 1, release_time);
    end
    if (apb_side) begin
      post_reset(0, 0, at_time);
      post_reset(0, 1, release_time);
    end
    wait_until(release_time);
  endtask

  task core_reset_pulse(string where, real length = RESET_MIN_NS);
    reset_pulse_at(1, 0, reset_time_ahead(), length, where);
  endtask

  // The configuration that new line-symbols get is uncertain from presetn until the reset
  // configuration has reached the core, so no tin_sos is offered then.
  task apb_reset_pulse(real length = RESET_MIN_NS);
    hold_sos_begin();
    reset_pulse_at(0, 1, reset_time_ahead(), length, "presetn");
    fork
      hold_sos_end();
    join_none
  endtask

  // Both resets are low from time zero. Outputs are judged from the second core clock edge on,
  // once the reset has acted from whatever state the macro started in.
  task start_up();
    real at_time;
    reset_where = "start";
    on_reset_edge(1, 0);
    on_reset_edge(0, 0);
    checks_armed = 0;
    core_cycles(2);
    checks_armed = 1;
    #0.1;
    check_outputs_in_reset();
    at_time = reset_time_ahead(100.0);
    post_reset(0, 1, at_time);
    post_reset(1, 1, off_edges(at_time + 9.7));
    wait_until(at_time + 10.0);
    foreach (sb.status_known[line])
      sb.status_known[line] = 1;
    sb.irq_known = 1;
    sb.irq_expected = 0;
    bist_settled = 1;
    wait_tin_ready("start");
  endtask

  // ---------------------------------------------------------------------------------------------
  // traffic

  // a few tones without tin_sos, offered from the first cycle after a reset and discarded
  task offer_hunting_tones();
    tone_entry_t tone;
    if (source.queue.size() != 0)
      return;
    for (int n = 0; n < 4; n++) begin
      tone.sos = 0;
      tone.line = 2'(random.range(0, 3));
      tone.cls = 2'(random.range(0, 3));
      tone.i = 15'(random.range(-16384, 16383));
      tone.q = 15'(random.range(-16384, 16383));
      source.queue.push_back(tone);
    end
  endtask

  task send_symbol(ric_tb_line_plan plan);
    tone_entry_t tones[TONES];
    plan.make_symbol(random, tones);
    foreach (tones[t])
      source.queue.push_back(tones[t]);
  endtask

  task send_tones(tone_entry_t tones[TONES], int first, int count);
    for (int t = first; t < first + count && t < TONES; t++)
      source.queue.push_back(tones[t]);
  endtask

  // LINE_STATUS and IRQ_STATUS against the counts, where the bench knows them
  task check_status(string where);
    logic [31:0] value;
    #(2000.0);
    for (int line = 0; line < LINES; line++)
      apb_check(REG_LINE_STATUS0 + 12'(4 * line), $sformatf("%s LINE_STATUS%0d", where, line));
    apb_read(REG_IRQ_STATUS, value);
    if (sb.irq_known && value !== {28'b0, sb.irq_expected})
      sb.error($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%08h", where, value, {28'b0, sb.irq_expected}));
    check_irq_pin(value[3:0]);
  endtask

  // clear IRQ_STATUS while the macro is quiet, after which the bench knows it again
  task clear_irq();
    #(2000.0);
    apb_write(REG_IRQ_STATUS, 32'hF);
    sb.irq_expected = 0;
    sb.irq_known = 1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // line plans

  // Sixteen carriers, each in a notch of ten pilot-free tones. With two lanes or more they come in
  // pairs 24 tones apart, so two spans of 32 tones cover some tones, and with one lane they are 120
  // tones apart and no spans overlap.
  function void plan_workload(ric_tb_line_plan plan, int line);
    int peak;
    logic [1:0] notch_class;
    plan.default_band();
    for (int n = 0; n < 16; n++) begin
      if (lanes >= 2)
        peak = 100 + 240 * (n / 2) + 24 * (n % 2) + 13 * line;
      else
        peak = 100 + 120 * n + 13 * line;
      notch_class = (n % 3 == 0) ? CLASS_GUARD : ((n % 8 == 7) ? CLASS_RESERVED : CLASS_UNUSED);
      plan.set_classes(peak - 4, peak + 5, notch_class);
      plan.add_carrier(peak + random.range(-450, 450) / 1000.0, real'(random.range(1500, 6000)));
    end
  endfunction

  // a few carriers, for the runs that need cheap line-symbols
  function void plan_light(ric_tb_line_plan plan, int line, int carriers);
    int peak;
    plan.default_band();
    for (int n = 0; n < carriers; n++) begin
      peak = 300 + 400 * n + 17 * line;
      plan.set_classes(peak - 4, peak + 5, CLASS_UNUSED);
      plan.add_carrier(peak + random.range(-400, 400) / 1000.0, real'(random.range(2000, 5000)));
    end
  endfunction

  // Five carriers six tones apart, each in a notch of four tones, so up to five spans cover a tone
  // and the subtract pass issues it more than once. Three more carriers nine tones apart.
  function void plan_cluster(ric_tb_line_plan plan, int line);
    int peak;
    plan.default_band();
    for (int n = 0; n < 5; n++) begin
      peak = 600 + 6 * n;
      plan.set_classes(peak - 1, peak + 2, CLASS_UNUSED);
      plan.add_carrier(peak + random.range(-300, 300) / 1000.0, real'(random.range(2500, 4000)));
    end
    for (int n = 0; n < 3; n++) begin
      peak = 1400 + 9 * n;
      plan.set_classes(peak - 2, peak + 2, CLASS_GUARD);
      plan.add_carrier(peak + random.range(-300, 300) / 1000.0, real'(random.range(2500, 4000)));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Depth of cancellation of one carrier over the data tones of its span: its own leakage against
  // what is left of it on tone-out. Leakage of other carriers and noise drop out of the difference
  // between tone-out and tone-in.

  function real depth_db(ric_tb_line_plan plan, ric_tb_symbol_record record, int carrier, int peak);
    real leak_power;
    real left_power;
    real leak_i;
    real leak_q;
    real left_i;
    real left_q;
    leak_power = 0.0;
    left_power = 0.0;
    for (int t = peak - 16; t <= peak + 15; t++) begin
      if (!plan.is_data(t))
        continue;
      plan.carrier_leak(carrier, t, leak_i, leak_q);
      left_i = real'(record.out_i[t]) - real'(record.tones_in[t].i) + leak_i;
      left_q = real'(record.out_q[t]) - real'(record.tones_in[t].q) + leak_q;
      leak_power += leak_i * leak_i + leak_q * leak_q;
      left_power += left_i * left_i + left_q * left_q;
    end
    if (left_power < 1.0)
      left_power = 1.0;
    return 10.0 * $log10(leak_power / left_power);
  endfunction

endclass
