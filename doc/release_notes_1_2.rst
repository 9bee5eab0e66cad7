Fenite-RIC release 1.2
======================

Release 1.2 is ``fenite_ric`` at one lane with release 1.1's memory self-test and the four mends of
release 2.4, laid out whole from its RTL with release 1.0's flow in release 1.0's outline. Its
registers, ports, pins and ID are release 1.1's. Release 1.1 put the self-test in as an ECO on
release 1.0's routed database and stayed open on the ECO's own goals, which a whole layout does not
have.

Release 1.2 gave SIGNOFF PASS with ``--release`` in the release run release_05, on a layout rebuilt
from a clean clone at its recorded sums, and passes every own check but one, the floorplan check's
utilization, which is listed in ``signoff/pending``. The figures are those of run release_1_2_01,
whose layout is the same.

Mended faults
-------------

- ``tout_sos`` is high on tone 0 of every line-symbol, also when three interferers cover it and it
  takes two issue cycles.
- The merge matches candidates strongest first, each to the nearest unmatched entry within W, and
  clears an unmatched entry within W of a matched one (specification, Interferer table and merge),
  so one carrier is never subtracted twice and a strong carrier keeps its entry against a weaker
  neighbour. The line-symbol still takes 4,217 cycles.
- A core reset no longer changes, between clock edges, a register that feeds the kernel SRAM's pin
  registers, so a kernel write that meets a core reset lands whole at its own address or not at all.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 1.2 (release_1_2_01)
   * - Core clock at the slow corner, with OCV
     - 8.333 ns, 250 ps setup uncertainty
     - setup slack +0.596 ns
   * - Hold, slow and fast corners
     - met, 50 ps hold uncertainty
     - +0.275 ns, +0.096 ns
   * - Scan shift at 25 MHz
     - met
     - setup +1.425 ns; seven chains of 1,051 or 1,052 flops and 458 on pclk, shifted through
   * - Throughput at one lane
     - about 2,700 + 2,048 cycles a line-symbol
     - 4,217 cycles
   * - Workload power, typical corner
     - no target at this level
     - 30.98 mW
   * - Clock insertion delay, slow corner
     - at most 2.7 ns
     - 1.683 ns latest
   * - Outline and utilization
     - 1.6:1, 56% at RTL freeze, die at most 2,642,800 um2
     - 2,056.32 x 1,285.20 um (release 1.0's), 61.2% placed: missed, listed
   * - Static IR drop
     - at most 3% a rail
     - 0.049%
   * - Views against flat timing
     - within 50 ps
     - 35.8 ps
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.02% and 98.06%; 29 of 30 and 19 of 20

Changes for the chip
--------------------

- The layout is new, so the chip's timing must be closed again on release 1.2's views (``make
  views``, in ``build/views``).
- Scan. The chains are seven of 1,051 or 1,052 flops on ``core_clk`` and one of 458 on ``pclk``.
- The two SRAMs of the second tone row stand 60.48 um apart, to leave a corridor for the
  self-test's failing-bit nets and the channel's clock branches.

Known gaps
----------

- Utilization is 61.2% placed, over the 56% within 3 points that the specification asks, because
  the self-test's cells fill the outline that release 1.0's RTL freeze set and the locked die-area
  goal holds. A smaller self-test (the failing-bit selection inside the tone buffer that the
  two-lane top has) would close it.
- Two mutants survived this run's draw (the self-test register decode and the active count's load
  condition), and the bench got a test for each after it.
- 103 failing-bit nets still take long routes through the corridor, though none breaks a limit.
- The kit's density rules were not run, the macro holds no metal fill, and no test patterns have
  been generated.
