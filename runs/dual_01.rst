Two-lane derivative, first full pass (dual_01)
==============================================

The first layout of ``fenite_ric_dual_lane`` was built from the RTL of commit e2c3547 with the flow
of commit 42d1d4b (``make dual-final THREADS=8``), with the outline sized from the synthesized
netlist and release 1.0's stage scripts unchanged. Synthesis, placement, the clock trees, routing
and the GDS took about 15 minutes. The sign-off command then ran on it at every corner in both modes
(``signoff run signoff/fenite_ric_dual_lane.toml --only logic,timing,layout,decks``, 40 minutes, DRC
30 of them). The bench, coverage and mutants ran on the same RTL in a separate run
(``--only lock,design,bench,coverage,mutants``), recorded in the verification document.

.. image:: dual_01_place.png
   :width: 100%

The picture is the placed design. The tone SRAM rows and the channel sit as in release 1.0, the
state SRAM under ``tb2``, and both kernel SRAMs in the south row east of the corridor.

Results
-------

Every check that ran passed::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed, 1804 s
  PASS  lvs          12 of 12 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 386 of 27956 compare points rest on 20000 random cycles
  SIGNOFF PARTIAL fenite_ric_dual_lane (not signed off): 22 passed; not applicable: frozen; not run:
  lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

===============================  =====================================================
Figure                           dual_01
===============================  =====================================================
Synthesized cells                51,138 (42,616 without buffers and ties)
Placed cells, final, filler out  60,279 (56,693 after placement)
Die                              2,268.00 x 1,417.50 um, 58.9% utilization final
Setup, slow corner               +0.241 ns (a table probe register into a clock gate)
Hold, fast corner                +0.065 ns
Shift setup, slow corner         +1.322 ns
core_clk arrival, slow           1.775 ns mean, port skew 0.153 ns (at most 0.5)
Clock pin slew, typical          63.3 ps (at most 150)
Workload power                   36.57 mW (11.03 mW of it in the clock tree)
Static drop                      0.045% VDD, 0.046% VSS
Router violations, DRC           0, 0
===============================  =====================================================

At placement the worst paths were SRAM reads into their capture registers (+0.543 ns, kernel0's
``A_DOUT[17]``). The two-lane sum at edge 4 had +0.902 ns, so the subtract path needs no change.

Hold cells by pin class
-----------------------

The final layout held 1,099 hold cells (``scripts/hold_cells.tcl``, which follows each hold cell
through further delay cells and buffers to the pins it serves)::

  SRAM functional inputs              540
  SRAM BIST address and enables       194
  SRAM BIST data and mask             134
  scan inputs of flops                149
  flop data inputs                     75
  other cells                           7

Each SRAM's BIST data and mask pins hang on four pattern registers in its port unit, but synthesis
had put fan-out buffers behind them, and hold repair delayed each branch on its own: 134 cells on 28
register nets. The derivative's clock tree stage now puts one delay cell between each pattern register
and its fan-out before the repair (commit 33b029d). A trial of the whole layout with that stage
gave 44 hold cells on those pins, 28 of them the new delays, and 1,087 in all, with setup and hold
met after the tree and no router violation.

What follows
------------

The RTL was frozen at e2c3547 with this outline (the specification, RTL freeze of the derivative).
The next run rebuilds the layout with the frozen die and the pattern delays, and runs the whole
sign-off with the bench, the goals and the record. Not checked here: the bench on the netlists
(gatesim), the goals and the record, which this run left out.
