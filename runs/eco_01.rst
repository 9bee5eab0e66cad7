First sign-off of the release 1.1 ECO
=====================================

The ECO stages added the self-test's units of the 1.1 netlist (synthesized with their borders kept,
commit c3ce5b1 and 37e01c2) to release 1.0's routed database, in the stage scripts' first complete
version (run r5 of the layout work, before commit 70ba136). The sign-off command then ran on that
layout with the ECO's configuration (``signoff run signoff/fenite_ric_eco.toml``, run eco_try1).
DRC, LVS, antennas, the grid, the crossings, the bench on both netlists, coverage, mutants, the
equivalence of the final netlist with the 1.1 synthesis and with the 1.1 RTL, power and drop all
passed. Five checks failed::

  FAIL  electrical   17 of 19 items passed, 205 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_buffer.u_tb1.u_macro/A_DOUT[31] 68 fF (at most 64)
  FAIL  slack        38 of 39 items passed, 210 s
          fail setup/func/slow_1p08V_125C: -0.43541 ns (at least 0), u_ingress.in_sos$_DFF_P_/Q to u_ingress.tin_ready$_DFF_PP0_/D; 7 of 16914 endpoints miss, by 1.021 ns in all
  FAIL  frozen       5 of 6 items passed, 296 s
          fail placement: 1 changes: gen_lane[0].u_lane.u_kernel._1230__14 (removed)
  FAIL  clocks       14 of 16 items passed, 398 s
          fail slew/func/typ_1p20V_25C: 191.53 ps (at most 150), u_tone_buffer.u_tb0.u_bist.u_latch.u_cell/GATE_N; 1 of 7804 pins over
  PASS  equiv        6 of 6 items passed, 1157 s
  PASS  drc          3 of 3 items passed, 2109 s
  SIGNOFF FAIL fenite_ric-eco (not signed off): 26 passed; failed: frozen, slack, clocks, electrical, record

The record check failed because ``runs/signoff.csv`` held no figures of the ECO yet.

Causes and fixes, all in the ECO's stage scripts:

- The start decision's logic (``sram_free``, ``begin_test``, ``ready_allow``) sat in the middle of
  the die with the rest of ``u_bist``, so the path from the tone-in input register at the west edge
  through it and back to ``tin_ready`` crossed the die twice. The placement stage now puts each cone
  of new logic that ends in an edit gate at a 1.0 register, and the gate, beside that register.
- The stages judged timing with the flow's extraction, 0.5 ns kinder than sign-off on this path.
  They now extract as sign-off does, with the capacitance scaled by 1.12 at the slow corner and 0.88
  at the fast one, 16 ps from sign-off on this layout.
- The router detoured an unchanged 1.0 net from an SRAM output, over that pin's 64 fF. The
  post-route round now judges every driver's limits, the SRAMs' included, and buffers beside the pin.
- The latch gate and ``A_BIST_CLK`` loaded tb0's clock net, driven by a ``sg13g2_buf_1`` leaf. Each
  SRAM's ``A_BIST_CLK`` and latch gate now hang on a buffer of their own fed from the SRAM's clock net.
- One BIST tie cell is named after its net, not its SRAM, so the frozen list names it too.

==============================  ======================  ======================
Figure                          1.0 (signoff_03)        1.1 ECO (eco_try1)
==============================  ======================  ======================
Setup slack, func, slow         +0.622 ns               -0.435 ns
Hold slack, fast                +0.070 ns               +0.029 ns
Setup slack, shift, slow        +6.613 ns               +0.845 ns
Cells added, removed, moved     --                      6,755, 785, 0
Nets rerouted                   --                      10,861
Utilization                     59.9%                   63.7%
Workload power                  30.88 mW                36.93 mW
Static IR drop                  0.040%                  0.055%
Self-test power, typical        --                      74.8 mW (window of the test)
Chain lengths                   949/950 x 7, 448        1,048/1,049 x 7, 458
==============================  ======================  ======================

The self-test's power comes from sign-off's power check with the window of the test in the
``registers+bist`` run as the workload, on this layout at the typical corner (0.067% drop), as a
check of the method. Views of this layout were not made.
