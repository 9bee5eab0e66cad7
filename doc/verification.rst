Fenite-RIC verification
=======================

The design is checked at three levels. A bit-exact reference model, written from the specification,
has a self-test of hand-worked cases. A self-checking top-level testbench, written from the
specification and not from the RTL, predicts every completed line-symbol with
the model and compares every output tone. The sign-off command then runs that bench on the RTL and
on both netlists, measures coverage and mutants, and proves the netlists against the RTL. Our own
scripts cover scan, the reset state and the layout targets that the command does not measure.
Release 2.0, the two-lane derivative, is checked in the same way at two lanes.

Testbench runs
--------------

Every run compares each tone's I, Q, class, line and sos with the model, checks the spacing of tones
on tone-out against the issue cycles that the model's cover counts give, and checks that
``tin_ready`` and ``tout_valid`` are low in reset. Every run also probes ``tin_ready`` against
``tin_valid`` and the tone (below). A watchdog ends a run after 3 ms of simulated time. A run's
``+test`` names one test or several joined by ``+``, which run in turn after one start-up. The twelve
runs that sign-off makes took 24 s of simulation together in Verilator in the sign-off bench check.

================  =========================================================================
Run               What it covers
================  =========================================================================
workload          Four lines, 16 interferers a line, at most one covering a tone, ``tout_ready``
                  high. Prints ``FIGURE line_symbol_cycles`` (4,217) and ``FIGURE lanes`` (1)
registers         Reset values, widths, unmapped addresses, RW1C, each interrupt with its mask
kernel            Full load and address wrap, refusals while enabled or with an enabled
                  line-symbol buffered, a core reset in each pclk cycle of a kernel write
framing           Missing and early ``tin_sos``, dropped and extra tones, framing counts
enables+crossing  ENABLE, THRESH and AGE_LIMIT changes mid-symbol, retirement, a disable with
                  the stream stopped followed by kernel writes, a full table aged step by step.
                  Then ``tin_sos`` swept across a configuration transfer (below)
overlap           Up to five spans on a tone, 16 carriers away from data and 4 beside them,
                  a lone guard tone, list overflow with exact log-power orders, powers around
                  2^17, a carrier at tone 2,047
backpressure      A one-cycle stall, a 6,000-cycle stall, random ready and input stalls
rounding+grid+    Ties of both signs, saturation at both rails, a lone carrier on and off the
grid_misses       offset grid. Then the fitted offset of a lone carrier at every grid point and
                  halfway between, in three neighbourhoods, 95 cases (below)
reset_core        Core reset at tone-in tones 1, 2, 1,000 and 2,048, during the fit, at tone-out
                  tones 5 and 2,000, and in each core cycle of a configuration transfer
reset_apb         ``presetn`` in mid-traffic, over whole line-symbols, in each cycle of a
                  transfer and in each pclk cycle of a kernel write
reset_both        Both resets at 80 ns from six busy states, together and staggered, and the
                  ``test_mode`` reset bypass (two seeds)
================  =========================================================================

The grid cases stand in two lists, ``grid`` and ``grid_misses``. The second holds the 48 cases that
the former METRIC, a logarithm with eight fraction bits that was linear between powers of two, ranked
wrongly in the model and in the RTL alike. They were the reason for the change of METRIC after the
RTL freeze (specification, Fit), and with the interpolated LOG all 95 pass in both.

The fitted offset cannot be read over APB, so the grid cases observe it in the subtraction. Each
line-symbol holds up to 16 carriers 120 tones apart, each exactly at its position under the bench's
intended kernel, with its leakage kept to its 32-tone span and no noise. The pilot-free tones form
one of three neighbourhoods of the peak p: a notch (p - 4 to p + 3), data beside the peak (data on
p - 1 and p + 1) and data near the peak (data on p - 3 to p + 3 but p). For every offset the bench
computes, from the tones taken, the fit's c, e and amplitude and the data tones of the span after
subtraction, and finds the offsets whose result tone-out matches exactly. A case passes when an
allowed offset matches (the carrier's own, or either neighbour halfway between two), no offset
outside the allowed ones leaves the same tone-out, and the model's table entry holds an allowed
offset. The failure message gives the offsets that matched and the METRIC of all 16.

In the crossing sweep a configuration write (ENABLE and line 0's THRESH in turn) ends at a pclk edge,
and a ``tin_sos`` is taken at a set delay from that edge, from three core cycles before it to
fourteen after, 18 points each with the previous line-symbol in the engine (the configuration can
then apply only at the ``tin_sos``) and with the macro idle (it applies on arrival). The bench
predicts the line-symbol with both configurations and tone-out must match one of them in full. The
core cannot have received the write before its edge, so a ``tin_sos`` before the edge must get the
old configuration. The bench allows three pclk cycles for the payload copy and toggle and four core
cycles for the three synchronizer stages and the edge detector, so a ``tin_sos`` more than 93.3 ns
after the edge must get the new one. In between either is right, but the old one may reach at most
one core cycle later than the new one, since only the clock phase moves the arrival. Both outcomes
must occur in each sweep. In the sign-off bench check the old configuration reached a ``tin_sos`` up
to 71.3 ns after the edge and the new one from 77.9 ns with the engine busy, and up to 71.2 ns and
from 82.4 ns with the macro idle.

The ``tin_ready`` probe runs in every run. In one core cycle in four, chosen at random, the bench
sets ``tin_valid`` to its inverse and the other tone-in inputs to random values 1 ns after the rising
edge, and puts them back 0.5 ns later, in the high phase of ``core_clk`` when no flop or clock-gate
latch of the core samples them. ``tin_ready`` must be the same before, during and 0.5 ns before the
next edge. Cycles with a ``core_rst_n`` edge are left out. The probe shows a logical dependence of
``tin_ready`` on these inputs within a cycle, in the states that the runs reach. A zero-delay
simulation cannot show a glitch on a path whose function does not depend on them, nor the timing of
one, and dependence through the tones taken (the count that ends a line-symbol, the half that a
``tin_sos`` claims) is the specified behaviour and is not probed. A copy of the RTL whose
``tin_ready`` fell for an offered ``tin_sos`` tone of class 3 failed the probe 4,098 times in the
registers run in the four-state simulator, and Verilator stopped on that copy with a convergence
error.

Release 1.1: the memory self-test
---------------------------------

Release 1.1 is checked on the patched copy of the sources (``make eco-src``), with the same bench,
model and scoreboard, extended from the specification's memory self-test section. The register test
now expects the 1.1 map. Five tests are joined to existing runs, so the bench still has twelve runs:

=============================  ===============================================================
Run                            What the self-test part covers
=============================  ===============================================================
registers+bist                 A fault-free test waited for by polling and by the interrupt,
                               BUSY alone until DONE, the final status, ``tin_ready`` low for
                               exactly 15,380 cycles and ``tout_valid`` never high in the test,
                               a line-symbol offered during the test taken only afterwards. Then
                               the cleared state (no interferer survives), the zero kernel
                               (carriers pass unchanged) and cancellation again after a full
                               kernel load. Prints ``FIGURE bist_cycles`` (15,391 in the sign-off
                               bench, within 15,389 to 15,392) and the test's window
kernel+bist_requests           KERNEL_DATA refused in the first pclk cycle after START, in
                               mid-test and 300 cycles before DONE, and shown not written. A
                               second START refused, configuration writes taken and applied,
                               reads back to back across DONE, START with two line-symbols in
                               flight, START during a core reset
framing+bist_resets            ``core_rst_n`` with DONE set, before the core takes the start,
                               early, in the middle, near the end and swept over nine points;
                               START at the first accepted cycle after a core reset; ``presetn``
                               before the start, in mid-test and with DONE set, each followed by
                               a START; the first APB access and ``tin_ready`` after each reset
overlap+bist_start_window      The start rule: a reference START with ``tin_valid`` low, then a
                               ``tin_sos`` swept from two cycles before the look cycle to one
                               after it, and a START written during a line-symbol with gaps in
                               its tones. Each case exactly: a test of 15,380 cycles with no tone
                               taken, or a one-cycle drop of ``tin_ready`` in the cycle after the
                               ``tin_sos`` was taken, the line-symbol completed and matched, and
                               the test after it has left tone-out; the look cycle the same in
                               every case
backpressure+bist_gating       A workload with a full kernel load and no test, a test, 20,000
                               cycles with tones flowing and a second test; the four result
                               registers read the same before and after the idle time
=============================  ===============================================================

The gate probe (``tb/ric_tb_gate_probe.sv``) counts the edges of the seven gated clocks of the
self-test. It reaches into the design, which the sign-off bench may not do, so it is compiled only
into the RTL runs of ``make eco-bist-faults``, where ``bist_gating`` runs too. Every such run then
requires no gated edge from eight cycles after a core reset, or from a test's last gated edge, until
the next START or core reset, and at least 15,360 edges of each gate in each test. An RTL assertion
in the port unit holds that its BIST write and read enables are never set together.

The SRAM faults are modelled in the bench and run on the RTL only (``make eco-bist-faults``), since
they edit the kit's SRAM model inside the design, which the sign-off bench may not reach. Each of
the runs ``bist_stuck``, ``bist_alias`` and ``bist_mask`` plants its fault in each of the six SRAMs
in turn: a cell stuck at 0 or 1, two words that share one cell, and a mask bit that the SRAM
ignores. For each, the bench works out from the March order which read sees the fault first, and
checks FAILED, FIRST, BIST_FAIL_ADDR (address, element and operation) and both BIST_FAIL_BITS
registers exactly. The fault is then lifted while the macro idles for 20,000 cycles with tones
flowing, after which the results must read the same, and planted again for a second test, which
must report the same fault, and for a third after a core reset. A fault-free test then passes. All
18 cases matched.

Every new check of the bench was seen to fail on a bad input in a scratch copy: 67 variants with a
wrong expected SRAM, element, operation, bits or length, forced ports, a missing model update or a
changed sweep range. The checks added with the gated clocks and the look cycle were seen to fail on
release 1.1's first RTL (``tin_ready`` low for 15,379 cycles, no one-cycle drop) and on broken
copies: a port or controller gate enable tied high, a port gate closing a cycle late or never
opening, a start synchronizer of two stages, ``in_sos`` tied low, ``half_free`` and ``tout_valid``
forced, failing bits forced while idle, and a core period of 6 ns. Two checks on a ``tin_sos``
waiting over a test (refused until the look cycle, then taken in the first cycle with ``tin_ready``
high) were not seen to fail. The port unit's enable assertion fails on a copy whose write enable
is set on reads.

On the patched RTL, coverage is 99.0% of lines and 98.0% of branches and the mutant bars are met
with 28 of 30 and 19 of 20 (run eco_04). Two survivors are in the self-test and change nothing that
the sign-off bench sees. The write enable of one tone SRAM's BIST pins inverted makes every read
also write the expected word and loses every write, so every read still returns what it expects
and the last element leaves zeros; the bench cannot see it at the ports, and the port unit's
assertion, which catches it in every RTL run, does not reach the draw, which works on the
synthesized logic. The decode of BIST_FAIL_BITS0 with one address bit inverted changes a register
that reads 0 in every fault-free test; only the fault runs, which the sign-off bench does not run,
read failing bits. The third is the table's active-count register of release 1.0 (known gaps). An
earlier draw left a survivor in the tail counter, which the bench now catches by holding the test's
length exactly.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - ``make model-test``
     - The model's self-test, 7,059 checks on hand-worked cases, the bounds of LOG and METRIC, and all 95 cases of the offset grid (``+grid_misses`` adds the 48 cases that the former METRIC missed)
   * - ``make scan-sim``
     - Shifts a distinct stream through each of the eight chains of the placed netlist and checks it at every ``scan_out`` after the chain's length
   * - ``make xcheck``
     - Four-state RTL from X, both resets for 80 ns, then no control output unknown for 400 cycles
   * - ``make check-floorplan``
     - Outline 1.6:1, utilization, macro places, orientations and halos, pin sides and the east-west order, layers, supply pins, chains
   * - ``make check-clock-insertion``
     - Insertion delay at every clock sink at the slow corner, at most 2.7 ns. ``make clock-report`` gives it at every corner
   * - ``make check-port-cells``
     - Every signal port on one cell, with its routed wire within 30 um and its pin capacitance within 13 fF
   * - ``make check-views``
     - Every hand-off timing view of both modes at every corner against flat timing of the routed layout: port arcs at zero clock slew and with the clocks' driver, and output transitions, within 50 ps, and pin capacitances against the layout within 3.9 fF

For release 1.1 these run on the ECO layout as well (``LAYOUT`` set to its results), the scan
shift on the routed netlists of both releases, and three checks join them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - ``make check-bist-enable``
     - Each SRAM's ``A_BIST_CLK`` on its ``A_CLK`` net or a buffer fed from it, its ``A_BIST_EN`` driven by a latch open while its gate is low, the gate on the BIST clock, and every change of ``A_BIST_EN`` timed after the falling and before the rising edge of both clock inputs, at the slow and the fast corner
   * - ``make eco-bist-faults``
     - The three SRAM fault runs and ``bist_gating`` on the patched RTL, with the gate probe (above)
   * - ``make compare-views``
     - Each interface's worst view arc in release 1.0 and release 1.1, from the view check's tables, with tone-in held within 50 ps of release 1.0 and the APB input setup within 0.5 ns; it fails on a missing table, a pin of no interface, an arc in one release only or an arc over its bound

``make test-bist-enable`` refuses a margin that no layout meets and release 1.0's tied-off pins.
``compare_views.py`` was seen to fail on a missing folder, and ``make test-compare-views`` refuses
release 1.1's tables with one tone-in setup arc moved by 0.1 ns. Each of these is seen to fail on a bad input (``make test-check-floorplan``,
``test-placed-checks``, ``test-scan-sim-fails``, ``test-xcheck-fails``, ``test-clock-insertion``,
``test-port-cells``, ``test-check-views``, and a deliberately wrong expectation for the model
self-test).

Known gaps
----------

- Release 1.0's bench cannot see when a tone is read, so there the 6-cycle latency rests on the RTL
  assertions in the subtractor and egress, and after a stall the bench sees only the gap and the
  return to full rate. Its SRAMs are the kit's models in its sign-off configuration, so the tone SRAM
  access check of releases 2.0 and 2.1 (Release 2.1, Tone SRAM accesses) does not run there.
- The bench cannot see when the core receives a configuration. For a ``tin_sos`` from the write's
  pclk edge to 93.3 ns after it, the crossing sweep accepts either configuration and checks only
  that one of them applies to the whole line-symbol and that the two outcomes part within one core
  cycle. The ``tin_ready`` probe shows a logical dependence within a cycle only, in zero-delay
  simulation, in the high phase of ``core_clk``, in one cycle in four of the states that the runs
  reach.
- No run can show a handshake synchronizer left uncleared by the other domain's reset, since the
  minimum reset outlasts the synchronizer's stages.
- Two mutants survive because they change no output: the detector's peak for tone 2,047 in its
  final step (the tone field is 0 there either way) and the table's active-count register (its
  input does not change between merge and the snapshot).
- METRIC still ranks two offsets whose values of P / e lie within 0.00065 octave in either order,
  which is a third of the smallest separation of neighbouring offsets that the grid cases show for
  the intended kernel (specification, Fit). The bench sees METRIC only through the offset that
  wins, so an error in its lowest bits shows only where it swaps a winner, as in the halfway
  cases. A carrier at the band edge (tone 2,047.25) is cancelled by only 7.6 dB, because the fit
  sees it from one side.
- A carrier exactly halfway between tones p - 1 and p gives both the same power before rounding,
  and the detector then takes p - 1, from which the carrier lies half a tone up, beyond the grid's
  7/16. In the grid's notch case for offset 0 the rounded tones happen to make p the stronger, and
  the other neighbourhoods have data on p - 1, so no case covers the tie.
- The model self-test's older cases load a kernel that puts offset o at o/16 tone and scales taps by
  32,768. Only its grid cases use the intended kernel, built with the bench's arithmetic.
- The sign-off equivalence of the final netlist with the RTL rests on 20,000 random cycles for 181
  of 22,690 compare points in the lane's multipliers.
- The kit's density rules were not run, and the macro holds no metal fill.
- No test patterns were generated, so the macro's fault coverage is not known. The SRAMs can be
  tested only through the scan chains, which load their pin registers and unload their read
  registers; no such pattern was made or simulated. Software can write the kernel SRAM but read no
  SRAM back.
- The bench sees the self-test only at the ports, so the BIST pins' own protocol is not checked:
  a read that also writes the expected word goes unseen there (a surviving mutant, which the port
  unit's RTL assertion catches in RTL runs), and the failing-bit words read 0 in every fault-free
  run (the other survivor). The one-cycle spacing between an operation and a change of ``A_BIST_EN`` rests
  on the RTL's schedule, and the bench cannot see when the core receives the start request.
- The self-test drives only the BIST leg of each SRAM's inputs, so a fault on the functional input
  pins between the wrapper's pin registers and the SRAM is left to functional traffic. The fault
  runs plant faults in the SRAM model's array, not on pins or wires.
- The design has 38,306 synthesized cells (36,065 without buffers and ties) against the plan's
  32,000, with one lane where the plan drew two (specification, Size).
- The view check leaves out the views' pulse-width, minimum-period and clock-tree-path tables (eight
  a view), so the views' own clock insertion is not held to the layout. It pairs the smaller and
  larger of the rise and fall pin capacitances, so a view that swapped them would pass. It times
  arcs and transitions only at the constraints' drivers and loads, with ``sg13g2_buf_8`` as the only
  clock driver. Its bad inputs edit the view text, so the one-cell top's own timing is never seen to
  fail.
- ``scan_en`` and ``test_mode`` have no arcs in either mode's views, since each mode holds them
  constant, so a chip cannot time their switching from the views. The views carry no exceptions: the
  reset bounds, the resets' false path for hold and the crossing bounds must be given again by the
  chip. The shift views' combinational arc from ``presetn`` to ``apb_pready`` is compared only with
  that hold false path lifted.

Release 2.0: the two-lane derivative
------------------------------------

Release 2.0, ``fenite_ric_dual_lane``, is checked with release 1.1's bench, model and scoreboard,
extended to N lanes from the specification's section on the derivative. Bench files that differ are
in ``dual_lane/tb/`` and the rest are read from ``tb/``. The lane model is a package in
``dual_lane/model/`` beside release 1.0's model. Every case of releases 1.0 and 1.1 is kept, so the
descriptions of the runs above still apply, and this section gives what is new at two lanes and the
derivative's own figures. The bench was written from the specification and not from the RTL, and
it found no case where the RTL departs from the specification.

The bench figures below come from the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of commit e2c3547 with the bench of commit 0fbeec0. The bench files that the
sign-off bench compiles have not changed since. The lane model's self-test and the fault runs were
run on the same RTL.

The lane count
~~~~~~~~~~~~~~

``LANES`` is a parameter of ``fenite_ric_dual_lane`` (2) and no port shows it. The bench takes its
own copy from a define, which the level's design description gives in its bench entry
(``"defines": {"LANES": "2"}``), so the sign-off bench and ``make dual-bist-faults`` build the bench
for the same count. The bench builds its lane model at that count, checks every spacing on tone-out
against it and expects CONFIG to read it back. A bench built for another count than the design's
therefore fails, and one built without the define does not compile.

Runs at two lanes
~~~~~~~~~~~~~~~~~

Every run also checks that a line-symbol which left with ``tout_ready`` high throughout took exactly
its issue cycles from its first tone to its last, and the register checks after each reset include
ID and CONFIG. The design description lists twelve runs. In the release run release_02 they took
36.2 s of simulation together in Verilator, with the stuck-bit step, against the 40 s that the
description allows, and the bench check passed with 16 of 16 items. The table gives each run's
wall time in that check. All twelve runs also passed in the four-state
simulator, in 1 to 3 s each, and the run with the stuck-bit step passed there again with the SRAM
models (2.8 s).

================================  ================================================================  ========
Run                               New at two lanes                                                  Time (s)
================================  ================================================================  ========
workload                          ``FIGURE lanes`` (2) and ``FIGURE line_symbol_cycles`` (3,194),   0.9
                                  held to the requirements' bound and to the lane model's budget
registers+bist                    ID, CONFIG and an unmapped offset read in a driver's order:       2.1
                                  ID 0x52494302, CONFIG 0x00000702, then 0x0F4 ending with
                                  ``apb_pslverr``. Writes to ID and CONFIG change neither
kernel+bist_requests+             Both kernel copies, cleared by a self-test, loaded with offset    3.1
kernel_copies                     13 alone and then offset 12 alone, and each read in the fit and
                                  in the subtract pass (below)
framing+bist_resets+              Both resets together for their minimum length in mid-test. No     3.7
bist_model_faults                 result, no interrupt and no further test may follow, an access
                                  and a tone are taken in the first cycle after the release, and
                                  a full test then passes. Then the stuck-bit step (below)
enables+crossing                  Unchanged                                                         4.3
overlap+lanes+                    Interferers in pairs, threes and fours on shared tones in free    3.7
bist_start_window                 flow, then holds of ``tout_ready`` (below)
backpressure+bist_gating          A stall of s cycles among tones of one issue cycle costs          2.9
                                  exactly s + 7 cycles (8 for the one-cycle stall)
rounding+grid+grid_misses         Unchanged                                                         2.1
reset_core                        Unchanged                                                         3.0
reset_apb                         Unchanged                                                         1.8
reset_both                        Unchanged, with seeds 1 and 2                                     2.3, 2.1
================================  ================================================================  ========

The workload run measured 3,194 cycles a line-symbol in release_02, 2,170 cycles above 2,048/2, against the 2,700
that the requirements allow. The lane model's cycle budget estimates 3,294 cycles at two lanes. The
run fails when the overhead goes over 2,700 cycles or when the figure moves more than 10% from the
estimate.

In free flow a tone must leave as many cycles after the one before as it takes issue cycles. At two
lanes that is one cycle for a tone covered by at most two interferers and two for one covered by
three or four. The lanes test places two carriers 8 tones apart, three 6 apart and four 5 apart, each
group in a notch of pilot-free tones, and counts the spacing by cover count:

==========  =====  ============
Covered by  Tones  Cycles apart
==========  =====  ============
1           38     1
2           46     1
3           30     2
4           17     2
==========  =====  ============

The test then holds ``tout_ready`` low for 40 cycles in free flow three times, so that the restart
falls on a tone that no interferer covers, on one covered twice and on one covered three times. The
tones of the eight issue cycles in flight wait behind the held one, and in each case 9 tones left one
a cycle after the hold. The restart tone followed 7 cycles plus its issue cycles after the last of
them: 8 cycles for the uncovered tone and the one covered twice, and 9 for the one covered three
times. That is the six-cycle latency, and seven from the first read for a tone of two issue cycles.
The tone SRAM access check (Release 2.1) also sees each read at the tone SRAM's pins, and holds every
tone of every run to its latency from that read.

A kernel write goes to both copies, so in normal operation the copies are equal. The kernel copies
test starts from a self-test, which leaves every word of both copies at 0, and then loads offset 13
alone, which lane 1 evaluates in the fit. Four lone carriers on offset 13's grid point must be
fitted to it and cancelled by at least 20 dB. Offset 12, which lane 0 evaluates, follows in the same
way. Each line-symbol also holds pairs of carriers 8 tones apart, whose shared data tones take their
second interferer from lane 1's copy in the subtract pass, and the scoreboard compares every tone.
A copy that a load misses therefore shows in the cleaned tones. Since KERNEL_DATA writes both copies,
the sign-off bench cannot make them differ, and copies with different contents are tested only by
the fault runs (``kernel_planted``, below).

The lane model
~~~~~~~~~~~~~~

The lane model (``ric_lane_model_pkg``) extends release 1.0's model to N lanes. Each lane has its own
kernel copy. In the fit, lane o mod N evaluates offset o, and in the subtract pass the nth
interferer that covers a tone, counted from 0 in slot order, is served by lane n mod N. The model
also gives each tone's issue cycles, the length of the subtract pass and the cycle budget at N
lanes. The budget takes 50 cycles for the first interferer's gather and the last one's division,
which gives exactly the specification's overhead of 2,270 cycles at one lane, and it gives 3,294
cycles a line-symbol at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - ``make dual-model-test``
     - 248 checks at one, two and three lanes. The issue cycles by cover count, the fit's accumulation, the budget's phases and the cycles a second are held to the specification's figures. A pass length is worked by hand from cover counts, a tone covered three times with other taps in each copy shows which copy serves each interferer, and a fit with one copy cleared shows which lane evaluates an offset. With equal copies the lane model must match release 1.0's model tone for tone
   * - ``make test-dual-model-fails``
     - The same self-test on models built with the wrong lane count (one as two, two as three, three as one) while every expected figure stays that of its own count. 48 checks fail, and the target fails when none does

Both targets pass.

SRAM fault runs at seven SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make dual-bist-faults`` compiles the fault models and the gate probe into the derivative's RTL, as
``make eco-bist-faults`` does for release 1.1, and takes the lane define from the design description.
Its six runs passed in about 21 s together.

==================  ============================================================================
Run                 What it covers
==================  ============================================================================
bist                A fault-free test, after which FAILED and FIRST read 0
bist_stuck,         A stuck bit, two aliased words and an ignored mask bit, planted in each of
bist_alias,         the seven SRAMs in turn. Each is reported at its index, address, element,
bist_mask           operation and bits, held over 20,000 idle cycles with tones flowing, and found
                    again by a second test and by a third after a core reset. BIST_FAIL_BITS1
                    must read 0 for both kernel SRAMs
bist_gating         The gate probe on all eight gated clocks, the controller's and those of the
                    seven port units
kernel_planted      Lane 1's copy written through the SRAM model with other contents than lane
                    0's (below)
==================  ============================================================================

A fault in ``kernel1`` sets FAILED bit 14 and FIRST 6. For example, its word 130 with bit 6 stuck at
0 is first read at element 2, operation 0, address 130.

``kernel_planted`` writes lane 1's copy with the kernel's odd offsets turned by two (offset o takes
the taps of offset o + 2, mod 16), and then with its even offsets turned instead. The bench's model
holds the same copies, and a second model with equal copies counts the tones that the difference
changes, over eight line-symbols each time. With the odd offsets turned, which lane 1 evaluates in
the fit, 794 tones covered by one interferer and 204 shared tones changed. With the even offsets
turned, no tone covered by one interferer changed and 167 shared tones did, since lane 1 reads
those offsets only for the second interferer of a shared tone. The run fails when the odd offsets
change no tone covered once, or when the even offsets change any tone covered once or no shared
tone, and the scoreboard compares every tone with the model's copies.

Stuck bits through the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off bench may not reach into the design, so it cannot write into the SRAM models as the
fault runs do. Its SRAM models (``dual_lane/tb/ric_tb_sram_models.sv``, named as each macro's model in
the sign-off configuration) are therefore the kit's behavioral core behind each macro's pins, as the
kit's functional model is, with one stuck bit that a run may plant from its plusargs
(``+sram_stuck_SITE=ADDRESS:BIT:VALUE:FROM_NS:TO_NS``). Each model finds its site in its own instance
path, which the RTL and both netlists name alike. Without such a plusarg a model plants nothing. The
models of the four tone SRAMs also post every access at their pins to the bench (Release 2.1, Tone
SRAM accesses).

The bench's ``bist_model_faults`` step, at the end of the run ``framing+bist_resets``, reads the same
plusargs and runs one test at each time at which the set of planted bits changes, from an idle
macro, and checks FAILED, FIRST, BIST_FAIL_ADDR and both BIST_FAIL_BITS words after each:

========================================  ============================================================
Planted                                   Expected and read
========================================  ============================================================
tb1 word 5 bit 40 at 0, kernel1 word 130  FAILED 0x42, FIRST 1, element 1 address 5, BIST_FAIL_BITS1
bit 6 at 0, from 1,380,000 ns             0x00000100 and BIST_FAIL_BITS0 0
kernel1 word 130 bit 6 at 0 alone, from   FAILED 0x40, FIRST 6, element 2 address 130,
1,530,000 ns                              BIST_FAIL_BITS0 0x00000040 and BIST_FAIL_BITS1 0
========================================  ============================================================

Each test must end before the set changes again (the first ended at 1,510,414 ns). The step fails
when no plusarg plants a bit, when a plusarg cannot be read, or when its window has opened before
the step starts. It passed on the RTL and, in the gate-level check, on the synthesized and the final
netlist from three random starts and from all ones.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The release run release_02 (commit 9780571) gave 99.77% of the derivative's RTL lines and 99.54% of
its branches, with 30 of the 30 mutants over all modules and 19 of the 20 in control logic caught.
Before the stuck-bit step, run dual_04 gave 99.30% and 98.78%, with 29 of 30 and 19 of 20, and the
same draw of mutants, since neither the RTL nor the draw changed.

============================  ====================  ====================
Figure                        dual_04               release_02
============================  ====================  ====================
Lines                         99.30%                99.77%
Branches                      98.78%                99.54%
Mutants, all modules          29 of 30              30 of 30
Mutants, control logic        19 of 20              19 of 20
============================  ====================  ====================

Mutant 18, which inverts one address bit in the decode of BIST_FAIL_BITS0 in the self-test's read
unit (``ric_bist_read``), survived while no run of the sign-off bench read a failing bit. The
stuck-bit step now catches it, since kernel1's test reads 0x00000040 at BIST_FAIL_BITS0. One
survivor is left:

- Mutant 110 inverts the condition on the table's active-count register. Its input does not change
  between the merge and the snapshot, so no output shows it. Release 1.0 has the same survivor.

The RTL changed once after the freeze (commit b01bb89), when the tone buffer began to select the
failing bits of the tone SRAM that FIRST names. The bench's twelve runs and the six fault runs
passed on it unchanged, and the whole sign-off run dual_03 gave the figures of dual_04 above. The
select's arms for tone SRAMs 2 and 3 are reached only by the fault runs, and that for tb1 also by the
stuck-bit step.

Seen to fail
~~~~~~~~~~~~

The new checks were seen to fail on these bad inputs, each made in a scratch copy that is not kept:

- The bench's define: 3 failed the CONFIG read, 1 failed the workload and spacing checks, and none
  did not compile.
- Expectations of the bench made wrong: the pass length, the restart gap and the number of tones
  before it, the stall cost, the 2,700-cycle bound, the budget's 10% tolerance, the spacing by cover
  count, the ID, CONFIG and unmapped reads, the fitted-offset rule of the kernel copies test, and
  ``kernel1``'s FIRST index and its 32-bit width (BIST_FAIL_BITS1 reading 0) in the fault runs.
- RTL that never writes ``kernel0``, and RTL that never writes ``kernel1``.
- The both-resets case with only ``presetn`` pulsed, which the bench reports as a test not cut.
- In ``kernel_planted``, a model copy left unchanged by the plant, and a broken comparison with
  equal copies.
- The stuck-bit step on the kit's own SRAM models, which plant nothing: the run failed with 8
  errors, the first ``BIST_STATUS read 0x00000002 as DONE rose, expected 0x00014206``.
- In the lane model's self-test, the comparison with release 1.0's model on a model whose amplitude
  is one unit off. Its other checks fail under the wrong lane counts (``make
  test-dual-model-fails``).

Known gaps at two lanes
~~~~~~~~~~~~~~~~~~~~~~~

- Kernel copies with different contents are tested only by ``kernel_planted`` on the RTL. The
  sign-off bench shows only that both copies are written and read, by loading one even and one odd
  offset after a self-test clears both.
- The bench's runs on the synthesized and final netlists come from the full sign-off runs
  (gatesim, 24 of 24 items in runs dual_03, dual_04 and release_02) and were not made separately.
  The fault runs write into the kit's SRAM models and count edges inside the design, so they cannot
  run on a netlist. On the netlists only the stuck-bit step plants faults, two stuck bits, and no
  aliased words or ignored mask bits.
- Release 1.0's registers run expects ``apb_pslverr`` at 0x050 and 0x0F8 but never reads 0x054, so
  the error that a driver meets on release 1.0 when it reads BIST_STATUS to tell it from release 1.1
  (design review, D7) is not itself in release 1.0's bench.
- The restart after a hold is checked on tones covered zero, two and three times. No restart falls
  on a tone covered four times.
- The bench keeps the cases of releases 1.0 and 1.1 and with them the limits listed above for the
  bench, the model and the self-test, such as the crossing window, the ``tin_ready`` probe's reach
  and the BIST pins' own protocol.
- The landing checks took 32 min 19 s in a fresh clone of commit f59622f with nothing else running,
  over their aim of 20 minutes. The equivalence of the derivative's placed netlist took 18.7 minutes
  of that, since synthesis keeps the tone buffer's ports, against 25 seconds before. At commit
  9780571, in a fresh clone beside the release run, they passed 13 of 13 in 50 min 39 s, the proof
  taking 36.8 minutes on the loaded machine.

Release 2.1
-----------

Release 2.1 is checked with release 2.0's testbench and reference models and the same twelve runs
with the same plusargs and time. The bench gained one check for this release, on the tone SRAMs'
accesses (below), which runs for release 2.0 as well. The gating logic itself is covered by
assertions in the RTL and by the power record. Each gated group has an assertion at the free-running
clock that its release 2.0 next value, hold terms included, equals its present value in every cycle
in which its gate is closed. They run in every bench run in Verilator and in the four-state runs of
the simulator. In scratch copies they were seen to fail on narrowed enables: every gate of the
sequencer, the table, the fit and the detector with one term of its enable removed, the egress
output gate opened on a straight result alone (the failing case of the design review's row P3, which
fired in the backpressure run), the subtract values on a first tag alone (the overlap run), the tone
buffer's read word, the tone SRAM wrapper's pin gate without writes (all twelve runs) and the kernel
wrapper's read gate without self-test reads (the five runs with a self-test). The gates of the
egress entries and pointers and the subtract's start, pass, word and result were not tried with a
narrowed enable.

The figures below come from the sign-off run low_power_01 on the layout of commit 7c7abfa, whose
RTL is that of the freeze (commit b72e31a), and from the sign-off command's bench, gatesim, coverage
and mutants groups run apart on the same RTL and on the layout of low_power_01 with the tone SRAM
access check, each with its own output folder (``build/h_m15/lp_bench``, ``lp_gatesim``,
``lp_coverage`` and ``lp_mutants``).

============================  ==================  ==================  ====================
Figure                        release_02 (2.0)    low_power_01 (2.1)  with the access check
============================  ==================  ==================  ====================
Bench runs                    12 of 12            12 of 12            12 of 12
Netlist runs (gatesim)        24 of 24            24 of 24            24 of 24
Lines                         99.77%              99.79%              99.79%
Branches                      99.54%              99.61%              99.61%
Mutants, all modules          30 of 30            28 of 30            29 of 30
Mutants, control logic        19 of 20            20 of 20            20 of 20
Bench time, twelve runs       32.0 s              46.9 s              40 s
============================  ==================  ==================  ====================

The mutants are drawn again for each RTL, so the first two columns do not share a draw, while the
last two do. Of the thirty over all modules, sign-off's prover showed one equivalent (mutant 13, the
scan enable of the tone buffer's read-word gate held at 1). With the access check one survives:

- Mutant 10 holds ``test_mode`` at 1 in the open term of kernel0's pin gate. It only widens an
  enable: the gate stays open, the registers behind it keep their own data enables, and no output
  changes. It is equivalent in function, and the power record is its reason (design review, P4).
  In low_power_01 every gate's open duty equals its enable's duty within 0.0001, so a gate held open
  shows there as an open duty of 1 with its group's idle power.

Mutant 15 holds the tone buffer's access request to tb0 at 1. The SRAM is then read in every cycle
at the address last given, but the tone buffer takes the read word only in its read cycles, so no
output port shows it, and it survived in low_power_01. The access check now fails the first run,
``workload``, at the first extra read, 22 edges into the run with 41,982 errors:
``tone SRAM access: tb0 read at word 511 at edge 22, while the engine holds no line-symbol``. Every
other mutant of the draw is caught as before, some of them by another run. Mutant 4, which keeps
``tin_ready`` low after the start, has a run that can end only on the bench's 5 ms watchdog. It took
17.6 s of processor time before, under sign-off's limit of 18 s for a run, and now passes the limit,
so it is reported as hung instead of failed, which sign-off also counts as caught. In a first mutants
run with the check, on a busier machine, mutant 19 (16.1 s before) was reported hung in the same way.

Of the control mutants, sign-off set one aside by its own rule and drew another (mutant 96, which
inverts the term that holds kernel0's BIST port enables low during shift, in release 2.0's
unchanged ``ric_bist_port``). No bench run shifts, so the bench would not have caught it either.

The bench time of the twelve runs is over the description's 40 s on a loaded machine, since each
gated clock adds work to the simulator. Sign-off notes it and does not fail on it: the time is the
budget for the gate-level and mutant runs, which take longer. Instruction counts of the workload run
under callgrind put the gates of the egress, subtract and tone buffer at 4.6% more work and those
of the sequencer, table, fit and detector at 5.3%, each measured apart. The SRAM wrappers' gates
were not counted.

Release 2.1's SRAM fault runs (``make lp-bist-faults``), its scan shift through every chain of the
final netlist (``make lp-scan-sim``, 8 chains of 1,439 bits) and its reset check (``make
lp-xcheck``) passed on the layout of low_power_01, and each refused its bad inputs.

The landing checks (``make test``) run release 2.1 as the level under work and the older releases'
benches and fault runs, with every check that reads no stage of the flow beside the flow and the
equivalence proof. In a fresh clone of commit 11ee376 with an empty HOME and nothing else running,
``.ci/run`` passed 14 of 14 in 38 min 10 s, against their aim of 20 minutes. The equivalence proof
of the placed netlist took 36.8 minutes of that, in the proof's full search, and decided
EQUIVALENT; every other check had ended within its first 8 minutes. At commit aa4557f, beside two
sign-off runs, the same checks passed in 45 min 21 s.

The proof's time came from its hints. The synthesis stages that guide it end at the synthesized
netlist, but the setup repair at placement rewrites gates after it, so against the placed netlist
the stages stopped at their last step with 933 compare points open on release 2.1, and the proof
fell back on a time-limited search of the sums and products. On release 2.1's placed netlist that
search took from 36 s to an undecided hour from run to run, and releases 1.0 and 2.0 stopped at the
same step. The proof now runs in two jobs on whole designs: the RTL against the synthesized netlist
with the stages as hints, then that netlist against the placed one, whose registers all pair by
name. Each power-up of a candidate acts as one of its golden in the proof's mode, so the two jobs
together prove the placed netlist against the RTL. Each ends EQUIVALENT in under 20 s on releases
1.0, 2.0, 2.1 and 2.2, and the script still fails on an inverted output and on two swapped register
inputs (``tools/equiv_time.txt``). Swapped scan inputs pass, as before, since ``scan_en`` is held at
0 in the proof and the chains are the scan shift check's.

Release 2.2 is now the level under work, with its spare check and bad layouts on the placed layout.
In a fresh clone of commit d9d5fd5 with an empty HOME and nothing else running, ``.ci/run`` passed
15 of 15 in 6 min 24 s, within the aim of 20 minutes:

=====================  ==========================  ==========================
Check                  11ee376 (release 2.1), s    d9d5fd5 (release 2.2), s
=====================  ==========================  ==========================
flow to placement      not recorded apart          78
function (bench,       within 480                  381
coverage, mutants)
equivalence            2,208                       21
early sign-off         within 480                  34
all                    2,290                       384
=====================  ==========================  ==========================

Tone SRAM accesses
~~~~~~~~~~~~~~~~~~

The bench of releases 2.0 to 2.2 holds every access of the four tone SRAMs to the rule of the
specification (Memories, Tone SRAM accesses), which it follows from the ports and the APB pins
alone. Each tone SRAM's model posts each access at its pins, functional or BIST, and each change of
``A_BIST_EN``, with the time of the clock edge, to the package ``ric_tb_sram_pins_pkg``. The checker
(``ric_tb_sram_check``, beside the scoreboard) takes the events up one edge later, when every model
of that edge has posted, and compares them with what it derives from the ports:

- Each odd tone taken at tone-in in a line-symbol being filled is due as one write two edges later,
  in its half, SRAM and word, with the pair's data. Any other write fails, and so does a write
  that is due and not made.
- A read must fall while the engine holds its half for a completed line-symbol. When that
  line-symbol's last tone has been taken at tone-out, the last 2,048 of its reads must be the
  subtract pass in tone order, and each tone must leave exactly 6 + G edges after its read, or later
  after a stall. The reads before them must lie in the span of one of the line-symbol's
  interferers, and a line-symbol started with ENABLE clear may have none.
- Each self-test must follow an accepted START since the last core reset, begin with no line-symbol
  in the macro, and give 15,360 operations at consecutive edges in all four SRAMs while
  ``tin_ready`` is low, with ``A_BIST_EN`` rising two edges before the first and falling three
  after the last. No functional access may come while ``A_BIST_EN`` is high.
- After ``core_rst_n`` falls, functional accesses stop after the first edge and self-test
  operations after the third.

A failure names the SRAM, the word, the edge and the rule, and the run ends with BENCH FAIL. A bench
built without the bench's SRAM models does not compile, since the package comes with them, and a run
in which a tone SRAM still has another model fails at its first edge, since its accesses cannot be
checked. The fault runs (``make dual-bist-faults`` and ``make lp-bist-faults``) use the kit's own models, which
post nothing, so their fault module brings the package in and their logs say that the check is off. The check drives no input and draws no
random number, and the twelve runs print line for line what they printed without it, with one
summary line more. It adds 2.9% to the instructions of the workload run and 2.6% to those of
``overlap+lanes+bist_start_window``, which holds six self-tests (callgrind), and 4% to 5% to the
processor time of the twelve runs.

The stall window of the latency starts at the edge before the read, not at the read. A first form
that started it at the read failed the backpressure run 81 times, every time on a tone read at a
stall's edge or one edge after it. The issue rule looks at the output two edges ahead of the read,
so a stall in between still sends the tone through the FIFO.

===================================  ================================  ==============================
Run                                  Output folder (``build/h_m15/``)  Result
===================================  ================================  ==============================
Release 2.1, bench                   ``lp_bench``                      16 of 16 items
Release 2.1, gatesim                 ``lp_gatesim``                    24 of 24 items
Release 2.1, coverage                ``lp_coverage``                   lines 99.79%, branches 99.61%
Release 2.1, mutants                 ``lp_mutants``                    29 of 30 and 20 of 20
Release 2.0, bench                   ``dual_bench``                    16 of 16 items
Release 2.0, gatesim                 ``dual_gatesim``                  24 of 24 items
Release 1.0, bench, without check    ``r10_bench``                     16 of 16 items
Release 1.0, gatesim, without check  ``r10_gatesim``                   24 of 24 items
Fault runs of releases 2.0 and 2.1   ``faults_dual``, ``faults_lp``    6 of 6 each
===================================  ================================  ==============================

The check was active in every bench and netlist run of releases 2.0 and 2.1, 12 and 96 logs a
release, and gave the same counts on the RTL and on both netlists from every start. A tone
counts under "At 6 + G" when it left exactly 6 + G edges after its read, and under "Later" when a
stall held it. The self-test operations are those of all four tone SRAMs together.

=====================================  ======  =====  ========  =======  ======  ==========
Run                                    Writes  Fit    Subtract  At       Later   Self-test
                                               reads  reads     6 + G            operations
=====================================  ======  =====  ========  =======  ======  ==========
workload                               12,288  2,304  24,576    24,576   0       0
registers+bist                         20,980  2,076  40,960    40,960   0       122,880
kernel+bist_requests+kernel_copies     26,624  1,488  53,248    53,248   0       184,320
framing+bist_resets+bist_model_faults  10,477  872    16,384    16,384   0       553,428
enables+crossing                       60,416  1,896  120,832   120,832  0       0
overlap+lanes+bist_start_window        21,504  2,668  43,008    42,981   27      368,640
backpressure+bist_gating               21,504  2,704  43,008    32,478   10,530  122,880
rounding+grid+grid_misses              13,312  2,640  26,624    26,624   0       0
reset_core                             41,626  1,008  67,584    67,584   0       0
reset_apb                              25,600  576    51,200    51,200   0       0
reset_both                             30,235  1,096  47,104    47,104   0       0
reset_both, seed 2                     30,626  1,096  43,008    43,008   0       0
=====================================  ======  =====  ========  =======  ======  ==========

Release 1.0's sign-off configuration gives its SRAMs the kit's models, so its own bench cannot run the
check, and its bench was left as it is. To see that release 1.0 keeps the rule, the two-lane bench
was built in a scratch folder at ``LANES`` 1 around release 1.0's RTL, and around its final netlist
as sign-off flattens it, each under the derivative's top name, with the bench's SRAM models. In ten
runs without a self-test (workload, framing, enables+crossing, overlap, backpressure,
rounding+grid+grid_misses, reset_core, reset_apb and reset_both with seeds 1 and 2) no access broke
the rule on either. Four of those runs fail on what the derivative's bench expects of the derivative
alone, its ID, CONFIG and the stall cost at two lanes.

Release 2.1's RTL ran in the four-state simulator with the bench's SRAM models in three runs (workload,
framing+bist_resets+bist_model_faults and reset_core), which passed with the check active.

Seen to fail
""""""""""""

Each bad input was made in a scratch copy that is not kept:

- Release 2.1's RTL with tb0's access request held at 1, as mutant 15 has it. The workload run
  failed with 41,982 errors, the first at edge 22: ``tb0 read at word 0 at edge 22, while the engine
  holds no line-symbol``.
- A copy of the SRAM models that makes one extra read of tb2. At 2,000 ns, with the macro idle, the
  workload failed with that one error. At 420,000 ns, while the engine held half A, it failed with
  ``tb2 read at word 511 at edge 50397, while the engine holds half A``. At 300,000 ns, while the
  engine held half B, it failed when that line-symbol had left, on a read before the subtract pass
  outside every interferer's span, on tone 0 leaving six edges after its read and on the order of
  the subtract reads.
- A copy of the models that loses one write to tb1 at 336,998 ns failed at the next edge with
  ``tb1 word 0 not written at edge 40437, when its tone pair was due``, 36 us before the scoreboard
  saw tones 1,024 and 1,025 of that line-symbol come out wrong.
- The kit's own SRAM models in place of the bench's did not compile (``Package/class for ':: reference'
  not found: 'ric_tb_sram_pins_pkg'``). With the package added to them, the workload run failed at the
  first edge, once for each tone SRAM: ``no bench model at the pins of tb0, so its accesses cannot be
  checked``.
- A copy of the models that adds one BIST read of tb3 at 2,000 ns, with the macro idle, failed the
  run registers+bist on the operation with ``A_BIST_EN`` low and with no START accepted.
- A copy that loses one BIST operation of tb3 at 800,010 ns, inside the first test of that run,
  failed it at the next operation (``self-test operation 5429 at edge 95995, in a test that began at
  edge 90565``) and at the end of the test with 15,359 operations.
- A copy of the BIST port unit whose enable register no longer waits for the last enables
  (``on_q`` without ``men_q``) passes the run registers+bist, but in framing+bist_resets a core reset
  in each cut test drops ``A_BIST_EN`` one edge after the last operation instead of two, and the run
  failed 12 times, ``tb0: A_BIST_EN fell at edge 63848, the last operation was at edge 63847``.

Not run with the check: release 1.1, whose bench is release 1.0's, and the mutants and coverage of
release 2.0, whose RTL has not changed since they were signed off. The first whole sign-off run with
the check is release 2.2's (run spares_01), in which mutant 15 was caught.

Release 2.2
-----------

Release 2.2 has release 2.1's RTL and is checked with the same bench, the tone SRAM access check
included, and the same twelve runs. In run spares_01 the bench passed its twelve runs on the RTL and
both netlists (16 of 16 and 24 of 24 items), lines reached 99.79% and branches 99.61% (the same four
lines and three branches of the sequencer left, as in release 2.1), and the mutants gave 29 of 30,
with one proved equivalent, and 20 of 20, with one set aside by the tool's rule. Mutant 15 was caught
by the workload run, and mutant 10, which only widens kernel0's pin gate, is the one survivor, listed
as equivalent in function with release 2.1's gate duty report as its reason. The twelve runs took
45 s in all against the 40 s that the design description gives, which sign-off notes.

The SRAM fault runs (``make sp-bist-faults``), the scan shift through every chain of the routed
netlist (``make sp-scan-sim``), the reset check (``make sp-xcheck``), the views and the layout's own
checks passed on the layout of spares_01, and each refused its bad inputs. The spare check (``make
sp-check-spares``) refused six bad layouts, each made from the routed layout by one case of
``tests/cases/spares_*.tcl``: a spare input left open, a tie cell with nine inputs, a spare flop in a
chain, a spare clock pin on a leaf of the tree, a spare output connected, and no spares at all.

Release 2.3
-----------

Release 2.3's bench is release 2.2's with the runs of the per-line bypass added by
``eco/bypass/bench.patch``: each line bypassed alone and all 16 patterns over a run, BYPASS changed
in mid-traffic, BYPASS with ENABLE clear, a kernel write refused with ENABLE set and every line
bypassed, the read-back of CTRL and CONFIG, and an APB reset alone in mid-traffic with an access in
the first cycle after it. Release 2.2's twelve runs are among them unchanged. In sign-off run
bypass_02 the bench and the netlist runs passed (16 of 16 and 24 of 24 items), lines reached 99.80%
and branches 99.62%, and the mutants gave 29 of 30, with mutant 10 the one survivor as in release
2.2, and 20 of 20. No mutant was drawn in the bypass logic. The runs took 69 s in all against the
40 s of the design description.

The change that the layout binds is the synthesis of ``eco/bypass/patch.sv`` onto the spare types
(``make bypass-patch``). The synthesized netlist and the cell list written from it, read back as a
netlist, are each proved equal to the patch's RTL (EQUIVALENT, exit 0), and ``make bypass-test-patch``
refuses a netlist with a cell of another type, one with an open input, one with a port that is no
base signal, one with a line that the reader can't parse, and a list with one mux select swapped,
each for its own reason. Sign-off's equivalence check then proves the ECO's routed netlist, release
2.2's with the patch joined in, equal to the patched RTL. ``make bypass-check-config`` holds the
sign-off configuration's ``[frozen]`` exceptions and the payload's crossing entry to the spares that
the edits used, and refuses a copy with every module number moved by one.

``make bypass-checks`` ran every own check of release 2.2 on the layout of bypass_02, with its bad
inputs:

=========================  =======  ===========================================================
Check                      Result   Figure
=========================  =======  ===========================================================
Floorplan and chains       pass     8,751 flops in 8 chains, core chains 1,183 or 1,184, pclk 466
Clock insertion            pass     core_clk 2.616 ns latest at slow, pclk 1.260 ns
Clock slew at tree pins    pass     136 ps slow, 89 ps typical, 71 ps fast, in both modes
Port cells, A_BIST_EN      pass     178 ports on one cell within 30 um and 0.013 pF; 7 SRAMs
Spare check, used mode     pass     47 used spares, 146 inputs (12 tied on purpose), 47 outputs
                                    driving loads; the unused ones as release 2.2 holds them
Views against flat timing  pass     12.2 ps, both modes at three corners
Interface arcs vs 2.2      miss     APB in setup +0.762 ns, shift-mode resets setup +1.104 ns,
                                    at the slow corner; every other arc within 24 ps
Scan shift                 pass     8 chains at the ECO's lengths, 1,440 bits each
Reset check                pass     patched RTL, control outputs known for 400 cycles
SRAM fault runs            pass     6 of 6 on the patched copy
Self-test power            pass     65.14 mW typical, 53.55 mW slow (release 2.2: 65.12, 53.53)
Power budget               pass     23.07 mW, 6.93 mW under 30.0 mW; clock tree 4.82 mW
Hold cells                 pass     1,274, one of them the ECO's spare delay cell; 45 on scan
                                    inputs
=========================  =======  ===========================================================

The landing checks run release 2.3's patched bench, coverage and mutants beside release 2.2's flow.
In a fresh clone of commit eec5972 with an empty HOME and a sign-off run beside them, ``.ci/run``
passed 17 of 17 in 11 min 3 s, release 2.3's bench, coverage and mutants taking 512 s of it. At
commit 6e34343, beside the release run release_04, the same checks passed in 10 min 19 s.

Releases 1.2 and 2.4
--------------------

Releases 1.2 and 2.4 carry the self-test and the per-line bypass in their sources, so both benches
run the older releases' runs unchanged, and four faults were mended in the RTL of both tops. Each
mend has a test that failed on the sources before it and passes after it:

==============================  ==============================  ==============================================
Test                            Fault                           Pass condition
==============================  ==============================  ==============================================
``sos_groups``                  ``tout_sos`` lost on a tone 0   Tone 0 covered by LANES + 1 interferers, as a
                                that takes two issue cycles     data tone and as a guard tone, leaves with
                                                                ``tout_sos`` high, and no other tone is marked
``merge_drift``                 One carrier held by two         Six line-symbols with a carrier drifting onto
                                entries and subtracted twice    a tracked one (95.25, 97.25, 99.25, then
                                                                100.25 alone): one active interferer for the
                                                                lone carrier, at least 40 dB removed on the
                                                                span's data tones in line-symbols 4 and 5, and
                                                                no line-symbol below 0 dB
``merge_neighbour``             A weaker carrier 2.1 tones      The strong carrier's leakage is removed by at
                                below a tracked one takes its   least 20 dB on its span's data tones in every
                                entry                           line-symbol
``kernel-reset-check``,         A core reset reaches the        No asynchronously cleared register reaches,
``dual-kernel-reset-check``     kernel pin registers between    through logic alone, the D input or gate
                                clock edges                     enable of a kernel SRAM pin register, but the
                                                                listed self-test operation register
==============================  ==============================  ==============================================

The bench runs carry the three tests in the entry ``+test=rounding+grid+grid_misses+...`` of each
top, and judge the interference removed and the active count that LINE_STATUS reports, not the model,
since the model changed with the merge. Each starts with a core reset to clear the table. On the
sources of 6f0111f, before the mends, all three failed on both tops: ``tout_sos`` 0 on tone 0; 2
active for one carrier and 0.0 dB removed in line-symbols 4 and 5; the strong carrier removed by
-1.5 to -2.4 dB. After the mends the two-lane bench gives 58.0 dB with one active interferer in
line-symbols 4 to 6 of ``merge_drift`` and 31.6 to 32.0 dB in ``merge_neighbour``. The bound of
``merge_neighbour`` is on the strong carrier alone: the weak carrier gets no entry of its own while
the strong one is within W, so the interference of both together is removed by only about 19 dB.
The model's self-test holds the new rule in its own cases (nearest entry, ties, a moved peak, the
clearing of an entry that shadows a match), 7,248 checks, of which the old rule fails 19.

The kernel pin check reads the synthesized netlist and follows every pin register of the kernel
SRAMs back through combinational cells, clock-gate latches counted as transparent for their
enable. On the netlist of 6f0111f it found 35 unlisted sources on the two-lane top (``kw_en_q``, the
egress credits, the subtract pass state, the fit's lane enables) reaching all 88 pin registers. It
refuses its own bad inputs (``make test-kernel-reset-check``): an asynchronously cleared write
enable, a pin register with its own clear, a netlist that it cannot parse, and a listed source that
matches nothing. A zero-delay simulation cannot show the fault itself, so no bench run stands for
it.

Release 2.4's sign-off run mend_01 passed the bench and the netlist runs (16 of 16 and 24 of 24
items), with lines at 99.80% and branches at 99.62%, and the mutants at 29 of 30 and 20 of 20, with
mutant 10 the one survivor as before. The runs took 106 s in all against the 40 s of the design
description.

Release 1.2's first sign-off run (release_1_2_01) left two mutants alive. Mutant 18 moves the
failing-bit word's decode to an unmapped offset one address bit away, and mutant 109 loads the active
count outside the merge's count step. Two runs were added to both benches: ``unmapped_aliases`` reads
and writes every unmapped offset one word-address bit from a mapped register while the registers
hold nonzero values, and requires 0, ``apb_pslverr`` and no change, and ``active_counts`` sends eight
line-symbols back to back over the four lines with different carrier counts and checks every
LINE_STATUS after each. The one-lane sign-off bench has no SRAM model in which a fault can be planted,
so its failing-bit words read 0 there and mutant 18 still survives its draw. ``make bist-faults`` runs
``unmapped_aliases`` with the fault models compiled in and catches it (offset 0x05C reads 0 where all
ones are due). Mutant 109 still survives: the table's valid bits do not change between the count step
and the release that copies the count into the status, so the mutant changes nothing at the ports.
That rests on a reading of the RTL, not on a proof.

METRIC at Pc = 0
~~~~~~~~~~~~~~~~

The specification sets METRIC to the minimum when Pc = 0, and the fit keeps a register that marks
Pc = 0 for that. Without it an offset with c = 0 exactly and e > 0 scores LOG(0) - LOG(e), which is
-LOG(e), and wins over every offset whose P / e lies below 1 / e. Of the bench's tests only
``zero_power`` shows that case at the ports: with the register's load removed every other run passes
(below). It joins the ``reset_core`` run of both benches, loads a kernel whose offsets 0, 1 and 2
have small taps on the eight gathered tones (e = 2, 4 and 1) and one data-tap pattern each, and 0 on
the gathered taps of every other offset, and sends one line-symbol with 16 interferers, each with a
peak of 3,000 and gathered tones of at most 3 in each part, in six cases:

- c = 0 at offsets 0 and 2 from zero tones, and Pc = 1 at offset 1 (METRIC -131,072): offset 1 wins,
- the same with c = 0 at offset 0 from tones 1 and -1,
- c = 0 at offset 0 from (2, -3) and (-2, 3), and c = (0, -1) at offset 1, so c_i alone is 0 there:
  offset 1 wins,
- Pc = 1 at offsets 0 and 1: offset 0 wins (P / e = 1/2 against 1/4),
- Pc = 1 at offset 2: offset 2 wins with its amplitude saturated,
- c = 0 at every offset: every METRIC is the minimum, offset 0 wins and nothing is subtracted.

The bench works out each case's fit and subtraction itself, checks tone-out and the model's
expectation against it on the 24 data tones of each span, and requires 16 active in LINE_STATUS0.
In sign-off runs ``--only lock,design,bench,coverage,mutants`` at commit d20e494 it passed on both
tops (16 of 16 bench items each, coverage 99.80% and 99.62% on release 2.4 and 99.02% and 98.06% on
release 1.2 as before; mutants as before, 29 of 30 and 20 of 20 on release 2.4 with mutant 10 left,
29 of 30 and 19 of 20 on release 1.2 with mutants 18 and 109 left). In a clone of d20e494 with
the register's load removed from both copies of the fit, ``signoff run --only bench`` failed on both
tops in this run alone (15 of 16 items): 0 of the 9 interferers due at offset 1 and 2 of the 5 due
at offset 0 came out as their fits, with 304 scoreboard errors. In those runs the two-lane bench's
runs took 61 s in all against the 40 s of the design description; sign-off gave the one-lane bench
no such note.
