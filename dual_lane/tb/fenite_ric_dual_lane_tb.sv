// Fenite-RIC two-lane top-level self-checking testbench
`timescale 1ns/1ps
module fenite_ric_dual_lane_tb;

  // The lane count is the bench's define, through its package. Every spacing check on tone-out
  // depends on it, and the registers test reads it back from CONFIG, so a bench built for another
  // LANES than the design's fails.
  localparam int LANES = ric_tb_pkg::LANES;

  real core_period = 8.333;
  real pclk_period = 20.0;
  real pclk_phase;
  string test_name;
  int seed;

  ric_tb_if bus ();
  ric_tb_tests tests;

  logic [7:0] scan_out;

  fenite_ric_dual_lane dut (
    .core_clk   (bus.core_clk),
    .core_rst_n (bus.core_rst_n),
    .pclk       (bus.pclk),
    .presetn    (bus.presetn),
    .tin_valid  (bus.tin_valid),
    .tin_ready  (bus.tin_ready),
    .tin_i      (bus.tin_i),
    .tin_q      (bus.tin_q),
    .tin_class  (bus.tin_class),
    .tin_line   (bus.tin_line),
    .tin_sos    (bus.tin_sos),
    .tout_valid (bus.tout_valid),
    .tout_ready (bus.tout_ready),
    .tout_i     (bus.tout_i),
    .tout_q     (bus.tout_q),
    .tout_class (bus.tout_class),
    .tout_line  (bus.tout_line),
    .tout_sos   (bus.tout_sos),
    .apb_psel   (bus.apb_psel),
    .apb_penable(bus.apb_penable),
    .apb_pwrite (bus.apb_pwrite),
    .apb_paddr  (bus.apb_paddr),
    .apb_pwdata (bus.apb_pwdata),
    .apb_prdata (bus.apb_prdata),
    .apb_pready (bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .irq        (bus.irq),
    .scan_en    (1'b0),
    .test_mode  (bus.test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // run settings
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_phase = 1.3 + 2.71 * (seed % 7);
  end

  // clocks, pclk with its own phase
  initial begin
    bus.core_clk = 0;
    #0;
    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  initial begin
    bus.pclk = 0;
    #0;
    #(pclk_phase);
    forever #(pclk_period / 2.0) bus.pclk = ~bus.pclk;
  end

  initial begin
    #0;
    $timeformat(-9, 1, " ns", 0);
    tests = new(bus, LANES, test_name, seed, core_period, pclk_period, pclk_phase);
    tests.run();
  end

  // Every input of the design is driven here, by module processes. A simulator may not wake the
  // design's combinational logic for a write through a virtual interface, and one was seen to
  // leave the THRESH decode stale that way. The classes post requests and read the pins.

  // reset edges at the times the classes posted
  ric_tb_pkg::reset_command_t reset_command;

  initial begin
    bus.core_rst_n = 0;
    bus.presetn = 0;
    forever begin
      @(bus.core_clk);
      while (tests != null && tests.reset_commands.size() > 0
             && tests.reset_commands[0].at <= $realtime + core_period / 2.0 + 0.01) begin
        reset_command = tests.reset_commands.pop_front();
        if (reset_command.at > $realtime)
          #(reset_command.at - $realtime);
        if (reset_command.core)
          bus.core_rst_n = reset_command.value;
        else
          bus.presetn = reset_command.value;
        tests.on_reset_edge(reset_command.core, reset_command.value);
        if (reset_command.core && !reset_command.value) begin
          #0.1;
          tests.check_outputs_in_reset();
        end
      end
    end
  end

  // test_mode, changed by the classes only while both resets are low
  initial bus.test_mode = 0;

  always @(posedge bus.core_clk)
    if (tests != null)
      bus.test_mode <= tests.test_mode_request;

  // tone-in
  bit tin_change;
  bit tin_next_valid;
  ric_tb_pkg::tone_entry_t tin_next;

  initial begin
    bus.tin_valid = 0;
    bus.tin_i = 0;
    bus.tin_q = 0;
    bus.tin_class = 0;
    bus.tin_line = 0;
    bus.tin_sos = 0;
  end

  always @(posedge bus.core_clk) begin
    if (tests != null) begin
      tests.source.step(bus.tin_valid, bus.tin_ready, tin_change, tin_next_valid, tin_next);
      if (tin_change) begin
        bus.tin_valid <= tin_next_valid;
        bus.tin_i <= tin_next.i;
        bus.tin_q <= tin_next.q;
        bus.tin_class <= tin_next.cls;
        bus.tin_line <= tin_next.line;
        bus.tin_sos <= tin_next.sos;
      end
    end
  end

  // tin_ready against tin_valid and the tone
  // The interface lets tin_ready depend on neither, so it must hold between clock edges while they
  // move. In the high phase of core_clk, when no flop or clock-gate latch of the core samples the
  // tone-in inputs, one cycle in four at random sets them to other values and puts them back.
  // tin_ready must be the same before, during and after, and half a nanosecond before the next
  // edge. Probing every cycle made the runs up to half again as long.
  realtime cycle_start;
  realtime reset_fall_time = -1.0;
  logic ready_held;
  logic ready_moved;
  logic [35:0] tin_held;

  always @(negedge bus.core_rst_n)
    reset_fall_time = $realtime;

  always @(posedge bus.core_clk) begin
    if (tests != null && tests.checks_armed && bus.core_rst_n === 1'b1 && $urandom % 4 == 0) begin
      cycle_start = $realtime;
      #(1.0);
      ready_held = bus.tin_ready;
      tin_held = {bus.tin_valid, bus.tin_sos, bus.tin_line, bus.tin_class, bus.tin_i, bus.tin_q};
      {bus.tin_valid, bus.tin_sos, bus.tin_line, bus.tin_class, bus.tin_i, bus.tin_q} = {~bus.tin_valid, 35'({$urandom, $urandom})};
      #(0.5);
      ready_moved = bus.tin_ready;
      {bus.tin_valid, bus.tin_sos, bus.tin_line, bus.tin_class, bus.tin_i, bus.tin_q} = tin_held;
      #(core_period - 2.0);
      if (reset_fall_time < cycle_start && bus.core_rst_n === 1'b1) begin
        if (ready_moved !== ready_held)
          tests.sb.error($sformatf("tin_ready went from %b to %b when tin_valid and the tone moved within a cycle",
                                   ready_held, ready_moved));
        else if (bus.tin_ready !== ready_held)
          tests.sb.error($sformatf("tin_ready went from %b to %b between core_clk edges", ready_held, bus.tin_ready));
        tests.ready_probes++;
      end
    end
  end

  // tone-out ready
  initial bus.tout_ready = 1;

  always @(posedge bus.core_clk)
    if (tests != null)
      bus.tout_ready <= tests.sink.step(bus.tout_valid, bus.tout_ready, bus.tout_sos);

  // APB master: an access in flight when presetn falls is dropped at once
  real apb_setup_time;
  int apb_waits;
  int apb_outcome;

  initial begin
    bus.apb_psel = 0;
    bus.apb_penable = 0;
    bus.apb_pwrite = 0;
    bus.apb_paddr = 0;
    bus.apb_pwdata = 0;
  end

  // one access, from the rising edge of pclk that starts its setup phase
  task automatic apb_drive();
    tests.apb.requested = 0;
    apb_setup_time = $realtime;
    apb_waits = 0;
    apb_outcome = ric_tb_pkg::APB_DONE;
    if (bus.presetn) begin
      bus.apb_psel <= 1;
      bus.apb_penable <= 0;
      bus.apb_pwrite <= tests.apb.write;
      bus.apb_paddr <= tests.apb.address;
      bus.apb_pwdata <= tests.apb.write ? tests.apb.data : $urandom;
      @(posedge bus.pclk or negedge bus.presetn);
    end
    if (!bus.presetn) begin
      apb_outcome = ric_tb_pkg::APB_ABORTED;
    end else begin
      bus.apb_penable <= 1;
      forever begin
        @(posedge bus.pclk or negedge bus.presetn);
        if (!bus.presetn) begin
          apb_outcome = ric_tb_pkg::APB_ABORTED;
          break;
        end
        if (bus.apb_pready === 1'b1)
          break;
        apb_waits++;
        if (apb_waits >= tests.apb.wait_limit) begin
          apb_outcome = ric_tb_pkg::APB_TIMEOUT;
          break;
        end
      end
    end
    tests.apb.finish(apb_setup_time, bus.apb_prdata, bus.apb_pslverr, apb_waits, apb_outcome);
    if (apb_outcome == ric_tb_pkg::APB_ABORTED) begin
      bus.apb_psel = 0;
      bus.apb_penable = 0;
    end else begin
      bus.apb_psel <= 0;
      bus.apb_penable <= 0;
    end
  endtask

  // a request posted before this edge starts here
  always @(posedge bus.pclk)
    if (tests != null && tests.apb.requested && tests.apb.request_time < $realtime)
      apb_drive();

  // A START write that completes without apb_pslverr allows one memory self-test, which the tone
  // SRAM access check holds the SRAMs' BIST ports to.
  always @(posedge bus.pclk)
    if (tests != null && bus.presetn === 1'b1 && bus.apb_psel === 1'b1 && bus.apb_penable === 1'b1
        && bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0 && bus.apb_pwrite === 1'b1
        && bus.apb_paddr[11:2] == ric_tb_pkg::REG_BIST_CTRL[11:2] && bus.apb_pwdata[0] === 1'b1)
      tests.sram.start_accepted();

  // watchdog
  initial begin
    #(ric_tb_pkg::RUN_LIMIT_NS);
    tests.sb.error($sformatf("watchdog: test %s still running after %0.0f ns", test_name,
                             ric_tb_pkg::RUN_LIMIT_NS));
    tests.finish_run();
  end

endmodule
