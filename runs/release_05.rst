Release run of releases 1.2 and 2.4 from a clean clone (release_05)
===================================================================

``make signoff SIGNOFF_ARGS_2.4=--release SIGNOFF_ARGS_1.2=--record`` ran in a clean clone of
commit d652207, with its build folder empty, in two streams side by side, 95.4 minutes in all: release 1.2 at six threads
and release 2.4 at eight. Release 2.4's record had been written by run mend_01, so its half ran with
the release bars. Release 1.2's record still held release 1.0's figures, so its half wrote the
record, and ``signoff run signoff/fenite_ric.toml -j 6 --release`` then ran once more on the same
layout with the new record.

Both layouts came out at the sums that ``runs/release_sums.sha256`` records (those of runs mend_01
and release_1_2_01), so each rebuilds exactly from the committed files at its pinned thread count::

  940e5bf7...  build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.def
  713ddbb7...  build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.v
  25e2da9e...  build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def
  71d28a50...  build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v

Sign-off::

  SIGNOFF PASS fenite_ric_dual_lane-spares: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
  SIGNOFF PASS fenite_ric: 29 passed; not applicable: frozen, rebuilt, levels, faults, record             (--record)
  SIGNOFF PASS fenite_ric: 30 passed; not applicable: frozen, rebuilt, levels, faults                     (--release)

=========  ==========  ===========  ========================================================
Half       Wall time   Peak memory  Own checks
=========  ==========  ===========  ========================================================
1.2        83.4 min    13.50 GB     all pass but the floorplan check's utilization (61.2%),
                                    the listed miss
2.4        95.4 min    13.28 GB     all pass, the kernel pin check and the self-test power
                                    (65.25 and 53.63 mW) among them
=========  ==========  ===========  ========================================================

The mutant draws gave what runs mend_01 and release_1_2_01 gave: mutant 10 survives on release 2.4,
and mutants 18 and 109 on release 1.2. The clone was made before the bench got its runs for those
two (commit 1e80f03), so this run did not include them. At commit e11f271 the landing checks
(``.ci/run``, in a fresh clone with an empty HOME) passed 13 of 13 in 721 s with those runs in both
benches, and ``make bist-faults`` with ``unmapped_aliases`` caught mutant 18 on a mutated copy.
