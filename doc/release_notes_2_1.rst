Fenite-RIC release 2.1
======================

Release 2.1 is ``fenite_ric_dual_lane`` with its workload power recovered: the macro of release 2.0,
with the same function, pins, outline, SRAMs, ID and CONFIG, drawing 23.19 mW at the typical corner
in the bench's workload run where release 2.0 drew 37.11 mW. Release 2.1 is commit c9693a1 of main,
which holds its RTL, layout settings, checks and the sums of its routed DEF and netlist. These notes
and the README were added after it, and change no RTL, testbench, constraint, layout script or
check. Releases 1.0, 1.1 and 2.0 stay in the same repository and build as before.

What is signed off
------------------

``signoff run signoff/fenite_ric_dual_lane-low_power.toml --record`` gave SIGNOFF PASS on the
layout built by ``make lp-final THREADS=8`` at commit 43a88b7 (run low_power_01), 29 checks passed,
and the variant's goal, ``power_mw`` at most 30.0, was met at 23.19 mW. Every one of the project's
own checks on that layout passed with its bad inputs. The routed DEF and netlist of that layout are
the sums that ``make signoff`` holds release 2.1 to. Release 2.1's half of ``make signoff``, run alone
in a clean clone of commit c9693a1 with ``make signoff-2.1 SIGNOFF_ARGS_2.1=--release`` (run
standalone_01, 59 min 31 s), rebuilt that layout byte for byte, gave SIGNOFF PASS with ``--release``
(30 checks, nothing open, the figures within 2% of the record) and passed every own check. The
release run, ``make signoff`` over all four releases from one clean checkout of commit 4fbb081 with
``--release`` on releases 1.0, 2.0 and 2.1 (run release_03), rebuilt release 2.1's layout at the
same sums and gave SIGNOFF PASS with ``--release`` and every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 2.1 (low_power_01)
   * - Workload power, typical corner
     - at most 30.0 mW
     - 23.19 mW
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.754 ns
   * - Hold, slow and fast corners
     - met
     - +0.241 ns, +0.079 ns
   * - Scan shift at 25 MHz
     - met
     - setup +1.571 ns
   * - Throughput at two lanes
     - at most 2,700 + 2,048/2 cycles a line-symbol
     - 3,194 cycles
   * - Latency from tone read to tone-out
     - at most 6 cycles
     - 6 cycles, held by an RTL assertion in every bench run
   * - Clock insertion delay, slow corner
     - at most 2.7 ns, gates included
     - 2.316 ns latest, 2.070 ns mean
   * - Clock slew at every tree pin, slow and typical
     - at most 150 ps
     - 132 ps, 85 ps
   * - Outline
     - 1.6:1, at most 3,214,890 um2
     - 2,268.00 x 1,417.50 um, 58.5% utilization
   * - Static IR drop
     - at most 3% a rail
     - 0.046%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Signal pins
     - one cell within 30 um and 13 fF
     - at most 18.1 um and 10.1 fF
   * - Views against flat timing
     - within 50 ps in both modes at every corner
     - 13.7 ps
   * - Coverage
     - 90% of lines and branches
     - 99.79% and 99.61%
   * - Mutants
     - 26 of 30 and 14 of 20
     - 28 of 30 and 20 of 20

What changed against release 2.0
--------------------------------

=====================================  =====================  =====================
Item                                   Release 2.0            Release 2.1
=====================================  =====================  =====================
Clock gates                            147                    180
Registers on the free-running tree     2,794                  771
Clock tree cells (both clocks)         2,362                  2,139
Workload power, typical                37.11 mW               23.19 mW
Registers' power                       18.78 mW               11.15 mW
Clock tree's power                     11.35 mW               4.98 mW
Self-test power, typical and slow      81.48 and 66.48 mW     65.27 and 53.66 mW
``core_clk`` insertion, slow, latest   2.251 ns               2.316 ns
Clock slew, slow and typical           182 ps, 120 ps         132 ps, 85 ps
Hold cells                             879                    1,656
Synthesized cells                      53,091                 51,255
Placed cells, filler out               61,367                 59,893
=====================================  =====================  =====================

Thirty-three latch clock gates hold register groups that release 2.0 clocked in every cycle
without loading: the SRAM wrappers' address, write data and read registers, the egress FIFO entries,
pointers and output register, the subtract stages, and groups in the tone buffer, sequencer,
table, fit and detector (specification, Power recovery). Each opens on its group's own load term and
also while ``scan_en`` or ``test_mode`` is high, and an RTL assertion holds each group when its gate
is closed. The clock tree is built with inverter leaves of at most eight sinks, each cell sized to
the slow corner, clock gates moved to their registers, no repeaters but where a trunk net needs
them, and its trunk under a wide rule on Metal5 and TopMetal1.

What software sees is unchanged, and so is the throughput. A chip that timed release 2.0's views must
time release 2.1's again: tone-out asks up to 0.34 ns more hold at the slow corner and the APB
outputs come up to 0.49 ns later, all inside their budgets (integration notes, Release 2.1).

Hand-off
--------

``make lp-views`` writes the hand-off folder into ``build/low_power/views`` from the routed
database, with the same files as release 2.0's: the merged GDS, the LEF abstract, the pin-order
file, the routed netlist, Liberty views of both modes at the slow, typical and fast corners, SPEF at
each corner, the constraints of each mode standing alone, the integration notes and a README.txt with
every file's SHA-256 and the source commit. Each timing view is written by a timer session with only
its own corner loaded. The view check (``make lp-check-views``) passed on this folder in both modes
at every corner, with every port arc within 13.7 ps of flat timing.

Known gaps and open items
-------------------------

- The bench's twelve runs took 46.9 s in low_power_01 against the 40 s that the design description
  gives, since every gated clock adds work to the simulator. Sign-off notes it and does not fail on
  it.
- Two mutants survive the bench of commit c9693a1. Mutant 10 only widens a gate's enable and is
  equivalent in function, with the gate duty report of low_power_01 as its reason. Mutant 15 makes
  tb0 read in every cycle, which no output shows. Since commit 35c0ed4 the bench checks every tone
  SRAM access at the SRAMs' pins against the specification's rule (Tone SRAM accesses) and catches
  it in the workload run, on release 2.1's RTL as on release 2.2's (run spares_01).
- The detector's power pipeline (299 registers) still runs on the free tree, since it loads from the
  ingress registers in every cycle. It is the largest waste left, about 1.5 mW.
- Hold repair needed 777 more cells than in release 2.0, mostly on scan paths from free registers
  into gated ones. Release 2.2 orders the chains by clock branch, with 44 hold cells on scan inputs
  against 643.
- The landing checks passed 14 of 14 in 38 min 10 s against their aim of 20 minutes, in a fresh
  clone of commit 11ee376 with an empty HOME on an idle machine. The equivalence proof of the placed
  netlist took 36.8 minutes of it, and every other check runs beside it. Since commit b6dafcb the
  proof runs in two jobs through the synthesized netlist and takes about 20 s, and the landing
  checks, now on release 2.2, passed in 6 min 24 s (verification record, Release 2.1).
- The kit's density rules were not run, the macro holds no metal fill, and no test patterns have
  been generated.
- The known gaps of release 2.0 (its release notes) stand for what release 2.1 did not change.
