First whole sign-off run
========================

The routed layout of final_04 (RTL at commit 0121362, LANES = 1) was rebuilt from a clean build
folder by ``make signoff`` and judged by the whole sign-off run in both modes, at the slow, typical
and fast corners, with ``--record``. Every check passed, and the run ended with SIGNOFF PASS. The
project's own checks on the same layout (floorplan and scan targets, insertion delay) passed too.

.. image:: final_01.png
   :width: 100%

Lines from the report::

  PASS  slack        39 of 39 items passed, 93 s
  PASS  electrical   19 of 19 items passed, 92 s
  PASS  clocks       16 of 16 items passed, 162 s
  PASS  gatesim      24 of 24 items passed, 298 s
  PASS  mutants      2 of 2 items passed, 437 s
  PASS  rtl          7 of 7 items passed, 591 s
          note: not a full proof: 181 of 22690 compare points rest on 20000 random cycles
  PASS  lvs          12 of 12 items passed, 631 s
  PASS  drc          3 of 3 items passed, 1629 s
          note: density was not checked
  SIGNOFF PASS fenite_ric: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==========================  ==================================
Figure                        Value                       Note
============================  ==========================  ==================================
Setup slack, func, slow       +0.267 ns                   an SRAM read into its capture
                                                          register
Hold slack, fast              +0.084 ns                   func and shift alike
Hold slack, slow              +0.233 ns
Setup slack, shift, slow      +6.345 ns
Clock latency, core_clk       1.696 ns mean at slow       limit 2.7 ns
Clock skew                    0.247 ns
Clock slew at typical         62 ps                       limit 150 ps
Static IR drop                0.058% (0.70 mV)            limit 3% a rail
Power, workload               30.7 mW                     8.5 mW of it in the clock
DRC, LVS, router markers      0, clean, 0
Die, core                     2,056.32 x 1,285.20 um,
                              2.60 mm2 core
Cell area, macro area         801,108 um2, 730,619 um2    59.0% of the core
Synthesized cells             36,654 (34,463 logic)
Coverage                      99.5% lines, 99.1%
                              branches
Mutants caught                29 of 30, 19 of 20
============================  ==========================  ==================================

What this run does not show. The IR drop is the macro's own, fed at all 81 TopMetal1 supply pins,
as the chip will feed it from above. The chip's share of the 3% is not in this figure. The kit's
density rules were not run. Two mutants survive because they change no output (the detector's
final-step peak for tone 2,047 and the table's active-count register, whose inputs do not change
between merge and the status snapshot). The hand-off Liberty, LEF and the agreement of the port arcs
with flat timing were not part of this run.

Rebuild from clean
------------------

After the RTL freeze and the frozen outline, ``make signoff`` (run signoff_02, eight threads) cleared
the build folder, rebuilt the layout to GDS, and ran the whole sign-off again, this time with the
record check against ``runs/signoff.csv``. It gave the same figures and SIGNOFF PASS with 30 checks
passed. The project's own checks that follow it in the same target passed too::

  floorplan check: all passed
  ok: core_clk: every sink within the 2.7 ns limit, the latest at 1.794 ns
  ok: a limit of 1.0 ns is refused: FAIL: core_clk: 6583 sinks over the 1.0 ns limit, the latest at 1.794 ns
  VIEWS PASS: every port arc within 0.050 ns of flat timing at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
