Fenite-RIC design review
========================

The plan was reviewed against the requirements by reading and arithmetic, once before any design
work and again after the specification was written. The rows R3 come from a reading of the routed
design and its views after the first whole sign-off. The rows R4 come from the review of release
1.1's plan, the memory self-test and its ECO, before its RTL was written, by a reviewer who got only
the requirements and the plan and modelled the March sequence on all three SRAM sizes. The rows R5
come from a reading of release 1.1's sign-off run eco_02, its reports and its power figure, against
release 1.0's. Each row is a fault shown with a failing case,
the fix that the specification now carries, and the test or run that covers it. The test names are
the runs of the top-level testbench (``+test=NAME``) and the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1.1
     - A core reset at tone 1,000 of a line-symbol restarts the tone counter mid-symbol, and a counter that only checks ``sos`` never re-aligns.
     - high
     - Every ``tin_sos`` loads the counter with 0. After a reset or a framing error ingress hunts for the next ``tin_sos``. A short line-symbol is dropped and counted.
     - Bench runs ``framing`` and ``reset_core``
   * - R1.2
     - ``presetn`` falls after an odd number of transfers. The request toggle drops while the core still runs, so the core may load reset payloads.
     - high
     - Both ends of every handshake are cleared by either reset, the peer reset through a synchronizer in each domain. Payloads are not reset.
     - Bench runs ``reset_core`` and ``reset_apb`` (a reset in each of 28 cycles of a transfer)
   * - R1.3
     - After a reset of one domain alone, the core runs on reset values while APB reads back the old configuration.
     - medium
     - When either reset ends, the pclk side sends the whole configuration. ``tin_ready`` rises after it and the walk.
     - Bench runs ``reset_core`` and ``reset_apb`` (program, reset, read back, compare)
   * - R1.4
     - Sixteen carriers away from data tones fill a first-come candidate list, and a carrier beside data tones is never opened.
     - medium
     - A candidate with no data tone in its span is dropped. Log power is kept and the weakest entry is replaced. The strongest opens first.
     - Model self-test, bench run ``overlap`` (16 carriers away from data and 4 beside them, cancelled by 41 to 47 dB)
   * - R1.5
     - A kernel write whose request is cleared by a core reset never gets an acknowledge, and ``apb_pready`` stays low.
     - medium
     - A pending kernel write ends with ``apb_pslverr`` when the core enters reset.
     - Bench runs ``kernel`` (a core reset in each pclk cycle of a kernel write) and ``reset_apb``
   * - R1.6
     - SRAM input hold of 1.01 ns at the slow corner against 0.47 ns of clock-to-output and a 0.4 ns early SRAM clock fails about 450 pins.
     - medium
     - About 0.35 ns of hold delay on every SRAM data and address pin, and hold repaired at both corners.
     - Sign-off hold at both corners (run signoff_01: +0.084 ns fast). Run final_01 counts 914 hold cells
   * - R1.7
     - Eight credits equal the shortest credit loop, so one register on the pop or issue path slows the subtract pass to 2,304 cycles.
     - medium
     - Twelve FIFO entries and twelve credits.
     - Bench run ``workload`` (4,217 cycles a line-symbol)
   * - R1.8
     - At N = 3 the state SRAM and three kernels fill the south row and leave no corridor for the south pins.
     - medium
     - The state SRAM sits under ``tb2``. The south row holds only the kernels and the corridor.
     - Floorplan check in CI. A three-lane trial placement passed it
   * - R1.9
     - With Q1.15 taps a = c/e is 2^15 too small and stores as 0, so nothing is cancelled.
     - medium
     - a = (c * 2^15)/e saturated to 16 bits.
     - Model self-test, bench run ``rounding`` (a lone carrier on the grid cancelled by 49 dB)
   * - R1.10
     - Truncating to three fraction bits rounds -2.49997 to -3.
     - medium
     - All 15 fraction bits are kept through the lane sum, and V is rounded once.
     - Model self-test, bench run ``rounding`` (ties of both signs, both rails)
   * - R2.1
     - After a one-cycle ``tout_ready`` stall, reads continue, the FIFO never empties, and every later tone takes seven cycles.
     - medium
     - A read is issued only when the FIFO was empty and the output register was not stalled in the previous cycle.
     - Latency assertions in the subtractor and egress, bench run ``backpressure``. The bench sees only the gap and the return to full rate, not the read time
   * - R2.2
     - A lone guard tone among data tones fits any offset by rounding and leaks into data tones. A span of only data tones gives 0/0.
     - medium
     - An entry with fewer than eight pilot-free tones in its span gets amplitude 0 for that line-symbol.
     - Model self-test, bench run ``overlap`` (a lone guard tone leaves every tone unchanged)
   * - R2.3
     - A reset asynchronously clears handshake flops in the running domain, so its edge detector glitches or ``apb_pready`` changes inside the fabric's budget.
     - medium
     - The peer reset is synchronized into the running domain and clears the handshake synchronously. Request toggles take three stages against the peer reset's two.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``. No bench run can show a synchronizer left uncleared, because the peer reset outlasts the toggle's stages
   * - R2.4
     - An asynchronous core reset changes SRAM enables and addresses inside the macro's hold window and can disturb stored kernel words.
     - medium
     - Registers at SRAM pins have no asynchronous reset, and their enables are cleared by a synchronized copy of the core reset. The registers that reach a kernel SRAM's pin registers through logic alone are cleared by that copy too, but the self-test's operation register, which is nonzero only during a test.
     - ``make kernel-reset-check`` and ``make dual-kernel-reset-check`` on the synthesized netlists, with their bad inputs (``make test-kernel-reset-check``); sign-off timing of the wrapper registers
   * - R2.5
     - With the tone stream stopped, a disable never takes effect and every kernel write is refused.
     - medium
     - A received configuration applies at once when neither half is in use.
     - Bench runs ``enables`` and ``kernel`` (a disable with the stream stopped, then kernel writes)
   * - R3.1
     - The outline was fixed at the RTL freeze but no limit held it, so a later run could grow the die unseen.
     - medium
     - The die area of the frozen outline, 2,642,800 um2, is a goal of the specification's limits.
     - Sign-off goals (``die_area_um2``)
   * - R3.2
     - ``scan_in[1]`` met its first buffer through a 1,198 um wire of 0.17 pF, so its view asked 43 ps too much setup and 39 ps too little hold. Every scan pin and most others were alike.
     - medium
     - Every signal pin meets one fixed cell on the row beside it, and each clock pin its tree root (specification, Port cells).
     - ``make check-port-cells`` (at most 18.4 um and 10.2 fF, run ports_01), ``make check-views`` (within 12.5 ps)
   * - R3.3
     - A lone carrier exactly on a grid point, with data tones beside the peak, was fitted one to four grid points off, since LOG256's error was larger than the neighbours' separation. 48 of 95 grid cases failed.
     - high
     - METRIC takes an interpolated LOG with 16 fraction bits, within 0.00032 octave of log2(P / e). RTL changed after the freeze.
     - Bench run ``rounding+grid+grid_misses`` and the model self-test, 95 of 95
   * - R3.4
     - The Fit note put the 0.086-octave bound on the residual, not on P / e, and gave no separation of neighbouring offsets.
     - low
     - The note bounds P / e and gives the separation for the intended kernel in three neighbourhoods.
     - Model self-test (separation and bound checks)
   * - R3.5
     - No run offered ``tin_sos`` while a configuration was crossing, and none checked that ``tin_ready`` ignores ``tin_valid``.
     - medium
     - Not a design fault. The crossing sweep and the ``tin_ready`` probe were added to the bench.
     - Bench run ``enables+crossing``, the probe in every run
   * - R3.6
     - The chip times scan shift from the views, but only functional views existed, and transitions, pin capacitances and clock slew were never compared.
     - medium
     - Views of both modes at every corner, checked for arcs at zero slew and with the clock driver, transitions and pin capacitances.
     - ``make check-views`` and ``make test-check-views``
   * - R4.1
     - Released from a core reset, software's first START reaches the core during the 64-cycle walk of the state SRAM, so ``A_BIST_EN`` would switch while the walk writes through the functional port.
     - medium
     - The walk's end is a start condition. ``A_BIST_EN`` falls a cycle after the BIST enables when a core reset stops the test.
     - Bench ``bist_resets`` (START at the first accepted cycle after a core reset). The bench cannot see the SRAM pins, so the one-cycle spacing rests on the RTL's schedule
   * - R4.2
     - A START in the two pclk cycles before the pclk side sees a core reset is answered without an error and then lost, against a rule that refused every START during a core reset.
     - medium
     - BUSY is set while the pclk side sees the core in reset. A START accepted just before that is dropped: BUSY clears and DONE stays 0.
     - Bench ``bist_resets`` (START swept over the cycles around ``core_rst_n``)
   * - R4.3
     - Right after ``presetn`` ends, BUSY read 0 for two cycles in mid-test, so a START was accepted and reached a running core.
     - medium
     - BUSY reads 1 until the synchronized core status has arrived, and the core ignores a start request while a test is pending or running.
     - Bench ``bist_resets`` (``presetn`` in mid-test, START at the first cycle after it)
   * - R4.4
     - The core cleared busy and set done in one cycle, so pclk could see BUSY and DONE both clear for a cycle. With a held START, a core reset could show DONE for a cycle with empty results.
     - high
     - Done is set ten core cycles before busy clears. Both synchronized flags are cleared by the peer reset, BUSY reads 1 while the core is in reset, and DONE reads the synchronized done flag only while BUSY is clear.
     - Bench ``bist`` and ``bist_requests`` (status read back to back across the end) and ``bist_resets``
   * - R4.5
     - A core reset after DONE cleared the result registers asynchronously while pclk's DONE was still set, so a read could mix old and cleared bits.
     - medium
     - The results have no reset. They are cleared when a test starts, and a core reset clears only the done flag.
     - Bench ``bist_resets``, the reads around a core reset after DONE
   * - R4.6
     - The table of the sequence gave the mask pass 11 operations an address and the test 15,872 operations, for the ten operations that it lists.
     - low
     - 10 x 512 and 15,360 operations.
     - Bench ``bist`` (the length, printed as a figure)
   * - R4.7
     - The test's length was promised as a figure but not stated.
     - medium
     - The specification states the cycles from the core's start to DONE, and the bench checks them.
     - Bench ``bist``
   * - R4.8
     - The SRAM's timing views give ``A_BIST_EN`` no check, so no timing analysis showed that it changes only while the clock is low.
     - medium
     - The latch's gate is on the SRAM's own clock net, and a check of the project times every change of ``A_BIST_EN`` against the falling and the next rising edge of ``A_CLK`` at both corners.
     - ``make check-bist-enable`` on the ECO layout, which refuses the 1.0 layout and a margin no layout meets
   * - R4.9
     - Three places gave three different windows in which a kernel write is refused.
     - medium
     - One rule everywhere: from the core's receipt of the start request to the end of the test.
     - Bench ``bist_requests``
   * - R4.10
     - The test drives only the BIST leg of each SRAM's inputs, so a stuck functional ``A_DIN`` bit passes it, while the plan offered it for production test without saying so.
     - medium
     - The specification states what the test covers and which functional traffic covers the functional pins.
     - None in the bench. Listed in the verification document's known gaps
   * - R4.11
     - Six SRAMs at one operation a cycle draw about twice the functional SRAM power, and the drop was analysed only at the functional workload.
     - medium
     - The self-test's power and static drop are measured from a simulated run of the test.
     - Power runs of the ECO layout at the slow and typical corner
   * - R4.12
     - BIST_FAIL_ADDR named the element but not the operation, the register note read two ways, the unit interfaces and the kernel section did not mention the test, and FAILED has no room for more lanes.
     - low
     - The operation's place in the element is in BIST_FAIL_ADDR, the note is rewritten, the interface names the new units and the zeroed kernel, and FAILED is stated for LANES = 1. The ID stays, so software tells 1.1 by BIST_STATUS answering without an error.
     - Fault runs ``bist_stuck``, ``bist_alias`` and ``bist_mask`` (``make eco-bist-faults``), which check the element and operation of each first failure
   * - R5.1
     - The self-test's 701 flops had no clock gate, so they were clocked in every functional cycle while idle: workload power rose from 30.88 mW (signoff_03) to 37.27 mW (eco_02), 21% for logic that is idle in the functional mode.
     - high
     - Clock gating of the self-test: one latch gate in the controller and one in each port unit, open while a test is pending or running and a cycle more, and during a core reset for the port units. Seven core registers stay ungated with their reason. Workload power of at most 31.88 mW is a goal of the ECO.
     - Bench runs ``bist_gating`` and ``bist_resets``; fault runs after an idle time; sign-off's power check against the ECO's goal
   * - R5.2
     - The start decision read ``tin_valid``, ``tin_ready`` and ``tin_sos`` in the cycle they arrived, so three result registers, which the start clears, became port registers of tone-in (1.258 ns early against the port skew limit of 0.5 ns), the tone-in setup arc grew from -0.220 to 2.887 ns, and ``tin_ready`` gained a load and 0.2 ns of output delay.
     - high
     - The decision reads registers only: a pending request with the SRAMs free drops ``tin_ready`` for a look cycle in front of its register, and the test starts in that cycle unless the input register holds a ``tin_sos``, in which case tones flow again. No self-test register is on a tone-in port path.
     - Bench run ``bist_start_window`` (START in each cycle around a ``tin_sos`` and with ``tin_valid`` low, START held over a whole line-symbol, exact test length); views' tone-in and ``tin_ready`` arcs against release 1.0's
   * - R5.3
     - The APB input setup arc grew from 2.639 to 8.269 ns of the 10 ns budget: ``apb_paddr[7]`` ran through 21 gates of the self-test's decode and of a read selection merged with the choice of the first failing SRAM, weakly sized and spread over 300 um, to ``apb_prdata``.
     - medium
     - The first failing SRAM's bits are chosen by a static select in the core part, the decode and AND-OR read selection are a unit of their own (``ric_bist_read``), and the ECO places it, the controller's pclk registers and the decode before them beside the register block.
     - Bench run ``registers``; the views' APB input arc against release 1.0's
   * - R5.4
     - Three clock pins of the 1.0 leaf net ``clknet_leaf_144`` reached 152.5 ps of slew at the typical corner against 150 ps, although the net took no new load.
     - medium
     - The net took no load: the router had taken its wire round the ECO's new wires, from 561 to 736 um, and 98 other 1.0 clock nets with it. The ECO hands every 1.0 clock net whose pins are unchanged to routing as fixed wires, which the router routes round and never rips up, and its report lists every 1.0 clock net with a longer wire.
     - Sign-off's clocks check; the ECO report's clock-net comparison; the largest change in the run record
   * - R5.5
     - The ECO added 8,769 cells against its goal of 7,000 and rerouted 14,105 nets against 12,000: 1,919 hold buffers, mostly on the SRAMs' BIST input pins, 1,500 buffers of repair on long nets, and the synthesized buffers of the port units.
     - medium
     - Most of the hold buffers sat on 1.0 paths that the ECO had not changed (753 on 1.0 scan links, 278 on 1.0 data paths, 336 on the SRAM data inputs): repair on estimated wires held every 1.0 path to the 0.1 ns margin again. Repair now leaves unchanged 1.0 nets alone on estimated wires and mends a 1.0 path on the routed wires only where it fails. The failing bits load without waiting for the OR over the word, which had been the worst setup path, and the gated trees are aimed at their 1.0 neighbours.
     - Sign-off's goals check

Two risks were raised without a failing case. The clock insertion delay for a root on the south edge
was estimated at 2.6 to 3.1 ns against the 2.7 ns limit, so the tree aims at 2.2 ns. A full-precision
comparison of P / e would need 68 products of 35 bits, so the specification fixes a logarithmic
metric from 16-bit values. Both are measured in the runs.

Two-lane derivative (release 2.0)
---------------------------------

The plan of the two-lane derivative was reviewed against the requirements before its RTL was
written, by reading and arithmetic, across ordinary operation, limits and mode changes, and budgets.
The review worked through operation at two lanes, the six-edge latency with both lane products
summed at edge 4, the credit loop, the register map's room for a seventh SRAM, the self-test's
length, the south row, the clock insertion delay and the static drop, and found them sound. It
showed the faults D1 to D3, each with its failing case, whose fixes are in the specification's
section on the derivative.

The derivative's documents, the specification's section, the interface's section and the rows D1
to D3, then had a second, independent pass. It checked the register map, the failing-bit packing,
the self-test's length, the BIST pin counts, the cycle budget, the latency and credit loop, the
south row, the clock insertion delay, the static drop and the resets, and found them sound. It
showed the rows D4 to D9, whose fixes are in the specification, the interface and the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The plan sized the derivative by synthesized cells alone, about 54,000. Release 1.0's layout added a fifth to its synthesized cells, mostly hold delay at about 2.2 cells an SRAM input, and the self-test's BIST pins add about 850 such inputs to the 465 functional ones. That makes about 65,000 placed cells and a final utilization well above 56%, while the plan still counted 450 hold cells.
     - medium
     - Placed cells are estimated at about 65,000. Each SRAM's four pattern bits are registered once in its port unit and fanned out to its BIST data and mask pins, and the flow gives each of these 28 nets one hold delay ahead of the fan-out instead of one a pin, which saves about 1,600 cells.
     - Cell counts after synthesis, placement, the clock tree and routing in the run table, with the hold cells counted by pin class in the first full layout's run record
   * - D2
     - The plan wrote the self-test into release 1.0's units and kept releases 1.0 and 1.1 buildable. Edited in place, the wrappers and units make release 1.0's build synthesize the self-test, which then fails 1.0's equivalence, and the 1.1 patches no longer apply.
     - medium
     - Each release builds from its own file list: release 1.0 from ``design.json`` and ``rtl/``, release 1.1 from the patched copy, and release 2.0 from ``designs/fenite_ric_dual_lane.json`` with its changed modules in ``dual_lane/rtl/`` and the unchanged ones read from ``rtl/``. No changed module shares a compile with its release 1.0 version.
     - ``make signoff`` from a clean checkout: release 1.0 and the 1.1 ECO reproduce the routed DEF and netlist sums of runs release_01 and eco_04, and then the derivative is built and signed off
   * - D3
     - A driver that reads a lane-count register on a 1.0 or 1.1 macro hits an unmapped offset and gets ``apb_pslverr``, and with one ID for every release it cannot tell the macros apart beforehand.
     - low
     - The derivative's ID is 0x52494302, CONFIG (0x0F8) gives its lane and SRAM counts, and a driver reads ID first and CONFIG only on a macro whose ID is 0x52494302.
     - Bench run ``registers`` at ``LANES`` = 2 (ID and CONFIG read back, an unmapped read ending with ``apb_pslverr``). The driver's sequence is in the interface document (Telling the releases apart) and the integration notes (Two-lane derivative)
   * - D4
     - ``ric_detector``, ``ric_fit``, ``ric_subtract``, ``ric_egress`` and ``ric_cdc`` are read from ``rtl/`` by releases 1.0 and 2.0, but the landing checks ran only release 1.0 and the patched 1.1 copy, so a change to ``ric_fit`` that holds at ``LANES`` = 1 and breaks at ``LANES`` = 2 landed unseen. ``make signoff`` printed the routed DEF and netlist sums without comparing them with runs release_01 and eco_04, so a change that moved release 1.0's netlist but not its bench result passed, D2's cover was no check, and the derivative was not built.
     - medium
     - The landing checks run the derivative as the main level and keep the bench, coverage and mutant checks of releases 1.0 and 1.1. ``make signoff`` fails when release 1.0's or the ECO's routed DEF or netlist differs from the recorded sums, and then builds and signs off the derivative (specification, Sources and builds).
     - The landing checks, where a shared-module change that breaks ``LANES`` = 2 fails the derivative's bench. ``make signoff``, where a changed shared file that moves release 1.0's or the ECO's DEF or netlist fails the sums
   * - D5
     - No run tested the seventh SRAM. A ``kernel1`` cell stuck at 1 should show BIST_STATUS bit 14, FIRST = 6, the bit in BIST_FAIL_BITS0 and BIST_FAIL_BITS1 = 0, but the fault runs were defined for six SRAMs, and a fault-free test leaves FAILED and FIRST at 0, so a wrong field for index 6 passed. The gate probe counted seven gated clocks where the derivative has eight.
     - medium
     - The specification (Memory self-test at seven SRAMs) names the fault runs on the derivative's RTL and the fields expected for index 6.
     - ``make dual-bist-faults``: ``bist_stuck``, ``bist_alias`` and ``bist_mask`` in each of the seven SRAMs, ``bist``, ``bist_gating`` over eight gated clocks and ``kernel_planted``
   * - D6
     - The integration notes were not updated, although D3 cited them. Bring-up step 1 said that ID reads 0x52494301, so a bring-up check written from the notes rejects every 2.0 macro. The notes gave release 1.0's outline and a column of 5,261.76 um, where the derivative's die height makes it 4 x (1,417.50 + 30.24) = 5,790.96 um, and their self-test power covers six SRAMs.
     - medium
     - The integration notes have a section on the derivative: its outline, the column's height, ID and CONFIG at bring-up, the driver's sequence, and the self-test's power at seven SRAMs, to be measured on its layout.
     - None automatic. Bench run ``registers`` at ``LANES`` = 2 checks ID and CONFIG
   * - D7
     - The driver's sequence tells release 1.0 from 1.1 by reading BIST_STATUS (0x054), which on release 1.0 ends with ``apb_pslverr``, D3's failing case.
     - low
     - None is possible in releases 1.0 and 1.1, which are frozen with one ID. The interface says that telling them apart costs one error response on release 1.0, and that a system which traps on ``apb_pslverr`` learns the release another way.
     - Release 1.0's bench run ``registers``, which expects ``apb_pslverr`` at its unmapped offsets, 0x050 and 0x0F8 among them. It does not read 0x054 itself
   * - D8
     - D1 rests on a wrong breakdown. Release 1.0 grew from 36,654 to 44,596 cells, and only 914 (12%) were hold cells. Release 1.1's data and mask pins already hung on shared registers (701 new flops, 352 failing-bit registers), and run eco_03 put 1,367 of eco_02's 1,919 hold buffers on unchanged 1.0 paths, leaving at most 552 for the new logic, about 0.7 a BIST pin rather than 2.2. So the risk of about 1,900 hold cells and the saving of about 1,600 were overstated. Each 32-load pattern net also needs about four buffers under the fanout limit of 8, about 100 cells.
     - low
     - The specification's Size and outline and Hold delay on the BIST inputs are restated from the records of releases 1.0 and 1.1. The estimate of the final layout stays within 65,000 cells through the clock trees, repair and ties.
     - The hold cells counted by pin class in the first full layout's run record
   * - D9
     - The outline estimate did not follow from its own cell count, and no limit would hold it. By the Floorplan method release 1.0 used 19.7 um2 a synthesized cell, so 54,000 cells give 3.35 mm2 of core, not the 3.2 mm2 stated. The measured 51,138 cells give about 3.25 mm2, and the outline script gave a die of 2,268.00 x 1,417.50 um with 3.16 mm2 of core. The derivative's locked limits have no ``die_area_um2`` goal yet, so R3.1 would recur.
     - low
     - The specification gives the measured count and the outline script's die in place of the estimates, and the die area of the frozen outline joins this level's limits as a goal at its RTL freeze.
     - Sign-off goals (``die_area_um2`` in the locked limits), release run release_02

Power recovery (release 2.1)
----------------------------

The plan for release 2.1 was reviewed against the requirements and release 2.0's power table
before any RTL was changed, by reading and arithmetic. It checked the saving that each lever could
give, the tree's slew at the slow corner, the gates' enables against the units' loads, and what
release 2.0's testbench can and cannot see, and found the rows P1 to P4. Their fixes are in the
specification (Power recovery) and in the power budget of run power_01.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - P1
     - The plan took about 5 uW for each register clocked without loading, where the cell library gives about 2.6 uW for the clock pin at 120 ps of slew. At the library's figure the named groups save only 3.8 mW, and with 3 mW from the tree the macro stays at 30.3 mW. Sign-off's own table gives 5.15 uW for such a register, but the plan's saving was not derived group by group.
     - high
     - The budget is rebuilt from sign-off's per-instance table before any change: clock-pin power summed by enable group, release 2.0's gated groups included, ranked by power clocked without a load, with at least 1 mW of margin under 30.0 mW.
     - Run power_01 (``make dual-power-budget``) on release 2.0's layout, and the variant's ``power_mw`` goal in its sign-off run low_power_01
   * - P2
     - The plan held the tree's slew to 150 ps at the typical corner only. A gate driving eight registers gives 132 ps typical and 204 ps slow, and a small buffer leaf at 60 fF 131 and 202 ps, so choosing the smallest cells trades slow-corner slew for power, against the requirements' tree built to its limit at the slow corner.
     - high
     - Every tree pin stays within 150 ps at the slow and the typical corners in both modes. A gate over its target drives its registers through a buffer, and the gates and their buffers count in the 2.7 ns insertion budget.
     - ``make lp-check-clock-slew``, which holds 150 ps at the slow and the typical corners in both modes and fails release 2.0's layout at the slow corner, and ``make lp-check-clock-insertion``
   * - P3
     - A gate enabled by a stage valid misses loads. After twelve cycles of ``tout_ready`` low the FIFO is full and the pipeline drains, and when ``tout_ready`` rises the output register must reload from the FIFO head with no stage valid, so one tone would be sent again and again. A lane's shared product registers also load in the fit cycles of each interferer, which a subtract valid does not cover.
     - medium
     - Each enable is its group's own load term. Every gated group has an assertion, checked in every bench run, that its release 2.0 next value equals its present value while its gate is closed.
     - The twelve runs of release 2.0's bench with the assertions, on the RTL and both netlists, the backpressure run among them, and the equivalence of the final netlist with the gated RTL, in run low_power_01
   * - P4
     - An enable that is too wide, for example with ``test_mode`` inverted in its open term, leaves every new gate open in ``func``. The bench, equivalence, scan shift and timing all pass, and only the total power shows it, so mutants that widen an enable survive, and no bench run can tell them from the design.
     - medium
     - The power record reports each gate's open duty in the workload against its enable's duty and its registers' changes. A mutant that only widens an enable is listed as equivalent in function, with that report as its reason.
     - The gate table of run low_power_01 (``make lp-power-budget``), and the mutant survivors listed in the verification record

Spare cells and a metal-only ECO (releases 2.2 and 2.3)
-------------------------------------------------------

The plan for the spare modules and the per-line bypass was reviewed against the requirements in one
independent pass, by reading and arithmetic with the cell library's slow and typical files and the
technology LEF. It checked the module's area and reach, the spares against the bypass's 16
registers and about 20 gates, the new registers' clocks, the tie cells' fanout and the time of the
release run, and found the rows S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - S1
     - New registers hung on the gated clock net of the group that they extend add four ``sdfrbpq_1`` clock pins (2.75 fF each) and up to 200 um of Metal2 (about 0.093 fF/um), about 30 fF. A ``slgcp_1`` that drives a 16 fF group directly then gives 302 ps of slew at the slow corner and 195 ps at the typical one, against 150 ps, and its group's clock comes about 130 ps later. On a leaf of about six sinks the registers take it past the fanout of 8, and a metal-only change can resize or add no clock cell.
     - high
     - Each spare module has its own ``slgcp_1``. A group of new registers sits in one module under that gate, enabled by the extended group's load term, with its clock input taken from an inner net of the tree with room. The used gates go under the ECO's ``[frozen]`` ``except`` with the new registers.
     - Release 2.2: the modules in run spares_01 (``make sp-check-spares``: 70 gates, none on the tree). Release 2.3, run bypass_02: each group's gate on an inner tree net whose slew rises by at most 10 ps, driving a spare ``buf_4`` and its four registers (52 to 58 ps at the slow corner); the clock slew check at every tree pin (136 ps slow, 89 ps typical), the insertion check (2.616 ns latest), sign-off's fanout and the ``[frozen]`` ``clock_tree`` item passed on the ECO's layout. Run bypass_01 had hung the four registers on the gate itself and missed the slew at the slow corner by 1 ps
   * - S2
     - A module with one ``tiehi`` and one ``tielo`` ties about 47 inputs, so one tie cell drives 23 or more, and release 2.2 would hold at least 64 nets over the library's fanout of 8.
     - medium
     - Enough tie cells in each module that none drives more than eight inputs: five ``tielo`` and two ``tiehi`` for its 49 inputs, 479 um2 a module and 33,530 um2 in all.
     - Sign-off's fanout check on release 2.2's layout (at most 8 everywhere) and the spare check's inputs on each tie cell (at most 8 on each of 490), run spares_01
   * - S3
     - The plan gave the release run over six releases about three hours. The halves measured on the project's machine took 22 to 65 minutes each, flow and sign-off together (release_02, standalone_01), about 5.3 hours in a row, so three hours holds only for several streams.
     - low
     - ``make signoff`` runs the halves that don't read each other's results side by side in streams (releases 1.0 and 1.1, releases 2.0 and 2.1, release 2.2), and writes each half's wall time and peak memory.
     - The release runs' records: release_03 (four releases in two streams, 149.9 min) and release_04 (releases 1.0 to 2.3 in three streams, 159.9 min, halves of 33.7 to 88.5 min and at most 20.28 GB each)
