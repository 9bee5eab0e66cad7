Release 1.2: fenite_ric laid out whole with its self-test and the four mends (release_1_2_01)
=============================================================================================

Release 1.2 is ``fenite_ric`` at one lane with release 1.1's memory self-test in its sources and the
four mends that release 2.4 has. Release 1.1 had put the self-test in as an ECO on release 1.0's
routed database and missed its own goals; this time the whole macro went through release 1.0's flow
from synthesis, in release 1.0's frozen outline (``make final THREADS=6``). The layout of the run
recorded here was built on the RTL of 5f5ddc6 with the flow scripts of f327665, and the whole
sign-off ran on it (``signoff run signoff/fenite_ric.toml -j 6``).

.. image:: release_1_2_01.png
   :width: 100%

The picture is the routed layout (``make final-image``). The corridor between the two SRAMs of the
second tone row carries the self-test's failing-bit nets and the channel's clock branches.

What the first layout showed
----------------------------

The first layout, on the sources before the mends, reached setup +0.028 ns and failed the electrical
check. The self-test's 256 failing-bit nets run from the tone buffers across the second row of tone
SRAMs to the register block. Global route had 508 edges over capacity, 183 nets went far out of
their way, two failing-bit nets reached 325 and 323 fF against the 300 fF limit, and two tone buffer
read paths lost slack on the detours. The fixes, each tried at global route first:

==========================================  ============================  =============================
Change                                      Global route over capacity    Result
==========================================  ============================  =============================
none (base)                                 508 edges                     electrical fails, +0.028 ns
a 60 um corridor in the second tone row     311 edges                     an SRAM output at 77 fF (64)
read registers moved to their SRAM pins     424 edges                     failing-bit nets to 320 fF
both                                        482 edges                     electrical passes, +0.591 ns
both, with the channel's own clock roots    352 edges                     this run
==========================================  ============================  =============================

With the corridor and the read registers in place, the project's clock slew check still found three
tree pins at up to 229 ps at the typical corner: tree nets that crossed the second row were routed
round it, up to 1,826 um. The channel's clock sinks and the tone SRAMs' clock pins now hang on two
fixed branch roots at the corridor's north end, and no tree wire runs over 400 um between cells.

Sign-off
--------

::

  PASS  bench        16 of 16 items passed     the runs took 51 s in all
  PASS  coverage     3 of 3 items passed       lines 99.02 %, branches 98.06 %
  PASS  mutants      2 of 2 items passed       29 of 30, 19 of 20
          note: survivor 18 (all): rtl/ric_bist_read.sv:27: u_bist.u_read.word[9] inverted in 'word == 10'h017' ...
          note: survivor 109 (control): rtl/ric_table.sv:231: 'state == COUNT' inverted as the condition of 'active_count_q <= valid_count;' ...
  PASS  slack        39 of 39 items passed     setup +0.596 ns slow; hold +0.275 slow, +0.096 fast
  PASS  power        4 of 4 items passed       30.98 mW on the run test=workload
  PASS  ir           2 of 2 items passed       0.049 %
  PASS  lvs, drc, antenna, routing, parasitics, crossings, equiv, gatesim, rtl, goals
  FAIL  record       12 of 18 items passed     the figures are release 1.0's
  SIGNOFF FAIL fenite_ric (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record held release 1.0's figures (38,306 cells), so only a run with ``--record`` passes it; the
release run records them from a clean checkout. The two surviving mutants got tests of their own
after this run.

Own checks
----------

==============================  ==========================================
Check                           Release 1.2
==============================  ==========================================
Floorplan                       miss: placed utilization 61.2% against 56% within 3 points
Clock insertion, slow           1.683 ns latest (core_clk), 1.152 ns (pclk)
Clock slew, typical             118 ps at every tree pin (180 ps slow, 86 ps fast, no limit there)
A_BIST_EN                       0.187 ns after the clock falls, 3.132 ns before it rises, at least
Chains                          seven of 1,051 or 1,052, 458 on pclk, shifted through
Hold cells                      692
Views against flat timing       35.8 ps
Self-test power                 71.52 mW typical, 58.46 mW slow, drop 0.060%
Port cells, reset check, SRAM   pass
fault runs, kernel pin check
==============================  ==========================================

The floorplan miss is the self-test's area in release 1.0's outline, which the locked die-area goal
holds: the synthesized netlist alone covers 59.8% of the core (41,924 cells against release 1.0's
38,306). It is listed in ``signoff/pending``.
