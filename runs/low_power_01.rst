Release 2.1 signed off at 23.19 mW (low_power_01)
=================================================

Release 2.1 is release 2.0 with 33 new clock gates and a clock tree built for power. Its layout was
built from an empty folder with ``make lp-final THREADS=8`` at commit 43a88b7, and the whole
sign-off ran on it with the record (``signoff run signoff/fenite_ric_dual_lane-low_power.toml -j 10
--record``). It gave SIGNOFF PASS with the variant's goal of 30.0 mW met at 23.19 mW, against
release 2.0's 37.11 mW. A first whole run, on the layout of commit 7c7abfa, failed only its RTL
comparison: the egress FIFO, written on two gated clocks, was read as a memory that the comparison
could not map (``$mem_v2``). Each entry is now a register of its own (commit 43a88b7), and the
power, timing and tree figures of both layouts are the same.

.. image:: low_power_01.png
   :width: 100%

Sign-off
--------

::

  PASS  bench        16 of 16 items passed      the runs took 47 s in all
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed        lines 99.79 %, branches 99.61 %
  PASS  mutants      2 of 2 items passed        28 of 30 (1 proved equivalent), 20 of 20 (1 set aside)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed      slew 84.4 ps at typical, port skew 0.205 ns
  PASS  power        4 of 4 items passed        23.19 mW on the run test=workload, typ_1p20V_25C
  PASS  ir           2 of 2 items passed        0.046 %
  PASS  drc          3 of 3 items passed, 2079 s
  PASS  lvs          12 of 12 items passed
  PASS  goals        5 of 5 items passed        power_mw 23.185 (at most 30)
  SIGNOFF PASS fenite_ric_dual_lane-low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Where the power went
--------------------

From ``make lp-power-budget`` on this run's per-instance table, against run power_01 on release
2.0's layout. The registers lost 7.63 mW and the tree 6.37 mW. The logic, the SRAMs and the
data buffers are as before.

====================================  ===============  ===============
Class                                 2.0 cells, mW    2.1 cells, mW
====================================  ===============  ===============
Registers                             8,728   18.779   8,735   11.152
Clock tree buffers and inverters      2,362   11.352   2,139    4.981
Data buffers, repair and logic        49,580   4.482   47,854   4.471
SRAMs                                 7        2.090   7        2.075
Clock gates                           147      0.278   180      0.352
Latches and hold delays               550      0.128   985      0.154
Total                                         37.11            23.19
====================================  ===============  ===============

==================  =======  =======
Unit, mW            2.0      2.1
==================  =======  =======
Clock tree          11.352   4.981
``u_tone_buffer``   4.412    2.613
``u_detector``      3.708    3.461
each lane           3.42,    3.20,
                    3.01     2.77
``u_egress``        2.561    0.367
``u_fit``           2.447    1.699
top level           1.523    1.633
``u_subtract``      1.376    0.962
``u_table``         1.082    0.245
``u_sequencer``     1.059    0.122
``u_ingress``       0.649    0.617
==================  =======  =======

The budget of power_01 gave the gating at most 13.25 mW and asked for 5.4 mW of it and 2.8 mW from
the tree. A layout of the gated RTL with release 2.0's tree stage (a trial in the scratch folder,
same flow settings as dual_04) drew 24.79 mW, so the gating with its leaves gave 12.3 mW, and the
tree built for power about 1.6 mW more on top of it. The free-running registers left are mainly the
detector's power pipeline (299 registers, 1.53 mW idle with their leaves), which loads from the
ingress registers in every cycle.

Gate duty
---------

Every one of the 180 gates opens in exactly the cycles of its enable, within 0.0001 of the
workload's cycles, so no gate is open wider than its load term (design review, P4). The new gates,
with the Q changes a cycle of a register behind each::

  gate                                  registers  open    enable  changes  registers mW
  u_tone_buffer.u_tbN.u_pin_gate (x4)   73         0.1756  0.1756  0.03-0.06  0.14
  u_tone_buffer.u_tbN.u_read_gate (x4)  64         0.1205  0.1205  0.031      0.05
  u_tone_buffer.u_gate_word             32         0.4820  0.4820  0.2227     0.120
  u_table.u_state.u_pin_gate            70         0.0080  0.0080  0.0014     0.006
  u_table.u_state.u_read_gate           64         0.0034  0.0034  0.0008     0.002
  lane n u_kernel.u_pin_gate            41         0.33, 0.24      0.03       0.08, 0.06
  lane n u_kernel.u_read_gate           32         0.32, 0.23      0.14       0.07, 0.06
  u_egress.u_gate_first_entry           35         0.4406  0.4406  0.1820     0.113
  u_egress.u_gate_other_entries         385        0.0000  0.0000  0.0000     0.008
  u_egress.u_gate_pointer               12         0.0000  0.0000  0.0000     0.000
  u_egress.u_gate_output                35         0.4406  0.4406  0.1820     0.114
  u_subtract.u_gate_start               4          0.0002  0.0002  0.0001     0.000
  u_subtract.u_gate_pass                29         0.4409  0.4409  0.0306     0.068
  u_subtract.u_gate_word                32         0.4406  0.4406  0.1991     0.109
  u_subtract.u_gate_value               77         0.4406  0.4406  0.1318     0.236
  u_subtract.u_gate_result              35         0.4406  0.4406  0.1820     0.114
  u_sequencer.u_half_gate               22         0.0002  0.0002  0.0000     0.000
  u_sequencer.u_status_gate             166        0.0004  0.0004  0.0000     0.000
  u_table.u_busy_gate                   53         0.0176  0.0176  0.0015     0.005
  u_fit.u_gate_gather                   80         0.2009  0.2009  0.0168     0.082
  u_fit.u_gate_lane                     62         0.2230  0.2230  0.1117     0.114
  u_fit.u_gate_rank                     9          0.1009  0.1009  0.0237     0.006
  u_fit.u_gate_result                   56         0.0141  0.0141  0.0027     0.006
  u_detector.u_gate_tone                54         0.4410  0.4410  0.0881     0.133
  u_detector.u_gate_weakest             24         0.0040  0.0040  0.0001     0.000

The egress output, the subtract stages and the tone buffer's read word open with each valid tone
(0.44 of the cycles), since they load on every result. Each new gate draws 1.8 to 3.7 uW, 82 uW
for all 33.

Clock tree by level
-------------------

``core_clk``'s tree from ``make lp-power-budget``, levels grouped (cells include the gates):

==========  ===================  ===================  ===================
Levels      2.0 cells, sinks     2.1 cells, sinks     wire um, mW (2.0 / 2.1)
==========  ===================  ===================  ===================
1 to 7      13, 0                9, 0                 4,190 / 3,915, 0.23 / 0.22
8 to 12     70, 0                129, 0               11,951 / 28,127, 1.25 / 1.70
13 to 15    354, 14              648, 246             27,820 / 93,565, 2.43 / 1.77
16 to 19    1,941, 8,277         1,399, 8,052         226,221 / 152,606, 7.45 / 1.52
==========  ===================  ===================  ===================

Release 2.1's leaves are mostly ``inv_1`` to ``inv_4`` behind the gates, where release 2.0's
always-clocked leaves were ``inv_4``, ``inv_8`` and ``buf_8``. Its trunk runs on Metal5 (107 mm of
the tree's 291 mm) and TopMetal1 (55 mm, against 34 mm), with 269 nets under the wide rule (twice the width and spacing) and 115 more under release 2.0's double spacing. The
tree has 33 repeaters, each half way on a trunk net whose largest cell was over 150 ps on the
placement estimate.

Release 2.0 against release 2.1
-------------------------------

==============================  =====================  =====================
Figure                          2.0 (release_02)       2.1 (low_power_01)
==============================  =====================  =====================
Workload power, typical         37.11 mW               23.19 mW
Clock tree power                11.35 mW               4.98 mW
Setup, slow corner              +0.624 ns              +0.754 ns
Hold, slow and fast corners     +0.305, +0.098 ns      +0.241, +0.079 ns
Shift setup, slow corner        +1.399 ns              +1.571 ns
core_clk insertion, slow        2.095 mean, 2.251      2.070 mean, 2.316
Clock slew, slow and typical    182 ps, 120 ps         132 ps, 85 ps
Port skew, core_clk, slow       0.060 ns               0.205 ns
Hold cells                      879                    1,656
Placed cells, filler out        61,367                 59,893
Utilization                     59.1%                  58.5%
Static drop                     0.053%                 0.046%
Self-test power, typ and slow   81.48, 66.48 mW        65.27, 53.66 mW
==============================  =====================  =====================

The gated branches start later than the free ones (gate and buffer), so the spread of the clock at
the registers grew, and hold repair added 777 cells, 480 of them on scan inputs, where a free
register shifts into a gated one. Port skew stays within its 0.5 ns.

Interface arcs, functional views, slow corner (``scripts/compare_views.py``, release_02's view
check against this one's)::

  interface     arc        2.0       2.1   change
  tone-in       hold     1.527     1.462   -0.066
  tone-in       late     3.157     3.038   -0.119
  tone-in       setup   -0.840    -0.783   +0.057
  tone-out      hold     0.823     1.160   +0.337
  tone-out      late     3.199     3.199   +0.000
  tone-out      setup    0.468     0.487   +0.019
  APB in        hold     0.542     0.568   +0.026
  APB in        setup    3.319     3.336   +0.017
  APB out, irq  late     2.497     2.986   +0.490
  resets        setup   -0.544    -0.693   -0.148
  scan          late     3.780     4.070   +0.290

Every arc stays inside its budget. The integration notes give all corners.

Own checks
----------

==============================  ==========================================================
Check                           low_power_01
==============================  ==========================================================
Floorplan and chains            pass, 7 chains of 1,182/1,183 flops and 458 on pclk
Clock insertion, slow           core_clk 1.686 to 2.316 ns (mean 2.070), limit 2.7
Clock slew, every tree pin      pass, 132 ps slow, 85 ps typical, limit 150 at both
Port cells                      pass, at most 18.1 um and 10.1 fF (``core_clk``)
A_BIST_EN                       pass at the slow and fast corners
Views against flat timing       pass, 13.7 ps at worst, transitions 1.9 ps, 0.001 fF
Scan shift, routed netlist      pass, 8 chains of 1,439 bits
Reset check                     pass, 400 core cycles
SRAM fault runs                 pass, 6 runs
Self-test power                 65.27 mW typical, 53.66 mW slow; drop 0.061% and 0.065%
Power budget                    pass, 23.19 mW, 6.81 mW under the target
==============================  ==========================================================

Each check refused its bad inputs. The clock slew check now holds the slow corner too, and release
2.0's layout fails it there (116 of 13,767 tree pins over 150 ps, the worst 182 ps). The view check
learned one attribute of the views: where one register drives two outputs, the second names the
first (``same_signal``), since scan chain 5 now ends on the tone-out sos register.

The tree stage was worked out on release 2.0's placement before the gated netlist existed, in
twelve trials, each read at the tree stage and global route. Release 2.0's stage gave 182 ps at
slow on long nets behind the largest buffers. A tree without the 400 um bound on the platform's
wire model had 434 ps at the tree stage, the trunk's own wire model and sizing of every cell to the
slow corner brought it to 214 ps, inverter leaves and the wide rule on nets over 200 um to 162 ps,
and a 5% share of each cell's capacitance limit to 140 ps, with the tree at 7.25 mW. On release
2.1's own placement one trunk pin then reached 153 ps behind an ``inv_16`` on 936 um, which the
repeaters cured. A first repeater rule, on every cell over its 110 ps target, put 56 repeaters in
and took insertion to 2.750 ns; the rule on the 150 ps estimate puts 33.

Not run here: ``make signoff`` over all four releases from a clean checkout (the release run). The
halves ran apart as the release notes of release 2.1 say.
