Two-lane derivative, clock slew met (dual_04)
=============================================

Run dual_03 passed sign-off, but four inner pins of its clock trees reached 182 ps of slew at the
typical corner against the specification's 150 ps. All four were inputs of tree cells on nets of
970 to 1,280 um, each driven by the largest buffer or inverter of the kit, so no upsizing could
help (the attempts are in run dual_02). The tree builder bounds the wire between two of its cells
when asked, so the derivative's clock tree stage now asks for at most 400 um (commit 3fb6cc3). The
layout was built from an empty folder (``make dual-final THREADS=8``), and the whole sign-off ran on
it with the record (``signoff run signoff/fenite_ric_dual_lane.toml -j 10 --record``). Its routed
DEF is byte for byte that of the trial that first showed the change.

.. image:: dual_04.png
   :width: 100%

Sign-off
--------

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  coverage     3 of 3 items passed      lines 99.296 %, branches 98.775 %
  PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20
  PASS  drc          3 of 3 items passed, 2080 s
  PASS  lvs          12 of 12 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS fenite_ric_dual_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =================  =================
Figure                          dual_03            dual_04
==============================  =================  =================
Setup, slow corner              +0.361 ns          +0.624 ns
Hold, slow and fast corners     +0.201, +0.058 ns  +0.305, +0.098 ns
Shift setup, slow corner        +1.581 ns          +1.399 ns
core_clk insertion, slow        1.743 mean, 1.857  2.095 mean, 2.251
Port skew, core_clk, slow       0.102 ns           0.060 ns
Clock slew, every tree pin      182 ps             120 ps
Register clock pins, typical    64 ps              59 ps
Hold cells                      1,192              879
Placed cells, filler out        61,562             61,367
Workload power                  34.04 mW           37.11 mW
Clock tree power                8.58 mW            11.63 mW
Static drop                     0.040%             0.053%
==============================  =================  =================

The tree is 0.35 ns later at its mean and spends 3 mW more, since its long nets now carry
repeaters. The insertion delay stays 0.45 ns under the 2.7 ns limit, at the plan's aim of 2.2 ns.
The later clock leaves more hold slack at every register, so hold repair needs 313 fewer cells, and
the worst setup path is again an SRAM read into its capture register (kernel1's ``A_DOUT[9]``).

Own checks
----------

==============================  ==========================================================
Check                           dual_04
==============================  ==========================================================
Floorplan and chains            pass, 7 chains of 1,181/1,182 flops and 458 on pclk
Clock insertion, slow           core_clk 1.610 to 2.251 ns (mean 2.095), limit 2.7
Port cells                      pass, at most 15.4 um and 10.2 fF (``core_clk``)
A_BIST_EN                       pass at the slow and fast corners
Clock slew, every tree pin      pass, 120 ps at the typical corner (182 ps slow, reported)
Scan shift, routed netlist      pass, 8 chains of 1,438 bits
Reset check                     pass, 400 core cycles
Views against flat timing       pass, 15.9 ps at worst, transitions 1.8 ps
SRAM fault runs                 pass, 6 runs
Self-test power                 81.48 mW typical, 66.48 mW slow; drop 0.051% and 0.050%
==============================  ==========================================================

Each check also refused its bad inputs. The hold cells by pin class are 542 on SRAM functional
inputs, 92 on BIST addresses and enables, 28 on BIST data and mask pins (the pattern delays
themselves), 163 on scan inputs, 48 on flop data inputs and 6 on other cells.

Not run here: ``make signoff`` as one command from a clean checkout (about three hours for the
three releases). Its parts ran apart: release 1.0 and the 1.1 ECO rebuilt from a clean clone of
commit 33b029d with run release_01's and eco_04's DEF and netlist sums, release 1.0's netlist
synthesized again under the Makefile of commit b75f384 byte-identical, and this run's derivative
half.
