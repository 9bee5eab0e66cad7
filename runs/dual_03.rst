Two-lane derivative, SIGNOFF PASS (dual_03)
===========================================

The layout of commit b75f384 (RTL of b01bb89, the tone buffer's ports kept in synthesis, the BIST
clocks on their SRAM clock nets) was built from an empty folder (``make dual-final THREADS=8``), and
the whole sign-off ran on it with the record (``signoff run signoff/fenite_ric_dual_lane.toml -j 10
--record``, 57 minutes). Its routed DEF is byte for byte the trial's that first showed the fixes of
run dual_02, built at the same thread count in another folder. The project's own checks then ran on
it as make signoff's derivative half runs them.

.. image:: dual_03.png
   :width: 100%

TopMetal1 (vertical) carries most of what crosses the second row of tone SRAMs. The channel
between the rows holds the tone buffer and the four tone SRAMs' BIST port units.

Sign-off
--------

::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed      lines 99.296 %, branches 98.775 %
  PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed    compared 169757 instances, 62046 nets and 180 ports
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS fenite_ric_dual_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =================  =================
Figure                          dual_02            dual_03
==============================  =================  =================
Synthesized cells               51,138             53,091
Placed cells, filler out        60,168             61,562
Utilization, final              58.9%              59.0%
Setup, slow corner              +0.497 ns          +0.361 ns
Hold, fast corner               +0.073 ns          +0.058 ns
Shift setup, slow corner        +1.256 ns          +1.581 ns
Worst capacitance               366.4 fF of 300    within limits
Global route edges over         325                132
Workload power                  36.56 mW           34.04 mW
Clock tree power                11.0 mW            8.58 mW
Static drop                     0.046%             0.040%
Hold cells                      1,087              1,192
==============================  =================  =================

Synthesis grew by 1,953 cells, nearly all buffers at the tone buffer's kept ports (42,727 cells
without buffers and ties, against 42,616). The worst setup path is now a kernel read into lane 1's
partial products, and the worst hold a port unit's enable into its latch.

Own checks
----------

==============================  ==========================================================
Check                           dual_03
==============================  ==========================================================
Floorplan and chains            pass, 7 chains of 1,181/1,182 flops and 458 on pclk
Clock insertion, slow           core_clk 1.284 to 1.857 ns (mean 1.743), limit 2.7
Port cells                      pass, at most 15.4 um and 10.2 fF (``core_clk``)
A_BIST_EN                       pass, 0.235 ns after the fall and 2.825 ns before the rise
Clock slew, typical             **misses**: 4 of 13,555 pins over 150 ps, worst 182 ps
Scan shift, routed netlist      pass, 8 chains of 1,438 bits
Reset check                     pass, 400 core cycles
Views against flat timing       pass, 15.4 ps at worst, transitions 1.9 ps
SRAM fault runs                 pass, 6 runs
Self-test power                 78.46 mW typical, 64.12 mW slow; drop 0.043% and 0.045%
==============================  ==========================================================

Each check also refused its bad inputs. The hold cells by pin class (``scripts/hold_cells.tcl``)
are 511 on SRAM functional inputs, 70 on BIST addresses and enables, 17 on BIST data and mask pins
(behind the 28 pattern delays), 481 on scan inputs, 99 on flop data inputs and 14 on other cells.
The scan inputs' share rose from 202, since the BIST clock moves changed the tree and the stitched
chains' neighbours.

The clock slew miss
-------------------

The four pins are inputs of inner tree buffers (``clkbuf_12_42__f``, two leaves and their neighbour),
at 166 to 182 ps at the typical corner and up to 215 ps at the slow one. Every register clock pin is
within 64 ps, and sign-off's clocks check, which holds register clock pins to 150 ps, passes. Three
attempts are recorded in run dual_02; the miss stands in ``signoff/pending`` with the next step, an
upsizing ECO on the routed database judged on extracted wires.

Not run here: ``make signoff`` as one command from a clean checkout. Release 1.0's netlist from the
Makefile of this commit was synthesized again and is byte-identical, and release 1.0 and the 1.1
ECO rebuilt from a clean clone of commit 33b029d gave run release_01's and eco_04's DEF and netlist
sums.
