Fenite-RIC release 1.0
======================

Release 1.0 of ``fenite_ric`` is commit 05dc5ee of main. Its RTL, constraints, flow, views and
checks are those of commit 5db17b5. The release commit leaves them unchanged and adds only these notes, the
records of the release runs and some wording in the documents. It is one flat macro on IHP
SG13G2, 2,056.32 x 1,285.20 um, that removes narrowband RF ingress from four VDSL2 lines at
120 MHz, with one lane, six SRAMs and 38,306 synthesized cells. The chip places four of them in a
column.

What is signed off
------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--release`` in a fresh clone of commit 5db17b5 (run
release_01b) rebuilt the layout from the RTL, ran ``signoff run signoff/fenite_ric.toml --release``
on it and then the project's own checks, the hand-off views and their check. The sign-off run ended
with SIGNOFF PASS, with nothing open, the locked limits compared, and every recorded figure within
its bound of those of run signoff_03 (commit 8706db4), which ``runs/signoff.csv`` holds. The routed
layout, its netlist and the timing views came out identical to signoff_03's. The release run of
release 2.0 (release_02, commit 9780571) rebuilt the same DEF and netlist and passed with
``--release`` again. Every target of the specification is met:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification
     - Release 1.0
   * - Core clock at the slow corner, with OCV
     - 8.333 ns
     - setup slack +0.622 ns
   * - Hold, slow and fast corners
     - met
     - +0.285 ns, +0.070 ns
   * - Scan shift at 25 MHz
     - met
     - setup +6.613 ns, hold +0.070 ns
   * - Throughput
     - at most 2,700 + 2,048/N cycles a line-symbol
     - 4,217 cycles at N = 1
   * - Latency from tone read to tone-out
     - at most 6 cycles
     - 6 cycles, held by an RTL assertion in every bench run
   * - Fitted offset of a lone carrier on the grid
     - the offset with the least residual
     - 95 of 95 grid cases
   * - Clock insertion delay, slow corner
     - at most 2.7 ns
     - 1.749 ns latest, 1.586 ns mean
   * - Outline
     - 1.6:1, at most 2,642,800 um2
     - 2,056.32 x 1,285.20 um, 59.9% utilization
   * - Layers
     - Metal1 to TopMetal1
     - no shape on TopMetal2
   * - Static IR drop
     - at most 3% a rail
     - 0.040%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Signal pins
     - one cell within 30 um and 13 fF
     - at most 15.4 um and 10.1 fF
   * - Views against flat timing
     - within 50 ps
     - 14.2 ps
   * - Coverage
     - 90% of lines and branches
     - 99.5% and 99.1%
   * - Mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20

The RTL is that of commit 9be0a15, where the fit's metric was changed after the freeze, and the
outline is the one frozen with the RTL (specification, RTL freeze).

Hand-off
--------

``make views`` writes everything that the chip team receives into ``build/views``: the merged GDS,
the LEF abstract, the pin-order file, the routed netlist, Liberty views of the functional and the
scan shift mode at the slow, typical and fast corners, SPEF at each corner, the constraints of each
mode standing alone, the integration notes and a README.txt. Every port arc of every view agrees
with flat timing of the routed layout within 14.2 ps, output transitions within 2.0 ps and pin
capacitances within 0.001 fF, against 50 ps, 50 ps and 3.9 fF (run release_01b, as in run
views_02). The integration notes give the chip team the array, timing, power, test and software
facts that they need.

Known limitations
-----------------

These are the known gaps of the verification document, in plain words.

- The testbench cannot see when a tone is read inside the macro, so the six-cycle latency is held by
  assertions in the RTL, not by the testbench's own checks.
- The testbench cannot see when a new configuration reaches the core. For a line-symbol that starts
  within about 93 ns of a configuration write, it accepts either the old or the new configuration
  for the whole line-symbol.
- The check that ``tin_ready`` does not depend on ``tin_valid`` is a logical check in a zero-delay
  simulation, not a timing check.
- No test can show a handshake synchronizer left uncleared by the other domain's reset, because the
  shortest reset is longer than the synchronizer.
- Two mutants of the RTL survive the tests because they change no output.
- The fit ranks two offsets whose P / e lie within 0.00065 octave in either order, a third of the
  smallest separation seen for the intended kernel. A carrier at the band edge (tone 2,047.25) is
  cancelled by only 7.6 dB, because the fit sees it from one side. A carrier whose nearest tone is a
  data tone is fitted from the nearest pilot-free tone and cancelled by about 3 dB at 0.75 tone and
  not at all from 1.25 tones. A carrier exactly halfway
  between two tones is fitted from the lower tone, and no test covers that tie.
- The model's self-test checks its older hand-worked cases with a simpler kernel than the intended
  one. Only its grid cases use the intended kernel.
- The equivalence of the routed netlist with the RTL rests on random simulation for 228 of 22,906
  compare points in the lane's multipliers.
- The kit's density rules were not run, and the macro holds no metal fill.
- The SRAMs can be reached for test only through the scan chains. Software can write the kernel
  SRAM but read none back, and no test patterns have been generated for the macro.
- The view check does not compare the views' pulse-width, minimum-period and clock-tree tables, a
  swap of a pin's rise and fall capacitance, or other drivers and loads than the constraints'. The
  views carry no arcs for ``scan_en`` and ``test_mode`` and none of the constraints' exceptions.
- The design has 38,306 synthesized cells (36,065 without buffers and ties) against the 32,000 of
  the plan, with one lane where the plan drew two.
