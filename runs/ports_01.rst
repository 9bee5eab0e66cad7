A cell beside every signal pin
==============================

The views of signoff_02's layout asked up to 43 ps too much setup and 39 ps too little hold on
``scan_in[1]``, because that pin reached its first buffer through a 1,198 um wire. Reading the port
nets of that layout showed the same on every scan pin and, less, on most others. The stock port
buffers are placed by global placement wherever their loads pull them, and the chain stitching put
the scan buffers beside the first and last flop of each chain. The clock pins fed their tree roots
through 393 um (``core_clk``) and 95 um (``pclk``).

The fix is a layout step after global placement (``flow/port_cells.tcl``, with the flow's own port
buffering turned off). It finds every signal port in the netlist, gives each input a buffer as the
only load of its net and each output a buffer as the only driver, and gives each clock pin the root
of its tree. Each cell goes on the free row site nearest its pin, is fixed there and is kept from
repair. ``make check-port-cells`` then measures each pin's routed wire and its capacitance on the
final layout against the specification's bounds of 30 um and 13 fF (section Port cells). Run at
commit 2e12d5f, RTL unchanged from the freeze.

.. image:: ports_01_south.png
   :width: 100%

The south pins' cells (highlighted) stand in two rows along the edge, below the corridor's logic.
On the west edge the tone-in cells stack three deep beside their pins:

.. image:: ports_01_west.png
   :width: 60%

From the check's report::

  largest pin capacitance of apb: 0.0047 pF on apb_pwdata[30] (12.7 um)
  largest pin capacitance of clock: 0.0102 pF on core_clk (15.4 um)
  largest pin capacitance of scan: 0.0044 pF on scan_in[7] (13.5 um)
  largest pin capacitance of tin: 0.0049 pF on tin_class[0] (12.8 um)
  largest pin capacitance of tout: 0.0038 pF on tout_ready (8.3 um)
  ok: 178 signal ports, each on one cell within 30 um and 0.013 pF

The same check on signoff_02's layout fails on 194 counts, for example::

  FAIL: apb_paddr[0] meets 0 cell pins and 1 ports, not one cell
  FAIL: scan_in[1] wire of 1198.34 um to its cell, over the 30 um limit

Sign-off's slack and electrical checks and the whole run without the bench checks were run on this
layout (the bench was being changed beside it, so gatesim and the goals that need bench figures did
not run here). DRC, LVS, antennas, grid, IR drop and the crossings passed.

=================================  ==================  ==================
Figure                             signoff_02          ports_01
=================================  ==================  ==================
Largest pin capacitance            0.172 pF            0.0102 pF
                                   (``scan_out[4]``)   (``core_clk``)
Longest pin wire                   1,201 um            18.4 um
Views against flat timing, slow    43.0 ps             12.5 ps
Views, typical and fast            35.9 and 27.8 ps    7.5 and 6.1 ps
Pin capacitance, views to layout   not compared        within 0.001 fF
Setup slack, func, slow            +0.267 ns           +0.597 ns
Hold slack, slow and fast          +0.233, +0.084 ns   +0.309, +0.071 ns
Setup slack, shift, slow           +6.345 ns           +6.447 ns
Hold cells                         914                 836
Insertion, core_clk, slow          1.866 ns latest     1.700 ns latest
Cell area, utilization             801,108 um2, 59.0%  803,220 um2, 59.1%
Workload power                     30.7 mW             31.1 mW
=================================  ==================  ==================

The insertion figures are from ``make clock-report`` with the slow corner's capacitance scale on both
layouts. The setup gain comes from the tone and APB paths, which now start and end at a cell beside
the pin instead of at a long port wire. The worst setup path is again an SRAM read into its capture
register. The worst fast-corner hold is ``tin_line[1]`` into its ingress register, whose input delay
is 0 ns at the minimum.

The scan inputs' optimistic hold in the views is gone: the views now agree with flat timing within
12.5 ps at the slow corner, the largest being an APB hold arc. What the views still leave out is
listed in the verification document, known gaps.
