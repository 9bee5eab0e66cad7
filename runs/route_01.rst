Global routing across the tone rows
===================================

The first full layout of the one-lane RTL (36,654 cells) reached the clock tree with setup and hold
met by the router's estimate, and then failed global routing. Four runs found and removed the cause
before any detailed routing was started.

.. image:: route_01.png
   :width: 100%

The picture is route_01 after the clock tree, with the units' cells in colour: the tone buffer in
light green, the detector in pink, the table in olive, the fit in yellow, the lane in orange, the
subtractor in cyan, egress in brown and ingress in blue.

Cause
-----

In route_01 the overflow sat in the 49 um channel between the two rows of tone SRAMs. The router
reported 1,160 nets crossing the channel's edge against 690 tracks. A count of the nets with pins
both in the channel and outside it gave 912 that leave southward, across the second SRAM row, where
only TopMetal1 crosses the SRAMs and the channel's ends offer about 180 horizontal tracks each.

Two things sent nets across the row. First, the tone buffer's read select and address logic was
placed south of the second row, away from its pin and capture registers in the channel. Second, the
scan chains ran north to south: the serpentine sort in the stitching script ordered the flops by x
first and by band second, so each chain went down a column of the die and linked every channel flop
to a flop south of the SRAMs. In route_03, about 690 of the 1,246 southward nets joined a channel
register to a register of another unit, and every one of them that we looked at was such a link.

Fixes
-----

The floorplan now sizes the channel for the whole tone buffer unit (2,955 cells, 57,966 um2 with
flops at the scan cell's size) at half density, which gives 98.28 um, and holds the unit there by a
region during global placement. In route_02 the region stayed on for the later steps, and
legalization pushed the SRAMs' tie cells and the clock buffers of the channel's registers out of it,
so the region is released right after global placement (route_03). The chains are now sorted by band
first (route_04). Route_04 routed, and the detailed router ended with no violations.

=========  ===================================  ===========================  ===================
Run        Change                               Nets crossing southward      Overflow (tracks)
=========  ===================================  ===========================  ===================
route_01   49 um channel, no region             912                          14,938
route_02   region through every step            2,318                        78,927
route_03   region for global placement only     1,238                        23,783
route_04   chains sorted by band                not counted                  125
=========  ===================================  ===========================  ===================

The overflow of route_04 is counted against the derated capacity, with every gcell edge keeping free
tracks. Less derating on Metal2 and Metal3 (0.45 and 0.25 in place of 0.65 and 0.5), where the
channel's horizontal demand meets the via stacks of the TopMetal1 straps, left 1 to 9 such tracks in
the later runs. None of these runs checked DRC beyond the router's own markers.
