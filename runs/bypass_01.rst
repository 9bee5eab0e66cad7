Release 2.3, first metal-only ECO of the per-line bypass (bypass_01)
===================================================================

Release 2.3 adds the per-line bypass (CTRL[7:4] BYPASS, CONFIG[15:12] REVISION) to release 2.2 in
metal alone, on release 2.2's routed database, with the spare cells of its base layers. Its RTL,
model, bench and documents are the patches of ``eco/bypass`` (``make bypass-src``), and its layout
is the stages of ``flow/bypass/`` (``make bypass-layout``: edits, route, hold, finish, then the
flow's own final report and GDS merge on the variant ``bypass``). This run built the layout with
``make bypass-layout THREADS=8`` and ran ``signoff run signoff/fenite_ric_dual_lane-eco.toml -j 12
--record`` on it. The sign-off command gave SIGNOFF PASS, but three of the project's own checks miss on
this layout, so release 2.3 is not signed off and is not released.

.. image:: bypass_01.png
   :width: 100%

The picture is the ECO's routed layout with the 48 spare cells that it uses highlighted
(``HIGHLIGHT`` of ``scripts/layout_image.tcl``). At this scale they show only as small marks in
modules 3 to 12, 19, 20, 22, 40 and 41.

The change in metal
-------------------

The edits stage finds each signal that the change reads through a pin in the routed database, binds
each new cell to a free spare of its type near its loads, and rewires only connections. Each group
of four registers sits in one module under that module's own ``slgcp_1``, enabled by its load term
and clocked from an inner net of the tree that feeds only buffers and inverters, so no existing leaf
or gate gains a load::

  ECO bypass: ctrl gate spare_m11_gate0 clocked from clknet_3_0_0_clock_root_net_pclk (4 loads)
  ECO bypass: payload gate spare_m10_gate0 clocked from clknet_4_1_0_clock_root_net_pclk (3 loads)
  ECO bypass: shadow gate spare_m3_gate0 clocked from clknet_12_4_0_clock_root_net_core_clk (3 loads)
  ECO bypass: active gate spare_m9_gate0 clocked from clknet_10_0__f_clock_root_net_core_clk (5 loads)
  ECO bypass: spares used 42: sg13g2_slgcp_1 4 sg13g2_sdfrbpq_1 16 sg13g2_nor2_1 3 sg13g2_inv_2 6 sg13g2_a21oi_1 5 sg13g2_mux2_1 7 sg13g2_buf_4 1
  ECO bypass: nets touched 124
  ECO bypass route: 124 nets changed, old wires of 82 removed

The 42 cells are the change's 41 and one ``buf_4``, since ``shadow_pending`` already drives seven
loads. The hold stage put a spare ``dlygate4sd3_1`` before five pins (``apb_pwdata[4:7]`` into the
CTRL registers at -0.454 ns, and ``apb_prdata[12]``'s register under the 0.1 ns margin), 48 spares
in all, 1,702 left. The new registers join the chains by wiring, eight ahead of an ungated register
in chain 2 (``core_clk``) and eight in chain 7 (``pclk``). The router left no violation after its
second pass, and three antenna faults on new wires were mended by jumpers to a higher metal.

Sign-off
--------

::

  PASS  frozen       7 of 7 items passed, 209 s       clock_tree: frozen.except allows 20 changes
  PASS  bench        16 of 16 items passed, 90 s
  PASS  coverage     3 of 3 items passed, 236 s
  PASS  mutants      2 of 2 items passed, 597 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  crossings    11 of 11 items passed, 110 s
  PASS  slack        39 of 39 items passed, 135 s
  PASS  clocks       16 of 16 items passed, 198 s
  PASS  routing      6 of 6 items passed, 564 s
  PASS  lvs          12 of 12 items passed, 773 s
  PASS  rtl          7 of 7 items passed, 845 s
  PASS  drc          3 of 3 items passed, 2011 s
  PASS  goals        7 of 7 items passed, 0 s         power_mw 23.067 (22.951 to 23.151), nets_rerouted 133 (at most 227)
  SIGNOFF PASS fenite_ric_dual_lane-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` table holds ports, base layers, pins, pin order, outline and the clock tree against
release 2.2's routed DEF, with the four used gates and their sixteen registers under ``except``.
Setup +0.822 ns and hold +0.101 ns (release 2.2: +0.828 and +0.101 ns), ``power_mw`` 23.067 against
release 2.2's 23.051, and ``nets_rerouted`` 133 against the specification's 127 plus 100.

Own checks
----------

Run on the ECO's layout with the release 2.2 targets and the layout pointed at the ECO's results:

=========================  =======  ============================================================
Check                      Result   Figure
=========================  =======  ============================================================
Clock insertion            pass     core_clk 2.616 ns latest at slow, pclk 1.228 ns
Clock slew, slow corner    miss     8 tree pins at 151 ps against 150 ps
Clock slew, typical        pass     96 ps
Port cells, A_BIST_EN      pass
Views against flat timing  pass     16.3 ps
Interface arcs vs 2.2      miss     APB input setup +1.265 ns at slow, over the 50 ps bound
Chains                     miss     chain 2 of 1,191 flops against 1,182 and 1,183 on the others
Scan shift                 fail     the simulation expects release 2.2's 1,183 flops in chain 2
Spare check                not run  it refuses every used spare; it has no list of used ones
Reset check                pass     on release 2.2's netlist, not the ECO's (see below)
=========================  =======  ============================================================

Causes found:

- Clock slew. Two taps were taken on nets already near the limit. The payload gate's tap,
  ``clknet_4_1_0_clock_root_net_pclk``, drives ``clkbuf_5_1`` and ``clkbuf_5_2`` as well, which now
  reach 151 ps at the slow corner, and the shadow gate in module 3, 181 um from its signals, passes
  151 ps to its four registers. The tap choice must leave at least 20 ps of slew on the chosen net,
  as the plan's example (41 to 48 ps on a ``buf_8`` net) does.
- APB input setup. The delay cells that the hold stage put before ``apb_pwdata[4:7]`` sit in the APB
  input path, so its setup arc grows by the cell's delay. The hold stage must use a spare buffer, or
  a delay cell after the register's fan-out point, on input paths that the views time.
- Chains. All eight core_clk registers join one chain, so the chains lose their balance; spread over
  the seven core chains, one or two each, they keep it within one or two flops. The scan shift
  simulation reads the chain lengths of release 2.2's report, and needs the ECO's own.
- The reset check ran on release 2.2's design description, since the ``sp-`` rules set their own,
  so it did not judge the ECO's netlist.

What was not run
----------------

The spare check in a mode that lists the used spares, the SRAM fault runs, the self-test power and
the power budget on the ECO's layout, and a rebuild of the ECO from a clean checkout. The hand-off
folder, integration and release notes of release 2.3 wait for a layout that passes every own check.
