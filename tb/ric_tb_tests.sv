// Fenite-RIC testbench runs, one task for each +test value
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
    logic [11:0] unmapped[10] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h050, 12'h080, 12'h0F8, 12'h100,
                                  12'h7FC, 12'hFFC};
    logic [31:0] value;
    tone_entry_t tones[TONES];
    ric_tb_symbol_record record;

    // reset values
    check_all_registers("reset value");
    for (int line = 0; line < LINES; line++)
      apb_check(REG_LINE_STATUS0 + 12'(4 * line), "reset value");
    apb_check(REG_IRQ_STATUS, "reset value");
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
    apb_write(REG_LINE_STATUS0 + 12'h8, 32'hFFFF_FFFF);
    apb_check(REG_LINE_STATUS0 + 12'h8, "LINE_STATUS2 after a write");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_STATUS, "IRQ_STATUS after clearing nothing");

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
      if (record.stall_cycles == 0)
        sb.error($sformatf("backpressure: the stall at tone %0d met no waiting tone", stall_tones[n]));
      else if (record.groups[stall_tones[n]] == 1 && extra < record.stall_cycles + 1 || extra > record.stall_cycles + 14)
        sb.error($sformatf("backpressure: %0d stalled cycles cost %0d cycles, expected %0d to %0d",
                           record.stall_cycles, extra, record.stall_cycles + 1, record.stall_cycles + 14));
    end
    sink.arm_stall(-1, 1);

    // a long stall: tone-in must stop once both halves are full
    out_before = sb.compared_tones;
    for (int line = 0; line < LINES; line++)
      send_symbol(plans[line]);
    wait_tones_out(out_before + 1000, "long stall");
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

  // Cases that the specification's METRIC ranks wrongly, as the model self-test lists them. The
  // run grid_misses runs them, and fails.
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
  task crossing_sweep(bit busy);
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

    mode = busy ? "busy" : "idle";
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

  task run();
    string names[$];
    int first;
    fork
      monitor();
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
        default: sb.error($sformatf("unknown test %s", names[n]));
      endcase
    if (sb.pending.size() != 0)
      sb.error($sformatf("%0d line-symbols never came out", sb.pending.size()));
    finish_run();
  endtask
endclass
