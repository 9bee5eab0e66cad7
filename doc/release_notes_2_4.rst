Fenite-RIC release 2.4
======================

Release 2.4 is ``fenite_ric_dual_lane`` with release 2.3's per-line bypass and four faults mended,
laid out whole from its RTL with release 2.2's flow and spare modules. Its registers, ports, pins,
outline, SRAMs and ID are release 2.3's, and CONFIG.REVISION still reads 1, so a driver written for
release 2.3 runs unchanged. The cells, their placement, the chains and the timing views are new.

Release 2.4 is signed off. The sign-off command gave SIGNOFF PASS with ``--record`` on its layout
(run mend_01), and every own check passed on it.

Mended faults
-------------

- ``tout_sos`` is high on tone 0 of every line-symbol. A tone 0 covered by more than two
  interferers takes two issue cycles, and the second used to clear the mark.
- The merge matches candidates strongest first, each to the nearest unmatched entry within W, and
  clears an unmatched entry within W of a matched one (specification, Interferer table and merge).
  Before, one carrier could be held by two entries and subtracted twice, which left the data tones
  of its span with its leakage turned over (0.0 dB removed where 58 dB is due), and a weaker carrier
  2.1 tones below a tracked one took its entry every line-symbol and left the strong carrier
  uncancelled. The line-symbol still takes 3,194 cycles at two lanes.
- A core reset can no longer change, between clock edges, a register that feeds a kernel SRAM's pin
  registers, so a kernel write that meets a core reset lands whole at its own address or not at
  all, and no other kernel word changes. The registers on that path are cleared by the synchronized
  core reset. Software retries the refused word as before.

What was run
------------

``make sp-final THREADS=8`` built the layout from an empty folder, and ``signoff run
signoff/fenite_ric_dual_lane-spares.toml -j 8 --record`` gave SIGNOFF PASS on it, 29 checks (run
mend_01). The own checks of release 2.2 then ran on the layout with their bad inputs, with the new
kernel pin check (``make dual-kernel-reset-check``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 2.4 (mend_01)
   * - Workload power, typical corner
     - at most 30.0 mW
     - 23.13 mW, 4.98 mW of it in the clock tree
   * - Core clock at the slow corner, with OCV
     - 8.333 ns, 250 ps setup uncertainty
     - setup slack +0.506 ns
   * - Hold, slow and fast corners
     - met, 50 ps hold uncertainty
     - +0.256 ns, +0.075 ns
   * - Scan shift at 25 MHz
     - met
     - setup +1.811 ns; seven chains of 1,186 or 1,187 flops and 466 on pclk, shifted through
   * - Throughput at two lanes
     - about 2,700 + 1,024 cycles a line-symbol
     - 3,194 cycles
   * - Clock insertion delay, slow corner
     - at most 2.7 ns
     - 2.512 ns latest, 2.170 ns mean
   * - Clock slew at every tree pin, slow and typical
     - at most 150 ps
     - 134 ps, 85 ps
   * - Spare cells
     - about 64 modules, every point within about 200 um of one
     - 70 modules of 25 cells, within 197.3 um
   * - Outline and utilization
     - 1.6:1, 56% at RTL freeze
     - 2,268.00 x 1,417.50 um, 59.7% final
   * - Static IR drop
     - at most 3% a rail
     - 0.032%
   * - Views against flat timing
     - within 50 ps
     - 20.5 ps
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.80% and 99.62%; 29 of 30 and 20 of 20

Changes for the chip
--------------------

- The layout is new, so the chip's timing must be closed again on release 2.4's views (``make
  sp-views``, in ``build/spares/views``). The pins and their order follow the same rules as before.
- Scan. The chains are seven of 1,186 or 1,187 flops on ``core_clk`` and one of 466 on ``pclk``.
  A test program for release 2.3 must take the new lengths and order.
- The spare modules are all free again, 70 of 25 cells, for a later metal change.

Known gaps
----------

- Mutant 10 survives (``test_mode`` stuck at 1 in a gate's scan term), as in releases 2.1 to 2.3,
  and is listed as equivalent in function.
- The self-test's operation register is still cleared asynchronously and reaches the kernel pin
  registers. It is nonzero only during a self-test, which a core reset leaves with the kernel
  undefined, and the kernel pin check lists it with that reason.
- The bench's twelve runs take about 106 s against the 40 s that the design description gives.
  Sign-off notes it and does not fail on it.
- The kit's density rules were not run, the macro holds no metal fill, and no test patterns have
  been generated.
- A carrier whose nearest tone is a data tone is fitted from the nearest pilot-free tone and
  cancelled by about 3 dB at 0.75 tone and not at all from 1.25 tones (release 1.0's known
  limitations).
