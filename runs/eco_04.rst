Release 1.1 ECO, closure run
============================

The ECO's stages of commit 0218459 ran from their stamps on release 1.0's routed database in the
clone that had rebuilt release 1.0 from a clean checkout (``make eco THREADS=10``), and ``signoff
run signoff/fenite_ric_eco.toml --record`` ran on the result (run eco_04). Since run eco_03 the
stages hang each clock gate beside its tap with the long wire on its gated side and a repeater
beside the gate, put ungated registers straight on a 1.0 leaf net where one has room, use a small
buffer for a leaf of a few registers, place the controller's pclk registers and their decode beside
the APB register block, hand every 1.0 clock net with unchanged pins to the router as a fixed wire,
tie the supplies again after routing reads its DEF, and route again a new clock net whose wire runs
far beyond its pins.

.. image:: eco_04.png
   :width: 100%

Lines from the report::

  PASS  slack        39 of 39 items passed, 91 s
  PASS  electrical   19 of 19 items passed, 89 s
  PASS  clocks       16 of 16 items passed, 159 s
  PASS  frozen       6 of 6 items passed, 167 s
  PASS  power        4 of 4 items passed, 419 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  rtl          7 of 7 items passed, 599 s
  PASS  lvs          12 of 12 items passed, 629 s
  PASS  drc          3 of 3 items passed, 1537 s
  OPEN  goals        7 of 9 items passed, 0 s
          fail nets_rerouted: 13051 (at most 12000) [open: ...]
          fail power_mw: 32.051 (at most 31.88) [open: ...]
  SIGNOFF OPEN fenite_ric-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check passed (no 1.0 cell moved, only the 785 BIST ties removed), the final netlist is
proved equal to the 1.1 synthesis and RTL, and the clocks check passed: the port skew of ``core_clk``
and the clock slew at every register, which run eco_02 had missed, close by the start decided from
registers and by the fixed clock wires. No 1.0 clock net with its 1.0 pins changed its wire by more
than a micron (stage report). The largest change of a 1.0 clock net that took a new load is
``clknet_leaf_16``, which feeds two SRAM clock buffers, from 328 to 519 um.

Trials between eco_03 and this run, each measured with sign-off's own checks (``--only``), gave the
causes of the two goals that stay open:

- Workload power. Gates hung at their taps, with no fixed wires, drew 31.89 mW, 14 uW over the goal.
  Fixing the 1.0 clock wires made the router take about 4,000 1.0 data nets round the new wires
  instead, which raised the power again (32.07 mW) and the nets rerouted (13,311). Fixing every 1.0
  net kept the router off them, but the second detailed route after the routed repair did not
  converge (250 to 370 violations after 16 iterations), so that stage was withdrawn. From
  sign-off's per-cell table, what remains over release 1.0 is about 0.5 mW in 1.0's own cells (half
  of it in the clock buffers, the rest spread over the data nets beside the new wires), 0.18 mW in
  the units (the seven ungated core registers, the ten pclk registers, the six enable latches on the
  SRAM clocks and the gates' clock pins), 0.09 mW in the branch buffers of the SRAM read registers
  and 0.07 mW in the leaves of the ungated registers.
- Nets rerouted. Without fixed clock wires they met the goal (10,457 in eco_03), with them not.

The project's own checks on this layout passed: floorplan and chains (1,048/1,049 x 7 and 458), clock
insertion (latest 2.198 ns against 2.7 ns, at the slow corner), port cells, the ``A_BIST_EN`` timing
at both corners (0.085 ns after the fall at the fast corner, 3.294 ns before the rise at the slow
one), the scan shift through all eight chains of the routed netlist, the reset check and the SRAM
fault runs with ``bist_gating``, and each check's bad inputs. The views of both modes agree with
flat timing (VIEWS PASS). During the self-test the macro draws 75.5 mW at the typical corner and
61.9 mW at the slow one, with a static drop of 0.076% and 0.079% (``make eco-bist-power``). Their bounds against release 1.0 (``make compare-views``) failed:

- Tone-in setup moved by at most 0.028 ns (-0.220 to -0.247 ns at the slow corner), since the start
  decision reads registers only, but tone-in hold and ``tin_ready``'s clock-to-output moved by up
  to 0.121 and 0.146 ns. Every ``core_clk`` register's clock comes later: the mean of the register
  clock pins is 1.683 ns at the slow corner against 1.586 ns in release 1.0, and so it was in runs
  eco_02 and eco_03. The cause was not found. A new load on the tree's root net (run eco_02's
  leaf, run eco_04's clock gate of tb1), whose wire is then routed again, is the lead.
- The APB input setup arc is 4.661 ns against 2.639 ns. The path runs from ``apb_penable`` through
  the controller's access decode and the read unit to ``apb_prdata``, in minimum-size cells driving
  up to 70 fF each. Repair leaves it, since it meets its budget with 4.6 ns to spare. Constraining
  the APB inputs harder in the ECO's repair than in sign-off would size it.

==============================  ======================  ======================  ======================
Figure                          1.0 (signoff_03)        1.1 (eco_02)            1.1 closure (eco_04)
==============================  ======================  ======================  ======================
Setup slack, func, slow         +0.622 ns               +0.125 ns               +0.018 ns
Hold slack, slow and fast       +0.285, +0.070 ns       +0.333, +0.042 ns       +0.269, +0.068 ns
Setup slack, shift, slow        +6.613 ns               +1.438 ns               +0.530 ns
Cells added, removed, moved     --                      8,769, 785, 0           6,595, 785, 0
Nets rerouted                   --                      14,105                  13,051
Clock port skew, slew           passed                  missed                  passed
Core clock mean arrival, slow   1.586 ns                1.672 ns                1.683 ns
Utilization                     59.9%                   64.2%                   63.6%
Workload power                  30.88 mW                37.27 mW                32.05 mW
Static IR drop                  0.040%                  0.047%                  0.042%
Tone-in setup arc, slow         -0.220 ns               2.887 ns                -0.247 ns
APB input setup arc, slow       2.639 ns                8.269 ns                4.661 ns
Coverage, lines and branches    99.5%, 99.1%            98.8%, 98.0%            99.0%, 98.0%
Mutants                         29 of 30, 19 of 20      29 of 30, 18 of 20      28 of 30, 19 of 20
==============================  ======================  ======================  ======================

The second half of ``make signoff`` (``make signoff-1.1 THREADS=10``) then ran in the same clone at
commit d8767a3, after its release 1.0 half, from an empty ECO folder. It rebuilt the ECO's routed
DEF and netlist byte for byte (SHA-256 ``0017ced3...`` and ``be097333...``), sign-off gave SIGNOFF
OPEN with 30 checks passed, the record check among them, and the goals for power and nets rerouted
open, and every own check, the views and their check, the scan shift, the reset check, the fault
runs and the self-test's power passed, but the view arcs' bounds against release 1.0, as above.

