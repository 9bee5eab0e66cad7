First placement of the full RTL
===============================

The full RTL was taken through synthesis, the floorplan, the power grid, the scan swap, global
placement, chain stitching and detailed placement at the slow corner (1.08 V, 125 C). Timing below is
the functional mode's, with ideal clocks and parasitics estimated from placement, so it carries the
5% derates and the 0.25 ns setup uncertainty but no clock tree. Neither the clock tree nor routing
was run, and the fast corner was not reported.

.. image:: place_01.png
   :width: 100%

The outline came out at 2,219.52 x 1,387.26 um for 1.70 mm2 of cells and macros, which is 3.03 mm2
of core against the 2.5 mm2 that the plan estimated. Synthesis gave 46,601 cells (39,026 without
buffers and tie cells), against about 32,000 planned.

Setup after placement
---------------------

The first placement (place_01a) missed setup by 0.83 ns. The worst paths ran from the ``tout_ready``
input, which arrives 3.75 ns into the cycle, through the egress FIFO's pop logic to its output
registers, on unsized cells with slews up to 1 ns::

  Startpoint: tout_ready (input port clocked by core_clk)
  Endpoint: u_egress.tout_sos$_DFFE_PP_
  3.750  input external delay
  8.553  data arrival time
  7.724  data required time
  -0.829 slack (VIOLATED)

Removing the synthesis buffers before placement (place_01b) made it worse, at -1.40 ns. Setup repair
after detailed placement, with hold left to the clock tree, closed it (place_01c), so the flow keeps
the synthesis buffers and repairs setup after placement.

========  =========  =========  ========
Run       WNS (ns)   TNS (ns)   Hold (ns)
========  =========  =========  ========
01a       -0.829     -51.47     -0.668
01b       -1.396     -81.94     -0.670
01c       +0.379     0.000      -0.669
========  =========  =========  ========

The worst setup paths of place_01c are the tone SRAM reads into their capture registers (about
6.5 ns of clock-to-output at this corner), with 0.38 to 0.46 ns to spare before the SRAMs get their
early clock. The worst hold paths are the SRAM data and address inputs, at -0.67 ns, which the plan
repairs after the clock tree. Place_01a and place_01b were run on an earlier state of the RTL than
place_01c.

Checks
------

The placed design has every supply pin connected, legal macros and cells, no constraint that
matches nothing, no unconstrained endpoint in the functional, shift and layout constraints, eight
chains of 1,100 or 1,101 core flops and 448 pclk flops, and it meets the floorplan check
(57.5% utilization, 1.600 die ratio, pins, halos and orientations).
