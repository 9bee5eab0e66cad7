Fenite-RIC release 1.1
======================

Release 1.1 of ``fenite_ric`` adds an at-speed self-test of the six SRAMs to release 1.0, as a
functional ECO on release 1.0's routed database. It is commit 61aea12 of main.
The pins, their order, the outline, the macros and every 1.0 cell stayed where they were, and only
the 785 tie cells of the SRAMs' BIST pins were removed. Release 1.0's RTL, testbench, constraints and
layout scripts are unchanged, so ``make`` still rebuilds release 1.0 (commit 05dc5ee). The 1.1 RTL
and testbench are release 1.0's with the patches of ``eco/``, which ``make eco-src`` applies to a
copy, and ``make eco`` runs the ECO's stages on release 1.0's routed database.

Release 1.1 is not signed off. Its sign-off run (eco_04) gave SIGNOFF OPEN: 29 checks passed, and
two of the ECO's own goals stay open, workload power and nets rerouted. Against release 1.0's views,
tone-in hold, ``tin_ready`` and the APB input setup moved by more than the project's own bounds.
Each stands in the pending list with its figure and cause, and the section on what is open below
says more.

What it adds
------------

Software starts the test by writing BIST_CTRL.START and reads a pass or fail for each SRAM and the
first failure's SRAM, address, element, operation and bits, with an interrupt at the end. The test
is a March C- on a checkerboard and on a solid background, with a pass that tests the bit mask:
15,360 operations on every word and bit of all six SRAMs at ``core_clk``, with ``tin_ready`` low for
15,380 cycles (128 us at 120 MHz). The self-test's registers sit behind latch clock gates, so they
draw no clock power outside a test, and the start is decided from registers only, in a look cycle
in which ``tin_ready`` is low. Every SRAM holds zeros afterwards, so the interferer state is
empty and the kernel must be loaded again. The specification (Memory self-test), the interface
(Registers, Where requests meet) and the integration notes (Test) give the registers, the rules and
the sequence for software.

Sign-off
--------

``signoff run signoff/fenite_ric_eco.toml --record`` on the ECO layout of commit 0218459's stages
(run eco_04) gave these results. The configuration includes the same locked limits as release
1.0's, and its ``[frozen]`` table holds the ECO to release 1.0's ports, pins, pin order, outline and
cell places.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 1.1 (eco_04)
   * - Self-test of every word and bit of the six SRAMs at 120 MHz
     - March C- strength, two backgrounds, the bit mask
     - 15,360 operations, ``tin_ready`` low for 15,380 cycles; 18 planted faults each reported at
       the right SRAM, address, element and bits, again after idle time and a core reset
       (``make eco-bist-faults``)
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.018 ns
   * - Hold, slow and fast corners
     - met
     - +0.269 ns slow, +0.068 ns fast
   * - Scan shift at 25 MHz
     - met
     - setup +0.530 ns
   * - Frozen: ports, pins, pin order, outline, 1.0 cell places
     - unchanged, ties aside
     - unchanged; 785 ties removed, 0 cells moved
   * - Equivalence of the final netlist
     - with the 1.1 synthesis and RTL
     - proved (equiv and rtl passed)
   * - Clocks: port registers near the mean, slew
     - 0.5 ns, 150 ps
     - met
   * - ECO goals: cells added, nets rerouted, workload power
     - at most 7,000, 12,000 and 31.88 mW
     - 6,595; open: 13,051 and 32.05 mW
   * - Static IR drop
     - at most 3% a rail
     - 0.042%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage and mutants on the patched RTL
     - 90%; 26 of 30 and 14 of 20
     - 99.0% of lines, 98.0% of branches; 28 of 30 and 19 of 20
   * - Views against flat timing
     - within 50 ps
     - VIEWS PASS in both modes at every corner
   * - Interface arcs against release 1.0 (``make compare-views``)
     - tone-in within 50 ps, APB input setup within 0.5 ns
     - tone-in setup within 28 ps; missed: tone-in hold +0.121 ns, ``tin_ready`` +0.146 ns,
       APB input setup +2.02 ns
   * - Self-test power, typical and slow (``make eco-bist-power``)
     - stated, static drop within 3%
     - 75.5 mW and 61.9 mW; drop 0.076% and 0.079%
   * - A_BIST_EN only while the SRAM clock is low
     - both selector inputs low
     - 0.085 ns after the fall and 3.294 ns before the rise, worst corner
   * - Own checks: floorplan and chains, clock insertion, port cells, scan shift, reset state
     - pass
     - pass (chains 1,048/1,049 x 7 and 458, latest clock 2.198 ns)

Hand-off
--------

``make views VIEWS=build/eco/views VIEW_LAYOUT=`` the ECO's results folder, or ``make signoff``,
writes release 1.1's hand-off folder in the same form as release 1.0's, and ``make compare-views``
sets its interface arcs against release 1.0's. Tone-in setup is release 1.0's within 28 ps, since
the start decision reads registers only. Tone-in hold and ``tin_ready``'s clock-to-output moved by
up to 0.121 and 0.146 ns at the slow corner, because every ``core_clk`` register's clock comes
about 0.1 ns later than in release 1.0, and the APB inputs ask 4.661 ns of setup against 2.639 ns.
All stay inside the specification's port budgets, which sign-off checks, but a chip that timed
release 1.0's views must time release 1.1's again.

What is open
------------

- Release 1.1 is not signed off. Workload power is 32.05 mW against the ECO's goal of 31.88 mW;
  the best of three attempts was 31.89 mW. What remains is about 0.5 mW in 1.0's own cells beside
  and on the new wires, 0.18 mW in the units' ungated registers, the SRAM-clocked enable latches
  and the gates' clock pins, and 0.09 mW in the branch buffers of the SRAM read registers. The ECO
  rerouted 13,051 nets against 12,000: with the 1.0 clock wires fixed, the router takes 1.0 data
  nets round the new wires.
- The tone-in and APB input arcs miss the project's bounds against release 1.0, as above. The later
  clock of the whole ``core_clk`` tree was not explained; a new load on the tree's root net is the
  lead. The APB path runs in minimum-size cells, which a tighter APB constraint in the ECO's repair
  would size.
- ``make signoff`` ran as one command from a clean clone in the release run of release 2.0
  (release_02, commit 9780571). Its release 1.1 half rebuilt eco_04's layout byte for byte and
  ended with SIGNOFF OPEN and the view arcs' bounds missed, reported as open, every other check
  passing. No ``--release`` run was made for release 1.1, since it has open items.
- The known gaps of release 1.0 stand (release notes of 1.0), and the verification document lists
  those of the self-test.
