Release run over releases 1.0 to 2.1 (release_03)
=================================================

``make signoff SIGNOFF_ARGS_1.0=--release SIGNOFF_ARGS_2.0=--release SIGNOFF_ARGS_2.1=--release``
ran once, as one command, in a clean clone of commit 4fbb081 with an empty build folder beside the
specification's lock, so that the lock check compared the limits. That commit is main as it stood
when the run was due (9c00f80) with one change: ``make signoff`` runs its halves in two streams side
by side, releases 1.0 and 1.1 in one and releases 2.0 and 2.1 in the other, each half at the thread
count of its recorded run (12, 10, 8 and 8) and under ``scripts/measure_run.py``, which writes its
wall time and the peak of the memory of all its processes together. Each half rebuilt its layout,
ran the sign-off command on it and then the project's own checks. The whole command took 149.9 min
and ended with no failure::

  OPEN, not signed off (listed misses):
    sign-off of release 1.1 gave SIGNOFF OPEN on pending items, see build/eco/signoff.log
    view arcs of 1.0 and 1.1 beyond their bounds (pending rows compare-views/tone-in and apb-in-setup)
  no failure, and the releases above with listed misses stay open

.. image:: release_03.png
   :width: 480

The picture is release 2.1's routed layout of this run (``scripts/layout_image.tcl`` on its DEF).

A first start of the same command in a folder beside no lock was stopped after 20 minutes, since its
lock check had nothing to compare (``not applicable: lock``). The run above is the second start.

Halves
------

``build/signoff_measure_*.txt``:

=======  =================  ==========  ==============  ==================  ==============================
Half     Started (UTC)      Wall time   Peak memory     Largest process     Sign-off
=======  =================  ==========  ==============  ==================  ==============================
1.0      14:14:29           62.2 min    11.23 GB        5.14 GB             SIGNOFF PASS, ``--release``
1.1 ECO  15:16:43           74.6 min    14.88 GB        6.72 GB             SIGNOFF OPEN, open: goals
2.0      14:14:29           95.8 min    13.35 GB        6.12 GB             SIGNOFF PASS, ``--release``
2.1      15:50:16           54.1 min    13.47 GB        6.02 GB             SIGNOFF PASS, ``--release``
=======  =================  ==========  ==============  ==================  ==============================

The two streams took 136.8 and 149.9 min. The machine was not idle: release 2.2's flow and sign-off
(run spares_01) and several equivalence proofs and bench runs of other work ran beside them, and the
load average stayed between 15 and 50 on 15 cores for most of the run. The halves alone took 22 to 65
minutes in release_02 and standalone_01, so these times are upper bounds. The two streams held at
most 28.4 GB together, the sum of the peaks of the halves that overlapped, of the machine's 47 GB.

Release 1.0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1917 s
  PASS  drc          3 of 3 items passed, 2560 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fenite_ric: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1::

  PASS  frozen       6 of 6 items passed, 416 s
  OPEN  goals        7 of 9 items passed, 0 s
          fail nets_rerouted: 13051 (at most 12000) [open: ...]
          fail power_mw: 32.051 (at most 31.88) [open: ...]
  SIGNOFF OPEN fenite_ric-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 2.0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 3204 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fenite_ric_dual_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1153 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fenite_ric_dual_lane-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of each half passed with its bad inputs, as in standalone_01 and release_02, and
release 1.1's view arcs stayed outside their bounds as listed in ``signoff/pending``.

Routed layouts
--------------

Every routed DEF and netlist has the sum of its recorded run (``make check-release-sums`` in each
half)::

  build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.def: OK
  build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.v: OK
  build/flow/results/ihp-sg13g2/fenite_ric/eco/6_final.def: OK
  build/flow/results/ihp-sg13g2/fenite_ric/eco/6_final.v: OK
  build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK
  build/low_power/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/low_power/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK

What the run did not cover
--------------------------

The run is of commit 4fbb081, so its two-lane bench is the one before the tone SRAM access check
(commit 35c0ed4), and mutant 15 survived in release 2.1's mutants as in low_power_01. Release 2.2
(run spares_01) came after it and is not in this run. Release 1.1 stays open on its listed misses.
