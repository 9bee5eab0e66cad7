Release run of release 2.0 (release_02)
=======================================

``make signoff SIGNOFF_ARGS_1.0=--release SIGNOFF_ARGS_2.0=--release`` ran once, as one command, in
a clean clone of commit 9780571 with an empty build folder beside the specification's lock, so that
the lock check compared the limits. Each half rebuilt its layout at the thread count of its
recorded run (12, 10 and 8), ran the sign-off command on it and then the project's own checks. The
whole command took 134 min 31 s and ended with no failure::

  OPEN, not signed off (listed misses):
    sign-off of release 1.1 gave SIGNOFF OPEN on pending items, see build/eco/signoff.log
    view arcs of 1.0 and 1.1 beyond their bounds (pending rows compare-views/tone-in and apb-in-setup)
  no failure, and the releases above with listed misses stay open

.. image:: fenite_ric_dual_lane.png
   :width: 480

The picture is the routed derivative of this run (``scripts/layout_image.tcl`` on its DEF).

Halves
------

===========  ===================  ===========  =============================================
Half         Started (UTC)        Took         Sign-off
===========  ===================  ===========  =============================================
1.0          2026-12-26 03:59:31  22 min 9 s   SIGNOFF PASS with ``--release``, 30 passed
1.1 ECO      2026-12-26 04:21:40  64 min 41 s  SIGNOFF OPEN, 30 passed, open: goals
2.0          2026-12-26 05:26:21  47 min 40 s  SIGNOFF PASS with ``--release``, 30 passed
===========  ===================  ===========  =============================================

Release 1.0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 559 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fenite_ric: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1::

  PASS  frozen       6 of 6 items passed, 288 s
  PASS  record       21 of 21 items passed, 0 s
          fail nets_rerouted: 13051 (at most 12000) [open: 13,051 nets rerouted against ...]
          fail power_mw: 32.051 (at most 31.88) [open: 32.05 mW of workload power against ...]
  SIGNOFF OPEN fenite_ric-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 2.0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 188 s
  PASS  drc          3 of 3 items passed, 704 s
  PASS  mutants      2 of 2 items passed, 910 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fenite_ric_dual_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ``--release`` run leaves the kit's extra DRC rules out, as sign-off does for a design of more
than 10,000 cells, so drc took 704 s here against 2,080 s in run dual_04, which ran them on the same
GDS and passed.

Routed layouts
--------------

Every routed DEF and netlist has the sum of its recorded run, and ``make check-release-sums`` passed
in each half. The derivative's sums are now in ``runs/release_sums.sha256``.

=======  ==========================  ==========================  ==========
Release  DEF (SHA-256, first 16)     Netlist                     Recorded
=======  ==========================  ==========================  ==========
1.0      55a044be35f38b75            877f1957a7f45c42            release_01
1.1      0017ced346386f5c            be09733330e0f1bf            eco_04
2.0      11dfb87f8ed747ce            86b7814ecfc12197            dual_04
=======  ==========================  ==========================  ==========

Release 2.0's figures
---------------------

The sign-off figures are those of run dual_04, since the layout is the same: setup +0.624 ns and
hold +0.305 ns at the slow corner, hold +0.098 ns at the fast one, shift setup +1.399 ns, 37.11 mW of
workload power, a static drop of 0.053% and 59.1% utilization. The bench now has the stuck-bit step
(verification, Stuck bits through the SRAM models), which moved coverage and the mutant count:

============================  ====================  ====================
Figure                        dual_04               release_02
============================  ====================  ====================
Lines                         99.30%                99.77%
Branches                      98.78%                99.54%
Mutants, all modules          29 of 30              30 of 30
Mutants, control logic        19 of 20              19 of 20
Bench, RTL simulation         not recorded          36.2 s
============================  ====================  ====================

Own checks on the derivative's layout, each with its bad inputs refused:

==============================  ==========================================================
Check                           release_02
==============================  ==========================================================
Floorplan and chains            pass
Clock insertion, slow           ``core_clk`` latest 2.251 ns, ``pclk`` 1.087 ns, limit 2.7
Clock slew, every tree pin      0.120 ns at the typical corner (0.182 ns slow, reported)
Port cells                      178 ports, at most 15.4 um and 10.2 fF (``core_clk``)
A_BIST_EN                       pass at the slow and fast corners
Views against flat timing       VIEWS PASS, 15.9 ps at worst, transitions 1.8 ps,
                                pin capacitance 0.001 fF
Scan shift, routed netlist      SCAN PASS, 8 chains of 1,438 bits
Reset check                     XCHECK PASS, 400 core cycles
SRAM fault runs                 6 of 6 runs pass
Self-test power                 81.48 mW typical, 66.48 mW slow; drop 0.051% and 0.050%
==============================  ==========================================================

The hand-off folder ``build/dual_lane/views`` of this run names the source commit and the layout::

  fenite_ric_dual_lane hand-off views
  Generated by 'make dual-views' (flow/views.mk) from the routed layout with these SHA-256 sums:
  11dfb87f8ed747ce315ff30881c1841eba9cd69a3514f209ab7bc138ed869956  6_final.def
  86b7814ecfc12197cc4c524ec0c5d9c0447e8c8b00b2ea0664e1322ff130a2e8  6_final.v
  81a0795fa6ae1dd0be4681a1e3282589577715b99c0d9e554b140d313548152c  6_final.gds
  Source commit: 9780571c236ff1ade77e44c1e413b2dee5eb4b17

The GDS sum differs from run dual_04's in the date records alone. A record-by-record comparison in a
scratch script, skipping the library and structure dates (BGNLIB and BGNSTR), found all 8,697,944
records equal.

Releases 1.0 and 1.1
--------------------

Release 1.0's own checks passed as in run release_01b, with its views within 14.2 ps of flat timing,
and its scan shift and reset check passed. Release 1.1's own checks passed but for the view arcs
against release 1.0, which missed their bounds by the figures of run eco_04 (tone-in hold
+0.121 ns, ``tin_ready`` +0.146 ns, APB input setup +2.022 ns at the slow corner); its views are
within 34.0 ps of flat timing. Both of its listed misses were reported as open and not as failures.

Not run here: the landing checks on this clone. They passed 13 of 13 in another clean clone of
commit 9780571 while this run was going, in 50 min 39 s, with the equivalence proof taking 36.8
minutes on the loaded machine.
