First clock trees
=================

The clock trees were built on a one-lane placement (37,110 cells, the netlist of the lane decision)
at the slow corner, with the layout constraints and parasitics estimated from placement. Each
tree took under 20 seconds, so the settings were judged tree by tree before any routing. The
picture shows the buffers of cts_01c in yellow.

.. image:: cts_01.png
   :width: 100%

Stock tree
----------

With only the cells' fanout limit (cluster size 8), the tree builder spent skew on setup and built
long chains of single-fanout inverters to delay most registers. The core clock's tree was 23 to 33
levels deep, with 2,567 buffers, a latency of 1.81 to 2.81 ns and 0.995 ns of skew, far beyond the
plan's aim of 2.2 ns.

Bounding the skew at 0.15 ns cut the tree to 7 or 8 levels and brought the latency to 1.47 to 1.60 ns
(cts_01b). The bound is kept.

Trunk and early SRAM clocks
---------------------------

The trunk nets, those that reach no register or macro clock pin, are routed on Metal5 and TopMetal1
with twice the normal spacing. The tree builder prices them on those layers, which put the latency
at 2.0 ns with 0.11 ns of skew before the SRAMs were moved.

For the SRAMs we first tried to hang each clock pin on an existing tree net after the tree was built.
The tree's levels are 0.15 to 0.3 ns apart, and the wire from a net's driver to the pin added up to
0.2 ns, so the leads came out between 0.11 and 0.51 ns. The SRAM clock pins instead get a latency of
-0.4 ns ahead of the tree, which the tree builder turns into skew and then removes. The leads over
each SRAM's own pin and capture registers then came out as:

============  ==========================  =========
SRAM          Registers at its pins       Lead (ns)
============  ==========================  =========
kernel        76                          0.468
state         129                         0.470
tb0           140                         0.410
tb1           140                         0.459
tb2           140                         0.484
tb3           140                         0.454
============  ==========================  =========

Repair after the tree
---------------------

The constraints are read again after the tree, so the port budgets count from its mean arrival, and
setup and hold are repaired at both corners with a hold margin of 0.1 ns. In cts_01c this found 343
hold endpoints, nearly all SRAM data and address inputs, and inserted 465 hold cells, close to the
plan's estimate of about 450. Setup ended at +0.573 ns and hold at +0.101 ns, both by the router's
estimate.

========  ===============  =========  =========  ==========
Run       Insertion (ns)   Skew (ns)  WNS (ns)   Hold (ns)
========  ===============  =========  =========  ==========
cts_01a   1.81 to 2.81     0.995      -0.14      -0.00
cts_01b   1.47 to 1.60     0.127      -0.13      -1.34
cts_01c   1.63 to 2.13     0.497      +0.573     +0.101
========  ===============  =========  =========  ==========

The skew of cts_01c includes the early SRAM pins. Without them the registers spread over 0.11 ns.
These figures are the tree builder's estimates. The measured insertion delay of the routed layout
is in final_01.rst.
