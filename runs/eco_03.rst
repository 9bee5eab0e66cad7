Release 1.1 ECO, closure run with the gated self-test
====================================================

The closing RTL (clock gates on the controller and each port unit, the start decided from
registers with a look cycle, the read unit beside a static select, commit 98cda54) went through the
ECO's stages of commit a400e97 from 1.0's routed database, and ``signoff run
signoff/fenite_ric_eco.toml`` ran on the result without ``--record`` (run eco_03). The stages had
changed in four ways since run eco_02: a small tree under each clock gate with a feed buffer aimed
at the 1.0 registers' arrival, no new clock load on the tree nets that lead to core_clk port
registers where another net serves, repair kept off unchanged 1.0 nets on estimated wires, and a
reroute of detoured 1.0 clock nets.

.. image:: eco_03.png
   :width: 100%

The self-test's cells are in green. The central controller now runs along a diagonal from the state
SRAM to the APB corner, since its pclk registers were not yet pulled to the register block.

Lines from the report::

  PASS  slack        39 of 39 items passed, 132 s
  PASS  electrical   19 of 19 items passed, 129 s
  FAIL  clocks       16 of 18 items passed, 215 s
          fail pending/port_skew/*: nothing fails under the pending row fenite_ric-eco:clocks:port_skew/*: remove the row
          fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row fenite_ric-eco:clocks:slew/*/typ_1p20V_25C: remove the row
  PASS  frozen       6 of 6 items passed, 256 s
  PASS  power        4 of 4 items passed, 469 s
  PASS  drc          3 of 3 items passed, 1746 s
  FAIL  goals        8 of 11 items passed, 0 s
          fail power_mw: 32.256 (at most 31.88)
          fail pending/cells_added: nothing fails under the pending row fenite_ric-eco:goals:cells_added: remove the row
          fail pending/nets_rerouted: nothing fails under the pending row fenite_ric-eco:goals:nets_rerouted: remove the row
  SIGNOFF FAIL fenite_ric-eco (not signed off): 28 passed; failed: clocks, goals, record; not applicable: rebuilt, levels, faults

The clocks check and the goals for cells added and nets rerouted passed, so their pending rows came
out. The record check failed only because the figures moved (power 37.27 to 32.26 mW), as expected
of a run without ``--record``.

What the repair of eco_02 had added, read from its final database: of its 1,919 hold buffers, 753
sat on scan links between two 1.0 flops, 278 on 1.0 data paths and 336 on delay chains of 1.0 into
the SRAMs' data inputs. None of those paths had changed. Repair on estimated wires had held every
1.0 path to the 0.1 ns hold margin again, while 1.0 itself, repaired on its own routes, ends at
+0.070 ns. The worst setup path at global route (-2.16 ns) was the state SRAM's failing-bit
registers, whose load enable waited for the OR over the whole mismatch word, across a band 785 um
wide; the RTL now loads the bits without it. Of the buffers that the clock stage's repair added for
slew and fanout in this run, 334 are on the failing-bit nets from the port units to the static
select near the APB block, 329 are the branch buffers of 1.0 nets that the new logic reads, 362 are
inside the units and 101 behind the reset and scan-enable taps.

Power was 1.37 mW above release 1.0. From sign-off's per-cell table: 0.27 mW in the repeaters
between the feed buffers and their gates, which toggled in every cycle, 0.08 mW in the feeds, 0.18
mW in the units (ungated flops, the six enable latches on the SRAM clocks, the gates' clock pins),
0.09 mW in the leaves of the ungated registers (copies of the 1.0 leaves' large buffer), 0.09 mW in
the branch buffers, and 0.48 mW more in 1.0's own cells, half of it in the clock buffers. The feeds
and their repeaters were then replaced by gates hung beside their taps, with the long wire on the
gated side (run eco_04).

The views of this layout (``make views check-views`` on it) agreed with flat timing (VIEWS PASS),
but against release 1.0 the tone-in hold arc moved by +0.132 ns and ``tin_ready`` by +0.152 ns at
the slow corner, and the APB input setup arc by +2.124 ns, over the bounds of 0.050 and 0.5 ns. The
tone-in registers' clock came later because the router had lengthened 1.0 clock nets on their way
(``clknet_7_1_0``, 1,113 to 1,204 um), and the APB inputs reached the controller's pclk registers
through a decode placed 500 um away.

==============================  ======================  ======================
Figure                          1.1 (eco_02)            1.1 closure (eco_03)
==============================  ======================  ======================
Setup slack, func, slow         +0.125 ns               +0.267 ns
Hold slack, fast                +0.042 ns               +0.056 ns
Cells added, removed, moved     8,769, 785, 0           6,744, 785, 0
Nets rerouted                   14,105                  10,457
Workload power                  37.27 mW                32.26 mW
Clock port skew, core_clk       1.258 ns                passed
Clock slew at registers, typ    152.5 ps                passed
Static IR drop                  0.047%                  0.046%
==============================  ======================  ======================
