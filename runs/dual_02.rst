Two-lane derivative, first whole sign-off run (dual_02)
=======================================================

The layout was rebuilt at the frozen outline with one delay behind each BIST pattern register
(flow of commit ad274c4, RTL of e2c3547, ``make dual-final THREADS=8``), and the whole sign-off ran
on it with the record (``signoff run signoff/fenite_ric_dual_lane.toml --record``, 58 minutes at
ten threads). The project's own checks ran on the same layout (``make dual-check-final``,
``dual-check-clock-insertion``, ``dual-check-port-cells``, ``dual-check-bist-enable``,
``dual-check-clock-slew``, ``dual-views dual-check-views``, ``dual-scan-sim``, ``dual-xcheck``,
``dual-bist-power``).

Sign-off
--------

Every check passed but one::

  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_tone_buffer.u_tb2.u_bist.bits[22]$_DFFE_PP_/Q 366.4 fF (at most 300)
  PASS  slack        39 of 39 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 1861 s
  PASS  goals        4 of 4 items passed
  SIGNOFF FAIL fenite_ric_dual_lane (not signed off): 28 passed; failed: electrical

The goals hold: 2,170 cycles of overhead against 2,700, two lanes, and the frozen die area. Setup
is +0.497 ns at the slow corner, hold +0.073 ns at the fast one, the static drop 0.046%, and the
workload draws 36.56 mW. The record's 19 figures were written to ``runs/signoff.csv``.

Own checks
----------

==============================  =========================================================
Check                           dual_02
==============================  =========================================================
Floorplan and chains            pass: 7 chains of 1,181/1,182 flops and 458 on pclk
Clock insertion, slow           core_clk 1.316 to 2.001 ns (mean 1.801), limit 2.7
Port cells                      pass, largest 10.2 fF (core_clk)
A_BIST_EN after A_CLK falls     **fails** at the state SRAM, -0.064 ns at both corners
Clock slew, typical             **fails**: 5 of 13,357 tree pins over 150 ps, worst 236 ps
Scan shift, routed netlist      pass, 8 chains of 1,438 bits
Views against flat timing       pass, 30.9 ps at worst
Self-test power                 81.18 mW typical, 66.30 mW slow, drop 0.047% and 0.049%
==============================  =========================================================

Causes
------

The capacitance miss is one failing-bit net of tb2's port unit, 2,443 um of routed wire for loads
320 um apart. Each tone SRAM's port unit sends its 64 failing bits south to the register block,
so 256 of the 331 nets that join the channel to the logic below cross the second row of tone SRAMs
(our count of nets with pins on both sides of the row). Global routing left 325 gcell edges over
the derated capacity around that row (117% at its worst, x = 1,325 um), and the router took some
of those nets round the row's ends. The global route's estimate of this net was 290 fF, under its
flop's 300 fF but over the repair's 270 fF target, after repair had run.

Both clock misses come from the SRAMs' BIST clocks. The tree builder took each ``A_BIST_CLK`` as a
sink of its own, without the early latency of ``A_CLK``, and clustered some of them with far
registers: the state SRAM's hung on a leaf with 1,288 um of wire (236 ps of slew at the typical
corner), and its late arrival let the enable latch open 0.064 ns before the SRAM's BIST clock fell.

Fixes
-----

- The tone buffer passes up only the failing bits of the tone SRAM that the self-test's FIRST
  names (commit b01bb89, an RTL change after the freeze with this run as its reason). Synthesis
  first merged that select into the register block's read select below the row, so nothing
  changed in the layout; it now keeps the tone buffer's ports as written (commit 5ca483f). Global
  routing's edges over the derated capacity fell from 325 to 132 in a trial, with the worst spot at
  108%, and the trial met every capacitance and slew limit.
- The derivative's clock tree stage moves each ``A_BIST_CLK`` onto its own SRAM's ``A_CLK`` net
  and removes the tree buffers that lose their loads, so both SRAM clocks arrive together. In the
  same trial the state SRAM's BIST clock slew fell to 73 ps and the ``A_BIST_EN`` window held at
  both corners (0.235 ns at least after ``A_CLK`` falls).
- The ``A_BIST_EN`` check asked the latch's gate and ``A_CLK`` to reach the clock port through the
  same number of inverters, where its own rule is the same polarity. It now compares the port and
  the parity, and still times the window on the layout (commit b75f384).

Attempts that were dropped
--------------------------

- A 200 fF capacitance limit in the layout constraints, with the BIST clock move: nine
  capacitance and ten slew misses at sign-off, on another set of detoured nets, since the crossing
  itself was unchanged.
- Clock slew at the tree's inner pins, which stays over 150 ps at four pins (run dual_03): a clock-path
  slew limit of 180 ps in the layout constraints made the tree builder add levels, and the
  insertion delay of one port register reached 2.92 ns (port skew 0.585 ns against 0.5). Upsizing
  tree drivers whose estimated slow-corner slew passed 180 ps changed nothing, since the estimates
  before routing read about 1.6 times lower than the extracted wires. With the target lowered to
  90 ps to match, 283 drivers grew and 39 pins went over, up to 377 ps, because the larger buffers
  load the clock gates' outputs, whose cell has one size.
