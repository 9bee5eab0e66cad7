Release 1.1 ECO, final layout
=============================

The ECO's stages (commit 3f81155) ran from their stamps with ``make eco`` on release 1.0's routed
database: the self-test's units of the 1.1 netlist added beside their SRAMs, the edits at 1.0
registers, the BIST ties removed, the cones of the start decision placed beside the 1.0 registers
that they feed, the new flops stitched into the chains and clocked from new leaves, repair on
sign-off-like parasitics, incremental routing and a fix stage on the routed database for the last
limit and setup misses, then the flow's final report and GDS. ``signoff run
signoff/fenite_ric_eco.toml --record`` then ran on it (run eco_02). An earlier sign-off of the same
stages read a layout that the fix stage replaced while it ran, and was discarded.

.. image:: eco_02.png
   :width: 100%

The picture shows the cells of the self-test in green: each tone SRAM's pin registers in the channel
between the two SRAM rows and its compare logic in the free columns at the west and east ends or
under tb3, the state SRAM's unit under tb2, the kernel SRAM's above its pins, and the central
controller's start cones beside the tone-in registers and its register cones beside the APB block.

Lines from the report::

  PASS  slack        39 of 39 items passed, 132 s
  PASS  electrical   19 of 19 items passed, 130 s
  PASS  frozen       6 of 6 items passed, 224 s
  FAIL  clocks       10 of 16 items passed, 274 s
          fail port_skew/func/slow_1p08V_125C/core_clk: 1.2578 ns (at most 0.5), u_bist.fail_address[5]$_DFFE_PP_/CLK at 0.4144, mean 1.672; 3 of 138 port registers over
          fail slew/func/typ_1p20V_25C: 152.49 ps (at most 150), u_ingress.even_tone[21]$_DFFE_PP_/CLK; 3 of 7804 pins over
  PASS  equiv        6 of 6 items passed, 897 s
  PASS  rtl          7 of 7 items passed, 929 s
  PASS  mutants      2 of 2 items passed, 985 s
  PASS  drc          3 of 3 items passed, 1799 s
  FAIL  goals        6 of 8 items passed, 0 s
          fail cells_added: 8769 (at most 7000)
          fail nets_rerouted: 14105 (at most 12000)
  SIGNOFF FAIL fenite_ric-eco (not signed off): 28 passed; failed: clocks, goals; not applicable: rebuilt, levels, faults, record

The frozen check passed: ports, pins, pin order and outline are release 1.0's, no 1.0 cell moved,
and the only cells removed are the 785 BIST ties. The equivalence of the final netlist with the 1.1
synthesis and with the 1.1 RTL passed, with the ten edits at 1.0 registers written as gates. Two
checks failed:

- clocks: three of the self-test's result registers (``u_bist.fail_address[5]``,
  ``fail_step[2]``, ``fail_step[3]``) are port registers of tone-in, since the start decision, which
  looks at ``tin_valid`` and ``tin_sos``, clears them. The clock stage gave their group a leaf whose
  correction pass moved it onto the tree's root net, 1.258 ns before the ports' mean at the slow
  corner, where sign-off allows 0.5 ns. Three clock pins of the 1.0 leaf net ``clknet_leaf_144``,
  which took no new load, reached 152.5 ps of slew at the typical corner, 2.5 ps over the limit,
  which was not diagnosed.
- goals: the ECO's own targets. It added 8,769 cells against 7,000 and rerouted 14,105 nets against
  12,000. Besides the 4,292 cells of the new logic, the clock leaves, the branch buffers on 1.0 nets
  and about 1,600 cells of repair on the routed parasitics came to more than the two thirds allowed.

These stand in ``signoff/pending``. The project's own checks on this layout passed: floorplan and
chains (1,048/1,049 x 7 core, 458 pclk, none ending on a synchronizer stage), clock insertion
(latest 2.152 ns against 2.7), port cells (178 pins within 15.4 um and 10.4 fF), the ``A_BIST_EN``
check at both corners (0.079 ns after the fall at the fast corner, 3.331 ns before the rise at the
slow one), the scan shift through all eight chains of the routed netlist, and each check's bad
inputs. The views of both modes at the three corners agree with flat timing within 33.7 ps.

==============================  ======================  ======================  ======================
Figure                          1.0 (signoff_03)        1.1 first (eco_01)      1.1 final (eco_02)
==============================  ======================  ======================  ======================
Setup slack, func, slow         +0.622 ns               -0.435 ns               +0.125 ns
Hold slack, slow and fast       +0.285, +0.070 ns       +0.201, +0.029 ns       +0.333, +0.042 ns
Setup slack, shift, slow        +6.613 ns               +0.845 ns               +1.438 ns
Cells added, removed, moved     --                      6,755, 785, 0           8,769, 785, 0
Nets rerouted                   --                      10,861                  14,105
Hold cells added                --                      --                      165
Utilization                     59.9%                   63.7%                   64.2%
Cell area                       823,963 um2             921,712 um2             935,438 um2
Workload power                  30.88 mW                36.93 mW                37.27 mW
Static IR drop                  0.040%                  0.055%                  0.047%
Self-test power, typ and slow   --                      74.8 mW (typ)           75.1 and 61.5 mW
Views against flat timing       14.2 ps                 not made                33.7 ps
Chain lengths                   949/950 x 7, 448        1,048/1,049 x 7, 458    1,048/1,049 x 7, 458
Coverage, lines and branches    99.5%, 99.1%            passed                  98.8%, 98.0%
Mutants                         29 of 30, 19 of 20      29 of 30, 18 of 20      29 of 30, 18 of 20
==============================  ======================  ======================  ======================

The self-test's power comes from sign-off's power and drop checks with the test's window of the
``registers+bist`` run as the workload (``make eco-bist-power``). The interfaces' worst view arcs in
both releases are in the integration notes (Clocks and timing), from
``scripts/compare_views.py``. What was not run: the full ``make signoff`` of both releases from a
clean checkout and a ``--release`` run of the ECO configuration.
