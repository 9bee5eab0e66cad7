Releases 2.0 and 2.1 signed off alone from clean clones (standalone_01)
=======================================================================

``make signoff-2.0`` alone had stopped in a clean clone, since the A_BIST_EN check's second bad input
read release 1.0's routed DEF, which only release 1.0's half builds. For releases 2.0 and 2.1 that
bad input is now the half's own layout with one SRAM's A_BIST_EN tied low (commit e68bf32). Each
half then ran alone, in a clean clone of commit c9693a1 with an empty build folder, the two side by
side and beside the landing checks:

- ``make signoff-2.0 SIGNOFF_ARGS_2.0=--release``, 59 min 41 s
- ``make signoff-2.1 SIGNOFF_ARGS_2.1=--release``, 59 min 31 s

Both ended with the half's verdict line and exit 0. Each rebuilt its routed DEF and netlist at the
recorded sums (release 2.0 at run dual_04's, release 2.1 at run low_power_01's), and release 2.1
passed sign-off with ``--release`` for the first time, nothing open and its figures within 2% of
low_power_01's record. Lines of the two logs::

  SIGNOFF PASS fenite_ric_dual_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK
  ok: an SRAM's A_BIST_EN tied low refused: FAIL: gen_lane\[0\].u_lane.u_kernel.u_macro: A_BIST_EN driven by a latch open while its gate is low (sg13g2_tielo)
  release 2.0 signed off, and every own check passed

  SIGNOFF PASS fenite_ric_dual_lane-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
  build/low_power/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/low_power/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK
  ok: an SRAM's A_BIST_EN tied low refused: FAIL: gen_lane\[0\].u_lane.u_kernel.u_macro: A_BIST_EN driven by a latch open while its gate is low (sg13g2_tielo)
  release 2.1 signed off, and every own check passed

Release 2.0's own checks gave its figures of release_02 (insertion 2.251 ns, scan 8 chains of 1,438
bits, self-test 81.48 and 66.48 mW), and release 2.1's those of low_power_01 (insertion 2.316 ns,
8 chains of 1,439 bits, self-test 65.27 and 53.66 mW, views and power budget passing). Not run
here: ``make signoff`` over all four releases as one command, the release run.
