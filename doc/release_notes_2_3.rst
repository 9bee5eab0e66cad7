Fenite-RIC release 2.3
======================

Release 2.3 is ``fenite_ric_dual_lane`` with a per-line bypass, made in metal alone on release 2.2's
routed database with the spare cells of its base layers. CTRL gains BYPASS in bits [7:4], so that a
line in training passes its tones uncancelled while the other three stay cancelled, and CONFIG gains
REVISION in bits [15:12], which reads 1. The pins, outline, SRAMs, base layers, ID and every other
register are release 2.2's. Release 2.3 is commit e5d469e of main, which holds its patches, layout
stages, sign-off configuration and the sums of its routed DEF and netlist. These notes, the README and
the records were added after it, and change no RTL, testbench, constraint, layout script or check.

Release 2.3 is not signed off. The sign-off command gave SIGNOFF PASS with ``--record`` on its
layout, and every own check of release 2.2 passed on it but one: two interface arcs move by more than
the 50 ps that the chip's timing allows against release 2.2's views (below). The miss stands in
``signoff/pending`` after three attempts, and the release goes on from the best routed layout.

What was run
------------

``make bypass-layout THREADS=8`` built the layout from release 2.2's routed database, and ``signoff
run signoff/fenite_ric_dual_lane-eco.toml --record`` gave SIGNOFF PASS on it, 30 checks, with the
ECO's goals met (run bypass_02). ``make bypass-checks`` then ran every own check of release 2.2 on
the ECO's layout with its bad inputs. In the release run release_04, from a clean checkout of
e5d469e, release 2.3's half rebuilt the same layout at its recorded sums, gave SIGNOFF PASS (31
checks, the record compared) and the same own-check results.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 2.3 (bypass_02)
   * - Workload power, typical corner
     - within 0.1 mW of release 2.2's 23.051 mW
     - 23.07 mW
   * - Nets rerouted
     - at most 227, the patch's own 127 and 100
     - 176
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.828 ns
   * - Hold, slow and fast corners
     - met
     - +0.333 ns, +0.069 ns (release 2.2: +0.334, +0.101)
   * - Base layers, pins, outline, clock tree
     - as release 2.2's, the new gates, buffers and registers excepted
     - frozen check passed
   * - Clock slew at every tree pin, slow and typical
     - at most 150 ps
     - 136 ps, 89 ps
   * - Clock insertion delay, slow corner
     - at most 2.7 ns
     - 2.616 ns latest
   * - Chains
     - balanced within one flop
     - seven of 1,183 or 1,184 flops and 466 on pclk, shifted through
   * - Views against flat timing
     - within 50 ps
     - 12.2 ps
   * - Interface arcs against release 2.2's views
     - within 50 ps
     - missed: APB input setup +0.762 ns and shift-mode reset setup +1.104 ns at the slow corner,
       every other arc within 24 ps
   * - Coverage and mutants of the patched RTL
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.80% and 99.62%; 29 of 30 and 20 of 20

Changes against release 2.2
---------------------------

- Function. BYPASS[n] makes the line-symbols of line n run as if ENABLE were clear. It travels with
  the configuration and takes effect as ENABLE does, from the next line-symbol that starts. REVISION
  tells release 2.3 from releases 2.0 to 2.2 (interface, Per-line bypass (release 2.3)). The kernel
  write rule is unchanged.
- The change is 41 cells synthesized onto the spare types, 16 registers in four gated groups and 25
  gates, with five spare buffers added by the layout and one delay cell added for hold: 47 spares
  used, 1,703 left. No cell of release 2.2 moved or changed, and only the nets whose connections
  changed were routed again.
- Each register group hangs on an inner net of the clock tree through its own spare gate and buffer,
  so no leaf or gate of release 2.2 gained a load. Release 2.2's registers keep their clock within
  26 ps at the slow corner.
- Scan. The 16 new registers joined the chains, whose lengths are now 1,183 or 1,184 flops on the
  seven core chains and 466 on the pclk chain. A test program for release 2.2 must take the new
  lengths (integration notes, Release 2.3 (per-line bypass)).
- The hand-off folder comes from ``make bypass-views`` in ``build/bypass/views``, with ``make
  bypass-check-views`` passing on it.

Known gaps
----------

- The APB inputs' setup arc is 0.762 ns longer than in release 2.2's views at the slow corner in both
  modes, and the resets' setup arc 1.104 ns longer in the shift mode, since the read-back gates stand
  in the read-data paths of bits 4 to 7 and 12 and their wires load the APB decode. Both stay inside
  the 10 ns APB budget, but a chip that closed its timing on release 2.2's views must time them
  again.
- The reset check judges the patched RTL, not the ECO's routed netlist.
- The kit's density rules were not run, the macro holds no metal fill, and no test patterns have
  been generated.
- The patched bench's runs take about 69 s against the 40 s that the design description gives;
  sign-off notes it and does not fail on it.
