Release 2.3, second metal-only ECO of the per-line bypass (bypass_02)
====================================================================

Release 2.3 adds the per-line bypass to release 2.2 in metal alone. This run built its layout with
``make bypass-layout BYPASS_LAYOUT=build/bypass/layout_06 THREADS=8`` from the stage scripts of
commit 3d10033 (which e5d469e keeps), on release 2.2's routed database of run spares_01, and ran
``signoff run signoff/fenite_ric_dual_lane-eco.toml -j 10 -D layout=build/bypass/layout_06 --record``
on it with the configuration of e207229. Every own check of release 2.2 then ran on that layout with
``make -k bypass-checks BYPASS_LAYOUT=build/bypass/layout_06 THREADS=4``. The routed DEF and netlist
are the ones that ``runs/release_sums.sha256`` records for release 2.3; two builds of the same
scripts in two folders gave the same sums. The sign-off command gave SIGNOFF PASS, and every own
check passed but one: the interface arcs against release 2.2's views miss the 50 ps bound on the APB
inputs' setup and, in the shift mode, on the resets' setup. Release 2.3 is therefore not signed off.

.. image:: bypass_02.png
   :width: 100%

The whole layout, with the 47 spare cells that the ECO uses highlighted. They show better in the
view of the area round them, where they are the green marks (modules 2, 4 to 6, 9 to 12, 20, 30
and 41):

.. image:: bypass_02_spares.png
   :width: 100%

What changed against run bypass_01
----------------------------------

=====================  ==========================================  ==========================================
Item                   bypass_01                                   bypass_02
=====================  ==========================================  ==========================================
Cell list              written by hand in the edits stage          synthesized from ``eco/bypass/patch.sv``
                                                                   onto the spare types (``make
                                                                   bypass-patch``), 41 cells, proved equal
                                                                   to the patch's RTL
Clock tap              nearest inner net with room                 inner net whose estimated slew stays
                                                                   under 125 ps and rises by 10 ps at most
Behind each gate       the four registers                          the module's ``buf_4``, then the four
                                                                   registers
Chains                 all new registers of a clock in one         each register in the nearest chain with
                       stretch                                     room under an even share
Hold stage             constraints read before the tree was        parasitics extracted and the tree
                       marked built (ideal clock at the ports)     marked built first, functional mode
                                                                   then shift mode
Antenna cure           the router's default                        bridges alone
                                                                   (``-bridge_antennas``)
=====================  ==========================================  ==========================================

Two trial layouts came between them. In the first (bypass_05), the taps had only the absolute slew
bound, raised their nets' slew by up to 40 ps and took the clock of 1,162 base registers 30 to
90 ps later at the slow corner; the 10 ps rise bound came from it. Before it, nearest-first joining
left chain 0 at 1,182 flops against 1,184 and the floorplan check refused it.

The change in metal
-------------------

The patch's synthesis gives 16 flops (``dfrbpq_1``, bound to spare ``sdfrbpq_1``), 4 ``slgcp_1``,
3 ``nor2_1``, 6 ``inv_2``, 5 ``a21oi_1`` and 7 ``mux2_1``, 41 cells, with 41 output nets, 19 base
nets that gain a reader and 6 whose reader moves (``build/bypass/patch/counts.txt``). The edits
bound them and added five ``buf_4``: one behind each register group's gate and one for
``shadow_pending``, which had room for 3 of its 4 new pins under the fanout of 8. The hold stage
added one ``dlygate4sd3_1`` before ``u_detector.prev_power[1]``'s scan input (0.061 ns at the fast
corner). That is 47 spares used and 1,703 left of release 2.2's 1,750.

Each register group, from ``bypass_1_edits.log`` and ``make bypass-timing``, at the slow corner in
the functional mode:

================  ========  ================================  ===========  ==============  ===========  ============  ===========
Group             Module    Tap (driver, loads after)         Tap slew,    Gate to buffer  Register     Register      Worst hold,
                                                              before and   slew            clock slew   insertion     slow and
                                                              after                                                   fast
================  ========  ================================  ===========  ==============  ===========  ============  ===========
CTRL              m11       ``clknet_3_0_0`` of pclk          83, 89 ps    55 ps           54 ps        1.052 ns      0.458,
                            (``buf_8``, 4)                                                                            0.158 ns
payload           m5        ``clknet_4_2_0`` of pclk          80, 90 ps    72 ps           58 ps        1.296 ns      0.412,
                            (``buf_4``, 3)                                                                            0.134 ns
shadow            m10       ``clknet_12_4_0`` of core_clk     89, 91 ps    48 ps           52 ps        2.194 ns      0.776,
                            (``inv_16``, 3)                                                                           0.271 ns
active            m9        ``clknet_12_3_0`` of core_clk     83, 91 ps    61 ps           55 ps        2.195 ns      0.480,
                            (``inv_16``, 4)                                                                           0.143 ns
================  ========  ================================  ===========  ==============  ===========  ============  ===========

Each gate drives one buffer, and each buffer its four registers. The payload group sits 466 um from
its signals, since the taps near the register block had no slew to spare; its data come from the
CTRL registers on pclk and go to the shadow registers across the domain crossing, where the
payload's crossing rule holds them.

The new registers joined the chains one at a time, each ahead of the nearest register of a chain
with room: the eight pclk registers in chain 7, which grew from 458 to 466 flops, and the eight
core_clk registers in chains 0 to 6, which came out at 1,183 or 1,184 flops. Two of the core joins
are long, 760 and 827 um into chains 1 and 0, since those chains were the ones still short.

What the router touched
-----------------------

The edits changed the connections of 134 nets: the 46 new nets (16 register outputs, 4 gated and 4
buffered clocks, 21 gate outputs and the ``shadow_pending`` buffer's), 4 tap nets, 38 tie nets of
the used modules and 46 base signal nets (the patch's readers and moved pins, the scan links and the
scan enables). Their old wires were destroyed and routed again, every other wire held; the hold
stage changed 3 more. The router left no violation and no antenna fault.

Sign-off
--------

The ``[frozen]`` table held ports, base layers, pins, pin order, outline and the clock tree against
release 2.2's routed DEF, with the four used gates, their buffers and their sixteen registers under
``except``. Sign-off counts 176 rerouted nets against the goal of 227: 47 new nets and 129 whose
wires differ from release 2.2's. Of the 137 nets that the stages changed, 47 are new, and a
comparison of the two DEFs finds new wires on 88 of the other 90. The remaining 41 are nets that the
router moved to make way, five of them clock tree nets whose connections stay. The worst hold
is 0.069 ns at the fast corner, on the scan input of ``spare_m9_flop3``, against release 2.2's
0.101 ns; the hold stage's own timing read that path at over 0.1 ns, its margin, so the two timers
differ there by about 30 ps. The mutants survivor is mutant 10, the enable that only widens, listed
as equivalent as in release 2.2.

::

  PASS  frozen       7 of 7 items passed, 271 s      clock_tree: frozen.except allows 24 changes
  PASS  bench        16 of 16 items passed, 82 s
  PASS  coverage     3 of 3 items passed, 270 s      lines 99.796 %, branches 99.616 %
  PASS  mutants      2 of 2 items passed, 716 s      29 of 30 (one proved equivalent), 20 of 20
  PASS  equiv        6 of 6 items passed, 149 s
  PASS  crossings    11 of 11 items passed, 108 s
  PASS  slack        39 of 39 items passed, 168 s    setup +0.828 ns, hold +0.069 ns (fast)
  PASS  clocks       16 of 16 items passed, 244 s
  PASS  power        4 of 4 items passed, 495 s
  PASS  routing      6 of 6 items passed, 508 s
  PASS  lvs          12 of 12 items passed, 744 s
  PASS  rtl          7 of 7 items passed, 844 s
  PASS  drc          3 of 3 items passed, 2062 s
  PASS  goals        7 of 7 items passed, 0 s        power_mw 23.07 (22.951 to 23.151), nets_rerouted 176 (at most 227)
  SIGNOFF PASS fenite_ric_dual_lane-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

``make bypass-checks`` ran 27 steps in 43 minutes at four threads, 26 passing and one missing. The
bad inputs of every check (its ``test-`` step) were refused for their stated reasons, the spare
check's ten among them (release 2.2's six and four on used spares).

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

The arcs, release 2.2's views (spares_01) against release 2.3's, are in the integration notes
(Release 2.3 (per-line bypass)). Every arc but two stays within 24 ps:

=======  ===============  ============  =============  =============  ========
Mode     Corner           Interface     Release 2.2    Release 2.3    Change
=======  ===============  ============  =============  =============  ========
func     slow             APB in setup  3.334          4.096          +0.762
func     typical          APB in setup  1.992          2.316          +0.323
func     fast             APB in setup  1.226          1.367          +0.141
shift    slow             resets setup  3.229          4.333          +1.104
shift    typical          resets setup  1.914          2.501          +0.587
shift    fast             resets setup  1.207          1.497          +0.290
=======  ===============  ============  =============  =============  ========

Cause, read from the paths at the slow corner. The read-back's ``a21oi_1`` and ``inv_2`` stand in the
paths from the APB decode into read-data bits 4 to 7 and 12, and a module holds only one
``a21oi_1``, so the five come from modules 150 to 320 um from the read registers. The wires to them
also load the decode's own weak cells: ``sel_config``'s ``nor3_1`` slows by 0.52 ns and takes
untouched bits such as ``apb_prdata[16]`` with it, and ``nor0``, which drives the four read terms,
has 1.57 ns of slew. The shift mode's reset arc is the same decode, timed from ``presetn``. A third
trial bound the read-back gates with the read registers weighted three times, and since the spares
near those registers lie farther from the decode, ``apb_psel``'s slack fell by another 0.36 ns. The
miss stays in ``signoff/pending`` with these figures; spares by the register block, or a read path
that keeps release 2.2's gates, would close it.

Release 2.2 against release 2.3
-------------------------------

=========================================  =================================  =================================
Item                                       Release 2.2 (spares_01)            Release 2.3 (bypass_02)
=========================================  =================================  =================================
Cells in the layout                        167,712                            167,712, each where it stood
Spares used, left                          0, 1,750                           47, 1,703
Nets rerouted (sign-off)                   none                               176, goal at most 227
Workload power, typical corner             23.051 mW                          23.07 mW
Setup slack, slow corner                   +0.828 ns                          +0.828 ns
Hold slack, slow and fast corners          +0.334, +0.101 ns                  +0.333, +0.069 ns
core_clk insertion, slow (min, mean, max)  1.838, 2.293, 2.616 ns             1.836, 2.292, 2.616 ns
pclk insertion, slow (min, mean, max)      0.974, 1.053, 1.131 ns             0.974, 1.060, 1.260 ns
Clock slew at tree pins, slow and typical  136, 87 ps                         136, 89 ps
Chains                                     7 of 1,182 or 1,183, pclk 458      7 of 1,183 or 1,184, pclk 466
Interface arcs                             the reference                      within 24 ps, but APB in setup
                                                                              +0.762 ns and shift resets setup
                                                                              +1.104 ns at the slow corner
=========================================  =================================  =================================

What was not run
----------------

A rebuild of release 2.3 from a clean checkout belongs to the release run, which is recorded
separately. The patched bench, coverage and mutants ran in the sign-off above and in the landing
checks, not again here. The reset check judges the patched RTL; a run on the ECO's routed netlist
was not added, since the check's bench treats the chains' unreset scan outputs as unknown.
