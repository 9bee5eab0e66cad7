First routed layout and GDS
===========================

Once global routing closed (route_01.rst), the layout was taken through detailed routing, antenna
repair, filler and the final database, and the SRAM layouts were merged into ``6_final.gds``. Each
run took about four minutes from synthesis to GDS at four threads. Between runs the sign-off command
was run on the layout for slack and electrical checks only, on extracted wires at every corner.

.. image:: final_01.png
   :width: 100%

The picture is final_04. The channel between the tone rows holds the tone buffer, and its few nets
to the units below cross the second row on TopMetal1.

Findings and fixes
------------------

Final_01 met setup and hold, but one SRAM output was over its Liberty capacitance limit::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_buffer.u_tb3.u_macro/A_DOUT[11] 64.39 fF (at most 64)

Its read data ran 220 um along the channel to the read select. Repair now keeps 10% below the limits
on capacitance and slew (final_02), which cleared it, but left 3.6 ps of hold at the fast corner on
an SRAM data input. The router's estimate had put the same pin at the 0.1 ns hold margin, so the
layout constraints now give the SRAM clock pins 0.1 ns more hold uncertainty than the functional
mode (final_03). Final_03 in turn showed a 2.36 ns slew on a net that a weak gate drove 660 um across
the channel, under the cells' 2.5 ns limit but slower than any data edge should be. The layout
constraints now hold data slews to 1.5 ns (final_04).

========  ==========  ==========  ==========  ================  ==============  ==============
Run       Setup (ns)  Hold (ns)   Hold cells  Tightest slew     Tightest load   Insertion (ns)
========  ==========  ==========  ==========  ================  ==============  ==============
final_01  +0.384      +0.038                  not read          64.39 of 64 fF  1.769
final_02  +0.536      +0.004                  not read          under 64 fF     not measured
final_03  +0.335      +0.080      1,108       2.36 of 2.51 ns   57.5 of 64 fF   2.098
final_04  +0.267      +0.084      914         0.26 of 0.60 ns   50.2 of 64 fF   1.794
========  ==========  ==========  ==========  ================  ==============  ==============

Setup is the slow corner's worst, an SRAM read into its capture register. Hold is the fast corner's
worst, in final_04 a scan input into its first flop. The hold cells are counted in the final
database. Of final_04's 914, 819 were added after the clock tree and 93 after global routing. The
plan estimated about 450, and cts_01c, without the extra margin at the SRAM inputs, needed 465.

Final_04
--------

The clock insertion delay was measured at every register and SRAM clock pin of the final layout,
at the slow corner, on our own extraction and without the OCV derates (``make check-clock-insertion``)::

  core_clk insertion delay: min 1.178 mean 1.638 max 1.794 ns over 6583 sinks
  pclk insertion delay: min 0.938 mean 0.950 max 0.981 ns over 448 sinks

That is within the specification's 2.7 ns and under the plan's aim of 2.2 ns. The same check with a
limit of 1.0 ns fails, as it must. The SRAM clocks lead the registers at their pins by 0.44 ns
(kernel), 0.26 ns (state) and 0.34 to 0.41 ns (tone SRAMs). The state SRAM's lead is short of the
plan's 0.4 ns, but the worst setup path is a tone SRAM's read, so the shortfall costs no slack yet.

The router ended with no violations, and antenna repair with none. Global routing left 2 gcell
edges over the derated capacity, with free tracks on every edge. The floorplan check passes on the
final layout, every chain included, and reports 59.0% utilization against 57.4% after placement. The
clock trees (1,816 cells, 1.1% of the core), hold cells (0.4%), tie cells (0.6%) and repair buffers
(1.0%) came after placement. The placed netlist is equivalent to the RTL
(``make equiv``).

Not checked yet: the kit's DRC and LVS decks, antennas and the power grid as sign-off reads them,
IR drop, power and the clock checks. They run in the first whole sign-off run.
