Release 2.4 laid out whole with the four mends and the per-line bypass (mend_01)
================================================================================

Release 2.4 is ``fenite_ric_dual_lane`` with release 2.3's per-line bypass folded into its RTL and
four faults mended: ``tout_sos`` lost on a tone 0 that takes two issue cycles, a merge that could
hold one carrier in two entries, a merge that gave a strong carrier's entry to a weaker neighbour,
and kernel SRAM pin registers fed by registers that a core reset cleared asynchronously. A metal
change could not carry the new merge, so the design was laid out again from synthesis with release
2.2's flow and its spare modules (``make sp-final THREADS=8``), at the RTL of fb8d2d7 and the flow
scripts of fd15a84. The whole sign-off then ran on it with the record (``signoff run
signoff/fenite_ric_dual_lane-spares.toml -j 8 --record``) and gave SIGNOFF PASS, and every own check
of release 2.2, with the new kernel pin check, passed on the layout.

.. image:: mend_01.png
   :width: 100%

The picture is the routed layout (``make sp-final-image``): the four tone buffers at the top, the
state SRAM under the second pair, the two kernel copies in the south row.

The faults and their tests
--------------------------

Each mend has a bench run or a check that failed on the sources of 6f0111f, before the mends, and
passes now. The bench runs judge the interference removed on the data tones of the span, in dB, and
the active count that LINE_STATUS reports, not the model, since the model changed with the merge.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - Before the mends (6f0111f)
     - Release 2.4
   * - ``sos_groups``
     - ``tout_sos`` 0 on tone 0, data tone and guard tone, and no tone marked
     - ``tout_sos`` 1 on tone 0 and on no other tone
   * - ``merge_drift``, line-symbols 1 to 6
     - 14.3, 16.7, -2.3, 0.0, 0.0, 58.0 dB; 2 active in 1 to 5
     - 14.3, 16.7, 19.9, 58.0, 58.0, 58.0 dB; 1 active from 3 on
   * - ``merge_neighbour``, strong carrier, line-symbols 1 to 6
     - 59.2, then -1.5 to -2.4 dB
     - 59.2, then 31.6 to 32.0 dB
   * - ``make dual-kernel-reset-check``
     - 35 asynchronously cleared sources reach the 88 kernel pin registers, ``kw_en_q`` among them
     - none but the self-test's operation register, which is listed with its reason

The figures are those of the two-lane bench. The one-lane bench of fenite_ric gives the same
verdicts with its own figures (13.7 to 61.0 dB).

Sign-off
--------

::

  PASS  bench        16 of 16 items passed     the runs took 106 s in all
  PASS  coverage     3 of 3 items passed       lines 99.80 %, branches 99.62 %
  PASS  mutants      2 of 2 items passed       29 of 30 (1 proved equivalent), 20 of 20 (1 set aside)
          note: survivor 10 (all): ... test_mode stuck at 1 in 'scan_en | test_mode' ...
  PASS  crossings    10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed     setup +0.506 ns slow; hold +0.256 slow, +0.075 fast
  PASS  power        4 of 4 items passed       23.13 mW on the run test=workload, typ_1p20V_25C
  PASS  ir           2 of 2 items passed       VDD 0.032 %, VSS 0.030 %
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed       power_mw 23.129 (at most 30)
  SIGNOFF PASS fenite_ric_dual_lane-spares: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from a kernel copy's read register into the lane's multiplier
(``gen_lane[1].u_lane.u_kernel.rdata[5]`` to ``pp2_low_4[23]``), as in release 2.2, with 0.32 ns
less slack than there.

The first route of this RTL gave SIGNOFF FAIL on one check. The sign-off's extraction read the tie
net of spare module 38 as partly unrouted, while the router's check, the flow's own extraction and
LVS found it whole::

  FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 1 of 61250 loaded nets have no or partial parasitics (unrouted or open?): spare_m38_tiehi0_net

The router had joined four Metal2 wires and a pin's via at one point, and the older DEF reader
that the sign-off uses lost one segment there. The route stage now routes the seven nets of that
module again after detailed routing (``flow/spares/route_again.tcl``, ``ROUTE_AGAIN_NETS``), which
gives the tie net another shape. A trial on the routed database passed the extraction, and so did
the whole sign-off above.

Own checks
----------

=================================  ========================================  ==================
Check                              Release 2.4                               Release 2.2
=================================  ========================================  ==================
Clock insertion, slow, latest      2.512 ns (mean 2.170), pclk 1.113 ns      2.616 ns
Clock slew, slow and typical       134 ps and 85 ps                          136 ps and 87 ps
Chains                             seven of 1,186 or 1,187, 466 on pclk      1,182 or 1,183, 458
Late scan steps after ordering     324 (2,128 as stitched)                   296
Hold cells                         1,147, 21 on scan inputs                  1,273, 44
Spare modules                      70, 1,750 cells, within 197.3 um          within 198.0 um
Views against flat timing          20.5 ps, both modes, three corners        11.6 ps
Workload power budget              23.13 mW, 4.98 mW in the tree             23.05 mW
Utilization                        59.7 %                                    59.4 %
=================================  ========================================  ==================

The port cells, A_BIST_EN timing, the floorplan and final checks, the scan shift through every
chain of the routed netlist, the reset check on the RTL, the SRAM fault runs, the self-test power
and the kernel pin check passed too, and each refused its bad inputs. The chains grew by 16 bypass
registers, 17 merge registers in the table and the subtract's read enable.

Not run here: the release run from a clean checkout, which is recorded apart.
