Release 2.2's half with --release from a clean clone (standalone_02)
=====================================================================

``make signoff-2.2 SIGNOFF_ARGS_2.2=--release`` ran alone in a clean clone of commit d9d5fd5 with an
empty build folder, beside the specification's lock, under ``scripts/measure_run.py``. It rebuilt
release 2.2's layout with ``make sp-final THREADS=8``, ran the sign-off command on it with
``--release`` and then every own check of the half. It took 59.5 min with a peak of 13.87 GB (the
largest process 6.19 GB), beside the bench runs of release 2.3's patched copy and one trial layout
at four threads, and ended::

  release 2.2 signed off, and every own check passed

.. image:: spares_01.png
   :width: 480

The picture is run spares_01's, since the layout is the same byte for byte::

  build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def: OK
  build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.v: OK

Sign-off::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        16 of 16 items passed, 53 s
  PASS  mutants      2 of 2 items passed, 872 s
          note: survivor 10 (all): ... test_mode stuck at 1 in 'scan_en | test_mode' ...
  PASS  drc          3 of 3 items passed, 753 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fenite_ric_dual_lane-spares: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with spares_01's and passed. Among the own checks, the spare
check (``spare check: all passed``), the views (``VIEWS PASS``), the scan shift (``SCAN PASS: 8
chains, 1439 bits each``), the reset check (``XCHECK PASS``), the SRAM fault runs, the self-test
power and the power budget passed, and each refused its bad inputs.

Release 2.2 has not been in a run of ``make signoff`` over every release; that is left for the
release run that takes in release 2.3.
