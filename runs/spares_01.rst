Release 2.2 signed off with spare modules and chains ordered by clock branch (spares_01)
=======================================================================================

Release 2.2 is release 2.1 with 70 spare modules in its base layers and its scan chains restitched
by clock branch once the tree is built. Its layout was built from an empty folder with ``make
sp-final THREADS=8`` at the flow scripts of commit eeba476, and the whole sign-off ran on it with the
record (``signoff run signoff/fenite_ric_dual_lane-spares.toml -j 8 --record``). It gave SIGNOFF
PASS, with the workload at 23.05 mW against the goal of 30.0 mW, and every one of the project's own
checks passed on the layout.

.. image:: spares_01.png
   :width: 100%

The picture is the routed layout with the spare cells highlighted (``scripts/layout_image.tcl`` with
``HIGHLIGHT='spare_*'``). The modules sit on an 11 x 8 grid, at the centroid of each tile's logic, or
in the middle of a tile's free rows where it holds no logic (the corners beside the SRAMs).

Sign-off
--------

::

  PASS  bench        16 of 16 items passed, 80 s      the runs took 45 s in all
  PASS  coverage     3 of 3 items passed, 182 s       lines 99.79 %, branches 99.61 %
  PASS  mutants      2 of 2 items passed, 1280 s      29 of 30 (1 proved equivalent), 20 of 20 (1 set aside)
          note: survivor 10 (all): ... test_mode stuck at 1 in 'scan_en | test_mode' ...
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  slack        39 of 39 items passed, 223 s
  PASS  clocks       16 of 16 items passed, 487 s     slew 87.3 ps at typical, port skew 0.256 ns
  PASS  electrical   19 of 19 items passed, 219 s     fanout at most 8 everywhere
  PASS  power        4 of 4 items passed, 539 s       23.05 mW on the run test=workload, typ_1p20V_25C
  PASS  ir           2 of 2 items passed, 929 s       VDD 0.038 %, VSS 0.027 %
  PASS  drc          3 of 3 items passed, 2289 s
  PASS  lvs          12 of 12 items passed, 963 s
  PASS  goals        5 of 5 items passed, 0 s         power_mw 23.051 (at most 30)
  SIGNOFF PASS fenite_ric_dual_lane-spares: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench is the one of commit 35c0ed4, with the tone SRAM access check, so mutant 15, which
survived release 2.1's run low_power_01, is caught here by the workload run. Mutant 10 survives as
before, listed as equivalent in function with release 2.1's gate duty report as its reason.

Spare modules
-------------

``make sp-check-spares``::

  total: 1750 spare cells, 33530.1 um2, 1.04% of the die
  70 modules of 25 cells: sg13g2_a21oi_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_inv_2 2 ...
  ok: 1750 of 1750 spare cells fixed
  spare inputs: 3430, 3430 tied to their module's own tie cells
  spare outputs: 1260, 1260 open
  tie cells: 490, 6 inputs: 140 tie cells, 7 inputs: 210 tie cells, 8 inputs: 140 tie cells
  ok: 0 spares in a scan chain
  clock tree: 2379 nets, 8915 clock pins
  ok: 0 spare pins on the clock tree
  ok: every point of the standard-cell area within 198.0 um of a module (limit 200 um)
  spare check: all passed

``make sp-test-spares`` refused its six bad layouts (an input left open, a tie cell with nine
inputs, a spare flop in a chain, a spare clock pin on a leaf, a connected output, no spares). The
routed DEF holds the same 1,750 spare lines as the placed one, so no later step moved or touched a
spare.

Three checks had to learn about the spares before they passed. The floorplan check counted the 280
spare flops as scan flops that no chain reaches, and read no setting through the ``include`` of
``flow/spares/config.mk``. The clock insertion and clock slew checks found 280 register clock pins
on no tree. Each now leaves out a register whose instance starts with ``spare_`` and whose clock is
driven by a tie cell, and says how many it left out. The tree stage of release 1.0's flow had tried
to give the tied clock nets a buffer (RSZ-3003 on a dont-touch tie net), and now skips a net driven by
a tie cell. Release 2.1's tree stage, run again with that change, gave the same database.

Scan order
----------

The tree stage's log, first as the chains were stitched after global placement, then as they were
restitched by branch (a late step is one where the capture clock comes more than 10 ps after the
launch clock at the slow corner)::

  Scan chains as stitched: 200702 um, 1979 late steps
  Scan chain 0 by branch: 1182 flops, 24167 um, 46 steps with the capture clock over 10 ps later, 112 ps at most
  Scan chain 3 by branch: 1182 flops, 35912 um, 52 steps with the capture clock over 10 ps later, 52 ps at most
  Scan chain 7 by branch: 458 flops, 8311 um, 9 steps with the capture clock over 10 ps later, 100 ps at most
  Scan chains by branch: 200528 um, 296 late steps

The chains keep their count and lengths (1,182 or 1,183 flops on the seven core chains and 458 on
the pclk chain, 1,439 bits each with their padding). ``make sp-scan-sim`` shifted through all eight
chains of the routed netlist, and refused its swapped and shortened chains.

``make sp-power-budget`` splits the 23.05 mW by class: registers 11.178 mW, tree 4.812 mW, logic and
data buffers 4.413 mW, SRAMs 2.076 mW, gates 0.353 mW, latches and hold delays 0.219 mW, and the
1,750 spare cells 0.000 mW at three decimals. It had refused the spare flops at first, since their
clock nets are on no tree; it now puts every ``spare_`` cell in a class of its own and leaves the
spare flops out of the enable groups.

Hold cells by the class of pin that each serves (``make sp-hold-cells``, ``scripts/hold_cells.tcl``
on the routed DEF):

=================================  ===========  ===========
Class                              Release 2.1  Release 2.2
=================================  ===========  ===========
Scan inputs of flops               643          44
Flop data inputs                   114          319
SRAM functional inputs             754          756
SRAM BIST address and enables      91           92
SRAM BIST data and mask            26           36
Other cells, no sink               28           26
All                                1,656        1,273
=================================  ===========  ===========

Release 2.1's count on scan inputs includes 79 strings of hold cells that served a scan input and a
functional pin at once, which the count files under the first pin it finds. With the chains
restitched these strings are gone, and the functional inputs count more of their own cells.

Release 2.1 against release 2.2
-------------------------------

===================================  ===================  ===================
Figure                               2.1 (low_power_01)   2.2 (spares_01)
===================================  ===================  ===================
Placed cells, filler out             59,893               61,111 (1,750 spare)
Spare cells and area                 none                 1,750, 33,530 um2 in 70 modules
Utilization, cells and macros        58.5%                59.4%
Workload power, typical              23.19 mW             23.05 mW
Setup, slow                          +0.754 ns            +0.828 ns
Hold, slow and fast                  +0.241 / +0.079 ns   +0.334 / +0.101 ns
Shift setup, slow                    +1.571 ns            +1.346 ns
Insertion, core_clk at slow          2.316 ns latest      2.616 ns latest
                                     2.070 mean           2.293 mean
Clock slew, slow / typical           132 / 85 ps          136 / 87 ps
Static drop, workload                0.046%               0.038%
Self-test power, typical / slow      65.27 / 53.66 mW     65.12 / 53.53 mW
Static drop, self-test               0.061% / 0.065%      0.050% / 0.050%
Registers / clock tree power         11.15 / 4.98 mW      11.18 / 4.81 mW
Scan wire (Manhattan, estimate)      199,653 um (a)       200,528 um
Views against flat timing            13.7 ps              11.6 ps
===================================  ===================  ===================

(a) release 2.1's chains as stitched, measured by the scan order script's own report on release
2.1's tree stage in a trial build.

The tree came out deeper. Its builder made 2,066 buffers on the changed placement against 1,990,
and after sizing 119 of them were ``buf_1`` against 51, so every sink is about 0.22 ns later at the
slow corner and the latest 0.30 ns later, 84 ps inside the 2.7 ns limit. The spares themselves are
not the cause: a trial that removed the spare cells from the placed database before the tree stage
also lost slack there (+0.717 ns after the tree, against release 2.1's +0.910 ns on the flow's
estimate), so the moves of the placement around the modules are. The interface arcs move with it. At the slow corner tone-out's clock-to-output is
0.49 ns later and tone-in's setup asks 0.42 ns less, against release 2.1's views
(``scripts/compare_views.py``); the full table is in the integration notes.

What was not run
----------------

The kit's density rules were not run and the macro holds no metal fill. The equivalence proof of the
placed netlist ran only in sign-off's own check, not in ``tools/equiv.sh``. The layout was built
once at eight threads; its rebuild from a clean checkout is part of ``make signoff``'s release 2.2
half, which has not run yet.
