Fenite-RIC release 2.2
======================

Release 2.2 is ``fenite_ric_dual_lane`` with spare cells in its base layers and its scan chains
ordered by clock branch: the macro of release 2.1, with the same RTL, function, pins, outline, SRAMs,
ID, CONFIG and register map, and 70 spare modules of 25 cells that a later fix can rewire in metal
alone. Release 2.2 is commit 819ef5b of main, which holds its layout settings, checks, record and the
sums of its routed DEF and netlist. These notes and the README were added after it, and change no
RTL, testbench, constraint, layout script or check. Releases 1.0 to 2.1 stay in the same repository
and build as before.

What is signed off
------------------

``signoff run signoff/fenite_ric_dual_lane-spares.toml --record`` gave SIGNOFF PASS on the layout
built by ``make sp-final THREADS=8`` from the flow scripts of commit eeba476, which 819ef5b keeps
(run spares_01), with 29 checks passed and the variant's goal, ``power_mw`` at most 30.0, met at
23.05 mW. Every one of the project's own checks on that layout passed with its bad inputs, the new
spare check among them. The routed DEF and netlist of that layout are the sums that ``make signoff``
holds release 2.2 to. Its half of ``make signoff``, run alone in a clean clone of commit d9d5fd5
with ``make signoff-2.2 SIGNOFF_ARGS_2.2=--release`` (run standalone_02, 59.5 min), rebuilt that
layout byte for byte, gave SIGNOFF PASS with ``--release`` (30 checks, nothing open) and passed every
own check.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 2.2 (spares_01)
   * - Workload power, typical corner
     - at most 30.0 mW
     - 23.05 mW
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.828 ns
   * - Hold, slow and fast corners
     - met
     - +0.334 ns, +0.101 ns
   * - Scan shift at 25 MHz
     - met
     - setup +1.346 ns, 8 chains of 1,439 bits
   * - Hold cells on scan inputs
     - at most 240 (release 2.1: 643)
     - 44
   * - Spare modules
     - about 64 of about 24 cells, each point within about 200 um, at most 8 inputs on a tie cell
     - 70 of 25 cells, 198.0 um, 8
   * - Throughput at two lanes
     - at most 2,700 + 2,048/2 cycles a line-symbol
     - 3,194 cycles
   * - Clock insertion delay, slow corner
     - at most 2.7 ns, gates included
     - 2.616 ns latest, 2.293 ns mean
   * - Clock slew at every tree pin, slow and typical
     - at most 150 ps
     - 136 ps, 87 ps
   * - Outline
     - 1.6:1, at most 3,214,890 um2
     - 2,268.00 x 1,417.50 um, 59.4% utilization
   * - Static IR drop
     - at most 3% a rail
     - 0.038% in the workload, 0.050% in the self-test
   * - Views against flat timing
     - within 50 ps
     - 11.6 ps
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.79% and 99.61%; 29 of 30 and 20 of 20

Changes against release 2.1
---------------------------

- Spare modules. Seventy modules, one in each tile of an 11 x 8 grid over the core that has free
  rows, at the centroid of the tile's logic. Each holds four ``sdfrbpq_1``, one ``slgcp_1``, two
  each of ``mux2_1``, ``nand2_1``, ``nor2_1`` and ``inv_2``, one each of ``xor2_1``, ``a21oi_1``,
  ``o21ai_1``, ``buf_4`` and ``dlygate4sd3_1``, and five ``tielo`` and two ``tiehi`` that tie its 49
  inputs. They are 1,750 cells and 33,530 um2, fixed, named ``spare_mN_ROLEK``, with open outputs and
  tied clocks, in no chain and on no tree (specification, Spare cells and scan order).
- Scan order. The chains are restitched on the built tree, ahead of hold repair, so that registers
  under one gate or leaf are adjacent and the capture clock is seldom later than the launch clock.
  Hold cells fell from 1,656 to 1,273, and on scan inputs from 643 to 44. The chains keep their
  count and lengths.
- The clock tree came out deeper on the changed placement: every register's clock is about 0.22 ns
  later at the slow corner, the latest at 2.616 ns. The interface arcs follow it, tone-out's
  clock-to-output up to 0.49 ns later at the slow corner, so a chip that timed release 2.1's views
  must time release 2.2's (integration notes, Release 2.2).
- The bench checks every tone SRAM access at the SRAMs' pins (specification, Tone SRAM accesses),
  which catches mutant 15. It runs on every two-lane release.
- New and changed checks: ``make sp-check-spares`` with six bad layouts, ``make sp-hold-cells``, and
  the clock insertion, clock slew, floorplan and power budget scripts, which leave out the spare
  registers whose clock is tied low and say how many.

The hand-off folder comes from ``make sp-views`` in ``build/spares/views``, with ``make
sp-check-views`` passing on it.

Known gaps
----------

- The release run release_04, over releases 1.0 to 2.3 from a clean checkout of e5d469e, rebuilt
  release 2.2 at its sums and gave SIGNOFF PASS with ``--release``, and every own check passed.
- The clock tree is 0.3 ns later at its latest sink than in release 2.1, 84 ps inside the 2.7 ns
  limit, which leaves a later metal-only change little room at the tree.
- The kit's density rules were not run, the macro holds no metal fill, and no test patterns have
  been generated.
- Mutant 10 survives, an enable that only widens, listed as equivalent in function with release
  2.1's gate duty report as its reason.
- The bench's twelve runs take about 45 s against the 40 s that the design description gives; sign-off
  notes it and does not fail on it.
