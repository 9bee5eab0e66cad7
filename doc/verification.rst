Fenite-RIC verification
=======================

The design is checked at three levels. A bit-exact reference model, written from the specification,
has a self-test of hand-worked cases. A self-checking top-level testbench, written from the
specification by an engineer who did not write the RTL, predicts every completed line-symbol with
the model and compares every output tone. The sign-off command then runs that bench on the RTL and
on both netlists, measures coverage and mutants, and proves the netlists against the RTL. Our own
scripts cover scan, the reset state and the layout targets that the command does not measure.

Testbench runs
--------------

Every run compares each tone's I, Q, class, line and sos with the model, checks the spacing of tones
on tone-out against the issue cycles that the model's cover counts give, and checks that
``tin_ready`` and ``tout_valid`` are low in reset. A watchdog ends a run after 3 ms of simulated
time. The runs take about 20 s together in Verilator.

================  =========================================================================
Run               What it covers
================  =========================================================================
workload          Four lines, 16 interferers a line, at most one covering a tone, ``tout_ready``
                  high. Prints ``FIGURE line_symbol_cycles`` (4,217) and ``FIGURE lanes`` (1)
registers         Reset values, widths, unmapped addresses, RW1C, each interrupt with its mask
kernel            Full load and address wrap, refusals while enabled or with an enabled
                  line-symbol buffered, a core reset in each pclk cycle of a kernel write
framing           Missing and early ``tin_sos``, dropped and extra tones, framing counts
enables           ENABLE, THRESH and AGE_LIMIT changes mid-symbol, retirement, a disable with
                  the stream stopped followed by kernel writes, a full table aged step by step
overlap           Up to five spans on a tone, 16 carriers away from data and 4 beside them,
                  a lone guard tone, list overflow with exact log-power orders, powers around
                  2^17, a carrier at tone 2,047
backpressure      A one-cycle stall, a 6,000-cycle stall, random ready and input stalls
rounding          Ties of both signs, saturation at both rails, a lone carrier on and off the
                  offset grid
reset_core        Core reset at tone-in tones 1, 2, 1,000 and 2,048, during the fit, at tone-out
                  tones 5 and 2,000, and in each core cycle of a configuration transfer
reset_apb         ``presetn`` in mid-traffic, over whole line-symbols, in each cycle of a
                  transfer and in each pclk cycle of a kernel write
reset_both        Both resets at 80 ns from six busy states, together and staggered, and the
                  ``test_mode`` reset bypass (two seeds)
================  =========================================================================

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - ``make model-test``
     - The model's self-test, 6,897 hand-worked checks
   * - ``make scan-sim``
     - Shifts a distinct stream through each of the eight chains of the placed netlist and checks it at every ``scan_out`` after the chain's length
   * - ``make xcheck``
     - Four-state RTL from X, both resets for 80 ns, then no control output unknown for 400 cycles
   * - ``make check-floorplan``
     - Outline 1.6:1, utilization, macro places, orientations and halos, pin sides and the east-west order, layers, supply pins, chains
   * - ``make check-clock-insertion``
     - Insertion delay at every clock sink at the slow corner, at most 2.7 ns

Each of these is seen to fail on a bad input (``make test-check-floorplan``,
``test-placed-checks``, ``test-scan-sim-fails``, ``test-xcheck-fails``, ``test-clock-insertion``,
and a deliberately wrong expectation for the model self-test).

Known gaps
----------

- The bench cannot see when a tone is read, so the 6-cycle latency rests on the RTL assertions in
  the subtractor and egress. After a stall the bench sees only the gap and the return to full rate.
- No bench run offers ``tin_sos`` while a configuration is still crossing to the core, and none
  checks that ``tin_ready`` is independent of ``tin_valid``.
- No run can show a handshake synchronizer left uncleared by the other domain's reset, since the
  minimum reset outlasts the synchronizer's stages.
- Two mutants survive because they change no output: the detector's peak for tone 2,047 in its
  final step (the tone field is 0 there either way) and the table's active-count register (its
  input does not change between merge and the snapshot).
- The logarithmic fit metric can rank two offsets whose residuals lie within 0.086 octave the wrong
  way. A carrier at the band edge (tone 2,047.25) is cancelled by only 7.6 dB, because the fit sees
  it from one side. The RTL matches the model bit for bit in these cases.
- The sign-off equivalence of the final netlist with the RTL rests on 20,000 random cycles for 181
  of 22,690 compare points in the lane's multipliers.
- The kit's density rules were not run.
- The Liberty models' worst arcs are on ``scan_in[1]``, whose pin has a 0.20 pF wire to its first
  buffer: the model asks 43 ps too much setup and 39 ps too little hold at the slow corner. There are
  no shift-mode models, and output transitions, pulse widths and pin capacitances of the models
  were not compared with the layout.
