Release run over releases 1.0 to 2.3 (release_04)
=================================================

``make signoff SIGNOFF_ARGS_1.0=--release SIGNOFF_ARGS_2.0=--release SIGNOFF_ARGS_2.1=--release
SIGNOFF_ARGS_2.2=--release`` ran once, as one command, in a clean clone of commit e5d469e, the
release candidate of release 2.3, with an empty build folder beside the specification's lock, so
that each lock check compared the limits. ``--release`` went to every half that is signed off;
releases 1.1 and 2.3, which stand open on listed misses, ran without it. The halves ran in three
streams side by side, releases 1.0 and 1.1 in one, 2.0 and 2.1 in another, and 2.2 and 2.3 in the
third, each at the thread count of its recorded run (12, 10, 8, 8, 8 and 8) and under
``scripts/measure_run.py``. Each half rebuilt its layout, ran the sign-off command on it, compared its
routed DEF and netlist with ``runs/release_sums.sha256`` and ran the project's own checks. The whole
command took 159.9 min and ended with no failure::

  OPEN, not signed off (listed misses):
    sign-off of release 1.1 gave SIGNOFF OPEN on pending items, see build/eco/signoff.log
    view arcs of 1.0 and 1.1 beyond their bounds (pending rows compare-views/tone-in and apb-in-setup)
    interface arcs of release 2.3 against release 2.2 (signoff/pending compare-views/release-2.3)
  no failure, and the releases above with listed misses stay open

.. image:: bypass_02.png
   :width: 480

The picture is run bypass_02's, since release 2.3's routed layout of this run is the same byte for
byte.

Halves
------

``build/signoff_measure_*.txt``:

=======  =================  ==========  ==============  ==================  ==============================
Half     Started (UTC)      Wall time   Peak memory     Largest process     Sign-off
=======  =================  ==========  ==============  ==================  ==============================
1.0      21:07:18           33.7 min    11.46 GB        5.34 GB             SIGNOFF PASS, ``--release``
1.1 ECO  21:41:02           65.3 min    15.00 GB        6.66 GB             SIGNOFF OPEN, open: goals
2.0      21:07:18           60.0 min    16.26 GB        6.19 GB             SIGNOFF PASS, ``--release``
2.1      22:07:17           56.2 min    13.46 GB        6.19 GB             SIGNOFF PASS, ``--release``
2.2      21:07:18           71.5 min    13.60 GB        5.91 GB             SIGNOFF PASS, ``--release``
2.3 ECO  22:18:47           88.5 min    20.28 GB        7.44 GB             SIGNOFF PASS (31 checks)
=======  =================  ==========  ==============  ==================  ==============================

The streams took 99.0, 116.2 and 160.0 minutes. For part of the run a landing-check run in a
fresh clone (10 min 19 s) and documents' work ran beside them; otherwise the machine ran this
command alone. From 21:41 to 22:07 the halves 1.1, 2.0 and 2.2 ran together, whose peaks add up to
44.9 GB of the machine's 47 GB; that sum is an upper bound, since the peaks need not fall together,
and no half ran out of memory. Release 2.3's half peaked at 20.28 GB, its own checks running at
eight threads beside the self-test power runs. The run began two hours into the session, once
release 2.3's layout stages were final, rather than at its start.

Sign-off
--------

Every half's lock check compared the limits (``PASS lock``). Release 1.1 stays open on its two goals
(``nets_rerouted`` 13,051 against 12,000, ``power_mw`` 32.051 against 31.88), as in release_03.
Release 2.3::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 146 s
  PASS  frozen       7 of 7 items passed, 448 s
  PASS  mutants      2 of 2 items passed, 1030 s
  PASS  drc          3 of 3 items passed, 2187 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fenite_ric_dual_lane-eco: 31 passed; not applicable: rebuilt, levels, faults

Sums
----

Every routed DEF and netlist matched ``runs/release_sums.sha256``, release 2.3's among them::

  build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.def: OK
  build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.v: OK
  build/flow/results/ihp-sg13g2/fenite_ric/eco/6_final.def: OK
  build/flow/results/ihp-sg13g2/fenite_ric/eco/6_final.v: OK
  build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK
  build/low_power/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/low_power/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK
  build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK
  build/bypass/layout/results/ihp-sg13g2/fenite_ric_dual_lane/bypass/6_final.def: OK
  build/bypass/layout/results/ihp-sg13g2/fenite_ric_dual_lane/bypass/6_final.v: OK

Own checks
----------

Releases 1.0, 2.0, 2.1 and 2.2 passed every own check with its bad inputs. Release 1.1's view arcs
stay beyond their bounds, its listed misses. Release 2.3's configuration check passed, and ``make
bypass-checks`` gave:

=========================  =======  ===========================================================
Check                      Result   Time
=========================  =======  ===========================================================
26 of 27 steps             pass     51 min in all at eight threads, each with its bad inputs
Interface arcs vs 2.2      miss     APB in setup +0.762 ns (func and shift), shift resets setup
                                    +1.104 ns at the slow corner, as in bypass_02; listed
=========================  =======  ===========================================================

The figures of each step are run bypass_02's, since the layout is the same.

The commits after e5d469e change documents and records only, apart from two: b3d430b makes release
2.3's hand-off folder carry the patched integration notes (this run's folder has release 2.2's), and
6e34343 adds a label to the landing checks. Neither is read by a layout, a sign-off or a sum.
