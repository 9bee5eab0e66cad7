Release runs from fresh clones
==============================

Release 1.0 was signed off from fresh clones of commit 5db17b5, each with an empty build folder,
by ``make signoff THREADS=12 SIGNOFF_ARGS=--release``: synthesis, the layout to GDS, the whole
sign-off run with ``--release``, the project's own checks, the hand-off views and their check.

The first clone (release_01a) stood in a folder with no specification lock beside it, so the lock
check had nothing to compare and gave N/A. Every other check passed
and the run ended with SIGNOFF PASS. The second clone (release_01b) stood beside the lock, and the
lock check compared the limits too::

  PASS  lock         2 of 2 items passed, 0 s

Lines from release_01b's report::

  PASS  bench        16 of 16 items passed, 59 s
  PASS  slack        39 of 39 items passed, 101 s
  PASS  drc          3 of 3 items passed, 622 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fenite_ric: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs gave the same figures as run signoff_03, whose record (``runs/signoff.csv``) the record
check compared item by item. The routed DEF and netlist of both clones have the SHA-256 sums of
signoff_03's (``55a044be...`` and ``877f1957...``), every timing view and the LEF are byte for byte
the same, and the GDS and SPEF differ only in their date stamps (KLayout's layout comparison finds
the GDS equal). The project's own checks passed in both make calls: the floorplan and scan targets,
the insertion delay at every corner (latest sink 1.749 ns at the slow corner), the port cells
(178 pins within 15.4 um and 10.1 fF) and the views within 14.2 ps of flat timing, with every bad
input of these checks refused (14 cases).

=============================  =============  =============  =============
Figure                         signoff_03     release_01a    release_01b
=============================  =============  =============  =============
Setup slack, func, slow        +0.622 ns      +0.622 ns      +0.622 ns
Hold slack, fast               +0.070 ns      +0.070 ns      +0.070 ns
Workload power                 30.88 mW       30.88 mW       30.88 mW
Cell area                      823,963 um2    823,963 um2    823,963 um2
Lock check                     passed         not compared   passed
Verdict                        PASS           PASS           PASS
=============================  =============  =============  =============

What these runs do not show is listed in the verification document's known gaps and the release
notes.
