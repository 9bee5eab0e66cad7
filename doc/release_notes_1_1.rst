Fenite-RIC release 1.1
======================

Release 1.1 of ``fenite_ric`` adds an at-speed self-test of the six SRAMs to release 1.0, as a
functional ECO on release 1.0's routed database. It is the commit of main that carries these notes.
The pins, their order, the outline, the macros and every 1.0 cell stayed where they were, and only
the 785 tie cells of the SRAMs' BIST pins were removed. Release 1.0's RTL, testbench, constraints and
layout scripts are unchanged, so ``make`` still rebuilds release 1.0 (commit 05dc5ee). The 1.1 RTL
and testbench are release 1.0's with the patches of ``eco/``, which ``make eco-src`` applies to a
copy, and ``make eco`` runs the ECO's stages on release 1.0's routed database.

Release 1.1 is not signed off. Its sign-off run (eco_02) passed 28 checks and failed two: the
clocks check (three new port registers too early, three clock pins 2.5 ps over the slew limit) and
the ECO's own goals for cells added and nets rerouted. Both stand in the pending list with their figures and causes, and the section on what is
open below says more.

What it adds
------------

Software starts the test by writing BIST_CTRL.START and reads a pass or fail for each SRAM and the
first failure's SRAM, address, element, operation and bits, with an interrupt at the end. The test
is a March C- on a checkerboard and on a solid background, with a pass that tests the bit mask:
15,360 operations on every word and bit of all six SRAMs at ``core_clk``, 15,379 cycles (128 us at
120 MHz) with the tone ports held idle. Every SRAM holds zeros afterwards, so the interferer state is
empty and the kernel must be loaded again. The specification (Memory self-test), the interface
(Registers, Where requests meet) and the integration notes (Test) give the registers, the rules and
the sequence for software.

Sign-off
--------

``signoff run signoff/fenite_ric_eco.toml --record`` on the ECO layout of commit 3f81155 (run
eco_02) gave these results. The configuration includes the same locked limits as release 1.0's, and
its ``[frozen]`` table holds the ECO to release 1.0's ports, pins, pin order, outline and cell places.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 1.1 (eco_02)
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.125 ns
   * - Hold, slow and fast corners
     - met
     - +0.333 ns slow, +0.042 ns fast
   * - Scan shift at 25 MHz
     - met
     - setup +1.438 ns
   * - Frozen: ports, pins, pin order, outline, 1.0 cell places
     - unchanged, ties aside
     - unchanged; 785 ties removed, 0 cells moved
   * - Equivalence of the final netlist
     - with the 1.1 synthesis and RTL
     - proved (equiv and rtl passed)
   * - Clocks: port registers near the mean, slew
     - 0.5 ns, 150 ps
     - missed: three new port registers 1.258 ns early, three 1.0 clock pins at 152.5 ps (typical)
   * - ECO goals: cells added, nets rerouted
     - at most 7,000 and 12,000
     - missed: 8,769 and 14,105
   * - Static IR drop, functional and self-test
     - at most 3% a rail
     - 0.047% (37.3 mW workload) and 0.065% (typical, 75.1 mW)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage and mutants on the patched RTL
     - 90%; 26 of 30 and 14 of 20
     - 98.8% of lines, 98.0% of branches; 29 of 30 and 18 of 20
   * - Views against flat timing
     - within 50 ps
     - 33.7 ps in both modes at the slow corner
   * - A_BIST_EN only while the SRAM clock is low
     - both selector inputs low
     - 0.079 ns after the fall and 3.331 ns before the rise, worst corner
   * - Own checks: floorplan and chains, clock insertion, port cells, scan shift, reset state
     - pass
     - pass (chains 1,048/1,049 x 7 and 458, latest clock 2.152 ns)

Hand-off
--------

``make views VIEWS=build/eco/views VIEW_LAYOUT=`` the ECO's results folder, or ``make signoff``,
writes release 1.1's hand-off folder in the same form as release 1.0's. Its views agree with flat
timing of the ECO layout within 33.7 ps. The integration notes give each interface's worst arc in
both releases: tone-in and the APB inputs ask more setup than in release 1.0 (2.887 and 8.269 ns at
the slow corner), within the specification's port budgets, so a chip that timed release 1.0's views
must time release 1.1's again.

What is open
------------

- Release 1.1 is not signed off. Three of the self-test's result registers ended on a clock leaf at
  the tree's root, 1.258 ns before the mean of the port registers, which sign-off allows 0.5 ns,
  because the start decision clears them and so makes them port registers of tone-in. Three
  release 1.0 clock pins reached 152.5 ps of slew at the typical corner, over 150 ps. The ECO added
  8,769 cells and rerouted 14,105 nets, over its own goals of 7,000 and 12,000. Each is the first
  attempt at that target.
- The full ``make signoff`` of both releases from a clean checkout, and a ``--release`` run, were
  not made for release 1.1.
- The known gaps of release 1.0 stand (release notes of 1.0), and the verification document lists
  those of the self-test: its bench sees the BIST pins only through the results, two mutants of the
  port unit change nothing at the ports, the fault runs work on the SRAM model's array, and the
  test does not cover the SRAMs' functional input pins.
- Tone-in setup now depends on the start decision, which looks at the tone taken in the same cycle.
  Deciding from the input register alone would give the tone-in pins their release 1.0 timing back.
