Fenite-RIC release 2.0
======================

Release 2.0 is ``fenite_ric_dual_lane``, the macro in the chip's planned configuration: two lanes,
seven SRAMs and the memory self-test written into its RTL, built from RTL to GDS on its own outline
of 2,268.00 x 1,417.50 um. Release 2.0 is commit 9780571 of main, from which the release run was
made. These notes and the run's record were added after it, and change no RTL, testbench,
constraint, layout script or check. Releases 1.0 and 1.1 stay in the same repository and build as
before.

What is signed off
------------------

``make signoff SIGNOFF_ARGS_1.0=--release SIGNOFF_ARGS_2.0=--release`` ran once as one command in a
clean clone of commit 9780571 with an empty build folder (run release_02). It rebuilt release 1.0,
the 1.1 ECO and the derivative, each at the thread count of its recorded run, and checked each
routed DEF and netlist against the sums of runs release_01, eco_04 and dual_04. The derivative's
half ran ``signoff run signoff/fenite_ric_dual_lane.toml --release``, which ended with SIGNOFF PASS,
the locked limits compared and nothing open, and every one of the project's own checks on its layout
passed. Its routed DEF and netlist are byte for byte those of run dual_04.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 2.0 (release_02)
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.624 ns
   * - Hold, slow and fast corners
     - met
     - +0.305 ns, +0.098 ns
   * - Scan shift at 25 MHz
     - met
     - setup +1.399 ns
   * - Throughput at two lanes
     - at most 2,700 + 2,048/2 cycles a line-symbol
     - 3,194 cycles
   * - Latency from tone read to tone-out
     - at most 6 cycles
     - 6 cycles, held by an RTL assertion in every bench run
   * - Clock insertion delay, slow corner
     - at most 2.7 ns
     - 2.251 ns latest, 2.095 ns mean
   * - Clock slew at every tree pin, typical corner
     - at most 150 ps
     - 120 ps
   * - Outline
     - 1.6:1, at most 3,214,890 um2
     - 2,268.00 x 1,417.50 um, 59.1% utilization
   * - Layers
     - Metal1 to TopMetal1
     - no shape on TopMetal2
   * - Static IR drop
     - at most 3% a rail
     - 0.053%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Signal pins
     - one cell within 30 um and 13 fF
     - at most 15.4 um and 10.2 fF
   * - Views against flat timing
     - within 50 ps in both modes at every corner
     - 15.9 ps
   * - Coverage
     - 90% of lines and branches
     - 99.77% and 99.54%
   * - Mutants
     - 26 of 30 and 14 of 20
     - 30 of 30 and 19 of 20

What changed
------------

Against releases 1.0 and 1.1, which are ``fenite_ric`` at one lane:

=====================================  ===================  ===================  ===================
Item                                   Release 1.0          Release 1.1          Release 2.0
=====================================  ===================  ===================  ===================
Lanes, SRAMs                           1, 6                 1, 6                 2, 7
ID (0x0FC)                             0x52494301           0x52494301           0x52494302
CONFIG (0x0F8)                         unmapped             unmapped             0x00000702
Memory self-test                       none                 six SRAMs, by ECO    seven SRAMs, in RTL
BIST_STATUS FAILED, FIRST              none                 [13:8], 0 to 5       [14:8], 0 to 6
Die (um)                               2,056.32 x 1,285.20  2,056.32 x 1,285.20  2,268.00 x 1,417.50
Column of four, channels included      5,261.76 um          5,261.76 um          5,790.96 um
``core_clk`` insertion, slow, latest   1.749 ns             2.198 ns             2.251 ns
Line-symbol, cycles                    4,217                4,217                3,194
Workload power, typical                30.88 mW             32.05 mW             37.11 mW
Self-test power, typical and slow      none                 75.5 and 61.9 mW     81.48 and 66.48 mW
Synthesized cells                      38,306               release 1.0's + ECO  53,091
=====================================  ===================  ===================  ===================

The pins keep release 1.0's names, edges, order and budgets, and the chip arrays the macro in the
same way. A driver tells the releases apart by reading ID first and CONFIG only where ID is
0x52494302 (interface, telling the releases apart). ``kernel1`` is lane 1's own kernel copy. It is
loaded with ``kernel0`` by the same KERNEL_DATA writes and is index 6 of the self-test, whose
failing bits read in BIST_FAIL_BITS0 while BIST_FAIL_BITS1 reads 0.

The core clock reaches its registers about 0.5 ns later at the slow corner than in release 1.0,
since its tree spans a larger die and repeats its long wires. The interface arcs move with it: at
the slow corner tone-in hold grows from 1.040 to 1.527 ns and tone-out's latest clock-to-output from
2.783 to 3.199 ns, and the APB inputs ask 3.319 ns of setup against 2.639 ns, since the self-test's
registers join the read select. Every arc stays inside its budget, and the integration notes give
the worst arc of each interface at every corner. A chip that timed release 1.0's views must time
release 2.0's again.

Hand-off
--------

``make dual-views`` writes the folder that the chip team receives into ``build/dual_lane/views``,
from the routed database, and ``make signoff`` builds it in its release 2.0 half. It holds the
merged GDS, the LEF abstract, the pin-order file, the routed netlist, Liberty views of the
functional and the scan shift mode at the slow, typical and fast corners, SPEF at each corner, the
constraints of each mode standing alone, the integration notes and a README.txt. The README.txt
names each file, gives the routed layout's sums and the source commit, and lists the SHA-256 of
every file. Each timing view is written by a timer session with only its own corner loaded. The
view check (``make dual-check-views``) passed on this folder in both modes at every corner, with
every port arc within 15.9 ps of flat timing, output transitions within 1.8 ps and pin capacitances
within 0.001 fF.

Known gaps and open items
-------------------------

- One mutant survives the sign-off bench: mutant 110 inverts the condition on the table's
  active-count register, whose input does not change between the merge and the snapshot, so no
  output shows it. Release 1.0 has the same survivor.
- The stuck-bit run of the sign-off bench plants two faults through the SRAM models. The other
  faults (aliased words and ignored mask bits in every SRAM) and the planted kernel copies run only
  on the RTL, in ``make dual-bist-faults``, since they write into the kit's SRAM models.
- The landing checks take about 32 minutes against their aim of 20, most of it in the equivalence
  proof of the placed netlist, which is longer since synthesis keeps the tone buffer's ports.
- A release run of a design over 10,000 cells leaves the kit's extra DRC rules out, so release_02
  ran the main rules. The extra rules passed in run dual_04 on the same GDS.
- The kit's density rules were not run, and the macro holds no metal fill.
- No test patterns have been generated for the macro. Its SRAMs are tested by the self-test and
  reached otherwise only through the scan chains.
- The known limitations of release 1.0 stand for the shared units (release 1.0's notes), among them
  the band-edge carrier that is cancelled by only 7.6 dB and the parts of the views that the view
  check does not compare.
- Release 1.1 stays open with its listed misses (release 1.1's notes). None of them applies to
  release 2.0, which is built from RTL and not as an ECO.
