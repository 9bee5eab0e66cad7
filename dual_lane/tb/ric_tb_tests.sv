// Fenite-RIC two-lane testbench runs, one task for each +test value
`timescale 1ns/1ps
import ric_tb_pkg::*;

class ric_tb_tests extends ric_tb_env;

  function new(virtual ric_tb_if bus, int lane_count, string name, int run_seed, real core_clock_period,
               real pclk_clock_period, real pclk_start);
    super.new(bus, lane_count, name, run_seed, core_clock_period, pclk_clock_period, pclk_start);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // workload: four lines with 16 interferers each, tone-out always ready

  task test_workload();
    ric_tb_symbol_record record;
    int rounds;
    int first;
    int last;
    real tout_cycles;
    real tin_cycles;
    real overhead;
    int estimate;
    int shared_tones;

    load_kernel(kernel.words);
    for (int line = 0; line < LINES; line++)
      plan_workload(plans[line], line);
    program_config(make_config(1, 4, 30'd200000));

    rounds = 3;
    for (int round = 0; round < rounds; round++)
      for (int line = 0; line < LINES; line++)
        send_symbol(plans[line]);
    wait_drained("workload", 1_500_000.0);

    // the workload's own conditions, from the model
    foreach (sb.finished[n]) begin
      record = sb.finished[n];
      if (record.status.active != 16)
        sb.error($sformatf("workload line-symbol %0d has %0d active interferers, not 16", record.serial,
                           record.status.active));
      if (record.max_cover > lanes)
        sb.error($sformatf("workload line-symbol %0d has a tone covered %0d times", record.serial,
                           record.max_cover));
      shared_tones = 0;
      foreach (record.covers[t])
        if (record.covers[t] == lanes)
          shared_tones++;
      if (lanes >= 2 && shared_tones == 0)
        sb.error($sformatf("workload line-symbol %0d has no tone that %0d interferers share", record.serial, lanes));
    end

    // steady state from the second round on, when every line's table is open
    first = LINES;
    last = rounds * LINES - 1;
    if (sb.tout_sos_cycles.size() != rounds * LINES || sb.tin_sos_cycles.size() != rounds * LINES) begin
      sb.error($sformatf("workload: %0d line-symbols in and %0d out, expected %0d",
                         sb.tin_sos_cycles.size(), sb.tout_sos_cycles.size(), rounds * LINES));
    end else begin
      tout_cycles = real'(sb.tout_sos_cycles[last] - sb.tout_sos_cycles[first]) / (last - first);
      tin_cycles = real'(sb.tin_sos_cycles[last] - sb.tin_sos_cycles[first]) / (last - first);
      $display("workload: %0.1f cycles a line-symbol at tone-out, %0.1f at tone-in", tout_cycles, tin_cycles);
      if (tin_cycles > tout_cycles * 1.02 || tin_cycles < tout_cycles * 0.98)
        sb.error("workload: tone-in and tone-out rates differ in steady state");
      $display("FIGURE line_symbol_cycles %0d", int'(tout_cycles));
      $display("FIGURE lanes %0d", lanes);

      // the requirements allow 2,700 cycles above 2,048/N, and the budget estimates the rest
      overhead = ric_lane_model_pkg::overhead_cycles(int'(tout_cycles), lanes);
      estimate = ric_lane_model_pkg::line_symbol_cycles(lanes);
      $display("workload: %0.1f cycles above 2,048/N at %0d lanes, the cycle budget estimates %0d cycles a line-symbol",
               overhead, lanes, estimate);
      if (overhead > 2700.0)
        sb.error($sformatf("workload: %0.1f cycles above 2,048/N, over the 2,700 that the requirements allow", overhead));
      if (tout_cycles > 1.1 * estimate || tout_cycles < 0.9 * estimate)
        sb.error($sformatf("workload: %0.1f cycles a line-symbol, more than 10%% from the cycle budget's %0d",
                           tout_cycles, estimate));
    end
    check_status("workload");
  endtask

  // ---------------------------------------------------------------------------------------------
  // registers, reset values, RW1C and the interrupt

  task check_all_registers(string where);
    apb_check(REG_CTRL, where);
    apb_check(REG_AGE_LIMIT, where);
    apb_check(REG_IRQ_ENABLE, where);
    for (int line = 0; line < LINES; line++)
      apb_check(REG_THRESH0 + 12'(4 * line), where);
    apb_check(REG_KERNEL_ADDR, where);
    apb_check(REG_KERNEL_DATA, where);
    apb_check(REG_ID, where);
    apb_check(REG_CONFIG, where);
  endtask

  // twenty carriers next to data tones, more than the candidate list holds
  function void plan_overflow(ric_tb_line_plan plan, int line);
    int peak;
    plan.default_band();
    for (int n = 0; n < 20; n++) begin
      peak = 150 + 90 * n + 7 * line;
      plan.set_classes(peak - 1, peak + 2, CLASS_UNUSED);
      plan.add_carrier(peak + random.range(-300, 300) / 1000.0, real'(1500 + 230 * n));
    end
  endfunction

  task test_registers();
    logic [11:0] unmapped[10] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h064, 12'h080, 12'h0F4, 12'h100,
                                  12'h7FC, 12'hFFC};
    logic [11:0] bist_read_only[4] = '{REG_BIST_STATUS, REG_BIST_FAIL_ADDR, REG_BIST_FAIL_BITS0, REG_BIST_FAIL_BITS1};
    logic [31:0] unused;
    bit error;
    int outcome;
    logic [31:0] value;
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;

    // identification in a driver's order: ID, then CONFIG, then an offset that is not mapped
    apb_access(0, REG_ID, 0, value, error, outcome);
    if (value !== ID_VALUE || error)
      sb.error($sformatf("registers: ID read 0x%08h with apb_pslverr %b, expected 0x%08h", value, error, ID_VALUE));
    apb_access(0, REG_CONFIG, 0, value, error, outcome);
    $display("registers: CONFIG reads 0x%08h, %0d lanes and %0d SRAMs; the bench is built for %0d lanes", value,
             value[3:0], value[11:8], lanes);
    if (value !== CONFIG_VALUE || error)
      sb.error($sformatf("registers: CONFIG read 0x%08h with apb_pslverr %b, expected 0x%08h for %0d lanes", value,
                         error, CONFIG_VALUE, lanes));
    apb_access(0, 12'h0F4, 0, value, error, outcome);
    if (value !== 0 || error !== 1'b1)
      sb.error($sformatf("registers: unmapped 0x0F4 read 0x%08h with apb_pslverr %b, expected 0 with an error", value,
                         error));

    // reset values
    check_all_registers("reset value");
    for (int line = 0; line < LINES; line++)
      apb_check(REG_LINE_STATUS0 + 12'(4 * line), "reset value");
    apb_check(REG_IRQ_STATUS, "reset value");
    check_bist_registers("reset value");
    check_irq_pin(0);

    // writable fields and unused bits
    config_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_check(REG_CTRL, "CTRL all ones");
    config_write(REG_CTRL | 12'h2, 32'h0000_0000);
    apb_check(REG_CTRL | 12'h3, "CTRL through byte address 3");
    config_write(REG_AGE_LIMIT, 32'hFFFF_FF5A);
    apb_check(REG_AGE_LIMIT, "AGE_LIMIT");
    config_write(REG_AGE_LIMIT, 32'h0000_0100);
    apb_check(REG_AGE_LIMIT, "AGE_LIMIT upper bits");
    for (int line = 0; line < LINES; line++) begin
      config_write(REG_THRESH0 + 12'(4 * line), 32'hFFFF_FFFF);
      apb_check(REG_THRESH0 + 12'(4 * line), "THRESH all ones");
      config_write(REG_THRESH0 + 12'(4 * line), 32'h9555_5555 ^ (32'h1 << line));
      apb_check(REG_THRESH0 + 12'(4 * line), "THRESH pattern");
    end
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_ENABLE, "IRQ_ENABLE all ones");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0005);
    apb_check(REG_IRQ_ENABLE, "IRQ_ENABLE pattern");
    apb_write(REG_KERNEL_ADDR, 32'hFFFF_FFFF);
    apb_check(REG_KERNEL_ADDR, "KERNEL_ADDR all ones");
    apb_write(REG_KERNEL_ADDR, 32'h0000_00AA);
    apb_check(REG_KERNEL_ADDR, "KERNEL_ADDR pattern");
    apb_write(REG_ID, 32'h0);
    apb_check(REG_ID, "ID after a write");
    apb_write(REG_CONFIG, 32'hFFFF_FFFF);
    apb_check(REG_CONFIG, "CONFIG after a write");
    apb_write(REG_LINE_STATUS0 + 12'h8, 32'hFFFF_FFFF);
    apb_check(REG_LINE_STATUS0 + 12'h8, "LINE_STATUS2 after a write");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_STATUS, "IRQ_STATUS after clearing nothing");

    // BIST_CTRL written with START clear starts nothing, and the BIST results ignore writes
    apb_access(1, REG_BIST_CTRL, 32'hFFFF_FFFE, unused, error, outcome);
    if (error)
      sb.error("registers: a BIST_CTRL write with START clear ended with apb_pslverr");
    foreach (bist_read_only[n])
      apb_write(bist_read_only[n], 32'hFFFF_FFFF);
    #(2000.0);
    check_bist_registers("BIST registers after writes");
    if (vif.tin_ready !== 1'b1)
      sb.error("registers: tin_ready low after a BIST_CTRL write with START clear");

    // unmapped addresses end with an error, read 0 and change nothing
    foreach (unmapped[n]) begin
      apb_check(unmapped[n], "unmapped read");
      apb_write(unmapped[n], 32'hFFFF_FFFF);
    end
    check_all_registers("after unmapped writes");

    // interrupt and status counts
    load_kernel(kernel.words);
    for (int line = 0; line < 3; line++)
      plan_light(plans[line], line, 3);
    plan_overflow(plans[3], 3);
    program_config(make_config(1, 4, 30'd200000));
    apb_write(REG_IRQ_ENABLE, 32'h7);

    send_symbol(plans[0]);
    wait_drained("first symbol");
    check_status("SYMBOL");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'h6);
    check_status("SYMBOL after clearing other bits");
    apb_write(REG_IRQ_STATUS, 32'h1);
    check_status("SYMBOL cleared");

    // a framing error on line 2
    plans[2].make_symbol(random, tones);
    send_tones(tones, 0, 1000);
    send_symbol(plans[1]);
    wait_drained("short symbol");
    check_status("FRAME");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_status("FRAME masked");
    apb_write(REG_IRQ_ENABLE, 32'h2);
    check_status("FRAME alone enabled");
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_status("FRAME cleared");

    // a candidate list overflow on line 3
    apb_write(REG_IRQ_ENABLE, 32'h4);
    send_symbol(plans[3]);
    wait_drained("overflow symbol");
    record = sb.last_finished(3);
    if (record == null || !record.status.overflow)
      sb.error("the overflow line-symbol did not overflow its candidate list in the model");
    check_status("OVERFLOW");
    clear_irq();
    check_status("all cleared");

    // counts over more line-symbols
    apb_write(REG_IRQ_ENABLE, 32'h7);
    for (int round = 0; round < 2; round++)
      for (int line = 0; line < LINES; line++)
        send_symbol(plans[line]);
    wait_drained("counts");
    check_status("counts");
  endtask

  // ---------------------------------------------------------------------------------------------
  // kernel loads and their errors

  task test_kernel();
    bit refused;
    bit error;
    int waits;
    int outcome;
    int address;
    int finished_before;
    logic [31:0] unused;
    logic [31:0] altered[512];
    real reset_time;
    real done_time;
    real anchor;
    int ended_error;
    int ended_ok;

    // a full load wraps KERNEL_ADDR to 0
    load_kernel(kernel.words);
    apb_check(REG_KERNEL_ADDR, "after a full load");

    // refused while enabled, with the stream stopped, and the address still advances and wraps
    config_write(REG_CTRL, 32'h1);
    kernel_set_address(100);
    kernel_write(kernel.words[100], refused);
    apb_check(REG_KERNEL_ADDR, "after a refused write");
    kernel_set_address(511);
    kernel_write(kernel.words[511], refused);
    apb_check(REG_KERNEL_ADDR, "wrap after a refused write");

    // a clear with the stream stopped takes effect at once, so the next kernel write is taken
    kernel_set_address(511);
    apb_write(REG_CTRL, 32'h0);
    sb.core_config = reg_config;
    kernel_write(kernel.words[511], refused);
    apb_check(REG_KERNEL_ADDR, "wrap after an accepted write");
    load_kernel_words(kernel.words, 0, 32);

    // refused while an enabled line-symbol is in the buffer, taken once it has left
    plan_light(plans[0], 0, 4);
    plan_light(plans[1], 1, 4);
    program_config(make_config(1, 4, 30'd200000));
    finished_before = sb.finished.size();
    send_symbol(plans[0]);
    send_symbol(plans[1]);
    wait_tones_taken(source.taken + TONES + 1000, "enabled traffic");
    config_write(REG_CTRL, 32'h0);
    kernel_set_address(200);
    kernel_write(kernel.words[200], refused);
    if (!refused)
      sb.error("a kernel write was taken while enabled line-symbols were in the buffer");
    for (int n = 0; n < 4; n++)
      send_symbol(plans[n % 2]);
    while (sb.finished.size() < finished_before + 2)
      @(posedge vif.core_clk);
    core_cycles(100);
    if (sb.idle())
      sb.error("the disabled traffic ended before the kernel writes");

    // new kernel during disabled traffic: taps 0 to 7 of every offset cleared
    altered = kernel.words;
    for (int offset = 0; offset < 16; offset++)
      for (int tap = 0; tap < 8; tap++)
        altered[offset * 32 + tap] = 0;
    for (int offset = 0; offset < 16; offset++) begin
      kernel_set_address(offset * 32);
      for (int tap = 0; tap < 8; tap++) begin
        kernel_write(altered[offset * 32 + tap], refused);
        if (refused)
          sb.error("a kernel write was refused during disabled traffic");
      end
    end
    wait_drained("disabled traffic");
    config_write(REG_CTRL, 32'h1);
    send_symbol(plans[0]);
    send_symbol(plans[1]);
    wait_drained("altered kernel");

    // restore, and refused while enabled and idle
    kernel_set_address(0);
    kernel_write(kernel.words[0], refused);
    config_write(REG_CTRL, 32'h0);
    for (int offset = 0; offset < 16; offset++)
      load_kernel_words(kernel.words, offset * 32, 8);

    // a kernel write that starts while the core is in reset
    assert_core_reset("kernel write in reset");
    #(200.0);
    kernel_set_address(300);
    kernel_write(kernel.words[300], refused);
    apb_check(REG_KERNEL_ADDR, "after a write refused in reset");
    release_core_reset();
    wait_tin_ready("kernel write in reset");

    // core reset in each vif.pclk cycle of a kernel write: the write ends with an error and the next
    // access works
    for (int k = 0; k < 20; k++) begin
      address = (37 * k + 5) % 512;
      kernel_set_address(address);
      @(posedge vif.pclk);
      anchor = $realtime;
      done_time = 0.0;
      fork
        begin
          apb.access(1, REG_KERNEL_DATA, kernel_shadow[address], unused, error, waits, outcome);
          done_time = $realtime;
          kernel_address = (address + 1) % 512;
          apb_check(REG_KERNEL_ADDR, $sformatf("access after a kernel write with core reset at %0d", k));
        end
        begin
          reset_pulse_at(1, 0, anchor + 20.0 * k + 9.3, RESET_MIN_NS, "kernel write");
          offer_hunting_tones();
        end
      join
      reset_time = last_core_reset_time;
      // An accepted write needs its acknowledge sent before the reset, which leaves at most a few
      // vif.pclk cycles of synchronizers between the reset and the end of the write.
      if (outcome != APB_DONE)
        sb.error($sformatf("kernel write with core reset %0.1f ns into it did not end", 20.0 * k + 9.3));
      else if (!error && reset_time < done_time - 120.0)
        sb.error($sformatf("kernel write accepted though the core reset came %0.1f ns before its end",
                           done_time - reset_time));
      else if (error && reset_time > done_time)
        sb.error("kernel write ended with apb_pslverr before the core reset");
      else if (error && done_time - reset_time > 240.0)
        sb.error($sformatf("kernel write ended %0.1f ns after the core reset", done_time - reset_time));
      if (outcome == APB_DONE && error)
        ended_error++;
      else if (outcome == APB_DONE)
        ended_ok++;
      wait_tin_ready("kernel write sweep");
    end
    $display("kernel: core reset in a kernel write, %0d writes ended with apb_pslverr and %0d completed",
             ended_error, ended_ok);
    if (ended_error == 0 || ended_ok == 0)
      sb.error("kernel: the core reset sweep did not reach both outcomes of a kernel write");

    // the kernel is intact
    plan_light(plans[2], 2, 4);
    plan_light(plans[3], 3, 4);
    config_write(REG_CTRL, 32'h1);
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("kernel after resets");
    check_status("kernel");
  endtask

  // ---------------------------------------------------------------------------------------------
  // framing errors

  task test_framing();
    tone_entry_t tones[TONES];
    int short_before;
    int discarded_before;

    load_kernel(kernel.words);
    plan_workload(plans[0], 0);
    for (int line = 1; line < LINES; line++)
      plan_light(plans[line], line, 3);
    program_config(make_config(1, 4, 30'd200000));
    apb_write(REG_IRQ_ENABLE, 32'h7);
    source.stall_percent = 10;
    short_before = sb.short_symbols;
    discarded_before = sb.discarded;

    send_symbol(plans[0]);

    // missing sos after a complete line-symbol: every tone is discarded
    plans[1].make_symbol(random, tones);
    tones[0].sos = 0;
    send_tones(tones, 0, TONES);

    // short line-symbol, then a complete one
    plans[1].make_symbol(random, tones);
    send_tones(tones, 0, 1500);
    send_symbol(plans[2]);

    // one tone dropped, then the next line-symbol of the line
    plans[3].make_symbol(random, tones);
    send_tones(tones, 0, 700);
    send_tones(tones, 701, TONES - 701);
    send_symbol(plans[3]);

    // extra tones after a complete line-symbol are discarded
    plans[0].make_symbol(random, tones);
    send_tones(tones, 0, TONES);
    send_tones(tones, 100, 100);

    // vif.tin_sos on two tones in a row
    plans[2].make_symbol(random, tones);
    send_tones(tones, 0, 1);
    send_symbol(plans[2]);

    // vif.tin_sos in mid-symbol
    plans[1].make_symbol(random, tones);
    send_tones(tones, 0, 1024);
    send_symbol(plans[1]);

    // missing sos while a line-symbol is open: its tones complete the open one
    plans[3].make_symbol(random, tones);
    send_tones(tones, 0, 1000);
    plans[0].make_symbol(random, tones);
    tones[0].sos = 0;
    send_tones(tones, 0, TONES);
    send_symbol(plans[0]);

    wait_drained("framing");
    if (sb.short_symbols - short_before != 4)
      sb.error($sformatf("framing: the bench counted %0d short line-symbols, its stimulus has 4",
                         sb.short_symbols - short_before));
    $display("framing: %0d short line-symbols, %0d tones discarded while hunting",
             sb.short_symbols - short_before, sb.discarded - discarded_before);
    source.stall_percent = 0;
    check_status("framing");
  endtask

  // ---------------------------------------------------------------------------------------------
  // enables and configuration changes

  task test_enables();
    ric_tb_symbol_record record;
    bit refused;
    int finished_before;
    int base;
    logic [31:0] value;

    load_kernel(kernel.words);
    for (int line = 0; line < LINES; line++)
      plan_light(plans[line], line, 4);
    program_config(make_config(0, 4, 30'd200000));

    // ENABLE set in mid-symbol applies from the next line-symbol, and cleared likewise
    finished_before = sb.finished.size();
    base = source.taken;
    send_symbol(plans[0]);
    send_symbol(plans[0]);
    wait_tones_taken(base + 1000, "enable");
    config_write(REG_CTRL, 32'h1);
    send_symbol(plans[0]);
    wait_tones_taken(base + 2 * TONES + 1000, "disable");
    config_write(REG_CTRL, 32'h0);
    send_symbol(plans[0]);
    wait_drained("enable changes");
    if (sb.finished.size() != finished_before + 4
        || sb.finished[finished_before].enable != 0 || sb.finished[finished_before + 1].enable != 1
        || sb.finished[finished_before + 2].enable != 1 || sb.finished[finished_before + 3].enable != 0)
      sb.error("enables: the bench's line-symbols did not get the intended enables");

    // THRESH lowered in mid-symbol applies from the next line-symbol of the line
    config_write(REG_THRESH0 + 12'h4, 32'h3FFF_FFFF);
    config_write(REG_CTRL, 32'h1);
    base = source.taken;
    send_symbol(plans[1]);
    send_symbol(plans[1]);
    wait_tones_taken(base + 1500, "threshold");
    config_write(REG_THRESH0 + 12'h4, 32'd200000);
    send_symbol(plans[1]);
    wait_drained("threshold change");
    record = sb.last_finished(1);
    if (record == null || record.status.active == 0)
      sb.error("enables: the lowered threshold found no interferer in the model");

    // back-to-back writes: the core ends with the last values written
    hold_sos_begin();
    apb_write(REG_THRESH0 + 12'h8, 32'h3FFF_FFFF);
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_THRESH0 + 12'h8, 32'h3FFF_FFF0);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_THRESH0 + 12'h8, 32'd180000);
    sb.core_config = reg_config;
    hold_sos_end();
    send_symbol(plans[2]);
    send_symbol(plans[2]);
    wait_drained("back-to-back writes");

    // AGE_LIMIT: carriers leave line 3 and its entries retire after AGE_LIMIT line-symbols
    config_write(REG_AGE_LIMIT, 32'd2);
    for (int n = 0; n < 5; n++) begin
      if (n == 2)
        plans[3].clear_carriers();
      send_symbol(plans[3]);
      wait_drained("aging");
      check_status($sformatf("aging step %0d", n));
    end
    record = sb.last_finished(3);
    if (record == null || record.status.active != 0)
      sb.error("enables: line 3 still has interferers after the carriers left");

    // AGE_LIMIT 5 over a full table: unmatched entries live through four line-symbols and retire
    // at the fifth, so a wrong stored age in any slot shows in LINE_STATUS as an early retirement
    config_write(REG_AGE_LIMIT, 32'd5);
    plan_workload(plans[3], 3);
    for (int n = 0; n < 6; n++) begin
      if (n == 1)
        plans[3].clear_carriers();
      send_symbol(plans[3]);
      wait_drained("aging to 5");
      record = sb.last_finished(3);
      if (record != null && record.status.active != (n < 5 ? 16 : 0))
        sb.error($sformatf("enables: %0d active interferers in the model after %0d unmatched line-symbols",
                           record.status.active, n));
      check_status($sformatf("aging to 5, step %0d", n));
    end

    // AGE_LIMIT 0 acts as 1
    config_write(REG_AGE_LIMIT, 32'd0);
    plan_light(plans[3], 3, 2);
    send_symbol(plans[3]);
    plans[3].clear_carriers();
    send_symbol(plans[3]);
    wait_drained("age limit 0");
    check_status("age limit 0");

    // a clear with the stream stopped takes effect at once, and kernel loads follow
    kernel_set_address(64);
    apb_write(REG_CTRL, 32'h0);
    sb.core_config = reg_config;
    for (int n = 0; n < 16; n++) begin
      kernel_write(kernel.words[64 + n], refused);
      if (refused)
        sb.error("enables: a kernel write after a clear with the stream stopped was refused");
    end
    check_status("enables");
  endtask

  // ---------------------------------------------------------------------------------------------
  // more than LANES overlaps, carriers away from data, a lone guard tone, list overflow

  task test_overlap();
    ric_tb_symbol_record record;
    tone_entry_t tones[TONES];
    int beside[4];
    int offsets[4];
    real depth;

    load_kernel(kernel.words);
    plan_cluster(plans[0], 0);

    // sixteen strong carriers in a wide unused band, four weaker ones next to data tones
    plans[1].default_band();
    plans[1].set_classes(1100, 1600, CLASS_UNUSED);
    for (int n = 0; n < 16; n++)
      plans[1].add_carrier(1130 + 28 * n + random.range(-400, 400) / 1000.0, 5000.0);
    beside = '{300, 500, 700, 900};
    offsets = '{2, 5, 11, 14};
    for (int n = 0; n < 4; n++) begin
      plans[1].set_classes(beside[n] - 4, beside[n] + 5, CLASS_UNUSED);
      plans[1].add_carrier(beside[n] + ric_tb_kernel::offset_position(offsets[n]), 2500.0);
    end

    // line 2: every tone carries data but one guard tone
    plans[2].set_classes(1000, 1000, CLASS_GUARD);
    plan_overflow(plans[3], 3);
    program_config(make_config(1, 4, 30'd200000));

    send_symbol(plans[0]);
    send_symbol(plans[3]);
    send_symbol(plans[0]);
    send_symbol(plans[3]);
    wait_drained("cluster and overflow");
    record = sb.last_finished(0);
    if (record == null || record.max_cover <= lanes)
      sb.error("overlap: the cluster did not cover a tone more than LANES times in the model");
    else
      $display("overlap: up to %0d interferers cover a tone of line 0", record.max_cover);
    record = sb.last_finished(3);
    if (record == null || !record.status.overflow)
      sb.error("overlap: line 3 did not overflow its candidate list in the model");

    // the four carriers next to data must be cancelled in every line-symbol
    for (int round = 0; round < 3; round++) begin
      send_symbol(plans[1]);
      wait_drained("carriers next to data");
      record = sb.last_finished(1);
      if (record == null)
        continue;
      if (record.status.active != 4)
        sb.error($sformatf("overlap: line 1 has %0d active interferers in the model, expected the 4 next to data",
                           record.status.active));
      foreach (beside[n]) begin
        depth = depth_db(plans[1], record, 16 + n, beside[n]);
        $display("overlap: carrier next to data at tone %0d cancelled by %0.1f dB", beside[n], depth);
        if (depth < 25.0)
          sb.error($sformatf("overlap: carrier at tone %0d cancelled by only %0.1f dB", beside[n], depth));
      end
    end

    // the lone guard tone gets an interferer that cannot be fitted, so no data tone changes
    plans[2].make_symbol(random, tones);
    tones[1000].i = 15'sd3000;
    tones[1000].q = -15'sd2000;
    send_tones(tones, 0, TONES);
    wait_drained("lone guard tone");
    record = sb.last_finished(2);
    if (record != null) begin
      if (record.status.active != 1)
        sb.error($sformatf("overlap: the lone guard tone gave %0d active interferers in the model",
                           record.status.active));
      for (int t = 0; t < TONES; t++)
        if (record.out_i[t] !== record.tones_in[t].i || record.out_q[t] !== record.tones_in[t].q) begin
          sb.error($sformatf("overlap: tone %0d changed next to a lone guard tone", t));
          break;
        end
    end
    check_status("overlap");

    test_list_order();
    test_power_edges();
  endtask

  // Scale tone t to the power nearest a target that the integer grid allows, keeping its phase.
  function void set_tone_power(inout tone_entry_t tones[TONES], input int t, input real power);
    real magnitude;
    real scale;
    magnitude = $sqrt(real'(tones[t].i) * real'(tones[t].i) + real'(tones[t].q) * real'(tones[t].q));
    if (magnitude < 1.0) begin
      tones[t].i = 15'(int'($floor($sqrt(power) + 0.5)));
      tones[t].q = 0;
      return;
    end
    scale = $sqrt(power) / magnitude;
    tones[t].i = 15'(int'($floor(real'(tones[t].i) * scale + 0.5)));
    tones[t].q = 15'(int'($floor(real'(tones[t].q) * scale + 0.5)));
  endfunction

  function longint tone_power(tone_entry_t tone);
    return longint'(tone.i) * longint'(tone.i) + longint'(tone.q) * longint'(tone.q);
  endfunction

  // Power in the middle of the LOGP step that gives log power value.
  function real logp_center(int value);
    return (2.0 ** (value / 8)) * (1.0 + (real'(value % 8) + 0.5) / 8.0);
  endfunction

  // A carrier a quarter tone above each peak, in a notch of eight unused tones with data on both
  // sides, so each one is a confirmed candidate whose fit leaks into data tones. The peak tone is
  // then set to an exact power.
  function void plan_exact(ric_tb_line_plan plan, int peaks[], real powers[]);
    plan.default_band();
    foreach (peaks[n]) begin
      plan.set_classes(peaks[n] - 3, peaks[n] + 4, CLASS_UNUSED);
      plan.add_carrier(peaks[n] + 0.25, $sqrt(powers[n]) / 0.9);
    end
  endfunction

  task send_exact(ric_tb_line_plan plan, int peaks[], real powers[]);
    tone_entry_t tones[TONES];
    plan.make_symbol(random, tones);
    foreach (peaks[n])
      set_tone_power(tones, peaks[n], powers[n]);
    send_tones(tones, 0, TONES);
  endtask

  // Replacement in a full candidate list. The weakest entry is kept as pairwise order bits, and
  // each of these orders of log power, with many ties, replaces entries in many different slots.
  // Which candidates survive decides which interferers open and are cancelled. AGE_LIMIT 1 empties
  // the table of everything that is not matched, so the table after merge is the list.
  task test_list_order();
    int steps[2][$];
    int lines[2];
    int peaks[];
    real powers[];
    ric_tb_line_plan plan;
    ric_tb_symbol_record record;
    longint power;

    steps[0] = '{4, 5, 5, 2, 11, 7, 5, 8, 4, 10, 10, 3, 10, 2, 4, 1, 2, 7, 5, 11, 9, 10, 10, 10, 5, 10,
                 12, 6, 7, 10, 11, 6, 10, 5, 5, 2, 0, 6, 7, 11, 13, 12, 4};
    steps[1] = '{0, 9, 3, 2, 3, 3, 3, 0, 8, 0, 0, 5, 0, 7, 0, 9, 7, 0, 5, 4, 10, 4, 10, 8, 9, 4, 0, 8,
                 7, 7, 10, 5, 1, 1, 5, 8, 6, 10, 8, 2, 2};
    lines = '{3, 0};
    program_config(make_config(1, 1, 30'd300000));
    for (int s = 0; s < 2; s++) begin
      peaks = new[steps[s].size()];
      powers = new[steps[s].size()];
      foreach (peaks[n]) begin
        peaks[n] = 100 + 40 * n;
        powers[n] = logp_center(152 + steps[s][n]);
      end
      plan = new(lines[s]);
      plan_exact(plan, peaks, powers);
      send_exact(plan, peaks, powers);
      wait_drained("list order");
      record = sb.last_finished(lines[s]);
      if (record == null)
        continue;
      foreach (peaks[n]) begin
        power = tone_power(record.tones_in[peaks[n]]);
        if (ric_model_pkg::logp(power) != 152 + steps[s][n])
          sb.error($sformatf("list order: tone %0d has log power %0d, the stimulus wants %0d", peaks[n],
                             ric_model_pkg::logp(power), 152 + steps[s][n]));
      end
      if (!record.status.overflow || record.status.active != 16)
        sb.error($sformatf("list order: line-symbol %0d gave overflow %0d and %0d active in the model", s,
                           record.status.overflow, record.status.active));
      check_status($sformatf("list order %0d", s));
    end
  endtask

  // Powers on both sides of 2^17 against a threshold below it, where a lost power bit drops a
  // candidate, and a candidate on tone 2,047 that must open and be cancelled.
  task test_power_edges();
    int peaks[] = '{300, 400, 500, 600, 700, 800, 900};
    real powers[] = '{112000.0, 126000.0, 131500.0, 150000.0, 200000.0, 240000.0, 100000.0};
    int changed;
    ric_tb_line_plan plan;
    ric_tb_symbol_record record;
    config_t cfg;
    bit found;

    cfg = make_config(1, 1, 30'd300000);
    program_config(config_with_thresh(cfg, 2, 30'd110000));
    plan = new(2);
    plan_exact(plan, peaks, powers);
    plan.add_carrier(2047.25, 470.0);
    send_exact(plan, peaks, powers);
    wait_drained("power edges");
    record = sb.last_finished(2);
    if (record != null) begin
      if (record.status.active != 7)
        sb.error($sformatf("power edges: %0d active interferers in the model, expected 7", record.status.active));
      found = 0;
      for (int slot = 0; slot < 16; slot++)
        if (sb.model.table_entry[2][slot].valid && sb.model.table_entry[2][slot].peak == 2047
            && (sb.model.table_entry[2][slot].amp_i != 0 || sb.model.table_entry[2][slot].amp_q != 0))
          found = 1;
      if (!found)
        sb.error("power edges: no fitted interferer at tone 2,047 in the model");
      // The gather sees the carrier from one side only, so the offset is loosely fitted and the
      // depth is shown, not judged. The data tones of the span must still change.
      changed = 0;
      for (int t = 2031; t < 2040; t++)
        if (record.out_i[t] !== record.tones_in[t].i || record.out_q[t] !== record.tones_in[t].q)
          changed++;
      $display("power edges: carrier at tone 2,047 cancelled by %0.1f dB, %0d data tones changed",
               depth_db(plan, record, 7, 2047), changed);
      if (changed == 0)
        sb.error("power edges: the interferer at tone 2,047 changed no data tone");
    end
    check_status("power edges");
  endtask

  // ---------------------------------------------------------------------------------------------
  // backpressure on tone-out and stalls on tone-in

  // Extra cycles that a line-symbol took on tone-out beyond its issue cycles.
  function int extra_cycles(ric_tb_symbol_record record);
    longint expected;
    expected = 0;
    for (int t = 1; t < TONES; t++)
      expected += longint'(record.groups[t]);
    return int'(record.out_cycle[TONES - 1] - record.out_cycle[0] - expected);
  endfunction

  task test_backpressure();
    ric_tb_symbol_record record;
    ric_tb_symbol_record held;
    bit single;
    int stall_tones[3];
    int stall_lengths[3];
    int stall_lines[3];
    int extra;
    int out_before;
    logic [31:0] value;
    bit low_seen;

    load_kernel(kernel.words);
    plan_workload(plans[0], 0);
    plan_cluster(plans[1], 1);
    plan_light(plans[2], 2, 4);
    plan_light(plans[3], 3, 4);
    program_config(make_config(1, 4, 30'd200000));

    // Short stalls. After a stall the issue logic must wait for the FIFO to empty and for an
    // unstalled cycle, which shows as a gap of some cycles beyond the stall, and the output then
    // returns to its issue rate. The third stall falls where tones take several issue cycles and
    // have no latency bound, so only its data is checked there.
    stall_tones = '{700, 5, 603};
    stall_lengths = '{1, 1, 6};
    stall_lines = '{0, 2, 1};
    foreach (stall_tones[n]) begin
      sink.arm_stall(stall_tones[n], stall_lengths[n]);
      send_symbol(plans[stall_lines[n]]);
      wait_drained("short stall");
      record = sb.last_finished(stall_lines[n]);
      if (record == null)
        continue;
      extra = extra_cycles(record);
      $display("backpressure: ready low %0d cycles at tone %0d, %0d of them with a tone waiting, cost %0d cycles",
               stall_lengths[n], stall_tones[n], record.stall_cycles, extra);
      // In free flow the tones of the eight reads in flight wait behind the stalled one, and the
      // next read follows the cycle before the last of them leaves, eight cycles before its tone.
      // So a stall of s cycles among tones of one issue cycle costs exactly s + 7.
      single = 1;
      for (int t = stall_tones[n]; t <= stall_tones[n] + 10; t++)
        if (record.groups[t] != 1)
          single = 0;
      if (record.stall_cycles == 0)
        sb.error($sformatf("backpressure: the stall at tone %0d met no waiting tone", stall_tones[n]));
      else if (single && stall_tones[n] > 20 && extra != record.stall_cycles + 7)
        sb.error($sformatf("backpressure: %0d stalled cycles at tone %0d cost %0d cycles, expected %0d",
                           record.stall_cycles, stall_tones[n], extra, record.stall_cycles + 7));
      else if (extra < record.stall_cycles + 1 || extra > record.stall_cycles + 14)
        sb.error($sformatf("backpressure: %0d stalled cycles cost %0d cycles, expected %0d to %0d",
                           record.stall_cycles, extra, record.stall_cycles + 1, record.stall_cycles + 14));
    end
    sink.arm_stall(-1, 1);

    // a long stall: tone-in must stop once both halves are full
    out_before = sb.compared_tones;
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_tones_out(out_before + 1000, "long stall");
    held = sb.pending.size() > 0 ? sb.pending[0] : null;
    sink.hold_low = 1;
    low_seen = 0;
    for (int n = 0; n < 6000; n++) begin
      @(posedge vif.core_clk);
      if (vif.tin_valid && vif.tin_ready === 1'b0)
        low_seen = 1;
    end
    if (!low_seen || vif.tin_ready !== 1'b0)
      sb.error("backpressure: tone-in kept taking tones while tone-out was stopped");
    sink.hold_low = 0;
    wait_drained("long stall");
    if (held == null || !check_restart(held, longest_gap(held), "long stall", -1))
      sb.error("backpressure: the long stall did not fall in free flow, so its restart was not checked");

    // random ready and input stalls, with LINE_STATUS read while snapshots arrive
    sink.low_percent = 35;
    source.stall_percent = 25;
    for (int n = 0; n < 6; n++)
      send_symbol(plans[(n * 3) % LINES]);
    while (source.queue.size() > 0 || sb.pending.size() > 0) begin
      for (int line = 0; line < LINES; line++) begin
        apb_read(REG_LINE_STATUS0 + 12'(4 * line), value);
        if (!sb.status_seen(line, value))
          sb.error($sformatf("backpressure: LINE_STATUS%0d read 0x%08h, which the line never had", line, value));
      end
    end
    wait_drained("random stalls");
    sink.low_percent = 0;
    source.stall_percent = 0;
    check_status("backpressure");
  endtask

  // ---------------------------------------------------------------------------------------------
  // shared tones at N lanes: issue cycles by cover count, and the latency after a stall

  // Carriers in pairs 8 tones apart, threes 6 apart and fours 5 apart, each in a notch of ten
  // pilot-free tones. A pair covers 24 tones twice, a three 20 tones three times and a four 17
  // tones four times.
  localparam int PAIR_PEAK = 300;
  localparam int THREE_PEAK = 800;
  localparam int FOUR_PEAK = 1300;
  localparam int HOLD_CYCLES = 40;

  function void plan_shared(ric_tb_line_plan plan);
    int peak;
    plan.default_band();
    for (int n = 0; n < 2; n++) begin
      peak = PAIR_PEAK + 8 * n;
      plan.set_classes(peak - 4, peak + 5, CLASS_UNUSED);
      plan.add_carrier(peak + 0.2 - 0.1 * n, real'(3000 + 400 * n));
    end
    for (int n = 0; n < 3; n++) begin
      peak = THREE_PEAK + 6 * n;
      plan.set_classes(peak - 4, peak + 5, CLASS_GUARD);
      plan.add_carrier(peak - 0.2 + 0.15 * n, real'(2800 + 500 * n));
    end
    for (int n = 0; n < 4; n++) begin
      peak = FOUR_PEAK + 5 * n;
      plan.set_classes(peak - 4, peak + 5, CLASS_UNUSED);
      plan.add_carrier(peak + 0.1 * n, real'(3500 - 300 * n));
    end
  endfunction

  // The tone after the longest gap on tone-out: the first tone that a hold kept waiting.
  function int longest_gap(ric_tb_symbol_record record);
    int longest;
    longest = 1;
    for (int t = 2; t < TONES; t++)
      if (record.out_cycle[t] - record.out_cycle[t - 1] > record.out_cycle[longest] - record.out_cycle[longest - 1])
        longest = t;
    return longest;
  endfunction

  // Restart after a hold of tout_ready that began in free flow, with tone x waiting on the port.
  // Reads stop the cycle after the first stalled one, so the tones of the eight issue cycles in
  // flight pile up behind x. After the hold they leave one a cycle, and the FIFO is empty at the
  // end of the cycle before the last of them is on the port, so the next read is issued in that
  // cycle and its tone r leaves 8 + G - 1 cycles later, G being its issue groups. Returns 0 when
  // the hold did not meet free flow.
  function bit check_restart(ric_tb_symbol_record record, int x, string where, int cover_wanted);
    int last;
    int burst;
    int burst_expected;
    int restart;
    int gap;
    if (x < 21 || x > TONES - 40)
      return 0;
    for (int t = x - 20; t < x; t++)
      if (record.out_cycle[t] - record.out_cycle[t - 1] != longint'(record.groups[t]))
        return 0;
    if (record.out_cycle[x] - record.out_cycle[x - 1] < 20)
      return 0;
    last = x;
    while (last + 1 < TONES && record.out_cycle[last + 1] == record.out_cycle[last] + 1)
      last++;
    burst = last - x + 1;
    restart = last + 1;
    gap = int'(record.out_cycle[restart] - record.out_cycle[last]);
    burst_expected = 9;
    for (int t = x + 1; t <= x + 8; t++)
      if (record.groups[t] != 1)
        burst_expected = -1;
    $display("%s: tone %0d held, %0d tones left after the hold, then tone %0d (covered by %0d, %0d issue cycles) %0d cycles after the last of them",
             where, x, burst, restart, record.covers[restart], record.groups[restart], gap);
    if (burst_expected > 0 && burst != burst_expected)
      sb.error($sformatf("%s: %0d tones left after the hold at tone %0d, the issue rule gives %0d", where, burst, x,
                         burst_expected));
    if (gap != 7 + int'(record.groups[restart]))
      sb.error($sformatf("%s: tone %0d of %0d issue cycles left %0d cycles after the last tone of the hold, expected %0d",
                         where, restart, record.groups[restart], gap, 7 + int'(record.groups[restart])));
    if (cover_wanted >= 0 && int'(record.covers[restart]) != cover_wanted)
      sb.error($sformatf("bench: %s: the restart fell on tone %0d, covered by %0d, not the %0d that the case is for",
                         where, restart, record.covers[restart], cover_wanted));
    return 1;
  endfunction

  // In free flow each tone leaves as many cycles after the one before as it takes issue cycles.
  // Counted here by cover count, so that each count is seen.
  task check_shared_spacing(ric_tb_symbol_record record, string where);
    int seen[6];
    int wrong[6];
    int spacing;
    int covering;
    foreach (seen[c]) begin
      seen[c] = 0;
      wrong[c] = 0;
    end
    if (record == null || record.stall_cycles != 0) begin
      sb.error($sformatf("%s: no line-symbol in free flow to count", where));
      return;
    end
    for (int t = 1; t < TONES; t++) begin
      covering = record.covers[t] > 5 ? 5 : int'(record.covers[t]);
      spacing = int'(record.out_cycle[t] - record.out_cycle[t - 1]);
      seen[covering]++;
      if (spacing != ric_lane_model_pkg::issue_groups(covering, lanes))
        wrong[covering]++;
    end
    for (int c = 1; c <= 5; c++)
      if (seen[c] > 0)
        $display("%s: %0d tones covered by %0d, each %0d cycles after the tone before, %0d not", where, seen[c], c,
                 ric_lane_model_pkg::issue_groups(c, lanes), wrong[c]);
    for (int c = 0; c <= 5; c++)
      if (wrong[c] != 0)
        sb.error($sformatf("%s: %0d tones covered by %0d left at another spacing than %0d", where, wrong[c], c,
                           ric_lane_model_pkg::issue_groups(c, lanes)));
    for (int c = 2; c <= 4; c++)
      if (seen[c] == 0)
        sb.error($sformatf("%s: no tone covered by %0d", where, c));
  endtask

  // Pairs, threes and fours in free flow, then holds of tout_ready placed so that the restart
  // falls on a tone covered once, twice and three times.
  task test_lanes();
    ric_tb_symbol_record record;
    int held_tones[3];
    int covers_wanted[3];

    // AGE_LIMIT 1 retires what earlier tests left on line 0 at the first merge
    load_kernel(kernel.words);
    plans[0] = new(0);
    plan_shared(plans[0]);
    program_config(make_config(1, 1, 30'd200000));
    for (int n = 0; n < 2; n++)
      send_symbol(plans[0]);
    wait_drained("shared tones");
    record = sb.last_finished(0);
    if (record == null || record.status.active != 9)
      sb.error($sformatf("lanes: %0d active interferers in the model, the plan has 9",
                         record == null ? 0 : record.status.active));
    check_shared_spacing(record, "lanes");

    // a restart tone nine tones after the held one, in front of it eight tones of one issue cycle
    held_tones = '{1000, PAIR_PEAK - 9, THREE_PEAK - 13};
    covers_wanted = '{0, 2, 3};
    foreach (held_tones[n]) begin
      sink.arm_stall(held_tones[n], HOLD_CYCLES);
      send_symbol(plans[0]);
      wait_drained("hold");
      record = sb.last_finished(0);
      if (record == null || !check_restart(record, held_tones[n], $sformatf("lanes, hold at tone %0d", held_tones[n]),
                                           covers_wanted[n]))
        sb.error($sformatf("lanes: the hold at tone %0d did not meet free flow", held_tones[n]));
    end
    sink.arm_stall(-1, 1);
    check_status("lanes");
  endtask

  // ---------------------------------------------------------------------------------------------
  // rounding ties, both signs, saturation at both rails, and the depth of a lone carrier

  // Data taps of offsets 0 and 1: exact ties at 2^13, quarter steps, one unit either side of a
  // tie, and both rails.
  function void rounding_taps(output logic [31:0] taps[24]);
    int values[24][2] = '{'{8192, 0}, '{-8192, 0}, '{0, 8192}, '{0, -8192}, '{4096, 0}, '{-4096, 0},
                           '{8193, 0}, '{8191, 0}, '{-8193, 0}, '{-8191, 0}, '{32767, 0}, '{-32768, 0},
                           '{4096, 4096}, '{-4096, 12288}, '{12288, 0}, '{2731, 0}, '{8192, 8192},
                           '{16384, 0}, '{-16384, 0}, '{1, 0}, '{-1, 0}, '{0, 1}, '{24576, -8192},
                           '{0, 0}};
    foreach (taps[n])
      taps[n] = {16'(values[n][0]), 16'(values[n][1])};
  endfunction

  function int data_tap_index(int n);
    return n < 16 ? n : n + 8;
  endfunction

  // Offset 0 has 2^14 on taps 16 to 23, offset 1 has +-2^11 in turn, every other offset has 0
  // there. A run of eight equal pilot-free tones then fits offset 0 with a = 2 y exactly, and an
  // alternating run fits offset 1 with a = 16 y, which saturates above 2,047.
  function void rounding_kernel(output logic [31:0] words[512]);
    logic [31:0] taps[24];
    rounding_taps(taps);
    foreach (words[n])
      words[n] = 0;
    for (int j = 0; j < 8; j++) begin
      words[16 + j] = {16'd16384, 16'd0};
      words[32 + 16 + j] = {(j % 2 == 0) ? 16'd2048 : -16'sd2048, 16'd0};
    end
    foreach (taps[n]) begin
      words[data_tap_index(n)] = taps[n];
      words[32 + data_tap_index(n)] = taps[n];
    end
  endfunction

  // the bench's own expectation for one case, independent of the model
  task check_rounding_case(ric_tb_symbol_record record, int peak, int offset, logic [31:0] words[512],
                                     inout int ties_positive, inout int ties_negative, inout int saturated_high,
                                     inout int saturated_low);
    longint c_i;
    longint c_q;
    longint e;
    longint a_i;
    longint a_q;
    longint k_i;
    longint k_q;
    longint v_i;
    longint v_q;
    int t;
    int out_i;
    int out_q;
    c_i = 0;
    c_q = 0;
    e = 0;
    for (int j = 0; j < 8; j++) begin
      k_i = longint'($signed(words[offset * 32 + 16 + j][31:16]));
      k_q = longint'($signed(words[offset * 32 + 16 + j][15:0]));
      c_i += k_i * record.tones_in[peak + j].i + k_q * record.tones_in[peak + j].q;
      c_q += k_i * record.tones_in[peak + j].q - k_q * record.tones_in[peak + j].i;
      e += k_i * k_i + k_q * k_q;
    end
    a_i = (c_i * 32768) / e;
    a_q = (c_q * 32768) / e;
    a_i = a_i > 32767 ? 32767 : (a_i < -32768 ? -32768 : a_i);
    a_q = a_q > 32767 ? 32767 : (a_q < -32768 ? -32768 : a_q);
    for (int tap = 0; tap < 32; tap++) begin
      if (tap >= 16 && tap < 24)
        continue;
      t = peak + tap - 16;
      k_i = longint'($signed(words[offset * 32 + tap][31:16]));
      k_q = longint'($signed(words[offset * 32 + tap][15:0]));
      v_i = longint'(record.tones_in[t].i) * 32768 - (a_i * k_i - a_q * k_q);
      v_q = longint'(record.tones_in[t].q) * 32768 - (a_i * k_q + a_q * k_i);
      out_i = round_saturate_15(v_i);
      out_q = round_saturate_15(v_q);
      if (record.out_i[t] !== 15'(out_i) || record.out_q[t] !== 15'(out_q))
        sb.error($sformatf("rounding: tone %0d (tap %0d, offset %0d) out %0d %0d, directed expectation %0d %0d",
                           t, tap, offset, record.out_i[t], record.out_q[t], out_i, out_q));
      if (record.expected[t].i !== 15'(out_i) || record.expected[t].q !== 15'(out_q))
        sb.error($sformatf("rounding: model gives %0d %0d at tone %0d, directed expectation %0d %0d",
                           record.expected[t].i, record.expected[t].q, t, out_i, out_q));
      if (v_i % 32768 == 16384 || v_q % 32768 == 16384)
        ties_positive++;
      if (v_i % 32768 == -16384 || v_q % 32768 == -16384)
        ties_negative++;
      if (out_i == 16383 || out_q == 16383)
        saturated_high++;
      if (out_i == -16384 || out_q == -16384)
        saturated_low++;
    end
  endtask

  task test_rounding();
    logic [31:0] words[512];
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;
    int case_values[8] = '{1, -1, 3, -3, 1001, -1001, 5001, -16383};
    int peak;
    int amplitude;
    int quadrature;
    int ties_positive;
    int ties_negative;
    int saturated_high;
    int saturated_low;
    int line;
    real depth;
    config_t cfg;

    // only the words that the fit and the subtract pass read are written
    rounding_kernel(words);
    load_kernel_words(words, 0, 64);
    for (int offset = 2; offset < 16; offset++)
      load_kernel_words(words, offset * 32 + 16, 8);

    // AGE_LIMIT 1 retires every unmatched entry, so each line-symbol starts with a clear table
    cfg = make_config(1, 1, 30'd1);
    for (int n = 1; n < LINES; n++)
      cfg = config_with_thresh(cfg, n, 30'd1);
    program_config(cfg);
    ties_positive = 0;
    ties_negative = 0;
    saturated_high = 0;
    saturated_low = 0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      line = symbol;
      for (int t = 0; t < TONES; t++) begin
        tones[t].sos = (t == 0);
        tones[t].line = 2'(line);
        tones[t].cls = CLASS_DATA;
        tones[t].i = 15'(random.range(-3000, 3000));
        tones[t].q = 15'(random.range(-3000, 3000));
      end
      for (int c = 0; c < 16; c++) begin
        peak = 40 + 120 * c;
        amplitude = case_values[(c + symbol) % 8];
        quadrature = -amplitude / 3 + symbol % 2;
        for (int j = 0; j < 8; j++) begin
          tones[peak + j].cls = (j % 3 == 0) ? CLASS_GUARD : CLASS_UNUSED;
          tones[peak + j].i = 15'((c % 2 == 1 && j % 2 == 1) ? -amplitude : amplitude);
          tones[peak + j].q = 15'((c % 2 == 1 && j % 2 == 1) ? -quadrature : quadrature);
        end
        // data tones near the rails, where a * k pushes them over
        tones[peak - 5].i = 15'sd16000;
        tones[peak - 5].q = -15'sd16000;
        tones[peak - 6].i = -15'sd16384;
        tones[peak - 6].q = 15'sd16383;
        tones[peak + 10].i = 15'sd16383;
        tones[peak + 10].q = -15'sd16384;
      end
      send_tones(tones, 0, TONES);
      wait_drained("rounding");
      record = sb.last_finished(line);
      if (record == null)
        continue;
      if (record.status.active != 16)
        sb.error($sformatf("rounding: line-symbol %0d has %0d active interferers in the model", symbol,
                           record.status.active));
      for (int c = 0; c < 16; c++)
        check_rounding_case(record, 40 + 120 * c, c % 2, words, ties_positive, ties_negative, saturated_high,
                            saturated_low);
    end
    $display("rounding: %0d tones at a positive tie, %0d at a negative tie, %0d saturated high, %0d low",
             ties_positive, ties_negative, saturated_high, saturated_low);
    if (ties_positive < 16 || ties_negative < 16 || saturated_high < 4 || saturated_low < 4)
      sb.error("rounding: the directed cases missed ties or rails");

    // depth of a lone carrier, on the offset grid on both sides and between grid points
    config_write(REG_CTRL, 32'h0);
    load_kernel(kernel.words);
    program_config(make_config(1, 1, 30'd200000));
    for (int n = 0; n < 3; n++) begin
      plans[n] = new(n);
      plans[n].default_band();
      plans[n].set_classes(1000 - 4, 1000 + 5, CLASS_UNUSED);
      plans[n].noise_amplitude = 1;
    end
    plans[0].add_carrier(1000 + ric_tb_kernel::offset_position(13), 4000.0);
    plans[1].add_carrier(1000 + ric_tb_kernel::offset_position(3), 4000.0);
    plans[2].add_carrier(1000.27, 4000.0);
    for (int n = 0; n < 3; n++) begin
      send_symbol(plans[n]);
      wait_drained("lone carrier");
      record = sb.last_finished(n);
      if (record == null)
        continue;
      depth = depth_db(plans[n], record, 0, 1000);
      $display("rounding: lone carrier at tone %0.4f cancelled by %0.1f dB", plans[n].carrier_position[0], depth);
      if (n < 2 && depth < 30.0)
        sb.error($sformatf("rounding: a lone carrier on the offset grid was cancelled by only %0.1f dB", depth));
    end
    check_status("rounding");
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // After a reset ends: an APB access in the first vif.pclk cycle, and vif.tin_ready within its bound
  // while tone-in already offers a tone.
  task after_core_reset(string where);
    offer_hunting_tones();
    fork
      apb_check(REG_CTRL, $sformatf("%s, first access after the core reset", where));
      wait_tin_ready(where);
    join
  endtask

  // read the configuration back, as software would after a reset
  task read_back_config(output config_t cfg);
    logic [31:0] value;
    apb_read(REG_CTRL, value);
    cfg.enable = value[0];
    cfg.bypass = value[7:4];
    apb_read(REG_AGE_LIMIT, value);
    cfg.age_limit = value[7:0];
    apb_read(REG_THRESH0, value);
    cfg.thresh0 = value[29:0];
    apb_read(REG_THRESH0 + 12'h4, value);
    cfg.thresh1 = value[29:0];
    apb_read(REG_THRESH0 + 12'h8, value);
    cfg.thresh2 = value[29:0];
    apb_read(REG_THRESH0 + 12'hC, value);
    cfg.thresh3 = value[29:0];
  endtask

  // a KERNEL_DATA write of the word already there, taken or refused as the active ENABLE says
  task enable_probe(string where);
    bit refused;
    int address;
    address = 17 + 5 * (apb.accesses % 64);
    kernel_set_address(address);
    kernel_write(kernel_shadow[address], refused);
  endtask

  // One configuration write per iteration with the reset edge one core cycle later each time,
  // from the setup phase to well after the transfer. Every third iteration checks a line-symbol.
  task transfer_sweep(bit core, string where);
    logic [11:0] address;
    logic [31:0] value;
    real offset;
    real anchor;
    for (int k = 0; k < 28; k++) begin
      if (k % 2 == 0) begin
        address = REG_CTRL;
        value = 32'(!reg_config.enable);
      end else begin
        address = REG_THRESH0 + 12'(4 * ((k / 2) % 4));
        value = (k % 3 == 0) ? 32'h3FFF_FFFF : 32'(150000 + 1000 * k);
      end
      offset = 20.37 + k * core_period;
      @(posedge vif.pclk);
      anchor = $realtime;
      fork
        apb_write(address, value);
        reset_pulse_at(core, !core, anchor + offset, RESET_MIN_NS, where);
      join
      if (core) begin
        after_core_reset(where);
      end else begin
        offer_hunting_tones();
        apb_check(REG_CTRL, $sformatf("%s, first access after presetn", where));
        check_all_registers($sformatf("%s, after presetn", where));
      end
      enable_probe(where);
      if (k % 3 == 2) begin
        if (!core)
          program_config(make_config(1, 2 + k % 3, 30'(150000 + 1000 * k)));
        send_symbol(plans[k % 4]);
        wait_drained(where);
        enable_probe(where);
      end
    end
  endtask

  task test_reset_core();
    config_t cfg;
    config_t read_back;
    tone_entry_t tones[TONES];
    int in_points[4] = '{1, 2, 1000, 2048};
    int base;
    int serial_before;

    load_kernel(kernel.words);
    for (int line = 0; line < LINES; line++)
      plan_light(plans[line], line, 3);
    program_config(make_config(1, 4, 30'd200000));
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("reset_core start");

    // core reset at several tones of a line-symbol on tone-in, then clean line-symbols
    foreach (in_points[n]) begin
      base = source.taken;
      send_symbol(plans[n % 4]);
      send_symbol(plans[(n + 1) % 4]);
      send_symbol(plans[(n + 2) % 4]);
      wait_tones_taken(base + in_points[n], "reset on tone-in");
      #(random.range(0, 8000) / 1000.0);
      core_reset_pulse($sformatf("core reset at tone-in tone %0d", in_points[n]));
      after_core_reset("core reset on tone-in");
      wait_drained("after core reset on tone-in");
    end

    // core reset during the fit, and at tone-out tones 5 and 2,000
    for (int n = 0; n < 3; n++) begin
      serial_before = sb.serial;
      send_symbol(plans[n]);
      send_symbol(plans[n + 1]);
      while (sb.serial == serial_before)
        @(posedge vif.core_clk);
      if (n == 0) begin
        core_cycles(60);
      end else begin
        while (sb.pending.size() == 0 || sb.pending[0].received < (n == 1 ? 5 : 2000))
          @(posedge vif.core_clk);
      end
      #(random.range(0, 8000) / 1000.0);
      core_reset_pulse($sformatf("core reset in the engine, case %0d", n));
      after_core_reset("core reset in the engine");
      source.queue.delete();
      send_symbol(plans[3]);
      wait_drained("after core reset in the engine");
    end

    // a dropped tone and a missing sos after a core reset
    base = source.taken;
    send_symbol(plans[0]);
    wait_tones_taken(base + 500, "reset before framing errors");
    core_reset_pulse("core reset before framing errors");
    after_core_reset("core reset before framing errors");
    source.queue.delete();
    plans[1].make_symbol(random, tones);
    send_tones(tones, 0, 1200);
    send_tones(tones, 1201, TONES - 1201);
    send_symbol(plans[1]);
    plans[2].make_symbol(random, tones);
    tones[0].sos = 0;
    send_tones(tones, 0, TONES);
    send_symbol(plans[2]);
    wait_drained("framing errors after a core reset");

    // program, reset the core alone in mid-symbol, read back, check against what was read
    cfg = make_config(1, 3, 30'd150000);
    program_config(cfg);
    base = source.taken;
    send_symbol(plans[3]);
    wait_tones_taken(base + 1500, "program and reset");
    core_reset_pulse("program and reset");
    after_core_reset("program and reset");
    read_back_config(read_back);
    if (read_back !== cfg)
      sb.error("reset_core: the configuration read back after a core reset is not the one written");
    sb.core_config = read_back;
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("after program and reset");

    // core reset in every cycle of a configuration transfer
    transfer_sweep(1, "core reset in a transfer");
    program_config(make_config(1, 4, 30'd200000));
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("reset_core end");
    check_status("reset_core");
  endtask

  task test_reset_apb();
    config_t read_back;
    logic [31:0] unused;
    logic [31:0] value;
    bit error;
    int waits;
    int outcome;
    int base;
    int address;
    bit refused;
    real done_time;
    real anchor;
    int ended_error;
    int ended_ok;
    int enabled_count;
    int symbol_count;

    load_kernel(kernel.words);
    for (int line = 0; line < LINES; line++)
      plan_light(plans[line], line, 3);
    program_config(make_config(1, 4, 30'd200000));
    apb_write(REG_IRQ_ENABLE, 32'h7);

    // vif.presetn alone in mid-traffic: the line-symbol on tone-in keeps its configuration, later
    // ones get the reset configuration
    base = source.taken;
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_tones_taken(base + 1000, "presetn in traffic");
    apb_reset_pulse();
    apb_check(REG_CTRL, "first access after presetn");
    wait_drained("presetn in traffic");
    check_all_registers("after presetn in traffic");
    if (sb.finished[sb.finished.size() - 4].enable != 1 || sb.finished[sb.finished.size() - 1].enable != 0)
      sb.error("reset_apb: the bench's line-symbols did not get the intended enables");
    check_status("presetn in traffic");

    // presetn held over whole line-symbols in traffic: those that start in it keep the active
    // configuration, and later ones get the reset configuration
    program_config(make_config(1, 4, 30'd200000));
    apb_write(REG_IRQ_ENABLE, 32'h7);
    base = sb.serial;
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_tones_taken(source.taken + 300, "long presetn");
    post_reset(0, 0, reset_time_ahead());
    #(30_000.0);
    hold_sos_begin();
    release_apb_reset();
    fork
      hold_sos_end();
    join_none
    apb_check(REG_ID, "first access after a long presetn");
    wait_drained("long presetn");
    enabled_count = 0;
    symbol_count = 0;
    foreach (sb.finished[n])
      if (sb.finished[n].serial >= base) begin
        symbol_count++;
        if (sb.finished[n].enable)
          enabled_count++;
      end
    $display("reset_apb: %0d of %0d line-symbols kept ENABLE through a long presetn", enabled_count,
             symbol_count);
    if (enabled_count < 2 || enabled_count == symbol_count)
      sb.error("reset_apb: the long presetn did not span both kinds of line-symbol");
    check_status("long presetn");

    // program, reset APB alone, read back, check against what was read
    program_config(make_config(1, 2, 30'd180000));
    apb_reset_pulse();
    read_back_config(read_back);
    if (read_back !== CONFIG_RESET)
      sb.error("reset_apb: the configuration read back after presetn is not the reset configuration");
    #(SETTLE_NS);
    sb.core_config = read_back;
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("after program and presetn");

    // vif.presetn in every cycle of a configuration transfer
    transfer_sweep(0, "presetn in a transfer");

    // vif.presetn in each vif.pclk cycle of a kernel write: the master is in reset, the word is the one
    // already there, and the next access works
    program_config(make_config(0, 4, 30'd200000));
    for (int k = 0; k < 20; k++) begin
      address = (53 * k + 9) % 512;
      kernel_set_address(address);
      @(posedge vif.pclk);
      anchor = $realtime;
      done_time = 0.0;
      fork
        begin
          apb.access(1, REG_KERNEL_DATA, kernel_shadow[address], unused, error, waits, outcome);
          done_time = $realtime;
        end
        reset_pulse_at(0, 1, anchor + 20.0 * k + 9.3, RESET_MIN_NS, "presetn in a kernel write");
      join
      if (outcome == APB_TIMEOUT)
        sb.error("reset_apb: a kernel write hung");
      else if (outcome == APB_DONE && error)
        sb.error("reset_apb: a kernel write before presetn was refused");
      if (outcome == APB_ABORTED)
        ended_error++;
      else if (outcome == APB_DONE)
        ended_ok++;
      offer_hunting_tones();
      apb_check(REG_KERNEL_ADDR, "first access after presetn in a kernel write");
      kernel_write(kernel_shadow[0], refused);
    end

    $display("reset_apb: presetn in a kernel write, %0d writes cut by the reset and %0d completed before it",
             ended_error, ended_ok);
    if (ended_error == 0 || ended_ok == 0)
      sb.error("reset_apb: the presetn sweep did not reach both outcomes of a kernel write");

    // kernel intact, and cancelling again
    program_config(make_config(1, 4, 30'd200000));
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("reset_apb end");
    check_status("reset_apb");
  endtask

  // Both resets from a busy state: traffic with stalls, an access on APB, and the resets at
  // random times, together or overlapping in either order.
  task test_reset_both();
    bit refused;
    int variant;
    int line;
    logic [31:0] unused;
    bit error;
    int waits;
    int outcome;
    real anchor;

    load_kernel(kernel.words);
    for (int n = 0; n < LINES; n++)
      plan_light(plans[n], n, 2);
    plan_cluster(plans[1], 1);

    for (int iteration = 0; iteration < 6; iteration++) begin
      program_config(make_config(1, 2 + iteration % 3, 30'(150000 + 10000 * iteration)));
      apb_write(REG_IRQ_ENABLE, 32'(iteration % 8));
      sink.low_percent = random.range(0, 30);
      source.stall_percent = random.range(0, 30);
      for (int n = 0; n < 3; n++)
        send_symbol(plans[random.range(0, 3)]);
      core_cycles(random.range(500, 6000));
      variant = iteration % 3;
      fork
        if (iteration % 2 == 0) begin
          kernel_set_address(iteration * 11);
          apb.access(1, REG_KERNEL_DATA, kernel_shadow[iteration * 11], unused, error, waits, outcome);
          if (outcome == APB_TIMEOUT)
            sb.error("reset_both: a kernel write hung");
        end else begin
          apb_read(REG_LINE_STATUS0, unused);
        end
        begin
          anchor = $realtime + random.range(10, 60) + 0.41;
          case (variant)
            0: reset_pulse_at(1, 1, anchor, RESET_MIN_NS, "both resets");
            1: begin
              reset_where = "core reset first";
              post_reset(1, 0, off_edges(anchor));
              post_reset(0, 0, off_edges(anchor + 13.7));
              post_reset(0, 1, off_edges(anchor + 13.7 + RESET_MIN_NS));
              post_reset(1, 1, off_edges(anchor + 43.7 + RESET_MIN_NS));
              wait_until(anchor + 44.7 + RESET_MIN_NS);
            end
            default: begin
              reset_where = "presetn first";
              post_reset(0, 0, off_edges(anchor));
              post_reset(1, 0, off_edges(anchor + 21.1));
              post_reset(1, 1, off_edges(anchor + 21.1 + RESET_MIN_NS));
              post_reset(0, 1, off_edges(anchor + 38.1 + RESET_MIN_NS));
              wait_until(anchor + 39.1 + RESET_MIN_NS);
            end
          endcase
        end
      join
      sb.core_config = reg_config;
      offer_hunting_tones();
      apb_check(REG_ID, "first access after both resets");
      wait_tin_ready("both resets");
      sink.low_percent = 0;
      source.stall_percent = 0;
      wait_drained("after both resets");
      check_all_registers("after both resets");
      enable_probe("after both resets");
      program_config(make_config(1, 4, 30'd200000));
      for (int n = 0; n < 2; n++)
        send_symbol(plans[(iteration + n) % LINES]);
      wait_drained("clean line-symbols after both resets");
    end
    test_mode_resets();
    check_status("reset_both");
  endtask

  // core_clk edges from now until tin_ready is high
  task count_to_ready(string where, output int cycles);
    cycles = 0;
    while (vif.tin_ready !== 1'b1 && cycles < 1000) begin
      @(posedge vif.core_clk);
      cycles++;
    end
    if (vif.tin_ready !== 1'b1)
      sb.error($sformatf("%s: tin_ready still low after %0d cycles", where, cycles));
  endtask

  // test_mode takes the reset ports past the synchronizers, so each domain leaves reset at the
  // release itself and not two of its clock edges later. After a core reset, tin_ready waits for
  // the walk, which the core reset starts, and for the configuration, which the end of presetn
  // sends, so the time from each release to tin_ready shows that reset's synchronizer.
  task test_mode_resets();
    int core_delay[2];
    int apb_delay[2];
    real at_time;
    int shift;

    for (int mode = 1; mode >= 0; mode--) begin
      reset_where = "test_mode";
      at_time = reset_time_ahead();
      post_reset(1, 0, at_time);
      post_reset(0, 0, at_time);
      wait_until(at_time);
      test_mode_request = mode;
      core_cycles(4);

      // presetn held until the walk is long done, then released 7.3 ns after a pclk edge
      release_core_reset();
      core_cycles(150);
      if (vif.tin_ready !== 1'b0)
        sb.error($sformatf("test_mode %0d: tin_ready rose before presetn ended", mode));
      @(posedge vif.pclk);
      at_time = off_edges($realtime + pclk_period + 7.3);
      post_reset(0, 1, at_time);
      wait_until(at_time);
      count_to_ready($sformatf("test_mode %0d, presetn released last", mode), apb_delay[mode]);

      // the core reset alone
      core_reset_pulse($sformatf("test_mode %0d, core reset", mode));
      count_to_ready($sformatf("test_mode %0d, core reset", mode), core_delay[mode]);
    end

    $display("test_mode: tin_ready %0d and %0d cycles after the core reset, %0d and %0d after presetn, without and with test_mode",
             core_delay[0], core_delay[1], apb_delay[0], apb_delay[1]);
    if (core_delay[0] - core_delay[1] != 2)
      sb.error($sformatf("test_mode: the core reset ended %0d core_clk cycles earlier, not 2",
                         core_delay[0] - core_delay[1]));
    // two pclk edges, seen on core_clk to within one cycle
    shift = apb_delay[0] - apb_delay[1];
    if (real'(shift) * core_period < 2.0 * pclk_period - core_period - 0.01
        || real'(shift) * core_period > 2.0 * pclk_period + core_period + 0.01)
      sb.error($sformatf("test_mode: presetn ended %0d core_clk cycles earlier, not two pclk cycles", shift));

    // cancelling again after test_mode
    program_config(make_config(1, 4, 30'd200000));
    for (int n = 0; n < 2; n++)
      send_symbol(plans[n]);
    wait_drained("after test_mode");
  endtask

  // ---------------------------------------------------------------------------------------------
  // grid: the fitted offset of a lone carrier at every grid point of the intended kernel

  // The table cannot be read over APB, so the bench sees the fitted offset in the subtraction.
  // For every offset it computes from the tones taken the fit's c, e and amplitude and the data
  // tones of the span after subtraction, and finds which offsets tone-out matches.
  typedef struct {
    string name;
    int    neighbourhood;
    int    position;
    real   amplitude;
    real   phase;
    int    first_allowed;
    int    last_allowed;
  } grid_case_t;

  localparam int NOTCH = 0;
  localparam int BESIDE = 1;
  localparam int FAR = 2;
  localparam logic [29:0] GRID_THRESH = 30'd4500000;

  grid_case_t grid_cases[$];
  int notch_scan_steps[2] = '{17, 26};

  // Cases that the former metric, a straight line between powers of two, ranked wrongly, as the
  // model self-test lists them. The run grid_misses runs them.
  string grid_missed[] = '{
    "notch offset 6 at amplitude 4177", "notch offset 6 at amplitude 6169",
    "beside offset 1", "beside offset 2", "beside offset 4", "beside offset 5", "beside offset 6",
    "beside offset 8", "beside offset 9", "beside offset 10", "beside offset 11", "beside offset 12",
    "beside offset 14", "beside offset 15",
    "beside between 0 and 1", "beside between 2 and 3", "beside between 4 and 5",
    "beside between 5 and 6", "beside between 6 and 7", "beside between 7 and 8",
    "beside between 8 and 9", "beside between 9 and 10", "beside between 10 and 11",
    "beside between 11 and 12", "beside between 14 and 15",
    "far offset 0", "far offset 1", "far offset 3", "far offset 5", "far offset 6", "far offset 7",
    "far offset 8", "far offset 9", "far offset 10", "far offset 11", "far offset 13",
    "far offset 14",
    "far between 1 and 2", "far between 3 and 4", "far between 4 and 5", "far between 5 and 6",
    "far between 6 and 7", "far between 7 and 8", "far between 8 and 9", "far between 9 and 10",
    "far between 10 and 11", "far between 13 and 14", "far between 14 and 15"};

  function string neighbourhood_name(int neighbourhood);
    case (neighbourhood)
      NOTCH: return "notch";
      BESIDE: return "beside";
      default: return "far";
    endcase
  endfunction

  // The notch is the eight nearest tones. Beside has data on p - 1 and p + 1, and far has data on
  // the three tones either side of p, so the fit gathers tones further out.
  function bit neighbourhood_pilot_free(int neighbourhood, int distance);
    int span;
    span = (distance < 0) ? -distance : distance;
    case (neighbourhood)
      NOTCH: return distance >= -4 && distance <= 3;
      BESIDE: return distance == 0 || (span >= 2 && span <= 5);
      default: return distance == 0 || (span >= 4 && span <= 8);
    endcase
  endfunction

  // Positions are in 1/32 tone above the peak. The model self-test builds the same cases.
  function void make_grid_cases();
    grid_case_t entry;
    grid_cases.delete();
    for (int n = 0; n < 3; n++) begin
      for (int o = 0; o < 16; o++) begin
        entry.name = $sformatf("%s offset %0d", neighbourhood_name(n), o);
        entry.neighbourhood = n;
        entry.position = 2 * (o - 8);
        entry.amplitude = 4000.0 + 250.0 * o;
        entry.phase = 0.5 + 0.77 * o + 1.9 * n;
        entry.first_allowed = o;
        entry.last_allowed = o;
        grid_cases.push_back(entry);
      end
      for (int o = 0; o < 15; o++) begin
        entry.name = $sformatf("%s between %0d and %0d", neighbourhood_name(n), o, o + 1);
        entry.neighbourhood = n;
        entry.position = 2 * (o - 8) + 1;
        entry.amplitude = 4125.0 + 250.0 * o;
        entry.phase = 0.9 + 0.61 * o + 1.3 * n;
        entry.first_allowed = o;
        entry.last_allowed = o + 1;
        grid_cases.push_back(entry);
      end
    end
    foreach (notch_scan_steps[n]) begin
      entry.neighbourhood = NOTCH;
      entry.position = 2 * (6 - 8);
      entry.amplitude = 2000.0 * (2.0 ** (notch_scan_steps[n] / 16.0));
      entry.phase = 0.3 + 0.41 * notch_scan_steps[n] + 0.13 * 6;
      entry.name = $sformatf("notch offset 6 at amplitude %0d", int'(entry.amplitude));
      entry.first_allowed = 6;
      entry.last_allowed = 6;
      grid_cases.push_back(entry);
    end
  endfunction

  function bit grid_is_missed(string name);
    foreach (grid_missed[n])
      if (grid_missed[n] == name)
        return 1;
    return 0;
  endfunction

  // Data on every tone but the neighbourhoods, and each carrier's leakage kept to its 32-tone
  // span, so that every case is a lone carrier exactly on its position. No noise is added.
  function void make_grid_symbol(grid_case_t batch[$], int line, output tone_entry_t tones[TONES]);
    real leak_i[TONES];
    real leak_q[TONES];
    int clean_i[TONES];
    int clean_q[TONES];
    logic [1:0] classes[TONES];
    real re;
    real im;
    real amp_i;
    real amp_q;
    int peak;
    for (int t = 0; t < TONES; t++) begin
      classes[t] = CLASS_DATA;
      clean_i[t] = random.range(-4000, 4000);
      clean_q[t] = random.range(-4000, 4000);
      leak_i[t] = 0.0;
      leak_q[t] = 0.0;
    end
    foreach (batch[n]) begin
      peak = 100 + 120 * n;
      amp_i = batch[n].amplitude * $cos(batch[n].phase);
      amp_q = batch[n].amplitude * $sin(batch[n].phase);
      for (int t = peak - 16; t <= peak + 15; t++) begin
        if (neighbourhood_pilot_free(batch[n].neighbourhood, t - peak)) begin
          classes[t] = 2'(1 + t % 3);
          clean_i[t] = 0;
          clean_q[t] = 0;
        end
        ric_tb_kernel::dirichlet(batch[n].position / 32.0 - (t - peak), re, im);
        leak_i[t] = amp_i * re - amp_q * im;
        leak_q[t] = amp_i * im + amp_q * re;
      end
    end
    for (int t = 0; t < TONES; t++) begin
      tones[t].sos = (t == 0);
      tones[t].line = 2'(line);
      tones[t].cls = classes[t];
      tones[t].i = 15'(ric_tb_line_plan::saturate_15(clean_i[t] + leak_i[t]));
      tones[t].q = 15'(ric_tb_line_plan::saturate_15(clean_q[t] + leak_q[t]));
    end
  endfunction

  // The fit's sums for one offset over the tones that the specification's gather takes at peak.
  function void grid_sums(ric_tb_symbol_record record, int peak, int offset, output longint c_i,
                          output longint c_q, output longint e);
    int found;
    int t;
    longint k_i;
    longint k_q;
    c_i = 0;
    c_q = 0;
    e = 0;
    found = 0;
    for (int n = 0; n < 32 && found < 8; n++) begin
      t = (n % 2 == 1) ? peak - (n + 1) / 2 : peak + n / 2;
      if (t < 0 || t >= TONES || record.tones_in[t].cls == CLASS_DATA)
        continue;
      found++;
      k_i = longint'($signed(kernel.words[offset * 32 + t - peak + 16][31:16]));
      k_q = longint'($signed(kernel.words[offset * 32 + t - peak + 16][15:0]));
      c_i += k_i * record.tones_in[t].i + k_q * record.tones_in[t].q;
      c_q += k_i * record.tones_in[t].q - k_q * record.tones_in[t].i;
      e += k_i * k_i + k_q * k_q;
    end
  endfunction

  // 1 when tone-out over the data tones of the span is what fitting this offset gives
  function bit grid_output_is(ric_tb_symbol_record record, int peak, int offset, output int differing);
    longint c_i;
    longint c_q;
    longint e;
    longint a_i;
    longint a_q;
    longint k_i;
    longint k_q;
    int t;
    grid_sums(record, peak, offset, c_i, c_q, e);
    a_i = (e == 0) ? 0 : (c_i * 32768) / e;
    a_q = (e == 0) ? 0 : (c_q * 32768) / e;
    a_i = a_i > 32767 ? 32767 : (a_i < -32768 ? -32768 : a_i);
    a_q = a_q > 32767 ? 32767 : (a_q < -32768 ? -32768 : a_q);
    differing = 0;
    for (int tap = 0; tap < 32; tap++) begin
      t = peak + tap - 16;
      if (record.tones_in[t].cls != CLASS_DATA)
        continue;
      k_i = longint'($signed(kernel.words[offset * 32 + tap][31:16]));
      k_q = longint'($signed(kernel.words[offset * 32 + tap][15:0]));
      if (record.out_i[t] !== 15'(round_saturate_15(longint'(record.tones_in[t].i) * 32768 - (a_i * k_i - a_q * k_q)))
          || record.out_q[t] !== 15'(round_saturate_15(longint'(record.tones_in[t].q) * 32768 - (a_i * k_q + a_q * k_i))))
        differing++;
    end
    return differing == 0;
  endfunction

  // What tone-out says of one case: each offset whose subtraction it matches, and whether the
  // allowed offsets can be told from all others at all.
  task check_grid_case(ric_tb_symbol_record record, grid_case_t entry, int line, int peak, inout int passed,
                       inout int failed);
    int differing[16];
    bit fitting[16];
    string seen;
    string metrics;
    bit allowed_seen;
    int model_offset;
    longint c_i;
    longint c_q;
    longint e;

    // each offset's prediction against tone-out, then against each allowed prediction
    seen = "";
    allowed_seen = 0;
    for (int o = 0; o < 16; o++) begin
      fitting[o] = grid_output_is(record, peak, o, differing[o]);
      if (fitting[o]) begin
        seen = {seen, $sformatf(" %0d", o)};
        if (o >= entry.first_allowed && o <= entry.last_allowed)
          allowed_seen = 1;
      end
    end
    for (int o = 0; o < 16; o++)
      if ((o < entry.first_allowed || o > entry.last_allowed) && fitting[o]
          && (fitting[entry.first_allowed] || fitting[entry.last_allowed]))
        sb.error($sformatf("grid: %s at tone %0d, offset %0d leaves the same tone-out as an allowed offset",
                           entry.name, peak, o));

    model_offset = -1;
    for (int slot = 0; slot < 16; slot++)
      if (sb.model.table_entry[line][slot].valid && sb.model.table_entry[line][slot].peak == peak)
        model_offset = sb.model.table_entry[line][slot].offset;

    metrics = "";
    for (int o = 0; o < 16; o++) begin
      grid_sums(record, peak, o, c_i, c_q, e);
      metrics = {metrics, $sformatf(" %0d:%0d", o, ric_model_pkg::fit_metric(c_i, c_q, e))};
    end
    if (allowed_seen && model_offset >= entry.first_allowed && model_offset <= entry.last_allowed) begin
      passed++;
    end else begin
      failed++;
      sb.error($sformatf("grid: %s at tone %0d, line %0d: tone-out matches offset%s (%0d data tones differ from offset %0d), the model fits %0d, allowed %0d to %0d; METRIC by offset:%s",
                         entry.name, peak, line, seen.len() > 0 ? seen : " none", differing[entry.first_allowed],
                         entry.first_allowed, model_offset, entry.first_allowed, entry.last_allowed, metrics));
    end
  endtask

  task test_grid(bit misses);
    grid_case_t batch[$];
    grid_case_t selected[$];
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;
    config_t cfg;
    int passed;
    int failed;
    int line;
    int first;

    if (misses)
      sb.shown_limit = 200;
    load_kernel(kernel.words);
    cfg = make_config(1, 1, GRID_THRESH);
    for (int n = 1; n < LINES; n++)
      cfg = config_with_thresh(cfg, n, GRID_THRESH);
    program_config(cfg);
    make_grid_cases();
    foreach (grid_cases[n])
      if (grid_is_missed(grid_cases[n].name) == misses)
        selected.push_back(grid_cases[n]);

    passed = 0;
    failed = 0;
    for (first = 0; first < selected.size(); first += 16) begin
      line = (first / 16) % LINES;
      batch.delete();
      for (int n = first; n < first + 16 && n < selected.size(); n++)
        batch.push_back(selected[n]);
      make_grid_symbol(batch, line, tones);
      send_tones(tones, 0, TONES);
      wait_drained("grid");
      record = sb.last_finished(line);
      if (record == null)
        continue;
      if (record.status.active != batch.size())
        sb.error($sformatf("grid: %0d active interferers in the model for %0d carriers", record.status.active,
                           batch.size()));
      foreach (batch[n])
        check_grid_case(record, batch[n], line, 100 + 120 * n, passed, failed);
    end
    $display("grid: %0d of %0d cases fitted an allowed offset at tone-out%s", passed, passed + failed,
             misses ? " (the listed misses)" : "");
    check_status("grid");
  endtask

  // ---------------------------------------------------------------------------------------------
  // crossing: tin_sos taken while a configuration crosses to the core

  // The bench cannot see when the core receives a transfer, so it bounds it. The register takes
  // the write at the pclk edge that ends the access. Nothing can be received before that edge,
  // and the payload copy with its toggle (three pclk cycles allowed) and the three synchronizer
  // stages with the edge detector (four core cycles) bring it in by CROSSING_LIMIT_NS. Inside
  // that window the line-symbol may get either configuration, but the receipt moves only with the
  // phase of the two clocks, so the offsets that got the old one and those that got the new one
  // may overlap by less than one core cycle.
  function real crossing_limit_ns();
    return 3.0 * pclk_period + 4.0 * core_period;
  endfunction

  // The source puts a tone on the pins at the core edge after the release and it is taken at the
  // next one, so the release goes half a cycle after the edge at least two cycles ahead.
  task release_sos_at(real take_time);
    if (take_time - 2.0 * core_period > $realtime)
      #(take_time - 2.0 * core_period - $realtime);
    @(posedge vif.core_clk);
    #(core_period / 2.0);
    source.hold_sos = 0;
  endtask

  // One sweep of the delay from the write to the tin_sos. While busy, the line-symbol before is
  // in the engine, so the configuration can be applied only at the tin_sos. While idle, no half is
  // in use and it is applied as soon as it arrives. Either way the new line-symbol gets the new
  // configuration exactly when the core received it before the tin_sos was taken.
  task crossing_sweep(bit busy, bit bypass_field = 0);
    ric_tb_symbol_record records[$];
    real delays[$];
    logic [11:0] address;
    logic [31:0] value;
    config_t next;
    real start;
    real target;
    real old_latest;
    real new_earliest;
    int old_count;
    int new_count;
    int serial_before;
    string mode;
    string outcomes;

    mode = {bypass_field ? "BYPASS " : "", busy ? "busy" : "idle"};
    if (busy) begin
      send_symbol(plans[0]);
      wait_tones_taken(source.taken + TONES, "crossing start");
    end
    for (int k = 0; k < 18; k++) begin
      if (busy) begin
        while (source.queue.size() > 0 || vif.tin_valid || vif.tin_ready !== 1'b1 || sb.pending.size() == 0)
          @(posedge vif.core_clk);
      end else begin
        wait_drained("crossing idle");
      end

      // alternately ENABLE and line 0's THRESH, each change visible in the cancelled tones
      next = reg_config;
      case (k % 4)
        0: begin
          address = REG_CTRL;
          value = 32'h0;
          next.enable = 1'b0;
        end
        1: begin
          address = REG_CTRL;
          value = 32'h1;
          next.enable = 1'b1;
        end
        2: begin
          address = REG_THRESH0;
          value = 32'h3FFF_FFFF;
          next.thresh0 = 30'h3FFF_FFFF;
        end
        default: begin
          address = REG_THRESH0;
          value = 32'd200000;
          next.thresh0 = 30'd200000;
        end
      endcase

      // or line 0's BYPASS bit alone, with the other lines bypassed throughout
      if (bypass_field) begin
        next = reg_config;
        next.bypass = (k % 2 == 0) ? 4'b1111 : 4'b1110;
        address = REG_CTRL;
        value = ctrl_word(next.enable, next.bypass);
      end

      source.hold_sos = 1;
      send_symbol(plans[0]);
      serial_before = sb.serial;
      @(posedge vif.pclk);
      start = $realtime;
      target = start + 3.0 * pclk_period + (k - 3) * core_period;
      sb.flight_config = next;
      sb.config_in_flight = 1;
      fork
        apb_write(address, value);
        release_sos_at(target);
      join
      if (apb.completion_time < start + 3.0 * pclk_period - 0.01 || apb.completion_time > start + 3.0 * pclk_period + 0.01)
        sb.error($sformatf("crossing: the write ended at %0.2f ns, %0.2f ns after its request", apb.completion_time,
                           apb.completion_time - start));
      while (sb.serial == serial_before)
        @(posedge vif.core_clk);
      records.push_back(sb.pending[sb.pending.size() - 1]);
      delays.push_back(sb.pending[sb.pending.size() - 1].sos_in_time - apb.completion_time);
    end
    wait_drained("crossing");
    outcomes = "";
    foreach (records[n])
      outcomes = {outcomes, $sformatf(" %0.1f:%s", delays[n], records[n].resolved == 1 ? "new" : "old")};
    $display("crossing %s: tin_sos ns after the write and the configuration it got:%s", mode, outcomes);

    old_latest = -1.0e9;
    new_earliest = 1.0e9;
    old_count = 0;
    new_count = 0;
    foreach (records[n]) begin
      if (records[n].resolved == 1) begin
        new_count++;
        if (delays[n] < new_earliest)
          new_earliest = delays[n];
        if (delays[n] < 0.0)
          sb.error($sformatf("crossing %s: a tin_sos %0.1f ns before the write got the new configuration", mode,
                             -delays[n]));
      end else begin
        old_count++;
        if (delays[n] > old_latest)
          old_latest = delays[n];
        if (delays[n] > crossing_limit_ns())
          sb.error($sformatf("crossing %s: a tin_sos %0.1f ns after the write still got the old configuration", mode,
                             delays[n]));
      end
    end
    $display("crossing %s: %0d line-symbols got the old configuration (tin_sos up to %0.1f ns after the write), %0d the new one (from %0.1f ns)",
             mode, old_count, old_latest, new_count, new_earliest);
    if (old_count == 0 || new_count == 0)
      sb.error($sformatf("crossing %s: the sweep did not reach both outcomes", mode));
    else if (old_latest > new_earliest + core_period)
      sb.error($sformatf("crossing %s: the old configuration reached a tin_sos %0.1f ns later than the new one did",
                         mode, old_latest - new_earliest));
  endtask

  task test_crossing();
    load_kernel(kernel.words);
    plans[0] = new(0);
    plan_light(plans[0], 0, 2);
    program_config(make_config(1, 1, 30'd200000));
    crossing_sweep(1);
    crossing_sweep(0);
    check_status("crossing");
  endtask

  // ---------------------------------------------------------------------------------------------
  // memory self-test

  // Carriers a quarter tone above their peaks, in notches of eight tones. Offset 12 of the
  // intended kernel fits them, so that loading its 32 words alone gives a kernel that cancels them.
  localparam int QUARTER_OFFSET = 12;

  bit bist_refused;
  bit bist_done;

  function void plan_quarter(ric_tb_line_plan plan, int line, int carriers);
    int peak;
    plan.default_band();
    for (int n = 0; n < carriers; n++) begin
      peak = 300 + 500 * n + 11 * line;
      plan.set_classes(peak - 4, peak + 3, CLASS_UNUSED);
      plan.add_carrier(peak + ric_tb_kernel::offset_position(QUARTER_OFFSET), real'(3000 + 500 * n));
    end
  endfunction

  task load_quarter_offset(int skipped[$]);
    bit refused;
    kernel_set_address(QUARTER_OFFSET * 32);
    for (int tap = 0; tap < 32; tap++) begin
      if (tap inside {skipped}) begin
        kernel_set_address(QUARTER_OFFSET * 32 + tap + 1);
        continue;
      end
      kernel_write(kernel.words[QUARTER_OFFSET * 32 + tap], refused);
    end
  endtask

  // every tone of a line-symbol left as it came in
  function void check_unchanged(ric_tb_symbol_record record, string where);
    int changed;
    changed = 0;
    if (record == null) begin
      sb.error($sformatf("%s: no line-symbol came out", where));
      return;
    end
    for (int t = 0; t < TONES; t++)
      if (record.out_i[t] !== record.tones_in[t].i || record.out_q[t] !== record.tones_in[t].q)
        changed++;
    if (changed != 0)
      sb.error($sformatf("%s: %0d tones of line %0d changed", where, changed, record.line));
  endfunction

  task check_depth(ric_tb_line_plan plan, ric_tb_symbol_record record, int peaks[$], real limit, string where);
    real depth;
    if (record == null)
      return;
    foreach (peaks[n]) begin
      depth = depth_db(plan, record, n, peaks[n]);
      $display("bist: %s, carrier at tone %0d cancelled by %0.1f dB", where, peaks[n], depth);
      if (depth < limit)
        sb.error($sformatf("%s: carrier at tone %0d cancelled by only %0.1f dB", where, peaks[n], depth));
    end
  endtask

  function void quarter_peaks(int line, int carriers, output int peaks[$]);
    peaks.delete();
    for (int n = 0; n < carriers; n++)
      peaks.push_back(300 + 500 * n + 11 * line);
  endfunction

  // IRQ_STATUS read and compared, with the pin
  task check_irq_status(logic [3:0] expected, string where);
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, value);
    if (value !== {28'b0, expected})
      sb.error($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%08h", where, value, {28'b0, expected}));
    check_irq_pin(value[3:0]);
  endtask

  // A fault-free test waited for by polling with the interrupt masked, and then one by the
  // interrupt, which gives the figure. Between them the state SRAM holds open interferers and the
  // kernel holds offset 12, and after the second every SRAM must hold zeros again.
  task test_bist();
    ric_tb_symbol_record record;
    int peaks[$];
    int skipped[$];
    int cycles;

    program_config(make_config(0, 4, 30'd200000));
    for (int line = 0; line < LINES; line++) begin
      plans[line] = new(line);
      plan_quarter(plans[line], line, 3);
    end
    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h7);

    // by polling, with a line-symbol offered once the test has started
    bist_start("first test", 0, bist_refused);
    if (bist_refused)
      return;
    while (bist_first_fall < 0)
      @(posedge vif.core_clk);
    send_symbol(plans[2]);
    bist_wait_done("first test", 0, BIST_DONE, bist_done);
    if (bist_done)
      bist_finish("first test", BIST_DONE, 0, 0, 1);
    if (bist_irq_cycle >= 0)
      sb.error("first test: irq rose with IRQ_ENABLE.BIST clear");
    check_irq_status(IRQ_BIST, "after the first test");
    apb_write(REG_IRQ_ENABLE, 32'hF);
    check_irq_status(IRQ_BIST, "IRQ_ENABLE.BIST set after DONE");
    apb_write(REG_IRQ_STATUS, 32'h8);
    sb.irq_expected = 0;
    #(2000.0);
    check_irq_status(0, "IRQ_STATUS.BIST cleared while DONE stays set");
    check_bist_registers("DONE held");
    wait_drained("line-symbol offered during the test");
    check_unchanged(sb.last_finished(2), "disabled line-symbol after the test");

    // open interferers on lines 0 and 1, cancelled with offset 12 of the kernel
    load_quarter_offset(skipped);
    program_config(make_config(1, 4, 30'd200000));
    for (int round = 0; round < 2; round++) begin
      send_symbol(plans[0]);
      send_symbol(plans[1]);
    end
    wait_drained("before the second test");
    quarter_peaks(0, 3, peaks);
    check_depth(plans[0], sb.last_finished(0), peaks, 20.0, "offset 12 alone");
    record = sb.last_finished(1);
    if (record == null || record.status.active != 3)
      sb.error("bist: line 1 did not open 3 interferers in the model before the second test");
    check_status("before the second test");

    // by the interrupt
    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);
    bist_run("second test", 1);
    if (bist_irq_cycle >= 0) begin
      cycles = int'(bist_irq_cycle - bist_start_cycle);
      $display("FIGURE bist_cycles %0d", cycles);
      $display("FIGURE bist_start_ns %0d", int'(bist_fall_time));
      $display("FIGURE bist_end_ns %0d", int'(bist_rise_time));
      if (cycles < BIST_IRQ_FIRST || cycles > BIST_IRQ_LAST)
        sb.error($sformatf("bist: %0d cycles from the START write to irq, the specification gives %0d to %0d",
                           cycles, BIST_IRQ_FIRST, BIST_IRQ_LAST));
    end
    check_irq_status(IRQ_BIST, "after the second test");

    // The state is invalid, so line 1 without its carriers keeps no interferer, and the kernel is
    // zero, so the carriers of line 0 pass unchanged.
    plans[1].clear_carriers();
    send_symbol(plans[1]);
    send_symbol(plans[0]);
    wait_drained("after the second test");
    record = sb.last_finished(1);
    if (record == null || record.status.active != 0)
      sb.error("bist: the model still has interferers on line 1 after the test");
    check_unchanged(sb.last_finished(0), "line 0 with the kernel cleared by the test");
    check_status("after the second test");

    // the kernel loaded again, and cancelling again
    config_write(REG_CTRL, 32'h0);
    load_kernel(kernel.words);
    config_write(REG_CTRL, 32'h1);
    send_symbol(plans[0]);
    send_symbol(plans[0]);
    wait_drained("kernel loaded again");
    check_depth(plans[0], sb.last_finished(0), peaks, 25.0, "kernel loaded again");
    check_status("bist");
  endtask

  // Reads of BIST_STATUS and BIST_FAIL_ADDR from shortly before DONE to shortly after. Each must
  // be 0 or the final value (BUSY aside), never a mix, and both must be seen.
  task bist_reads_around_done(string where, longint fall, logic [31:0] final_status, logic [31:0] final_address,
                              logic [31:0] final_bits);
    logic [31:0] value;
    int early_reads;
    int late_reads;
    bit done;
    while (bist_edges < fall + bist_expected_length() - 120)
      @(posedge vif.core_clk);
    early_reads = 0;
    late_reads = 0;
    done = 0;
    while (late_reads < 6 && early_reads < 400) begin
      apb_read(REG_BIST_STATUS, value);
      if (value === final_status)
        done = 1;
      else if (value !== BIST_BUSY || done)
        sb.error($sformatf("%s: BIST_STATUS read 0x%08h around DONE, expected 0x%08h or 0x%08h", where, value,
                           BIST_BUSY, final_status));
      apb_read(REG_BIST_FAIL_ADDR, value);
      if (value !== 0 && value !== final_address)
        sb.error($sformatf("%s: BIST_FAIL_ADDR read 0x%08h around DONE, expected 0 or 0x%08h", where, value,
                           final_address));
      apb_read(REG_BIST_FAIL_BITS0, value);
      if (value !== 0 && value !== final_bits)
        sb.error($sformatf("%s: BIST_FAIL_BITS0 read 0x%08h around DONE, expected 0 or 0x%08h", where, value,
                           final_bits));
      if (done)
        late_reads++;
      else
        early_reads++;
    end
    $display("bist: %s, %0d reads before DONE and %0d after", where, early_reads, late_reads);
    if (early_reads == 0 || late_reads == 0)
      sb.error($sformatf("%s: the reads did not span DONE (%0d before, %0d after)", where, early_reads, late_reads));
  endtask

  // tin_ready up within its bound after a reset and held for 300 cycles, so no test runs. A test
  // that runs all the same is waited out and its interrupt cleared, so that the next step starts
  // from an idle macro.
  task check_no_test(string where);
    int count;
    count = 0;
    while (vif.tin_ready !== 1'b1 && count < READY_LIMIT_CYCLES) begin
      @(posedge vif.core_clk);
      count++;
    end
    if (vif.tin_ready !== 1'b1) begin
      sb.error($sformatf("%s: tin_ready still low %0d cycles after the reset, as if a test ran", where, count));
    end else begin
      for (count = 0; count < 300 && vif.tin_ready === 1'b1; count++)
        @(posedge vif.core_clk);
      if (vif.tin_ready === 1'b1)
        return;
      sb.error($sformatf("%s: tin_ready fell %0d cycles after it rose, as if a test ran", where, count));
    end
    bist_wait_idle(where);
  endtask

  // a test that should not have run is waited out and its interrupt cleared
  task bist_wait_idle(string where);
    logic [31:0] value;
    int count;
    int reads;
    apb_read(REG_BIST_STATUS, value);
    $display("bist: %s, BIST_STATUS 0x%08h with tin_ready low; waiting for the macro to be idle", where, value);
    count = 0;
    while (vif.tin_ready !== 1'b1 && count < BIST_OPERATIONS + 2000) begin
      @(posedge vif.core_clk);
      count++;
    end
    reads = 0;
    do begin
      apb_read(REG_BIST_STATUS, value);
      reads++;
    end while (value[0] && reads < 40);
    $display("bist: %s, tin_ready high again after %0d cycles, BIST_STATUS 0x%08h", where, count, value);
    apb_write(REG_IRQ_STATUS, 32'h8);
    sb.irq_expected &= ~IRQ_BIST;
    sb.bist_running = 0;
    bist_settled = 0;
  endtask

  // BUSY reads 1 while the pclk side sees the core in reset, which the interface ends within about
  // five pclk cycles of the release, and DONE 0. After that every BIST register reads 0.
  task bist_status_after_core_reset(string where);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      apb_read(REG_BIST_STATUS, value);
      reads++;
    end while (value === BIST_BUSY && reads < 4);
    bist_status_expected = 0;
    bist_fail_address_expected = 0;
    bist_fail_bits_expected = 0;
    if (value !== 0) begin
      sb.error($sformatf("%s: BIST_STATUS 0x%08h in read %0d after the core reset, expected BUSY alone and then 0",
                         where, value, reads));
      return;
    end
    bist_settled = 1;
    check_bist_registers(where);
  endtask

  // BIST_STATUS and the results read back to back from before a core reset after DONE to after it.
  // BIST_STATUS goes from its final value to BUSY alone while the pclk side sees the core in reset,
  // and then to 0. A result reads its final value until it reads 0, never a mix and never back.
  // The reset is held for 400 ns, so that BUSY stands between two reads of BIST_STATUS.
  task bist_reads_across_core_reset(string where, logic [31:0] final_status, logic [31:0] final_address,
                                    logic [31:0] final_bits);
    logic [31:0] value;
    int stage;
    bit address_cleared;
    bit bits_cleared;
    bit done;
    real reads_end;
    stage = 0;
    address_cleared = 0;
    bits_cleared = 0;
    done = 0;
    fork
      begin
        #(100.0);
        core_reset_pulse(where, 400.0);
        reads_end = $realtime + 24.0 * pclk_period;
        done = 1;
      end
      while (!done || $realtime < reads_end) begin
        apb_read(REG_BIST_STATUS, value);
        if (value === final_status && stage == 0)
          stage = 0;
        else if (value === BIST_BUSY && stage <= 1)
          stage = 1;
        else if (value === 0 && stage >= 1)
          stage = 2;
        else
          sb.error($sformatf("%s: BIST_STATUS read 0x%08h across the core reset, expected 0x%08h, then BUSY alone, then 0",
                             where, value, final_status));
        apb_read(REG_BIST_FAIL_ADDR, value);
        if (value === 0)
          address_cleared = 1;
        else if (value !== final_address || address_cleared)
          sb.error($sformatf("%s: BIST_FAIL_ADDR read 0x%08h across the core reset, expected 0x%08h until 0", where,
                             value, final_address));
        apb_read(REG_BIST_FAIL_BITS0, value);
        if (value === 0)
          bits_cleared = 1;
        else if (value !== final_bits || bits_cleared)
          sb.error($sformatf("%s: BIST_FAIL_BITS0 read 0x%08h across the core reset, expected 0x%08h until 0", where,
                             value, final_bits));
      end
    join
    if (stage != 2)
      sb.error($sformatf("%s: BIST_STATUS never read BUSY and then 0 across the core reset", where));
  endtask

  // After a core reset an access in the first pclk cycle, and tin_ready rises with a tone offered
  // and stays up, since no test may follow.
  task bist_after_core_reset(string where);
    offer_hunting_tones();
    fork
      bist_status_after_core_reset($sformatf("%s, first access after the core reset", where));
      check_no_test(where);
    join
  endtask

  // BUSY reads 1 in the first two pclk cycles after presetn, so the first access sees it alone
  task bist_first_access_after_presetn(string where);
    logic [31:0] value;
    apb_read(REG_BIST_STATUS, value);
    if (value !== BIST_BUSY)
      sb.error($sformatf("%s: BIST_STATUS 0x%08h just after presetn, expected 0x%08h", where, value, BIST_BUSY));
  endtask

  // Requests meeting the test: KERNEL_DATA from the first pclk cycle after START to just before
  // DONE, a second START, configuration writes, reads around DONE, a START while line-symbols are
  // in flight, and START while the core is in reset.
  task test_bist_requests();
    localparam int PROBE_FIRST = QUARTER_OFFSET * 32 + 21;
    localparam int PROBE_MIDDLE = QUARTER_OFFSET * 32 + 10;
    localparam int PROBE_LATE = QUARTER_OFFSET * 32 + 23;
    logic [31:0] value;
    bit refused;
    int skipped[$];
    int base;
    int stalls;
    longint fall;

    program_config(make_config(0, 4, 30'd200000));
    for (int line = 0; line < LINES; line++) begin
      plans[line] = new(line);
      plan_quarter(plans[line], line, 2);
    end
    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);

    // kernel writes refused from the first pclk cycle after the START write to shortly before DONE
    kernel_set_address(PROBE_FIRST);
    bist_start("requests", 0, refused);
    if (refused)
      return;
    kernel_write(32'h7FFF_7FFF, refused);
    if (!refused)
      sb.error("requests: KERNEL_DATA taken in the first pclk cycle after START");
    bist_start("second START", 1, refused);
    apb_read(REG_BIST_STATUS, value);
    if (value !== BIST_BUSY)
      sb.error($sformatf("requests: BIST_STATUS 0x%08h during the test", value));
    core_cycles(BIST_OPERATIONS / 2);
    kernel_set_address(PROBE_MIDDLE);
    kernel_write(32'h7FFF_7FFF, refused);
    if (!refused)
      sb.error("requests: KERNEL_DATA taken in mid-test");

    // configuration written during the test is taken
    config_write(REG_THRESH0 + 12'h4, 32'd180000);
    config_write(REG_AGE_LIMIT, 32'd3);
    apb_check(REG_THRESH0 + 12'h4, "THRESH1 written during the test");
    apb_check(REG_AGE_LIMIT, "AGE_LIMIT written during the test");

    bist_wait_done("requests", 1, BIST_DONE, bist_done);
    if (bist_done)
      bist_finish("requests", BIST_DONE, 0, 0, 1);

    // START while two enabled line-symbols are in flight: tones keep flowing and the test waits
    // until both have left tone-out. CTRL cleared during the test is applied, so the kernel write
    // shortly before DONE is refused for the test alone.
    config_write(REG_CTRL, 32'h1);
    clear_irq();
    base = source.taken;
    send_symbol(plans[0]);
    send_symbol(plans[1]);
    wait_tones_taken(base + 1000, "in flight");
    bist_start("in flight", 0, refused);
    if (refused)
      return;
    stalls = 0;
    while (source.taken < base + 2 * TONES) begin
      @(posedge vif.core_clk);
      if (vif.tin_valid && vif.tin_ready !== 1'b1)
        stalls++;
    end
    if (stalls != 0)
      sb.error($sformatf("in flight: tin_ready low in %0d cycles while the line-symbols streamed in", stalls));
    for (int n = 0; n < 20000 && (sb.pending.size() != 0 || sb.synced); n++)
      @(posedge vif.core_clk);
    for (int n = 0; n < 100 && vif.tin_ready === 1'b1; n++)
      @(posedge vif.core_clk);
    if (vif.tin_ready === 1'b1)
      sb.error("in flight: the test did not start once the line-symbols had left");
    fall = bist_low_since;
    config_write(REG_CTRL, 32'h0);
    while (bist_edges < fall + bist_expected_length() - 300)
      @(posedge vif.core_clk);
    kernel_set_address(PROBE_LATE);
    kernel_write(32'h7FFF_7FFF, refused);
    if (!refused)
      sb.error("in flight: KERNEL_DATA taken shortly before DONE");
    if (bist_irq_cycle >= 0)
      sb.error("in flight: DONE came before the late KERNEL_DATA write ended, so it proves nothing");
    bist_reads_around_done("in flight", fall, BIST_DONE, 0, 0);
    bist_wait_done("in flight", 1, BIST_DONE, bist_done);
    if (sb.pending.size() != 0 || sb.synced)
      sb.error("in flight: DONE with a line-symbol still in the macro");
    if (bist_done)
      bist_finish("in flight", BIST_DONE, 0, 0, 0);
    if (sb.finished.size() < 2 || sb.finished[sb.finished.size() - 1].received != TONES)
      sb.error("in flight: the line-symbols did not come out whole");

    // ENABLE cleared during the test has been applied, so a kernel write is taken again
    kernel_set_address(0);
    kernel_write(0, refused);
    check_status("in flight");

    // nothing was written: with every word of offset 12 but the three probed ones loaded, the
    // fitted offset is 12 and a probed word that had been written would show in the subtraction
    skipped = '{PROBE_FIRST - QUARTER_OFFSET * 32, PROBE_MIDDLE - QUARTER_OFFSET * 32, PROBE_LATE - QUARTER_OFFSET * 32};
    load_quarter_offset(skipped);
    config_write(REG_CTRL, 32'h1);
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("probed words");
    for (int line = 0; line < LINES; line++)
      for (int slot = 0; slot < 16; slot++)
        if (sb.model.table_entry[line][slot].valid && sb.model.table_entry[line][slot].offset != QUARTER_OFFSET)
          sb.error($sformatf("requests: the model fitted offset %0d on line %0d, so the probed words are not used",
                             sb.model.table_entry[line][slot].offset, line));
    check_status("probed words");
    config_write(REG_CTRL, 32'h0);

    // START while the core is in reset
    assert_core_reset("START in reset");
    #(200.0);
    bist_start("START in reset", 1, refused);
    bist_status_expected = BIST_BUSY;
    bist_settled = 1;
    check_bist_registers("START in reset");
    release_core_reset();
    bist_after_core_reset("START in reset");

    clear_irq();
    check_status("bist_requests");
  endtask

  // ---------------------------------------------------------------------------------------------
  // START against tin_sos: the look cycle

  typedef enum int {WINDOW_IDLE, WINDOW_IN_FLIGHT, WINDOW_BEFORE_LOOK, WINDOW_IN_LOOK, WINDOW_AFTER_LOOK,
                    WINDOW_UNCLEAR} window_outcome_t;

  // A held start follows once the line-symbol's half is released, which takes about four cycles
  // after its last tone has left tone-out. We allow twice that.
  localparam int HELD_START_SLACK = 8;

  function string window_name(window_outcome_t outcome);
    case (outcome)
      WINDOW_IDLE: return "no tone";
      WINDOW_IN_FLIGHT: return "line-symbol in flight";
      WINDOW_BEFORE_LOOK: return "tin_sos taken in the cycle before the look cycle";
      WINDOW_IN_LOOK: return "tin_sos offered in the look cycle";
      WINDOW_AFTER_LOOK: return "tin_sos offered after the look cycle";
      default: return "unclear";
    endcase
  endfunction

  // the outcome for a tin_sos offered this many cycles after the look cycle
  function window_outcome_t window_expected(int offset);
    if (offset <= -2)
      return WINDOW_IN_FLIGHT;
    if (offset == -1)
      return WINDOW_BEFORE_LOOK;
    if (offset == 0)
      return WINDOW_IN_LOOK;
    return WINDOW_AFTER_LOOK;
  endfunction

  // the line-symbol at tone-in has been taken whole and has left tone-out
  task wait_line_symbol_out(string where);
    int count;
    count = 0;
    while ((sb.synced || sb.pending.size() != 0) && count < 20000) begin
      @(posedge vif.core_clk);
      count++;
    end
    if (sb.synced || sb.pending.size() != 0)
      sb.error($sformatf("%s: the line-symbol had not left tone-out 20,000 cycles later", where));
  endtask

  // A test held over a line-symbol starts once its last tone has left tone-out: the SRAMs are free
  // from the cycle after, and the look cycle follows.
  function void check_held_start(string where, ready_low_t test_run);
    if (bist_tout_last >= 0)
      $display("bist_start_window: %s: look cycle %0d cycles after the last tone-out transfer", where,
               test_run.fall - 1 - bist_tout_last);
    if (bist_tout_last < 0)
      sb.error($sformatf("%s: no tone left tone-out before the test", where));
    else if (test_run.fall < bist_tout_last + 2 || test_run.fall > bist_tout_last + 2 + HELD_START_SLACK)
      sb.error($sformatf("%s: the held test's look cycle came %0d cycles after the last tone-out transfer, expected 1 to %0d",
                         where, test_run.fall - 1 - bist_tout_last, 1 + HELD_START_SLACK));
  endfunction

  // One START of an idle macro against a tin_sos tone put on tone-in from cycle offer after the
  // cycle in which the write ends (offer 1 or more), or with tin_valid low throughout (offer -1).
  // Each test runs whole. The look cycle is given as cycles after the write's end, where tin_ready
  // shows it.
  task window_case(string where, int offer, output int look, output window_outcome_t outcome);
    bit refused;
    bit done;
    bit ahead;
    real posted;
    ready_low_t test_run;
    ready_low_t drop;
    int extra;

    look = -1;
    outcome = WINDOW_UNCLEAR;
    wait_drained(where);
    clear_irq();
    if (offer >= 0) begin
      source.hold_sos = 1;
      send_symbol(plans[2]);
    end

    // The write ends three pclk edges after it is posted, and the tone is let go in the middle of
    // the cycle before the one in which it must be on the port.
    @(posedge vif.pclk);
    posted = $realtime;
    fork
      bist_start(where, 0, refused);
      if (offer >= 0) begin
        repeat (3)
          @(posedge vif.pclk);
        repeat (offer - 1)
          @(posedge vif.core_clk);
        #(core_period / 2.0);
        source.hold_sos = 0;
      end
    join
    if (refused)
      return;
    if (apb.completion_time < posted + 3.0 * pclk_period - 0.01 || apb.completion_time > posted + 3.0 * pclk_period + 0.01)
      sb.error($sformatf("%s: the START write ended %0.2f ns after its request, not three pclk cycles", where,
                         apb.completion_time - posted));

    // a line-symbol that went ahead leaves first, and the test follows
    while (bist_edges < bist_start_cycle + 20)
      @(posedge vif.core_clk);
    ahead = bist_sos_taken >= 0;
    if (ahead)
      wait_line_symbol_out(where);
    bist_wait_done(where, 1, BIST_DONE, done);
    if (!done)
      return;
    bist_finish(where, BIST_DONE, 0, 0, !ahead);
    if (bist_low_runs.size() == 0)
      return;
    test_run = bist_low_runs[bist_low_runs.size() - 1];
    extra = bist_low_runs.size() - 1;
    if (extra > 0)
      drop = bist_low_runs[0];

    if (offer < 0) begin
      outcome = WINDOW_IDLE;
      if (extra != 0 || bist_sos_offered >= 0)
        sb.error($sformatf("%s: tin_ready low in %0d runs, or a tin_sos offered, with no tone sent", where,
                           bist_low_runs.size()));
    end else if (bist_sos_offered != bist_start_cycle + offer + 1) begin
      sb.error($sformatf("bench: %s: tin_sos first offered in cycle %0d after the write's end, planned %0d", where,
                         bist_sos_offered - 1 - bist_start_cycle, offer));
    end else if (bist_sos_taken >= 0 && bist_sos_taken < test_run.fall) begin
      // The line-symbol went ahead. With its tin_sos taken in the cycle before the look cycle,
      // tin_ready drops for the look cycle alone, and otherwise not at all.
      if (extra == 0)
        outcome = WINDOW_IN_FLIGHT;
      else if (extra == 1 && drop.rise - drop.fall == 1 && drop.fall == bist_sos_taken + 1)
        outcome = WINDOW_BEFORE_LOOK;
      else
        sb.error($sformatf("%s: tin_ready low in %0d runs before the test, the first from cycle %0d for %0d cycles, with tin_sos taken in cycle %0d",
                           where, extra, drop.fall - 1 - bist_start_cycle, drop.rise - drop.fall,
                           bist_sos_taken - 1 - bist_start_cycle));
      check_held_start(where, test_run);
    end else begin
      // The tone waited on the port over the whole test and was taken as tin_ready rose.
      if (extra != 0)
        sb.error($sformatf("%s: tin_ready low in %0d runs before the test", where, extra));
      else if (bist_sos_offered < test_run.fall)
        sb.error($sformatf("%s: a tin_sos offered in cycle %0d was not taken, though tin_ready fell only in cycle %0d",
                           where, bist_sos_offered - 1 - bist_start_cycle, test_run.fall - 1 - bist_start_cycle));
      else if (bist_sos_taken != test_run.rise)
        sb.error($sformatf("%s: the waiting tin_sos was taken in cycle %0d, and tin_ready rose in cycle %0d", where,
                           bist_sos_taken - 1 - bist_start_cycle, test_run.rise - 1 - bist_start_cycle));
      else if (bist_sos_offered == test_run.fall)
        outcome = WINDOW_IN_LOOK;
      else
        outcome = WINDOW_AFTER_LOOK;
    end

    if (outcome == WINDOW_BEFORE_LOOK)
      look = int'(drop.fall - 1 - bist_start_cycle);
    else if (outcome == WINDOW_IDLE || outcome == WINDOW_IN_LOOK || outcome == WINDOW_AFTER_LOOK)
      look = int'(test_run.fall - 1 - bist_start_cycle);
    if (look >= 0)
      $display("bist_start_window: %s: %s, look cycle %0d and test from cycle %0d after the START write ended",
               where, window_name(outcome), look, test_run.fall - 1 - bist_start_cycle);
    else
      $display("bist_start_window: %s: %s, no look cycle, test from cycle %0d after the START write ended", where,
               window_name(outcome), test_run.fall - 1 - bist_start_cycle);
    clear_irq();
  endtask

  // The start rule at the ports. With tin_valid low the test starts in the look cycle. A tin_sos
  // swept from two cycles before the cycle before the look cycle to one after it shows each case of
  // the rule, and a START written while a line-symbol streams in is held over all of it.
  task test_bist_start_window();
    window_outcome_t outcome;
    window_outcome_t expected;
    int reference;
    int look;
    int base;
    int seen[WINDOW_UNCLEAR + 1];
    bit refused;
    bit done;
    string where;

    for (int line = 0; line < LINES; line++) begin
      plans[line] = new(line);
      plan_light(plans[line], line, 2);
    end
    apb_write(REG_IRQ_ENABLE, 32'h8);
    foreach (seen[n])
      seen[n] = 0;

    window_case("no tone", -1, reference, outcome);
    if (reference < 0) begin
      sb.error("bist_start_window: no look cycle with tin_valid low to sweep from");
      return;
    end

    for (int offset = -2; offset <= 1; offset++) begin
      expected = window_expected(offset);
      where = $sformatf("tin_sos from %0d cycles after the look cycle", offset);
      window_case(where, reference + offset, look, outcome);
      seen[outcome]++;
      if (outcome != expected)
        sb.error($sformatf("%s: %s, the specification gives %s", where, window_name(outcome), window_name(expected)));
      if (look >= 0 && look != reference)
        sb.error($sformatf("%s: look cycle %0d after the write's end, %0d with no tone", where, look, reference));
    end
    for (int n = WINDOW_IN_FLIGHT; n <= WINDOW_AFTER_LOOK; n++)
      if (seen[n] == 0)
        sb.error($sformatf("bist_start_window: the sweep never gave %s", window_name(window_outcome_t'(n))));

    // START while a line-symbol streams in with gaps: tones flow, and the test follows its last tone
    where = "START during a line-symbol";
    wait_drained(where);
    clear_irq();
    source.stall_percent = 25;
    base = source.taken;
    send_symbol(plans[1]);
    wait_tones_taken(base + 700, where);
    bist_start(where, 0, refused);
    if (!refused) begin
      wait_line_symbol_out(where);
      bist_wait_done(where, 1, BIST_DONE, done);
      if (done) begin
        bist_finish(where, BIST_DONE, 0, 0, 0);
        if (bist_low_runs.size() != 1)
          sb.error($sformatf("%s: tin_ready low in %0d runs, expected the test's alone", where, bist_low_runs.size()));
        if (bist_low_runs.size() != 0)
          check_held_start(where, bist_low_runs[bist_low_runs.size() - 1]);
      end
    end
    source.stall_percent = 0;
    wait_drained(where);
    clear_irq();
    check_status("bist_start_window");
  endtask

  // ---------------------------------------------------------------------------------------------
  // gated clocks of the self-test

  // The results read the same before and after an idle time with line-symbols passing, and the
  // gated clocks stay still over it.
  task bist_results_held(string where, int cycles);
    logic [11:0] words[4] = '{REG_BIST_STATUS, REG_BIST_FAIL_ADDR, REG_BIST_FAIL_BITS0, REG_BIST_FAIL_BITS1};
    logic [31:0] earlier[4];
    logic [31:0] value;
    longint from;
    from = bist_edges;
    foreach (words[n])
      apb_read(words[n], earlier[n]);
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained(where);
    while (bist_edges < from + cycles)
      @(posedge vif.core_clk);
    foreach (words[n]) begin
      apb_read(words[n], value);
      if (value !== earlier[n])
        sb.error($sformatf("%s: 0x%03h read 0x%08h after %0d idle cycles, 0x%08h before", where, words[n], value,
                           bist_edges - from, earlier[n]));
    end
    check_bist_registers(where);
    gate_quiet_check($sformatf("%s, %0d idle cycles", where, bist_edges - from));
  endtask

  // A workload with no test, a test, idle time with line-symbols passing and a second test. The
  // results hold over the idle time and the second test passes as the first. Where the probe is
  // compiled in, the env also counts the gated clocks' edges: none from eight cycles after the
  // reset to the first START, and none from the end of a test to the next START.
  task test_bist_gating();
    if (!gate_probe_present)
      $display("bist_gating: the gated clocks are not visible in this build, so only the ports are checked");
    program_config(make_config(0, 4, 30'd200000));
    for (int line = 0; line < LINES; line++) begin
      plans[line] = new(line);
      plan_quarter(plans[line], line, 2);
    end
    load_kernel(kernel.words);
    config_write(REG_CTRL, 32'h1);

    // workload with no test
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_drained("gating workload");
    gate_quiet_check("after a workload with no test");
    check_status("gating workload");

    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);
    bist_run("first test", 1);
    clear_irq();
    bist_results_held("after the first test", BIST_IDLE_CYCLES);
    clear_irq();
    bist_run("second test", 1);
    clear_irq();
    core_cycles(2000);
    gate_quiet_check("after the second test");
    if (gate_probe_present && (gate_quiet_checks < 4 || gate_busy_checks < 2))
      sb.error($sformatf("bist_gating: the gated clocks were checked over %0d quiet spans and %0d tests, expected 4 and 2 at least",
                         gate_quiet_checks, gate_busy_checks));
    check_status("bist_gating");
  endtask

  // A START, and a reset of the core or of the pclk side 9.3 ns after its write ends. The reset is
  // placed from the post, three pclk edges ahead of that end, since the bench may see the end a
  // pclk cycle late.
  task bist_start_with_reset(string where, bit core, output bit refused);
    real posted;
    @(posedge vif.pclk);
    posted = $realtime;
    fork
      bist_start(where, 0, refused);
      reset_pulse_at(core, !core, posted + 3.0 * pclk_period + 9.3, RESET_MIN_NS, where);
    join
  endtask

  // core_rst_n and presetn during the test, each alone
  task test_bist_resets();
    int cuts[3];
    string cut_names[3] = '{"early", "in the middle", "near the end"};
    logic [31:0] value;
    bit refused;
    int accepted;
    int points;
    int refusals;
    longint release_cycle;
    real anchor;
    string where;

    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);
    bist_run("reference", 1);
    if (bist_length == 0) begin
      sb.error("bist_resets: no reference test to time the resets from");
      return;
    end
    cuts = '{100, bist_length / 2, bist_length - 10};

    // a core reset clears DONE and sets no interrupt
    clear_irq();
    bist_reads_across_core_reset("core reset with DONE set", BIST_DONE, 0, 0);
    bist_after_core_reset("core reset with DONE set");
    check_irq_status(0, "after a core reset with DONE set");

    // core reset before the core takes the start: the request is dropped
    bist_start_with_reset("core reset before the start", 1, refused);
    if (!refused)
      bist_after_core_reset("core reset before the start");

    // presetn one core cycle after START. A request that the core had not yet taken is dropped
    // with the toggle, but the ports cannot show whether the core took it just before the reset, so
    // either no test runs and BIST_STATUS reads 0, or the test runs to its end.
    bist_start_with_reset("presetn before the start", 0, refused);
    if (!refused) begin
      bist_first_access_after_presetn("presetn before the start");
      core_cycles(300);
      if (bist_first_fall < 0) begin
        $display("bist: presetn one core cycle after START dropped the request");
        bist_status_expected = 0;
        bist_settled = 1;
        check_bist_registers("after presetn before the start");
        sb.bist_running = 0;
      end else begin
        $display("bist: presetn one core cycle after START came after the core had taken the request");
        bist_wait_done("presetn before the start", 0, BIST_DONE, bist_done);
        if (bist_done)
          bist_finish("presetn before the start", BIST_DONE, 0, 0, 1);
      end
    end
    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);

    // core reset early, in the middle and near the end: no result, no interrupt, no test after
    foreach (cuts[n]) begin
      bist_start($sformatf("core reset %s", cut_names[n]), 0, refused);
      if (refused)
        continue;
      while (bist_first_fall < 0)
        @(posedge vif.core_clk);
      while (bist_edges < bist_first_fall + cuts[n])
        @(posedge vif.core_clk);
      core_reset_pulse($sformatf("core reset %s of the test", cut_names[n]));
      if (bist_irq_cycle >= 0)
        sb.error($sformatf("core reset %s: DONE came before the reset", cut_names[n]));
      if (!bist_cut)
        sb.error($sformatf("core reset %s: the bench did not see the test cut", cut_names[n]));
      bist_after_core_reset($sformatf("core reset %s", cut_names[n]));
      check_irq_status(0, $sformatf("after the core reset %s", cut_names[n]));
    end

    // START swept across the assertion of a 200 ns core_rst_n, ending from 49.3 ns before it to
    // 110.7 ns after in steps of a pclk cycle: a START accepted before the core took it is dropped,
    // one taken is cut, one refused changes nothing, and no test follows
    accepted = 0;
    points = 0;
    for (int k = -2; k <= 6; k++) begin
      points++;
      @(posedge vif.pclk);
      anchor = $realtime;
      where = $sformatf("START %0d pclk cycles from core_rst_n", k);
      fork
        begin
          repeat (2 + k)
            @(posedge vif.pclk);
          bist_write_start(where, refused);
        end
        reset_pulse_at(1, 0, anchor + 5.0 * pclk_period + 9.3, 200.0, where);
      join
      $display("bist: START ending %0.1f ns after core_rst_n fell, %s", apb.completion_time - last_core_reset_time,
               start_outcome(refused));
      if (!refused)
        accepted++;
      bist_after_core_reset(where);
      check_irq_status(0, where);
    end
    if (accepted == 0 || accepted == points)
      sb.error($sformatf("START around a core reset: %0d of %0d accepted, the sweep missed one outcome", accepted,
                         points));

    // START at the first cycle in which it is accepted after a core reset: the test waits for the
    // walk of the state SRAM and then runs whole
    core_reset_pulse("START after a core reset");
    release_cycle = bist_edges;
    refusals = 0;
    do begin
      bist_write_start("START after a core reset", refused);
      if (refused)
        refusals++;
    end while (refused && refusals < 40);
    if (refused) begin
      sb.error("START after a core reset: still refused 40 accesses after the release");
      bist_wait_idle("START after a core reset");
    end else begin
      $display("bist: first START after a core reset accepted after %0d refusals, %0d cycles after the release",
               refusals, bist_start_cycle - release_cycle);
      bist_wait_done("START after a core reset", 1, BIST_DONE, bist_done);
    end
    if (!refused && bist_done) begin
      if (bist_fall_cycle > release_cycle + 64) begin
        bist_finish("START after a core reset", BIST_DONE, 0, 0, 0);
      end else begin
        bist_finish("START after a core reset", BIST_DONE, 0, 0, 0, 0);
        if (bist_rise_cycle - release_cycle < 64 + bist_length
            || bist_rise_cycle - release_cycle > 64 + bist_length + READY_LIMIT_CYCLES)
          sb.error($sformatf("START after a core reset: tin_ready low for %0d cycles from the release, expected the walk and one whole test",
                             bist_rise_cycle - release_cycle));
      end
    end
    clear_irq();

    // a whole test after the cut ones, which also clears the kernel that they left
    bist_run("after the core resets", 0);
    clear_irq();

    // presetn in mid-test: the test runs on, BUSY returns, and DONE interrupts once enabled again
    bist_start("presetn in the test", 0, refused);
    if (refused)
      return;
    while (bist_first_fall < 0 || bist_edges < bist_first_fall + bist_length / 2)
      @(posedge vif.core_clk);
    apb_reset_pulse();
    offer_hunting_tones();
    bist_start("START in the first pclk cycle after presetn in the test", 1, refused);
    bist_first_access_after_presetn("presetn in the test");
    for (int n = 0; n < 8; n++) begin
      apb_read(REG_BIST_STATUS, value);
      if (value !== BIST_BUSY)
        sb.error($sformatf("presetn in the test: BIST_STATUS 0x%08h in read %0d after the reset, expected BUSY alone",
                           value, n + 2));
    end
    apb_check(REG_IRQ_ENABLE, "IRQ_ENABLE after presetn in the test");
    apb_write(REG_IRQ_ENABLE, 32'h8);
    bist_wait_done("presetn in the test", 1, BIST_DONE, bist_done);
    if (bist_done)
      bist_finish("presetn in the test", BIST_DONE, 0, 0, 1);

    // both resets together for their minimum length in mid-test: no result, no interrupt, no test
    // after, and an access and a tone in the first cycle after the release
    clear_irq();
    bist_start("both resets in the test", 0, refused);
    if (refused)
      return;
    while (bist_first_fall < 0 || bist_edges < bist_first_fall + bist_length / 2)
      @(posedge vif.core_clk);
    reset_pulse_at(1, 1, reset_time_ahead(), RESET_MIN_NS, "both resets in the test");
    if (!bist_cut)
      sb.error("both resets in the test: the bench did not see the test cut");
    bist_after_core_reset("both resets in the test");
    check_irq_status(0, "after both resets in the test");
    check_all_registers("after both resets in the test");
    apb_write(REG_IRQ_ENABLE, 32'h8);
    bist_run("after both resets in the test", 1);

    // presetn with DONE set: a START in the first pclk cycle after it is refused, the results come
    // back and IRQ_STATUS.BIST is set again
    clear_irq();
    apb_reset_pulse();
    bist_start("START in the first pclk cycle after presetn", 1, refused);
    apb_write(REG_IRQ_ENABLE, 32'h8);
    #(400.0);
    bist_settled = 1;
    check_bist_registers("after presetn with DONE set");
    sb.irq_expected = IRQ_BIST;
    check_irq_status(IRQ_BIST, "after presetn with DONE set");
    clear_irq();
    check_status("bist_resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // kernel copies

  // Lone carriers 160 tones apart on one offset's grid point, and pairs 8 tones apart whose shared
  // tones lane 1 serves for the second interferer
  function void plan_copies(ric_tb_line_plan plan, int line, int offset);
    int peak;
    plan.default_band();
    for (int n = 0; n < 4; n++) begin
      peak = 200 + 160 * n + 7 * line;
      plan.set_classes(peak - 4, peak + 5, CLASS_UNUSED);
      plan.add_carrier(peak + ric_tb_kernel::offset_position(offset), real'(3000 + 300 * n));
    end
    for (int n = 0; n < 3; n++) begin
      peak = 1000 + 300 * n + 7 * line;
      plan.set_classes(peak - 4, peak + 13, CLASS_UNUSED);
      plan.add_carrier(peak + ric_tb_kernel::offset_position(offset), 3000.0);
      plan.add_carrier(peak + 8 + ric_tb_kernel::offset_position(offset), 2600.0);
    end
  endfunction

  // After a self-test every word of both copies is 0. Offset 13 is loaded alone, so the fit can
  // only find it on lane 1, and then offset 12, which lane 0 evaluates. The subtract pass reads the
  // first interferer of a tone from lane 0's copy and the second from lane 1's, so a copy that the
  // load missed or that a lane does not read shows in the cleaned tones.
  task test_kernel_copies();
    int offsets[2] = '{13, 12};
    int peaks[$];
    ric_tb_symbol_record record;
    int shared;
    bit refused;

    program_config(make_config(0, 4, 30'd200000));
    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);
    bist_run("kernel copies", 1);
    clear_irq();
    foreach (offsets[k]) begin
      kernel_set_address(offsets[k] * 32);
      for (int tap = 0; tap < 32; tap++) begin
        kernel_write(kernel.words[offsets[k] * 32 + tap], refused);
        if (refused)
          sb.error($sformatf("kernel copies: a write of offset %0d was refused", offsets[k]));
      end
      for (int line = 0; line < 2; line++) begin
        plans[line] = new(line);
        plan_copies(plans[line], line, offsets[k]);
      end
      config_write(REG_CTRL, 32'h1);
      for (int round = 0; round < 2; round++)
        for (int line = 0; line < 2; line++)
          send_symbol(plans[line]);
      wait_drained("kernel copies");
      for (int line = 0; line < 2; line++) begin
        record = sb.last_finished(line);
        if (record == null)
          continue;
        shared = 0;
        foreach (record.covers[t])
          if (record.covers[t] == 2 && plans[line].is_data(t))
            shared++;
        if (shared == 0)
          sb.error($sformatf("kernel copies: line %0d has no data tone that two interferers share", line));
        peaks.delete();
        for (int slot = 0; slot < 16; slot++)
          if (sb.model.table_entry[line][slot].valid && sb.model.table_entry[line][slot].peak < 1000
              && sb.model.table_entry[line][slot].offset != offsets[k])
            sb.error($sformatf("kernel copies: the model fits offset %0d to the lone carrier at tone %0d, not %0d",
                               sb.model.table_entry[line][slot].offset, sb.model.table_entry[line][slot].peak,
                               offsets[k]));
        for (int n = 0; n < 4; n++)
          peaks.push_back(200 + 160 * n + 7 * line);
        check_depth(plans[line], record, peaks, 20.0, $sformatf("kernel copies, offset %0d alone on lane %0d",
                                                                 offsets[k], offsets[k] % lanes));
      end
      config_write(REG_CTRL, 32'h0);
    end
    load_kernel(kernel.words);
    check_status("kernel copies");
  endtask

  // Copies that differ, which only a bench that writes into an SRAM model can make. Lane 1's
  // copy takes the kernel with its odd offsets turned by two, and then with its even ones turned
  // instead. The bench's model holds the same copies, and a model with equal copies shows what
  // each difference changes: the odd offsets are the fit's on lane 1, which moves tones that one
  // interferer covers, and the even offsets reach tone-out only through the second interferer of a
  // shared tone, which lane 1 serves.
  task plant_kernel_copy(bit odd, output ric_lane_model_pkg::ric_lane_model equal);
    logic [31:0] turned[512];
    int source;
    for (int offset = 0; offset < 16; offset++)
      for (int tap = 0; tap < 32; tap++) begin
        source = (offset % 2 == int'(odd)) ? (offset + 2) % 16 : offset;
        turned[offset * 32 + tap] = kernel.words[source * 32 + tap];
      end
    plant_words = turned;
    plant_lane = 1;
    while (plant_lane >= 0)
      @(posedge vif.core_clk);
    equal = sb.model.clone();
    foreach (turned[a]) begin
      sb.model.write_copy(1, a, turned[a]);
      equal.write_copy(1, a, kernel.words[a]);
    end
  endtask

  // tones that differ from the prediction with equal copies, counted apart where one interferer
  // covers the tone and where several do
  task count_plant_effect(ric_lane_model_pkg::ric_lane_model equal, int first, output int alone, output int shared);
    ric_model_pkg::tone_t expected[TONES];
    ric_model_pkg::sym_status_t status;
    ric_tb_symbol_record record;
    alone = 0;
    shared = 0;
    for (int n = first; n < sb.finished.size(); n++) begin
      record = sb.finished[n];
      equal.process_line_symbol(record.line, record.cfg.enable, record.cfg.bypass,
                                config_thresh(record.cfg, record.line), int'(record.cfg.age_limit),
                                record.tones_in, expected, status);
      for (int t = 0; t < TONES; t++)
        if (expected[t] !== record.expected[t]) begin
          if (record.covers[t] >= 2)
            shared++;
          else
            alone++;
        end
    end
  endtask

  task test_kernel_planted();
    ric_lane_model_pkg::ric_lane_model equal;
    string names[2] = '{"even offsets", "odd offsets"};
    int first;
    int alone;
    int shared;

    if (!faults_present) begin
      sb.error("kernel_planted: the SRAM models cannot be written in this build; this test needs dual_lane/tb/ric_tb_sram_faults.sv on the RTL");
      return;
    end
    load_kernel(kernel.words);
    for (int line = 0; line < 3; line++)
      plan_workload(plans[line], line);
    plans[3] = new(3);
    plan_shared(plans[3]);
    program_config(make_config(1, 4, 30'd200000));

    for (int odd = 0; odd < 2; odd++) begin
      plant_kernel_copy(odd, equal);
      first = sb.finished.size();
      for (int round = 0; round < 2; round++)
        for (int line = 0; line < LINES; line++)
          send_symbol(plans[line]);
      wait_drained("planted copy");
      count_plant_effect(equal, first, alone, shared);
      $display("kernel_planted: lane 1's %s turned, %0d line-symbols, %0d tones covered once and %0d shared tones differ from equal copies",
               names[odd], sb.finished.size() - first, alone, shared);
      if (sb.finished.size() - first != 2 * LINES)
        sb.error($sformatf("kernel_planted: %0d line-symbols came out with lane 1's %s turned", sb.finished.size() - first,
                           names[odd]));
      if (odd && alone == 0)
        sb.error("kernel_planted: lane 1's odd offsets turned changed no tone that one interferer covers, so the fit's lane 1 went unseen");
      if (!odd && alone != 0)
        sb.error($sformatf("kernel_planted: lane 1's even offsets turned changed %0d tones that one interferer covers in the model", alone));
      if (!odd && shared == 0)
        sb.error("kernel_planted: lane 1's even offsets turned changed no shared tone, so the subtract's lane 1 went unseen");
    end

    // equal copies again, by a load
    config_write(REG_CTRL, 32'h0);
    load_kernel(kernel.words);
    check_status("kernel_planted");
  endtask

  // ---------------------------------------------------------------------------------------------
  // SRAM faults of the bench's fault models, one SRAM at a time

  function sram_fault_t fault_case(fault_kind_t kind, int sram);
    sram_fault_t fault;
    int stuck[7][3] = '{'{5, 0, 0}, '{300, 63, 1}, '{511, 33, 1}, '{0, 17, 0}, '{62, 40, 0}, '{257, 31, 1},
                        '{130, 6, 0}};
    int aliased[7][2] = '{'{10, 11}, '{100, 102}, '{0, 511}, '{256, 384}, '{7, 39}, '{31, 32}, '{200, 457}};
    int ignored[7] = '{0, 63, 32, 13, 46, 31, 20};
    fault.kind = kind;
    fault.sram = sram;
    fault.address = 0;
    fault.other_address = 0;
    fault.bit_index = 0;
    fault.value = 0;
    case (kind)
      FAULT_STUCK: begin
        fault.address = stuck[sram][0];
        fault.bit_index = stuck[sram][1];
        fault.value = stuck[sram][2];
      end
      FAULT_ALIAS: begin
        fault.address = aliased[sram][0];
        fault.other_address = aliased[sram][1];
      end
      default: fault.bit_index = ignored[sram];
    endcase
    return fault;
  endfunction

  function string fault_name(sram_fault_t fault);
    case (fault.kind)
      FAULT_STUCK: return $sformatf("%s word %0d bit %0d stuck at %0d", sram_name(fault.sram), fault.address,
                                    fault.bit_index, fault.value);
      FAULT_ALIAS: return $sformatf("%s words %0d and %0d aliased", sram_name(fault.sram), fault.address,
                                    fault.other_address);
      default: return $sformatf("%s mask bit %0d ignored", sram_name(fault.sram), fault.bit_index);
    endcase
  endfunction

  // The first read that sees the fault, from the order of the March elements. Element 0 writes
  // B, whose bit i at address a is (i + a) mod 2, and element 1 reads it upwards. The reads of
  // elements 1 and 2 are their operation 0.
  // - A stuck cell that B sets to its stuck value passes element 1, and element 2 reads ~B there.
  // - Two aliased words hold the higher one's B after element 0. Element 1 reads the lower one,
  //   whose B differs in every bit when the parities differ. Otherwise it passes and writes ~B,
  //   which element 1 then reads at the higher one. Every bit reads wrong.
  // - Pass 1 writes every bit. At address 0 of element 6, w 1 mask E sets an odd ignored bit
  //   before r E (operation 2), and w 0 mask O clears an even one before the second r E
  //   (operation 4).
  function void fault_first_read(sram_fault_t fault, output int element, output int operation,
                                 output int address, output logic [63:0] bits);
    logic [63:0] all;
    all = sram_width(fault.sram) == 64 ? {64{1'b1}} : 64'hFFFF_FFFF;
    operation = 0;
    case (fault.kind)
      FAULT_STUCK: begin
        address = fault.address;
        element = (fault.value != (fault.bit_index + fault.address) % 2) ? 1 : 2;
        bits = 64'h1 << fault.bit_index;
      end
      FAULT_ALIAS: begin
        element = 1;
        address = ((fault.address + fault.other_address) % 2 == 1) ? fault.address : fault.other_address;
        bits = all;
      end
      default: begin
        element = 6;
        operation = fault.bit_index % 2 == 1 ? 2 : 4;
        address = 0;
        bits = 64'h1 << fault.bit_index;
      end
    endcase
  endfunction

  // one more test with the same fault, which must report it as before
  task bist_fault_again(string where, sram_fault_t fault, logic [31:0] status, logic [31:0] address_word,
                        logic [63:0] bits);
    bit refused;
    bit done;
    clear_irq();
    sram_fault = fault;
    bist_start(where, 0, refused);
    if (!refused) begin
      bist_wait_done(where, 1, status, done);
      if (done)
        bist_finish(where, status, address_word, bits, 1);
    end
    sram_fault.kind = FAULT_NONE;
    clear_irq();
  endtask

  task test_bist_faults(fault_kind_t kind);
    sram_fault_t fault;
    logic [31:0] status;
    logic [31:0] address_word;
    logic [63:0] bits;
    int element;
    int operation;
    int address;
    string where;
    bit refused;

    if (!faults_present) begin
      sb.error("bist faults: the SRAM fault models are not compiled in; this test needs dual_lane/tb/ric_tb_sram_faults.sv on the RTL");
      return;
    end
    for (int line = 0; line < LINES; line++) begin
      plans[line] = new(line);
      plan_light(plans[line], line, 2);
    end
    clear_irq();
    apb_write(REG_IRQ_ENABLE, 32'h8);
    for (int sram = 0; sram < BIST_SRAMS; sram++) begin
      fault = fault_case(kind, sram);
      fault_first_read(fault, element, operation, address, bits);
      where = fault_name(fault);
      status = bist_status_word(1 << sram, sram);
      address_word = (32'(operation) << 20) | (32'(element) << 16) | 32'(address);
      sram_fault = fault;
      bist_start(where, 0, refused);
      if (refused) begin
        sram_fault.kind = FAULT_NONE;
        continue;
      end
      if (sram == 2) begin
        while (bist_first_fall < 0)
          @(posedge vif.core_clk);
        bist_reads_around_done(where, bist_first_fall, status, address_word, bits[31:0]);
      end
      bist_wait_done(where, sram % 2 == 1 || sram == 2, status, bist_done);
      if (bist_done)
        bist_finish(where, status, address_word, bits, 1);
      sram_fault.kind = FAULT_NONE;
      $display("bist faults: %s, first read at element %0d operation %0d address %0d", where, element, operation,
               address);
      clear_irq();

      // the results hold over idle time, and a second test and a third after a core reset find the
      // same fault
      bist_results_held(where, BIST_IDLE_CYCLES);
      bist_fault_again($sformatf("%s, second test", where), fault, status, address_word, bits);
      core_reset_pulse($sformatf("%s, core reset", where));
      bist_after_core_reset($sformatf("%s, core reset", where));
      bist_fault_again($sformatf("%s, test after a core reset", where), fault, status, address_word, bits);
    end

    // a core reset clears the failed result, and reads across it show the result or 0
    bist_reads_across_core_reset("core reset after a failed test", status, address_word, bits[31:0]);
    bist_after_core_reset("core reset after a failed test");

    bist_run("no fault", 1);
    clear_irq();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stuck bits that the derivative's SRAM models plant from the run's plusargs, one
  // +sram_stuck_SITE=ADDRESS:BIT:VALUE:FROM_NS:TO_NS for each SRAM with a fault
  // (dual_lane/tb/ric_tb_sram_models.sv). These reach the SRAMs without the bench reaching into the
  // design, so the sign-off bench runs them on the RTL and on the netlists alike. At each time at
  // which the set of planted bits changes, one test runs from an idle macro with the bits then
  // planted. It must report each SRAM with a planted bit in FAILED, and the first read that meets
  // one of them in FIRST, BIST_FAIL_ADDR and both BIST_FAIL_BITS words, and it must end before the
  // set changes again.

  function automatic bit stuck_plusarg(int sram, output string spec);
    case (sram)
      0: return $value$plusargs("sram_stuck_tb0=%s", spec);
      1: return $value$plusargs("sram_stuck_tb1=%s", spec);
      2: return $value$plusargs("sram_stuck_tb2=%s", spec);
      3: return $value$plusargs("sram_stuck_tb3=%s", spec);
      4: return $value$plusargs("sram_stuck_state=%s", spec);
      5: return $value$plusargs("sram_stuck_kernel0=%s", spec);
      6: return $value$plusargs("sram_stuck_kernel1=%s", spec);
      default: return 0;
    endcase
  endfunction

  task test_bist_model_faults();
    sram_fault_t faults[$];
    int from_ns[$];
    int to_ns[$];
    int times[$];
    sram_fault_t fault;
    string spec;
    int fields;
    int address;
    int bit_index;
    int value;
    int from;
    int to;
    int failed;
    int first;
    int first_key;
    int element;
    int operation;
    int key;
    int tests;
    logic [31:0] status;
    logic [31:0] address_word;
    logic [63:0] bits;
    logic [63:0] first_bits;
    string where;
    bit refused;
    bit done;

    for (int sram = 0; sram < BIST_SRAMS; sram++)
      if (stuck_plusarg(sram, spec)) begin
        fields = $sscanf(spec, "%d:%d:%d:%d:%d", address, bit_index, value, from, to);
        if (fields != 5 || address < 0 || address >= (sram == 4 ? 64 : 512) || bit_index < 0
            || bit_index >= sram_width(sram) || value < 0 || value > 1 || to <= from) begin
          sb.error($sformatf("bist_model_faults: cannot read +sram_stuck_%s=%s", sram_name(sram), spec));
          return;
        end
        fault = '{kind: FAULT_STUCK, sram: sram, address: address, other_address: 0, bit_index: bit_index,
                  value: value[0]};
        faults.push_back(fault);
        from_ns.push_back(from);
        to_ns.push_back(to);
        times.push_back(from);
        times.push_back(to);
      end
    if (faults.size() == 0) begin
      sb.error("bist_model_faults: no +sram_stuck_ plusarg, so no SRAM model plants a fault");
      return;
    end
    times.sort();
    times = times.unique();

    tests = 0;
    for (int t = 0; t + 1 < times.size(); t++) begin
      failed = 0;
      first = -1;
      first_key = 0;
      first_bits = 0;
      address_word = 0;
      where = "";
      foreach (faults[f])
        if (from_ns[f] <= times[t] && times[t] < to_ns[f]) begin
          failed |= 1 << faults[f].sram;
          fault_first_read(faults[f], element, operation, address, bits);
          // the reads of one element run in address order, upwards in elements 1, 2 and 6
          key = (element << 20) | (address << 4) | operation;
          if (first < 0 || key < first_key || (key == first_key && faults[f].sram < first)) begin
            first = faults[f].sram;
            first_key = key;
            first_bits = bits;
            address_word = (32'(operation) << 20) | (32'(element) << 16) | 32'(address);
          end
          where = {where, where == "" ? "" : " and ", fault_name(faults[f])};
        end
      if (failed == 0)
        continue;
      if ($time > times[t]) begin
        sb.error($sformatf("bist_model_faults: the faults from %0d ns were planted before the test could start (now %0t)",
                           times[t], $time));
        return;
      end
      #(real'(times[t]) - $realtime);
      where = {"planted ", where};
      status = bist_status_word(failed, first);
      clear_irq();
      bist_start(where, 0, refused);
      if (refused)
        return;
      bist_wait_done(where, 0, status, done);
      if (!done)
        return;
      bist_finish(where, status, address_word, first_bits, 1);
      clear_irq();
      if ($time >= times[t + 1])
        sb.error($sformatf("bist_model_faults: %s: the test ended at %0t, after the planted set changed at %0d ns",
                           where, $time, times[t + 1]));
      $display("bist_model_faults: %s, FAILED 0x%02h, FIRST %0d, element %0d address %0d, failing bits 0x%016h",
               where, failed, first, address_word[19:16], address_word[15:0], first_bits);
      tests++;
    end
    if (tests == 0)
      sb.error("bist_model_faults: no time at which a planted bit is on, so no test ran");
  endtask

  // ---------------------------------------------------------------------------------------------
  // per-line bypass (release 2.3)

  // The bypass runs need a release with BYPASS. Each reads CONFIG first, which must give the
  // bench's REVISION, and on a bench built for REVISION 0 each fails, since it could check nothing.
  task bypass_begin(string where, output bit usable);
    logic [31:0] value;
    bit error;
    int outcome;
    apb_access(0, REG_CONFIG, 0, value, error, outcome);
    $display("%s: CONFIG reads 0x%08h, REVISION %0d; the bench is built for REVISION %0d", where, value,
             value[15:12], REVISION);
    if (value !== CONFIG_VALUE || error)
      sb.error($sformatf("%s: CONFIG read 0x%08h with apb_pslverr %b, expected 0x%08h", where, value, error,
                         CONFIG_VALUE));
    usable = REVISION >= 1;
    if (!usable)
      sb.error($sformatf("%s: the bench is built for REVISION %0d, which has no BYPASS", where, REVISION));
  endtask

  // the line and stored enable that the run means each line-symbol it sends to get
  int intended_first;
  int intended_lines[$];
  bit intended_enables[$];

  function void intend_begin();
    intended_first = sb.finished.size();
    intended_lines.delete();
    intended_enables.delete();
  endfunction

  function void intend(int line, bit enable);
    intended_lines.push_back(line);
    intended_enables.push_back(enable);
  endfunction

  task send_round(bit enable, logic [3:0] bypass);
    for (int line = 0; line < LINES; line++) begin
      send_symbol(plans[line]);
      intend(line, enable && !bypass[line]);
    end
  endtask

  // Every line-symbol sent must have left with the stored enable meant for it. A cancelled one
  // must also change a tone in the model's prediction, or tone-out could not tell it from a
  // bypassed one.
  function void check_intended(string where);
    ric_tb_symbol_record record;
    string got;
    string meant;
    bit wrong;
    int changed;
    int cancelled;
    if (sb.finished.size() - intended_first != intended_lines.size()) begin
      sb.error($sformatf("%s: %0d line-symbols left, the run sent %0d", where, sb.finished.size() - intended_first,
                         intended_lines.size()));
      return;
    end
    got = "";
    meant = "";
    wrong = 0;
    cancelled = 0;
    foreach (intended_lines[n]) begin
      record = sb.finished[intended_first + n];
      got = {got, $sformatf(" %0d:%0d", record.line, record.enable)};
      meant = {meant, $sformatf(" %0d:%0d", intended_lines[n], intended_enables[n])};
      if (record.line != intended_lines[n] || record.enable != intended_enables[n])
        wrong = 1;
      changed = 0;
      for (int t = 0; t < TONES; t++)
        if (record.expected[t] !== record.tones_in[t])
          changed++;
      if (record.enable) begin
        cancelled++;
        if (changed == 0)
          sb.error($sformatf("%s: symbol %0d line %0d is cancelled, but the model changes none of its tones",
                             where, record.serial, record.line));
      end
    end
    $display("%s: %0d line-symbols, %0d cancelled and %0d passed uncancelled", where, intended_lines.size(),
             cancelled, intended_lines.size() - cancelled);
    if (wrong)
      sb.error($sformatf("%s: line-symbols left as line:enable%s, the run meant%s", where, got, meant));
  endfunction

  // Tests run before in the same +test may have left stalls, ENABLE, the kernel or full tables
  // behind. A core reset walks the tables to zero, and the intended kernel is loaded again.
  task bypass_clean(string where);
    source.stall_percent = 0;
    sink.low_percent = 0;
    config_write(REG_CTRL, 32'h0);
    wait_drained(where);
    core_reset_pulse($sformatf("%s setup", where));
    after_core_reset($sformatf("%s setup", where));
    wait_drained(where);
    load_kernel(kernel.words);
  endtask

  // a light plan on every line and ENABLE set, then one round with every line cancelled, so that
  // every table is open
  task bypass_setup(string where, output bit usable);
    bypass_begin(where, usable);
    if (!usable)
      return;
    bypass_clean(where);
    for (int line = 0; line < LINES; line++) begin
      plans[line] = new(line);
      plan_light(plans[line], line, 3);
    end
    program_config(make_config(1, 4, 30'd200000));
    intend_begin();
    send_round(1, 4'b0000);
    wait_drained(where);
  endtask

  // a KERNEL_DATA write of the word already there, which must be taken or refused as stated
  task kernel_probe(string where, bit expect_refused);
    bit refused;
    int address;
    address = 23 + 7 * (apb.accesses % 64);
    kernel_set_address(address);
    kernel_write(kernel_shadow[address], refused);
    if (refused && !expect_refused)
      sb.error($sformatf("%s: a kernel write was refused", where));
    else if (!refused && expect_refused)
      sb.error($sformatf("%s: a kernel write was taken", where));
  endtask

  // whether a line-symbol that completed at tone-in is still in use
  function bit in_buffer(int serial);
    foreach (sb.pending[n])
      if (sb.pending[n].serial == serial)
        return 1;
    return 0;
  endfunction

  task test_bypass_registers();
    logic [31:0] patterns[8] = '{32'h0000_00F0, 32'hFFFF_FFFF, 32'hFFFF_FF0F, 32'h0000_0050, 32'h0000_00A1,
                                 32'hFFFF_FF3E, 32'h0000_0081, 32'h0000_0000};
    logic [31:0] value;
    bit error;
    int outcome;
    bit usable;

    bypass_begin("bypass_registers", usable);
    if (!usable)
      return;

    // REVISION, and CONFIG and ID unchanged by writes
    apb_access(0, REG_CONFIG, 0, value, error, outcome);
    if (value[15:12] !== 4'd1)
      sb.error($sformatf("bypass_registers: CONFIG read 0x%08h, whose REVISION is not 1", value));
    apb_write(REG_CONFIG, 32'h0);
    apb_check(REG_CONFIG, "CONFIG after a write of 0");
    apb_check(REG_ID, "ID with BYPASS");
    apb_check(REG_CTRL, "CTRL reset value");

    // each BYPASS bit alone, with ENABLE clear and set
    for (int n = 0; n < 8; n++) begin
      config_write(REG_CTRL, ctrl_word(n / 4, 4'(1 << (n % 4))));
      apb_check(REG_CTRL, $sformatf("CTRL with BYPASS bit %0d and ENABLE %0d", n % 4, n / 4));
    end

    // unused bits set, through byte addresses 0 to 3
    foreach (patterns[n]) begin
      config_write(REG_CTRL | 12'(n % 4), patterns[n]);
      apb_check(REG_CTRL | 12'((n + 1) % 4), $sformatf("CTRL after a write of 0x%08h", patterns[n]));
    end

    // every field set, and no other register moves
    config_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_read(REG_CTRL, value);
    if (value !== 32'h0000_00F1)
      sb.error($sformatf("bypass_registers: CTRL read 0x%08h after a write of all ones, expected 0x000000F1", value));
    check_all_registers("BYPASS set");
    config_write(REG_CTRL, 32'h0);
    check_all_registers("BYPASS clear");
  endtask

  task test_bypass_lines();
    logic [3:0] pattern;
    int start;
    bit usable;

    bypass_setup("bypass_lines", usable);
    if (!usable)
      return;

    // each line bypassed alone, written with the stream stopped
    for (int line = 0; line < LINES; line++) begin
      config_write(REG_CTRL, ctrl_word(1, 4'(1 << line)));
      send_round(1, 4'(1 << line));
      wait_drained($sformatf("line %0d bypassed", line));
      check_status($sformatf("line %0d bypassed", line));
    end

    // all 16 patterns in an order in which most writes change several lines, each written while
    // the last line-symbol under the pattern before is on tone-in
    start = source.taken;
    for (int step = 0; step < 16; step++) begin
      pattern = 4'((7 * step) % 16);
      config_write(REG_CTRL, ctrl_word(1, pattern));
      send_round(1, pattern);
      wait_tones_taken(start + (4 * step + 3) * TONES + 500, "BYPASS patterns");
    end
    wait_drained("BYPASS patterns");
    check_intended("bypass_lines");
    check_status("bypass_lines");
  endtask

  task test_bypass_changes();
    logic [3:0] patterns[3] = '{4'b0011, 4'b0110, 4'b1000};
    int during[3] = '{1, 5, 10};
    logic [3:0] pattern;
    int start;
    bit usable;

    bypass_setup("bypass_changes", usable);
    if (!usable)
      return;

    // Sixteen line-symbols in line order, and three writes, each while line-symbol during[w] is on
    // tone-in. That one keeps the pattern it started with, and from the next one on every line
    // takes the new pattern, so each line changes both ways at some point.
    start = source.taken;
    for (int n = 0; n < 16; n++) begin
      pattern = 4'b0000;
      foreach (during[w])
        if (n > during[w])
          pattern = patterns[w];
      send_symbol(plans[n % LINES]);
      intend(n % LINES, !pattern[n % LINES]);
    end
    foreach (during[w]) begin
      wait_tones_taken(start + during[w] * TONES + 1000, "BYPASS changes");
      config_write(REG_CTRL, ctrl_word(1, patterns[w]));
    end
    wait_drained("BYPASS changes");
    check_intended("bypass_changes");
    check_status("bypass_changes");
  endtask

  task test_bypass_crossing();
    bit usable;

    bypass_begin("bypass_crossing", usable);
    if (!usable)
      return;
    bypass_clean("bypass_crossing");
    plans[0] = new(0);
    plan_light(plans[0], 0, 2);
    program_config(make_config(1, 1, 30'd200000));
    config_write(REG_CTRL, ctrl_word(1, 4'b1110));
    crossing_sweep(1, 1);
    crossing_sweep(0, 1);
    check_status("bypass_crossing");
  endtask

  task test_bypass_disabled();
    logic [3:0] patterns[2] = '{4'b1111, 4'b0101};
    int start;
    bit usable;

    bypass_setup("bypass_disabled", usable);
    if (!usable)
      return;

    // ENABLE clear: no line is cancelled whatever BYPASS holds, and kernel writes are taken in traffic
    foreach (patterns[n]) begin
      config_write(REG_CTRL, ctrl_word(0, patterns[n]));
      start = source.taken;
      send_round(0, patterns[n]);
      wait_tones_taken(start + TONES + 500, "ENABLE clear with BYPASS");
      kernel_probe($sformatf("ENABLE clear with BYPASS 0x%01h in traffic", patterns[n]), 0);
      kernel_probe($sformatf("ENABLE clear with BYPASS 0x%01h in traffic", patterns[n]), 0);
      wait_drained("ENABLE clear with BYPASS");
    end

    // ENABLE set again, and every table is as the cancelled round left it
    config_write(REG_CTRL, ctrl_word(1, 4'b0000));
    send_round(1, 4'b0000);
    wait_drained("ENABLE set again");

    // lines 1 and 3 bypassed with ENABLE set, then ENABLE cleared with the same BYPASS
    config_write(REG_CTRL, ctrl_word(1, 4'b1010));
    send_round(1, 4'b1010);
    wait_drained("lines 1 and 3 bypassed");
    config_write(REG_CTRL, ctrl_word(0, 4'b1010));
    send_round(0, 4'b1010);
    wait_drained("lines 1 and 3 bypassed, ENABLE clear");
    check_intended("bypass_disabled");
    check_status("bypass_disabled");
  endtask

  // Line 0's line-symbol with the given BYPASS and ENABLE set, then ENABLE cleared and a line-symbol
  // of line 1, whose tin_sos makes the active ENABLE 0. A kernel write while line 0's line-symbol is
  // still in use is then decided by the enable that its half stored.
  task stored_enable_case(logic [3:0] bypass, string where);
    int start;
    int serial;
    start = source.taken;
    config_write(REG_CTRL, ctrl_word(1, bypass));
    send_symbol(plans[0]);
    intend(0, !bypass[0]);
    wait_tones_taken(start + TONES, where);
    serial = sb.serial - 1;
    config_write(REG_CTRL, ctrl_word(0, bypass));
    send_symbol(plans[1]);
    intend(1, 0);
    wait_tones_taken(start + TONES + 300, where);
    if (!in_buffer(serial))
      sb.error($sformatf("%s: line 0's line-symbol left before the kernel write", where));
    kernel_probe(where, !bypass[0]);
    if (!in_buffer(serial))
      sb.error($sformatf("%s: line 0's line-symbol left during the kernel write", where));

    // once it has left, only line 1's line-symbol, stored with ENABLE clear, is in use
    while (in_buffer(serial))
      @(posedge vif.core_clk);
    core_cycles(20);
    if (sb.idle())
      sb.error($sformatf("%s: line 1's line-symbol left before the second kernel write", where));
    kernel_probe({where, ", after line 0's line-symbol left"}, 0);
    wait_drained(where);
  endtask

  task test_bypass_kernel();
    int start;
    bit usable;

    bypass_setup("bypass_kernel", usable);
    if (!usable)
      return;

    // ENABLE set refuses the write while every line is bypassed, with the stream stopped and in traffic
    config_write(REG_CTRL, ctrl_word(1, 4'b1111));
    kernel_probe("ENABLE set, every line bypassed, stream stopped", 1);
    start = source.taken;
    send_round(1, 4'b1111);
    wait_tones_taken(start + TONES + 500, "every line bypassed");
    kernel_probe("ENABLE set, every line bypassed, in traffic", 1);
    wait_tones_taken(start + 3 * TONES + 500, "every line bypassed");
    kernel_probe("ENABLE set, every line bypassed, in traffic", 1);
    wait_drained("every line bypassed");

    // ENABLE cleared with the stream stopped takes effect at once
    config_write(REG_CTRL, ctrl_word(0, 4'b1111));
    kernel_probe("ENABLE clear, every line bypassed, stream stopped", 0);

    // the stored enable of a line-symbol in use: ENABLE AND NOT BYPASS of its line
    stored_enable_case(4'b1111, "line 0 bypassed in use");
    stored_enable_case(4'b1110, "line 0 not bypassed in use");

    // the kernel is intact, and every line cancels again
    config_write(REG_CTRL, ctrl_word(1, 4'b0000));
    send_round(1, 4'b0000);
    wait_drained("bypass_kernel end");
    check_intended("bypass_kernel");
    check_status("bypass_kernel");
  endtask

  // One CTRL write carrying BYPASS per iteration, with the reset one core cycle later each time,
  // from the setup phase to well after the transfer. Every third iteration sends a line-symbol of a
  // bypassed line and one of a line that is not, under CTRL as it then reads, or after presetn
  // under the configuration written again.
  task bypass_transfer_sweep(bit core, string where);
    config_t cfg;
    logic [3:0] pattern;
    real anchor;
    int bypassed;
    int kept;
    program_config(make_config(1, 4, 30'd200000));
    for (int k = 0; k < 28; k++) begin
      pattern = 4'((5 * k + 3) % 16);
      @(posedge vif.pclk);
      anchor = $realtime;
      fork
        apb_write(REG_CTRL, ctrl_word(k % 3 != 0, pattern));
        reset_pulse_at(core, !core, anchor + 20.37 + k * core_period, RESET_MIN_NS, where);
      join
      if (core) begin
        after_core_reset(where);
      end else begin
        offer_hunting_tones();
        apb_check(REG_CTRL, $sformatf("%s, first access after presetn", where));
        check_all_registers($sformatf("%s, after presetn", where));
      end
      enable_probe(where);
      if (k % 3 == 2) begin
        if (!core) begin
          cfg = make_config(1, 4, 30'd200000);
          cfg.bypass = pattern;
          program_config(cfg);
        end
        bypassed = 0;
        while (!pattern[bypassed])
          bypassed++;
        kept = 0;
        while (pattern[kept])
          kept++;
        send_symbol(plans[bypassed]);
        intend(bypassed, 0);
        send_symbol(plans[kept]);
        intend(kept, 1);
        wait_drained(where);
        enable_probe(where);
      end
    end
  endtask

  task test_bypass_resets();
    config_t read_back;
    int start;
    bit usable;

    bypass_setup("bypass_resets", usable);
    if (!usable)
      return;
    apb_write(REG_IRQ_ENABLE, 32'h7);

    // presetn alone while line 1's line-symbol, bypassed, is on tone-in: it and line 0's keep
    // their stored enables, the later ones get the reset configuration, and the first access reads
    // CTRL as 0
    config_write(REG_CTRL, ctrl_word(1, 4'b1010));
    start = source.taken;
    send_symbol(plans[0]);
    intend(0, 1);
    send_symbol(plans[1]);
    intend(1, 0);
    send_symbol(plans[2]);
    intend(2, 0);
    send_symbol(plans[3]);
    intend(3, 0);
    wait_tones_taken(start + TONES + 1000, "presetn with BYPASS set");
    apb_reset_pulse();
    apb_check(REG_CTRL, "first access after presetn with BYPASS set");
    wait_drained("presetn with BYPASS set");
    check_all_registers("after presetn with BYPASS set");
    read_back_config(read_back);
    if (read_back !== CONFIG_RESET)
      sb.error($sformatf("bypass_resets: after presetn CTRL reads 0x%08h and the configuration read back is not the reset one",
                         ctrl_word(read_back.enable, read_back.bypass)));
    check_status("presetn with BYPASS set");

    // ENABLE alone written after the reset: no line is bypassed any more
    program_config(make_config(1, 4, 30'd200000));
    send_round(1, 4'b0000);
    wait_drained("ENABLE after presetn");

    // each reset in every core cycle of a transfer that carries BYPASS
    bypass_transfer_sweep(0, "presetn in a BYPASS transfer");
    bypass_transfer_sweep(1, "core reset in a BYPASS transfer");

    // A core reset alone in mid-traffic. CTRL keeps BYPASS, and the configuration sent again after
    // the reset bypasses the same lines. The line-symbols in the macro at the reset are lost.
    check_intended("bypass_resets before the core reset");
    config_write(REG_CTRL, ctrl_word(1, 4'b0101));
    start = source.taken;
    send_round(1, 4'b0101);
    wait_tones_taken(start + TONES + 700, "core reset with BYPASS set");
    core_reset_pulse("core reset with BYPASS set");
    after_core_reset("core reset with BYPASS set");
    intend_begin();
    intend(2, 0);
    intend(3, 1);
    send_round(1, 4'b0101);
    wait_drained("core reset with BYPASS set");
    check_intended("bypass_resets after the core reset");
    check_status("bypass_resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // tout_sos on a tone issued twice, and merges of neighbouring carriers, judged at the ports

  // Write the kernel words that differ from those the bench last wrote, with ENABLE clear
  task use_kernel(logic [31:0] words[512]);
    bit refused;
    bit changed;
    changed = 0;
    foreach (words[a])
      if (kernel_shadow[a] !== words[a])
        changed = 1;
    if (!changed)
      return;
    wait_drained("kernel change");
    if (reg_config.enable)
      config_write(REG_CTRL, 32'h0);
    foreach (words[a])
      if (kernel_shadow[a] !== words[a]) begin
        if (kernel_address != a)
          kernel_set_address(a);
        kernel_write(words[a], refused);
      end
  endtask

  // A core reset walks the interferer table to zero and keeps the kernel and the configuration.
  task clear_table(string where);
    core_reset_pulse(where);
    after_core_reset(where);
  endtask

  // active count in LINE_STATUS once the line's last snapshot has crossed
  task read_active(int line, output int active);
    logic [31:0] value;
    #(2000.0);
    apb_read(REG_LINE_STATUS0 + 12'(4 * line), value);
    active = int'(value[4:0]);
  endtask

  function config_t config_all_lines(bit enable, int age_limit, logic [29:0] thresh);
    config_t cfg;
    cfg = make_config(enable, age_limit, thresh);
    for (int line = 1; line < LINES; line++)
      cfg = config_with_thresh(cfg, line, thresh);
    return cfg;
  endfunction

  // the line-symbol that the last send_tones of a line gave, or null if it never came out
  function ric_tb_symbol_record finished_since(int line, int serial_before, string where);
    ric_tb_symbol_record record;
    record = sb.last_finished(line);
    if (record == null || record.serial < serial_before) begin
      sb.error($sformatf("%s: the line-symbol of line %0d never came out", where, line));
      return null;
    end
    return record;
  endfunction

  // Detector candidates among tones first to last, by the detector's rule
  function void candidate_tones(tone_entry_t tones[TONES], longint thresh, int first, int last, output int found[$]);
    longint power;
    found.delete();
    for (int t = first; t <= last; t++) begin
      if (tones[t].cls == CLASS_DATA)
        continue;
      power = tone_power(tones[t]);
      if (power < thresh)
        continue;
      if (t > 0 && tones[t - 1].cls != CLASS_DATA && power <= tone_power(tones[t - 1]))
        continue;
      if (t < TONES - 1 && tones[t + 1].cls != CLASS_DATA && power < tone_power(tones[t + 1]))
        continue;
      found.push_back(t);
    end
  endfunction

  function string tone_list(int tones[$]);
    string text;
    text = "";
    foreach (tones[n])
      if (n == 0)
        text = $sformatf("%0d", tones[n]);
      else
        text = {text, $sformatf(" %0d", tones[n])};
    return text;
  endfunction

  function bit same_tones(int found[$], int expected[$]);
    if (found.size() != expected.size())
      return 0;
    foreach (found[n])
      if (found[n] != expected[n])
        return 0;
    return 1;
  endfunction

  // LOGP of the specification's formats
  function int log_power(longint power);
    int leading;
    if (power <= 0)
      return 0;
    leading = 0;
    while ((power >> (leading + 1)) != 0)
      leading++;
    return 8 * leading + int'(((power * 8) >> leading) % 8);
  endfunction

  // Make a symbol of the plan whose candidates near the carriers are exactly the expected tones,
  // and with ordered set their log powers falling or equal in tone order, so that merge opens them
  // in tone order. Only the carriers' leakage sits on the pilot-free tones, so the candidates
  // follow from the phases alone, and the last carrier's phase is stepped until they match.
  task make_with_candidates(ric_tb_line_plan plan, longint thresh, int first, int last, int expected[$], bit ordered,
                            string where, output tone_entry_t tones[TONES]);
    int found[$];
    int last_carrier;
    bit falling;
    last_carrier = plan.carrier_phase.size() - 1;
    for (int attempt = 0; attempt < 24; attempt++) begin
      plan.make_symbol(random, tones);
      candidate_tones(tones, thresh, first, last, found);
      falling = 1;
      for (int n = 1; n < found.size(); n++)
        if (log_power(tone_power(tones[found[n]])) > log_power(tone_power(tones[found[n - 1]])))
          falling = 0;
      if (same_tones(found, expected) && (falling || !ordered))
        return;
      plan.carrier_phase[last_carrier] += 0.83;
      if (plan.carrier_phase[last_carrier] >= 2.0 * PI)
        plan.carrier_phase[last_carrier] -= 2.0 * PI;
    end
    sb.error($sformatf("%s: no phase gave candidates %s, the last try gave %s", where, tone_list(expected),
                       tone_list(found)));
  endtask

  // Interference removed over the data tones first to last, in dB: the carriers' leakage against
  // what tone-out still differs from the clean data. The carrier kept, if any, is expected to stay,
  // so its leakage counts in neither. What is left is counted as at least one unit squared, the
  // output's own step, which sets the highest figure.
  function real removed_db(ric_tb_line_plan plan, ric_tb_symbol_record record, int first, int last, int kept = -1);
    real leak_power;
    real left_power;
    real leak_i;
    real leak_q;
    real left_i;
    real left_q;
    real re;
    real im;
    leak_power = 0.0;
    left_power = 0.0;
    for (int t = first; t <= last; t++) begin
      if (!plan.is_data(t))
        continue;
      leak_i = 0.0;
      leak_q = 0.0;
      left_i = real'(record.out_i[t]) - real'(plan.clean_i[t]);
      left_q = real'(record.out_q[t]) - real'(plan.clean_q[t]);
      foreach (plan.carrier_position[n]) begin
        plan.carrier_leak(n, t, re, im);
        if (n == kept) begin
          left_i -= re;
          left_q -= im;
        end else begin
          leak_i += re;
          leak_q += im;
        end
      end
      leak_power += leak_i * leak_i + leak_q * leak_q;
      left_power += left_i * left_i + left_q * left_q;
    end
    if (left_power < 1.0)
      left_power = 1.0;
    return 10.0 * $log10(leak_power / left_power);
  endfunction

  // LANES + 1 strong unused tones three apart from tone 2, each between two quiet guard tones, open
  // one interferer each in the merge of the same line-symbol. Every span holds tone 0, so tone 0
  // takes two issue cycles and must still leave with tout_sos. Tone 0 is a data tone in the first
  // line-symbol and a guard tone in the second.
  task test_sos_groups();
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;
    int serial_before;
    int peak;
    int active;
    int marked;
    string kind;

    use_kernel(kernel.words);
    program_config(config_all_lines(1, 4, 30'd1000000));
    clear_table("sos groups");

    for (int variant = 0; variant < 2; variant++) begin
      for (int t = 0; t < TONES; t++) begin
        tones[t].sos = (t == 0);
        tones[t].line = 2'd0;
        tones[t].cls = CLASS_DATA;
        tones[t].i = 15'(random.range(-4000, 4000));
        tones[t].q = 15'(random.range(-4000, 4000));
      end
      if (variant == 1) begin
        tones[0].cls = CLASS_GUARD;
        tones[0].i = 15'(random.range(-40, 40));
        tones[0].q = 15'(random.range(-40, 40));
      end
      for (int n = 0; n <= lanes; n++) begin
        peak = 2 + 3 * n;
        tones[peak].cls = CLASS_UNUSED;
        tones[peak].i = 15'(random.range(6000, 16000));
        tones[peak].q = 15'(random.range(-3000, 3000));
        for (int side = -1; side <= 1; side += 2) begin
          tones[peak + side].cls = CLASS_GUARD;
          tones[peak + side].i = 15'(random.range(-40, 40));
          tones[peak + side].q = 15'(random.range(-40, 40));
        end
      end
      kind = (variant == 0) ? "data" : "guard";
      serial_before = sb.serial;
      send_tones(tones, 0, TONES);
      wait_drained("sos groups");
      read_active(0, active);
      record = finished_since(0, serial_before, "sos groups");
      if (record == null)
        continue;
      marked = 0;
      for (int t = 1; t < TONES; t++)
        if (record.out_sos[t] !== 1'b0)
          marked++;
      $display("sos groups: tone 0 a %s tone, %0d active in LINE_STATUS0, tout_sos %b on tone 0 and high on %0d other tones",
               kind, active, record.out_sos[0], marked);
      if (active != lanes + 1)
        sb.error($sformatf("sos groups: %0d active interferers, the %0d strong tones should open %0d", active,
                           lanes + 1, lanes + 1));
      if (record.out_sos[0] !== 1'b1)
        sb.error($sformatf("sos groups: tout_sos is %b on tone 0 (%s), which %0d interferers cover",
                           record.out_sos[0], kind, lanes + 1));
      if (marked != 0)
        sb.error($sformatf("sos groups: tout_sos high on %0d tones after tone 0", marked));
    end
    check_status("sos groups");
  endtask

  // One carrier drifts two tones a line-symbol towards a second carrier, which then stops, and
  // the first one takes its place. Every tone of line 0 is data but a guard notch p - 4 to p + 3
  // around each carrier's nearest tone p. From the fourth line-symbol one carrier is left, held
  // by one entry, and must be cancelled as deeply as a lone carrier.
  localparam int DRIFT_SHIFT = 822;
  localparam int DRIFT_SYMBOLS = 6;
  localparam real DRIFT_AMPLITUDE = 8000.0;
  localparam logic [29:0] MERGE_THRESH = 30'd1000000;

  task test_merge_drift();
    real first_carrier[DRIFT_SYMBOLS] = '{95.25, 97.25, 99.25, 100.25, 100.25, 100.25};
    real second_carrier[DRIFT_SYMBOLS] = '{100.25, 100.25, -1.0, -1.0, -1.0, -1.0};
    ric_tb_line_plan plan;
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;
    int expected[$];
    int serial_before;
    int active[DRIFT_SYMBOLS];
    real removed[DRIFT_SYMBOLS];
    real position;
    int peak;

    use_kernel(kernel.words);
    program_config(config_all_lines(1, 4, MERGE_THRESH));
    clear_table("merge drift");

    for (int symbol = 0; symbol < DRIFT_SYMBOLS; symbol++) begin
      plan = new(0);
      plan.noise_amplitude = 0;
      expected.delete();
      for (int n = 0; n < 2; n++) begin
        position = (n == 0) ? first_carrier[symbol] : second_carrier[symbol];
        if (position < 0.0)
          continue;
        position += DRIFT_SHIFT;
        peak = int'($floor(position));
        plan.set_classes(peak - 4, peak + 3, CLASS_GUARD);
        plan.add_carrier(position, DRIFT_AMPLITUDE, 2.0 * PI * random.fraction());
        expected.push_back(peak);
      end
      make_with_candidates(plan, MERGE_THRESH, DRIFT_SHIFT + 80, DRIFT_SHIFT + 120, expected, 1, "merge drift",
                           tones);
      serial_before = sb.serial;
      send_tones(tones, 0, TONES);
      wait_drained("merge drift");
      read_active(0, active[symbol]);
      record = finished_since(0, serial_before, "merge drift");
      if (record == null)
        return;
      removed[symbol] = removed_db(plan, record, DRIFT_SHIFT + 84, DRIFT_SHIFT + 115);
      $display("merge drift: line-symbol %0d, carriers at %s, %0d active in LINE_STATUS0, interference removed %0.1f dB",
               symbol + 1, tone_list(expected), active[symbol], removed[symbol]);
    end

    for (int symbol = 0; symbol < DRIFT_SYMBOLS; symbol++) begin
      if (symbol < 2 && active[symbol] != 2)
        sb.error($sformatf("merge drift: %0d active in line-symbol %0d, the two carriers should open 2", active[symbol],
                           symbol + 1));
      if (symbol >= 3 && active[symbol] != 1)
        sb.error($sformatf("merge drift: %0d active in line-symbol %0d for one carrier", active[symbol], symbol + 1));
      if (removed[symbol] < 0.0)
        sb.error($sformatf("merge drift: line-symbol %0d left more interference than came in (%0.1f dB)", symbol + 1,
                           removed[symbol]));
      if (symbol >= 3 && symbol < 5 && removed[symbol] < 40.0)
        sb.error($sformatf("merge drift: the lone carrier of line-symbol %0d removed by %0.1f dB, under 40 dB",
                           symbol + 1, removed[symbol]));
    end
    check_status("merge drift");
  endtask

  // A weak carrier 2.35 tones below a strong one, whose nearest tone is a candidate two tones below
  // the strong carrier's. The strong carrier's entry must stay on it and keep cancelling it. Line 2
  // has a guard band p - 6 to p + 4, with the strong carrier at p + 0.25 and, from the second
  // line-symbol, the weak one at p - 2.1.
  localparam int NEIGHBOUR_PEAK = 1300;
  localparam int NEIGHBOUR_LINE = 2;
  localparam int NEIGHBOUR_SYMBOLS = 6;
  localparam real NEIGHBOUR_LIMIT_DB = 20.0;

  task test_merge_neighbour();
    ric_tb_line_plan plan;
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;
    int expected[$];
    int serial_before;
    int active;
    real strong_removed;
    real both_removed;

    use_kernel(kernel.words);
    program_config(config_all_lines(1, 4, MERGE_THRESH));
    clear_table("merge neighbour");

    plan = new(NEIGHBOUR_LINE);
    plan.noise_amplitude = 0;
    plan.set_classes(NEIGHBOUR_PEAK - 6, NEIGHBOUR_PEAK + 4, CLASS_GUARD);
    plan.add_carrier(NEIGHBOUR_PEAK + 0.25, 8000.0, 0.0);
    for (int symbol = 0; symbol < NEIGHBOUR_SYMBOLS; symbol++) begin
      expected.delete();
      if (symbol == 1)
        plan.add_carrier(NEIGHBOUR_PEAK - 2.1, 1500.0, 0.0);
      if (symbol >= 1)
        expected.push_back(NEIGHBOUR_PEAK - 2);
      expected.push_back(NEIGHBOUR_PEAK);
      foreach (plan.carrier_phase[n])
        plan.carrier_phase[n] = 2.0 * PI * random.fraction();
      make_with_candidates(plan, MERGE_THRESH, NEIGHBOUR_PEAK - 20, NEIGHBOUR_PEAK + 20, expected, 0,
                           "merge neighbour", tones);
      serial_before = sb.serial;
      send_tones(tones, 0, TONES);
      wait_drained("merge neighbour");
      read_active(NEIGHBOUR_LINE, active);
      record = finished_since(NEIGHBOUR_LINE, serial_before, "merge neighbour");
      if (record == null)
        return;
      strong_removed = removed_db(plan, record, NEIGHBOUR_PEAK - 16, NEIGHBOUR_PEAK + 15, 1);
      both_removed = removed_db(plan, record, NEIGHBOUR_PEAK - 16, NEIGHBOUR_PEAK + 15);
      $display("merge neighbour: line-symbol %0d, candidates %s, %0d active in LINE_STATUS%0d, strong carrier removed %0.1f dB, both %0.1f dB",
               symbol + 1, tone_list(expected), active, NEIGHBOUR_LINE, strong_removed, both_removed);
      if (active != 1)
        sb.error($sformatf("merge neighbour: %0d active in line-symbol %0d, expected the strong carrier's 1", active,
                           symbol + 1));
      if (strong_removed < NEIGHBOUR_LIMIT_DB)
        sb.error($sformatf("merge neighbour: the strong carrier removed by %0.1f dB in line-symbol %0d, under %0.0f dB",
                           strong_removed, symbol + 1, NEIGHBOUR_LIMIT_DB));
    end
    check_status("merge neighbour");
  endtask

  // ---------------------------------------------------------------------------------------------
  // LINE_STATUS active counts over back-to-back line-symbols on the four lines, with a different
  // number of carriers on each line and in each round. AGE_LIMIT 1 retires every unmatched entry in
  // the same merge, so a line-symbol's active count is its number of carriers. Every count but the
  // last is read while the next line-symbol, on another line, is already in the macro.

  task test_active_counts();
    int carriers[2][LINES] = '{'{3, 1, 4, 2}, '{1, 4, 2, 3}};
    ric_tb_symbol_record record;
    int first;
    int expected;
    real start;
    string seen;

    use_kernel(kernel.words);
    program_config(make_config(1, 1, 30'd1000000));
    first = sb.finished.size();
    for (int round = 0; round < 2; round++)
      for (int line = 0; line < LINES; line++) begin
        plans[line] = new(line);
        plan_light(plans[line], line, carriers[round][line]);
        send_symbol(plans[line]);
      end

    seen = "";
    for (int n = 0; n < 2 * LINES; n++) begin
      start = $realtime;
      while (sb.finished.size() <= first + n && $realtime - start < 400_000.0)
        @(posedge vif.core_clk);
      if (sb.finished.size() <= first + n) begin
        sb.error($sformatf("active counts: line-symbol %0d never came out", n));
        break;
      end
      record = sb.finished[first + n];
      expected = carriers[n / LINES][n % LINES];
      if (record.line != n % LINES)
        sb.error($sformatf("active counts: line-symbol %0d came out on line %0d, sent on line %0d", n, record.line,
                           n % LINES));
      if (record.status.active != expected)
        sb.error($sformatf("active counts: the model opens %0d interferers in line-symbol %0d on line %0d, the plan has %0d carriers",
                           record.status.active, n, record.line, expected));

      // after the snapshot, well before the next line-symbol can end
      #(2000.0);
      if (sb.finished.size() != first + n + 1)
        sb.error($sformatf("active counts: line-symbol %0d ended before the status of line-symbol %0d was read",
                           n + 1, n));
      for (int line = 0; line < LINES; line++)
        apb_check(REG_LINE_STATUS0 + 12'(4 * line), $sformatf("active counts after line-symbol %0d on line %0d, LINE_STATUS%0d",
                                                              n, record.line, line));
      seen = {seen, $sformatf(" %0d:%0d", record.line, record.status.active)};
    end
    $display("active counts: line:active after each line-symbol%s", seen);
    wait_drained("active counts");
    check_status("active counts");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Every offset that is one word-address bit away from a mapped register and is not mapped itself
  // must read 0, end with apb_pslverr and change nothing. The reads come while the registers hold
  // values, and each write carries the complement of its neighbour's value, or ones for IRQ_STATUS
  // and the write-only registers. Where the SRAM fault models are compiled in, a self-test with two
  // aliased words in tb0 first sets every bit of both BIST_FAIL_BITS words.

  task test_unmapped_aliases();
    logic [11:0] mapped[$];
    logic [11:0] aliases[$];
    logic [11:0] neighbour[$];
    bit listed[int];
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    sram_fault_t fault;
    logic [31:0] status;
    logic [31:0] address_word;
    logic [63:0] bits;
    int element;
    int operation;
    int fail_address;
    string where;
    string zero_held;
    bit refused;
    bit done;

    wait_drained("unmapped aliases");

    // results of a failed self-test
    if (faults_present) begin
      fault = fault_case(FAULT_ALIAS, 0);
      fault_first_read(fault, element, operation, fail_address, bits);
      where = $sformatf("unmapped aliases, %s", fault_name(fault));
      status = bist_status_word(1, 0);
      address_word = (32'(operation) << 20) | (32'(element) << 16) | 32'(fail_address);
      clear_irq();
      apb_write(REG_IRQ_ENABLE, 32'h8);
      sram_fault = fault;
      bist_start(where, 0, refused);
      if (!refused) begin
        bist_wait_done(where, 1, status, done);
        if (done)
          bist_finish(where, status, address_word, bits, 1);
      end
      sram_fault.kind = FAULT_NONE;
    end

    // values in the writable registers
    if (!reg_config.enable)
      config_write(REG_CTRL, ctrl_word(1'b1, reg_config.bypass));
    apb_write(REG_IRQ_ENABLE, 32'hD);
    apb_write(REG_KERNEL_ADDR, 32'h1A5);

    // mapped registers and their one-bit neighbours
    for (int word = 0; word < 1024; word++)
      if (is_mapped(12'(word << 2)))
        mapped.push_back(12'(word << 2));
    zero_held = "";
    foreach (mapped[m])
      if (expected_read(mapped[m], value) && value == 0)
        zero_held = {zero_held, $sformatf(" 0x%03h", mapped[m])};
    foreach (mapped[m])
      for (int b = 2; b < 12; b++) begin
        address = mapped[m] ^ (12'h1 << b);
        if (is_mapped(address) || listed.exists(int'(address)))
          continue;
        listed[int'(address)] = 1;
        aliases.push_back(address);
        neighbour.push_back(mapped[m]);
      end

    foreach (aliases[n])
      apb_check(aliases[n], $sformatf("unmapped aliases, read of 0x%03h next to 0x%03h", aliases[n], neighbour[n]));
    foreach (aliases[n]) begin
      void'(expected_read(neighbour[n], value));
      data = ~value;
      if (neighbour[n][11:2] == REG_IRQ_STATUS[11:2] || neighbour[n][11:2] == REG_KERNEL_DATA[11:2]
          || neighbour[n][11:2] == REG_BIST_CTRL[11:2])
        data = 32'hFFFF_FFFF;
      apb_write(aliases[n], data);
    end

    // nothing changed
    #(2000.0);
    if (vif.tin_ready !== 1'b1)
      sb.error("unmapped aliases: tin_ready low after the writes, as if one had started a self-test");
    check_all_registers("unmapped aliases, after the writes");
    check_bist_registers("unmapped aliases, after the writes");
    check_status("unmapped aliases, after the writes");
    $display("unmapped aliases: %0d offsets next to %0d mapped registers read and written; registers that read 0 meanwhile:%s",
             aliases.size(), mapped.size(), zero_held);
  endtask

  // ---------------------------------------------------------------------------------------------
  // METRIC at Pc = 0. Offset 0 has (1, 0) on taps 17 and 18 (e = 2), offset 1 on taps 19 to 22
  // (e = 4), offset 2 has (0, 1) on tap 23 (e = 1), and every other offset has 0 on taps 16 to 23
  // (e = 0). The peak tone carries 3,000 and the other gathered tones stay below THRESH, so each
  // interferer's fit sees only the small values set here. An offset whose c is 0 has METRIC at the
  // minimum, so it must lose to any offset with Pc > 0, however small P / e is there; with the
  // minimum taken from LOG(0) instead, offsets 0 and 2 would score -65,536 and 0 and win over
  // offset 1's -131,072 with an amplitude of 0. Each offset has its own data taps, so the
  // subtracted leakage shows which offset won with which amplitude.

  localparam int ZERO_POWER_CASES = 6;
  localparam int ZERO_POWER_PEAK = 3000;
  localparam logic [29:0] ZERO_POWER_THRESH = 30'd1000000;

  function void zero_power_kernel(output logic [31:0] words[512]);
    words = kernel.words;
    for (int offset = 0; offset < 16; offset++)
      for (int tap = 16; tap < 24; tap++)
        words[offset * 32 + tap] = 0;
    for (int tap = 0; tap < 32; tap++) begin
      if (tap >= 16 && tap < 24)
        continue;
      words[tap] = {16'sd8192, 16'sd0};
      words[32 + tap] = {16'sd0, 16'sd16384};
      words[64 + tap] = {-16'sd16384, 16'sd8192};
    end
    words[17] = {16'sd1, 16'sd0};
    words[18] = {16'sd1, 16'sd0};
    for (int tap = 19; tap < 23; tap++)
      words[32 + tap] = {16'sd1, 16'sd0};
    words[64 + 23] = {16'sd0, 16'sd1};
  endfunction

  // Gathered tones p + 1 to p + 7 of each case, and the offset that must win:
  //   0: c = 0 at offsets 0 and 2 from zero tones, c = 1 at offset 1 (P / e = 1/4): offset 1
  //   1: c = 0 at offset 0 from 1 - 1, c = 1 at offset 1: offset 1
  //   2: c = 0 at offset 0 from (2, -3) + (-2, 3), c = (0, -1) at offset 1, so c_i = 0 alone: offset 1
  //   3: c = 1 at offset 0 (P / e = 1/2) and at offset 1, c = 0 at offset 2: offset 0
  //   4: c = (1, 0) at offset 2 (P / e = 1): offset 2, amplitude saturated
  //   5: c = 0 at every offset: every METRIC is the minimum, offset 0 with amplitude 0
  function void zero_power_tones(int kind, output int values[8][2], output int offset);
    foreach (values[j])
      values[j] = '{0, 0};
    values[0] = '{ZERO_POWER_PEAK, 0};
    case (kind)
      0: begin values[3] = '{1, 0}; offset = 1; end
      1: begin values[1] = '{1, 0}; values[2] = '{-1, 0}; values[3] = '{1, 0}; offset = 1; end
      2: begin values[1] = '{2, -3}; values[2] = '{-2, 3}; values[4] = '{0, -1}; offset = 1; end
      3: begin values[1] = '{1, 0}; values[3] = '{1, 0}; offset = 0; end
      4: begin values[7] = '{0, 1}; offset = 2; end
      default: offset = 0;
    endcase
  endfunction

  task test_zero_power();
    logic [31:0] words[512];
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;
    int values[8][2];
    int offsets[16];
    int peak;
    int serial_before;
    int active;
    int ties_positive;
    int ties_negative;
    int saturated_high;
    int saturated_low;
    int errors_before;
    int wins[3];
    int cases[3];

    zero_power_kernel(words);
    use_kernel(words);
    program_config(config_all_lines(1, 1, ZERO_POWER_THRESH));
    clear_table("zero power");

    for (int t = 0; t < TONES; t++) begin
      tones[t].sos = (t == 0);
      tones[t].line = 2'd0;
      tones[t].cls = CLASS_DATA;
      tones[t].i = 15'(random.range(-3000, 3000));
      tones[t].q = 15'(random.range(-3000, 3000));
    end
    for (int c = 0; c < 16; c++) begin
      peak = 40 + 120 * c;
      zero_power_tones(c % ZERO_POWER_CASES, values, offsets[c]);
      for (int j = 0; j < 8; j++) begin
        tones[peak + j].cls = (j % 3 == 0) ? CLASS_GUARD : CLASS_UNUSED;
        tones[peak + j].i = 15'(values[j][0]);
        tones[peak + j].q = 15'(values[j][1]);
      end
    end
    serial_before = sb.serial;
    send_tones(tones, 0, TONES);
    wait_drained("zero power");
    read_active(0, active);
    record = finished_since(0, serial_before, "zero power");
    if (record != null) begin
      if (active != 16)
        sb.error($sformatf("zero power: %0d active in LINE_STATUS0, expected 16", active));
      ties_positive = 0;
      ties_negative = 0;
      saturated_high = 0;
      saturated_low = 0;
      wins = '{0, 0, 0};
      cases = '{0, 0, 0};
      for (int c = 0; c < 16; c++) begin
        errors_before = sb.errors;
        check_rounding_case(record, 40 + 120 * c, offsets[c], words, ties_positive, ties_negative, saturated_high,
                            saturated_low);
        cases[offsets[c]]++;
        if (sb.errors == errors_before)
          wins[offsets[c]]++;
        else
          sb.error($sformatf("zero power: case %0d at tone %0d did not come out as offset %0d's fit", c % ZERO_POWER_CASES,
                             40 + 120 * c, offsets[c]));
      end
      $display("zero power: %0d of %0d, %0d of %0d and %0d of %0d interferers came out as the fits of offsets 0, 1 and 2",
               wins[0], cases[0], wins[1], cases[1], wins[2], cases[2]);
    end
    use_kernel(kernel.words);
    check_status("zero power");
  endtask

  task run();
    string names[$];
    int first;
    fork
      monitor();
      bist_monitor();
    join_none
    $display("test %s seed %0d, core_clk %0.3f ns, pclk %0.1f ns, bench LANES %0d", test_name, seed,
             core_period, pclk_period, lanes);
    start_up();

    // +test names one test, or several joined by '+' that run in turn
    first = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == "+") begin
        names.push_back(test_name.substr(first, n - 1));
        first = n + 1;
      end
    foreach (names[n])
      case (names[n])
        "workload": test_workload();
        "registers": test_registers();
        "kernel": test_kernel();
        "framing": test_framing();
        "enables": test_enables();
        "overlap": test_overlap();
        "backpressure": test_backpressure();
        "rounding": test_rounding();
        "grid": test_grid(0);
        "grid_misses": test_grid(1);
        "crossing": test_crossing();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "bist": test_bist();
        "bist_requests": test_bist_requests();
        "bist_resets": test_bist_resets();
        "bist_start_window": test_bist_start_window();
        "bist_gating": test_bist_gating();
        "lanes": test_lanes();
        "kernel_copies": test_kernel_copies();
        "kernel_planted": test_kernel_planted();
        "bist_stuck": test_bist_faults(FAULT_STUCK);
        "bist_alias": test_bist_faults(FAULT_ALIAS);
        "bist_mask": test_bist_faults(FAULT_MASK);
        "bist_model_faults": test_bist_model_faults();
        "bypass_registers": test_bypass_registers();
        "bypass_lines": test_bypass_lines();
        "bypass_changes": test_bypass_changes();
        "bypass_crossing": test_bypass_crossing();
        "bypass_disabled": test_bypass_disabled();
        "bypass_kernel": test_bypass_kernel();
        "bypass_resets": test_bypass_resets();
        "sos_groups": test_sos_groups();
        "merge_drift": test_merge_drift();
        "merge_neighbour": test_merge_neighbour();
        "active_counts": test_active_counts();
        "unmapped_aliases": test_unmapped_aliases();
        "zero_power": test_zero_power();
        default: sb.error($sformatf("unknown test %s", names[n]));
      endcase
    if (sb.pending.size() != 0)
      sb.error($sformatf("%0d line-symbols never came out", sb.pending.size()));
    finish_run();
  endtask
endclass
