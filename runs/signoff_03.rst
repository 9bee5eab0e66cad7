Whole sign-off after the port cells and the metric change
==========================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at commit 8706db4 cleared the build folder,
synthesized the RTL of commit 9be0a15 (the fit's interpolated LOG), rebuilt the layout with a cell
beside every signal pin, and ran the whole sign-off in both modes at the three corners. Every check
passed and the run ended with SIGNOFF PASS. The project's own checks on the layout, the hand-off
views and the view check (run views_02) passed in the same make call. The outline stayed at the
frozen die, which is now a goal of the specification's limits.

.. image:: signoff_03.png
   :width: 100%

Lines from the report::

  PASS  bench        16 of 16 items passed, 50 s
  PASS  slack        39 of 39 items passed, 94 s
  PASS  electrical   19 of 19 items passed, 92 s
  PASS  clocks       16 of 16 items passed, 156 s
  PASS  gatesim      24 of 24 items passed, 356 s
  PASS  mutants      2 of 2 items passed, 469 s
  PASS  rtl          7 of 7 items passed, 611 s
          note: not a full proof: 228 of 22906 compare points rest on 20000 random cycles
  PASS  lvs          12 of 12 items passed, 633 s
  PASS  drc          3 of 3 items passed, 1651 s
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS fenite_ric: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not compared, since ``--record`` wrote the new figures to ``runs/signoff.csv``.

==============================  ======================  ======================
Figure                          signoff_02              signoff_03
==============================  ======================  ======================
Setup slack, func, slow         +0.267 ns               +0.622 ns
Hold slack, slow and fast       +0.233, +0.084 ns       +0.285, +0.070 ns
Setup slack, shift, slow        +6.345 ns               +6.613 ns
Clock latency, core_clk         1.696 ns mean           1.586 ns mean
Clock skew, clock slew          0.247 ns, 62 ps         0.294 ns, 65 ps
Static IR drop                  0.058%                  0.040%
Workload power                  30.7 mW                 30.9 mW
Synthesized cells               36,654                  38,306
Placed instances                44,596                  46,355
Cell area, utilization          801,108 um2, 59.0%      823,963 um2, 59.9%
Hold cells                      914                     956
Largest pin capacitance         0.172 pF                0.0101 pF
Coverage, lines and branches    99.5%, 99.1%            99.5%, 99.1%
Mutants caught                  29 of 30, 19 of 20      29 of 30, 19 of 20
Grid cases fitted right         not run                 95 of 95
==============================  ======================  ======================

The setup gain is that of the port cells (run ports_01). The fit's metric pipeline kept its six
stages and is not among the worst paths, which are SRAM reads into their capture registers. The
fast-corner hold is ``tin_line[1]`` into its ingress register, whose minimum input delay is 0 ns.
The 1,652 new cells of the fit raised the utilization by 0.8 points inside the frozen outline.

What this run does not show. The IR drop is the macro's own, with every TopMetal1 strap fed, as the
chip will feed it from above. The kit's density rules were not run. Two mutants survive because they
change no output, as before. The equivalence of the routed netlist rests on random simulation for
228 of 22,906 compare points in the lane's multipliers.
