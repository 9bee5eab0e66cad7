Power budget of release 2.0 (power_01)
======================================

Release 2.0 draws 37.11 mW in the workload run at the typical corner (``power_mw`` of run
release_02). Before any change for release 2.1 we split that figure from sign-off's own
per-instance table of release_02 (``power/instances.tsv``, computed with the workload's activity in
``activity/activity.tcl`` and the routed netlist and DEF in ``layout/``). The tables below come from
``make dual-power-budget POWER_SIGNOFF=<release_02's sign-off folder of fenite_ric_dual_lane>``,
which runs ``scripts/power_budget.py``. The same target runs on every layout of release 2.1.
``make dual-test-power-budget`` feeds it a table without the registers, which it refuses
("8408 netlist cells have no power row").

The script traces each clock port through the tree's buffers, inverters and clock gates. A
register's enable group is the clock gate above it, or, for a register on the free-running tree,
its RTL name without the last bit index (``u_egress.entry[3]``). For every register it takes the
clock edges and the changes of Q a cycle from the activity, and counts the part of the register's
internal power spent in clocked cycles in which Q does not change ("idle"). It also gives each
register its share of the power of the tree cell that drives its clock pin ("leaf"), with the same
idle part. Changes of Q are a lower bound of the loads, so the idle figures are the most that a
gate can recover.

Power by class
--------------

====================================  ======  =======
Class                                 Cells   mW
====================================  ======  =======
Registers                              8,728   18.779
Clock tree buffers and inverters       2,362   11.352
Data buffers, repair and logic        49,580    4.482
SRAMs                                      7    2.090
Clock gates                              147    0.278
Latches and hold delays                  550    0.128
====================================  ======  =======

Of the registers, 5,934 sit behind release 2.0's 147 gates and draw 3.96 mW of internal power,
while 2,794 run on the free tree (2,710 of them on core_clk) and draw 13.87 mW.

Enable groups ranked by power clocked without a load
----------------------------------------------------

The first rows of the ranking, with release 2.0's gated groups among them (columns: registers,
internal mW, clock edges and Q changes a cycle, idle internal mW, idle leaf mW)::

  u_table.u_state.din_q (free core_clk)          64  0.289  1.000  0.0013  0.288  0.130
  u_table.u_state.rdata (free core_clk)          64  0.286  1.000  0.0008  0.285  0.129
  gen_lane[0].u_lane.u_gate_4.u_cell (gate)     198  0.450  0.317  0.1129  0.281  0.038
  u_tone_buffer.u_tb0.rdata (free core_clk)      64  0.284  1.000  0.0307  0.276  0.112
  u_tone_buffer.u_tb0.din_q (free core_clk)      64  0.294  1.000  0.0630  0.276  0.102
  u_tone_buffer.u_tb2.rdata (free core_clk)      64  0.284  1.000  0.0305  0.276  0.116
  ...                                 (the other tone buffer SRAMs' din_q and rdata alike)
  gen_lane[1].u_lane.u_gate_4.u_cell (gate)     198  0.370  0.234  0.1053  0.194  0.024
  u_egress.entry[1] (free core_clk)              35  0.186  1.000  0.0000  0.186  0.064
  ...                                 (entries 2 to 11 alike, entry 0 at 0.152 mW)
  u_subtract.value_q_6 (free core_clk)           37  0.203  1.000  0.1370  0.175
  u_cdc.stat_hold (free core_clk)                34  0.168  1.000  0.0000  0.168
  u_sequencer.stat_payload_q (free core_clk)     34  0.168  1.000  0.0000  0.168

The largest waste is in the SRAM wrappers (each SRAM's write data and address register loads on
every access request and its read register on every read, but both are clocked in every cycle),
the egress FIFO entries, which load only at their write pointer, and the stage registers of the
subtract unit. Release 2.0's own gates open in their load cycles only. Their open duty equals the
enable's duty at every gate, from 0.0001 (a detector list entry) to 0.317 (a lane's product stage),
so their groups waste only what loads of unchanged values cost.

Free-running registers by unit
------------------------------

==================  =========  ===========  ========  =============  ===============
Unit                Registers  Internal mW  Idle mW   Leaf idle mW   Sum of idle mW
==================  =========  ===========  ========  =============  ===============
``u_tone_buffer``         608        2.741     2.592          1.100            3.693
``u_egress``              473        2.473     2.403          0.816            3.219
``u_detector``            375        2.186     1.669          0.500            2.168
``u_fit``                 239        1.173     1.125          0.377            1.502
``u_sequencer``           211        1.049     1.049          0.329            1.378
``u_table``               205        0.947     0.946          0.398            1.343
``u_subtract``            200        1.052     0.918          0.312            1.230
each lane                 126        0.63      0.58           0.21             0.79
``u_ingress``              84        0.503     0.388          0.123            0.511
``u_cdc``                  68        0.286     0.285          0.095            0.380
==================  =========  ===========  ========  =============  ===============

Clock tree by level
-------------------

The core_clk tree has 19 levels of cells from the port to the registers. Its first 15 levels, the
trunk and the inner buffers, hold 437 cells (103 of them gates) and draw 3.91 mW; the last four hold 1,941 cells
(leaves and the gates' own trees) and draw 7.45 mW. The tree's wire is 283 mm, 194 mm of it in the
last three levels. The tree builder applied no rule of its own, and the 387 nets that reach no
register or SRAM took a double-spacing rule (``clock_trunk``) after it, at the default width. The
trunk runs on Metal4 and Metal5, and the repeaters every 400 um give the chain of single cells at
levels 1 to 5. pclk's tree draws 0.27 mW.

=====  =====  ============================  ======  ========  =====
Level  Cells  Main cells                    Sinks   Wire um   mW
=====  =====  ============================  ======  ========  =====
1-5        5  buf_8, inv_4 x3, inv_16            0     1,960  0.080
6-11      46  buf_8, buf_16, inv_8, inv_16       0    10,585  0.873
12-15    386  buf_8, buf_16, slgcp_1 x103       14    31,416  2.960
16       287  inv_4, inv_8, buf_8              238    32,436  1.205
17       539  inv_4, inv_8, buf_8, buf_4     1,779    71,010  2.366
18       772  inv_4, buf_8, inv_8, inv_2     4,248    86,265  2.548
19       343  inv_4, buf_8                   2,012    36,510  1.326
=====  =====  ============================  ======  ========  =====

Budget to 30.0 mW
-----------------

The job needs 37.11 - 30.0 = 7.11 mW, and with 1 mW of margin 8.11 mW. We gate the free groups of
at least four registers in the eight units that change in fewer than 0.3 of their cycles (125
groups, 2,166 registers), each with its own load term. The most they can give is their idle power
and their leaves' idle share, less about 4 uW for each new gate and its buffer.

=============================  ======  =========  =============  ==========
Source                         Groups  Registers  Most, mW       Left, mW
=============================  ======  =========  =============  ==========
``u_tone_buffer``                  13        580          3.48        0.17
``u_egress``                       18        466          3.10        0.05
``u_table``                        10        188          1.19        0.11
``u_fit``                          26        199          1.13        0.26
``u_sequencer``                    23        182          1.11        0.17
``u_subtract``                     11        183          1.07        0.12
``u_detector``                     12        150          0.86        1.25
both lanes                         12        218          1.31        0.21
Gating, sum                       125      2,166         13.25
Tree built for power                              about 2.8
=============================  ======  =========  =============  ==========

"Left" is the idle power of the same units' other free registers, which load in most cycles or
come in groups too small for a gate. The tree's figure is measured, not estimated: release 2.0's
tree drew 8.58 mW in run dual_03, before its wires were repeated every 400 um, against 11.63 mW in
dual_04. A trunk on the upper metals under a wide-spacing rule needs fewer repeaters than either.
The gates will open in their load cycles, and a load cycle of an unchanged value costs as before,
so the gating can reach its 13.25 mW only where every load changes the value. The budget holds with
the margin if gating recovers at least 5.4 mW (41% of its most) and the tree 2.8 mW. Release 2.0's
gates show how far open duty lies above the change duty in this design: for a lane's product stage
0.317 against 0.113. The power record of release 2.1 reports each new gate's open duty against its
enable's duty and its group's changes.
