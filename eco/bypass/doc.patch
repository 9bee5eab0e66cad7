diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst	2026-12-26 19:31:21.292375351 +0000
+++ b/doc/integration.rst	2026-12-26 21:06:28.098051036 +0000
@@ -744,3 +744,94 @@
 The chains keep release 2.1's count, domains and lengths (seven core chains of 1,182 or 1,183 flops
 and the pclk chain of 458), so the test sequence of release 2.0 holds unchanged, with a different
 order of registers along each chain.
+
+Release 2.3 (per-line bypass)
+-----------------------------
+
+Release 2.3 is release 2.2 with a per-line bypass, made in metal alone on release 2.2's routed
+database. Its pins, outline, SRAMs, base layers and ID are release 2.2's, and so is the placement of
+every cell. Only the connections of 47 spare cells and of the nets that they join changed. The views
+and the pin offsets come from its own layout (``make bypass-views``, in ``build/bypass/views``).
+The figures below are of run bypass_02.
+
+Software
+~~~~~~~~
+
+CTRL gains BYPASS in bits [7:4] and CONFIG gains REVISION in bits [15:12] (interface, Per-line
+bypass (release 2.3)). A driver tells the releases apart by ID first and then by REVISION:
+
+===========  ==================  ===========================================================
+ID           CONFIG.REVISION     Release
+===========  ==================  ===========================================================
+0x52494301   not read            1.0 or 1.1, one lane
+0x52494302   0                   2.0, 2.1 or 2.2, two lanes, no BYPASS
+0x52494302   1                   2.3, two lanes, CTRL[7:4] BYPASS
+===========  ==================  ===========================================================
+
+A driver that brings a line up in training sets its BYPASS bit with ENABLE in one CTRL write and
+clears it in another once the line is trained. Both take effect from the next line-symbol of that
+line that starts at tone-in, as ENABLE does. A driver written for release 2.2 writes 0 to CTRL[7:4]
+and runs unchanged on release 2.3.
+
+Scan
+~~~~
+
+The 16 new registers join the chains, so the chain lengths change and a test program written for
+release 2.2 must take the new ones:
+
+========  ===============  ===============
+Chain     Release 2.2      Release 2.3
+========  ===============  ===============
+0 to 6    1,182 or 1,183   1,183 or 1,184
+7 (pclk)  458              466
+========  ===============  ===============
+
+The order of the registers along each chain is release 2.2's, with each new register in front of
+the register that the ECO's edits name for it (``build/bypass/layout/bypass_1_edits.log``).
+
+Timing
+~~~~~~
+
+The ECO taps the clock tree at four inner nets, each chosen so that its slew rises by at most
+10 ps, so the registers of release 2.2 keep their clock within 26 ps at the slow corner (35 of them,
+the APB read registers below the CTRL group's tap, by more than 20 ps). At the slow corner
+``core_clk`` reaches its sinks in 1.836 to 2.616 ns, 2.292 ns on average, against release 2.2's
+1.838 to 2.616 and 2.293 ns, and ``pclk`` in 0.974 to 1.260 ns against 0.974 to 1.131 ns, the latest
+being the new payload registers behind their gate and buffer (``make bypass-clock-report``). The views of both
+modes at the three corners agree with flat timing within 50 ps (``make bypass-check-views``). The
+worst arc of each interface, release 2.2's (spares_01) against release 2.3's (bypass_02), in ns,
+from ``scripts/compare_views.py``, with the shift mode's rows only where they differ from the
+functional mode's:
+
+==============  =====  =======  =================  =================  =================
+Interface       Mode   Arc      Slow, 2.2 / 2.3    Typical            Fast
+==============  =====  =======  =================  =================  =================
+tone-in         func   early    2.741 / 2.761      1.767 / 1.781      1.220 / 1.229
+tone-in         func   hold     1.230 / 1.230      0.833 / 0.833      0.620 / 0.620
+tone-in         func   late     3.079 / 3.103      1.984 / 2.000      1.371 / 1.382
+tone-in         func   setup    -0.367 / -0.367    -0.263 / -0.264    -0.214 / -0.214
+tone-out        func   early    2.745 / 2.745      1.728 / 1.728      1.156 / 1.156
+tone-out        func   hold     1.343 / 1.341      0.863 / 0.862      0.604 / 0.603
+tone-out        func   late     3.688 / 3.688      2.304 / 2.304      1.540 / 1.540
+tone-out        func   setup    0.632 / 0.632      0.316 / 0.316      0.149 / 0.148
+APB in          func   hold     0.520 / 0.509      0.333 / 0.328      0.229 / 0.225
+APB in          func   setup    3.334 / 4.096      1.992 / 2.316      1.226 / 1.367
+APB out, irq    func   early    1.532 / 1.551      0.942 / 0.955      0.612 / 0.621
+APB out, irq    func   late     2.821 / 2.841      1.748 / 1.760      1.155 / 1.162
+resets          func   setup    -0.659 / -0.678    -0.406 / -0.417    -0.263 / -0.269
+scan            func   early    1.807 / 1.799      1.100 / 1.096      0.711 / 0.709
+scan            func   hold     1.670 / 1.659      1.074 / 1.073      0.752 / 0.752
+scan            func   late     3.947 / 3.945      2.456 / 2.455      1.618 / 1.617
+scan            func   setup    -0.245 / -0.264    -0.136 / -0.147    -0.089 / -0.096
+APB in          shift  setup    3.334 / 4.096      1.992 / 2.316      1.226 / 1.367
+resets          shift  setup    3.229 / 4.333      1.914 / 2.501      1.207 / 1.497
+==============  =====  =======  =================  =================  =================
+
+Every arc but two stays within 50 ps of release 2.2's. The APB inputs' setup arc is 0.762 ns longer
+at the slow corner in both modes, and in the shift mode the resets' setup arc is 1.104 ns longer,
+since the new read-back gates stand in the paths from the APB decode into read-data bits 4 to 7 and
+12, and their wires to spares 100 to 300 um away load the decode's own cells (specification,
+Per-line bypass (release 2.3)). Both stay inside the APB budget of 10 ns, with 5.4 ns of setup slack
+at the slow corner, but a chip that closed its APB timing on release 2.2's views must time these two
+arcs again. The miss is listed in ``signoff/pending``.
+
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-26 19:31:21.292435904 +0000
+++ b/doc/interface.rst	2026-12-26 19:31:21.298184475 +0000
@@ -2,8 +2,9 @@
 ====================
 
 This document gives every port and register of ``fenite_ric`` and what is seen at them, and the
-last section what differs in its two-lane derivative, ``fenite_ric_dual_lane``. The processing
-itself (detection, merge, fit, subtraction, rounding) is in the specification.
+last two sections what differs in its two-lane derivative, ``fenite_ric_dual_lane``, and in that
+derivative's release 2.3, which adds a per-line bypass. The processing itself (detection, merge,
+fit, subtraction, rounding) is in the specification.
 
 Ports
 -----
@@ -421,7 +422,7 @@
 ``fenite_ric_dual_lane`` is the macro at ``LANES`` = 2, with seven SRAMs and the memory self-test
 in its RTL. Its top module has ``parameter int LANES = 2`` and the ports of ``fenite_ric`` above,
 with the same names, widths, edges and budgets. Everything in this document holds for it as for
-release 1.1, except what this section gives.
+release 1.1, except what this section gives. Releases 2.1 and 2.2 have exactly this interface.
 
 Registers
 ~~~~~~~~~
@@ -452,8 +453,9 @@
 ``apb_pslverr``. A driver that serves every release reads in this order:
 
 1. Read ID (0x0FC).
-2. If ID is 0x52494302, read CONFIG (0x0F8) for the lane count and the SRAM count. BIST_STATUS then
-   has the widths above.
+2. If ID is 0x52494302, read CONFIG (0x0F8) for the lane count, the SRAM count and REVISION
+   ([15:12]). BIST_STATUS then has the widths above. REVISION 0 shows releases 2.0 to 2.2, which
+   have no BYPASS field, and REVISION 1 shows release 2.3, whose CTRL has BYPASS.
 3. If ID is 0x52494301, do not read CONFIG. The macro has one lane and six SRAMs. A read of
    BIST_STATUS (0x054) that completes without ``apb_pslverr`` shows release 1.1, and one that ends
    with ``apb_pslverr`` shows release 1.0, which has no self-test.
@@ -499,3 +501,91 @@
 tone SRAM), so ``ric_bist`` takes ``input [191:0] bits``: the selected tone word at 0, the state
 SRAM's at 64 and kernel n's 32 bits at 128 + 32 n. The lanes pass ``LANES`` fail pulses and
 ``LANES`` x 32 failing bits up.
+
+Per-line bypass (release 2.3)
+-----------------------------
+
+Release 2.3 is release 2.2 with a per-line bypass. Line cards bring their lines up one at a time,
+and a line in training must pass its tones uncancelled while its neighbours stay cancelled.
+Setting BYPASS[n] makes the line-symbols of line n run as if ENABLE were clear, and leaves the other
+lines as ENABLE has them. The ports, the ID and every other register and rule are release 2.0's.
+
+Registers
+~~~~~~~~~
+
+Two rows differ from release 2.0:
+
+==========  =============  ======  ==============  ===============================================
+Offset      Name           Access  Reset           Fields
+==========  =============  ======  ==============  ===============================================
+0x000       CTRL           RW      0x00000000      [0] ENABLE as above, [7:4] BYPASS: bit n
+                                                   bypasses line n
+0x0F8       CONFIG         RO      0x00001702      [3:0] LANES (2), [11:8] SRAM count (7),
+                                                   [15:12] REVISION (1)
+==========  =============  ======  ==============  ===============================================
+
+CTRL reads back ENABLE and BYPASS as last written. Its bits [3:1] and [31:8] read 0 and ignore
+writes. REVISION reads 0 in releases 2.0 to 2.2, where CTRL[7:4] are unused bits that read 0.
+
+Bypass
+~~~~~~
+
+A line-symbol takes its line number from ``tin_line`` on its ``tin_sos`` tone. A line-symbol of line
+n whose ``tin_sos`` tone is taken while the core's active BYPASS[n] is set is processed as if ENABLE
+were clear, whatever ENABLE is. Its tones leave tone-out unchanged, in order and with the latency of
+a disabled line-symbol. Load, merge, fit and the write-back are skipped, so the interferer state of
+line n is neither refreshed nor aged. LINE_STATUS of line n counts the line-symbol, its framing
+errors and its list overflow as usual, and keeps the active count of the last enabled line-symbol.
+IRQ_STATUS.SYMBOL is set as for any completed line-symbol. A line-symbol of any other line is
+processed as ENABLE says.
+
+BYPASS is part of the configuration. A write to CTRL takes effect in the register at once, so the
+next read returns it, and CTRL's whole value (ENABLE and BYPASS) goes to the core in the same
+configuration transfer as AGE_LIMIT and the thresholds. The core applies the transfer as described
+under "Configuration and kernel loading": from the next line-symbol that starts at tone-in, or at
+once if no line-symbol is in the tone buffer. ENABLE and BYPASS written together therefore take
+effect together, from the same line-symbol. A line-symbol keeps what it started with, so setting or
+clearing BYPASS[n] never changes a line-symbol of line n that is already in the tone buffer.
+
+The kernel write rule is unchanged. A KERNEL_DATA write is refused while the core's active ENABLE is
+set, even with every line bypassed, and while a line-symbol in the tone buffer was started with
+ENABLE set and its line not bypassed. A line-symbol that was started bypassed does not hold off a
+kernel write.
+
+Resets
+~~~~~~
+
+``presetn`` clears BYPASS with ENABLE. The reset configuration sent when ``presetn`` ends carries
+BYPASS 0, and the core keeps its active BYPASS until it applies that configuration. ``core_rst_n``
+alone leaves CTRL as it is, and the whole configuration, BYPASS included, is sent again and applied
+before ``tin_ready`` rises.
+
+Where requests meet
+~~~~~~~~~~~~~~~~~~~
+
+======================================  ==================================================================
+Case                                    Outcome
+======================================  ==================================================================
+BYPASS[n] set while a line-symbol of    That line-symbol is cancelled as it started. The next line-symbol
+line n streams in with ENABLE set       of line n that starts after the configuration is applied passes
+                                        unchanged
+``tin_sos`` of line n and a             The new line-symbol is bypassed if the core received the
+configuration with BYPASS[n] set        configuration before that cycle. One received in the same cycle
+                                        applies at the next opportunity, as for ENABLE
+KERNEL_DATA write with ENABLE set and   Refused with ``apb_pslverr``, since the active ENABLE is set
+BYPASS 0xF
+``presetn`` with BYPASS set             CTRL reads 0. Line-symbols started before the reset
+                                        configuration is applied keep their bypass
+======================================  ==================================================================
+
+Unit interfaces
+~~~~~~~~~~~~~~~
+
+``ric_apb_regs`` gains ``input test_mode`` and ``output [3:0] req_bypass``, and ``ric_sequencer``
+gains ``input [3:0] cfg_bypass``. The top wires ``req_bypass`` to ``cfg_bypass`` beside
+``ric_cdc``, which is unchanged. ``req_bypass`` is loaded with ``req_payload`` and held until
+``req_done`` in the same way, and the sequencer takes ``cfg_bypass`` on ``cfg_valid`` with the
+payload, so the configuration is {BYPASS[3:0], ENABLE, AGE_LIMIT[7:0], THRESH3 to THRESH0} in all.
+When ``fill_start`` claims a half, the half stores ENABLE AND NOT BYPASS[``fill_line``] in place
+of ENABLE, taken from the shadow copy when a configuration is pending and from the active copy
+otherwise.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-26 19:31:21.292072103 +0000
+++ b/doc/specification.rst	2026-12-26 20:49:29.629011873 +0000
@@ -1460,3 +1460,155 @@
 netlist runs in two jobs, the RTL against the synthesized netlist and that netlist against the
 placed one, since the synthesis stages that guide the proof do not reach past the setup repair at
 placement (``tools/``).
+
+Per-line bypass (release 2.3)
+-----------------------------
+
+Release 2.3 adds a per-line bypass to release 2.2, which is release 2.1's RTL with spare cells in
+its base layers. CTRL gains BYPASS in [7:4], and a line-symbol of line n that starts while
+BYPASS[n] is set is processed as if ENABLE were clear. CONFIG gains REVISION in [15:12], which reads
+1, so that a driver can tell release 2.3 from releases 2.0 to 2.2. The interface document gives the
+registers, the timing and the resets (Per-line bypass (release 2.3)). The change goes in as a
+metal-only ECO on release 2.2's routed database, so its logic is built of the spare cells' types
+alone and kept small.
+
+The change
+~~~~~~~~~~
+
+BYPASS travels with the configuration, beside ENABLE. The register block keeps it in CTRL and copies
+it into payload bits whenever it loads the request payload, and the sequencer keeps a shadow and an
+active copy that load with the configuration's own shadow and active registers. When a ``tin_sos``
+tone claims a half, the half stores ENABLE AND NOT BYPASS of that tone's line where release 2.2
+stores ENABLE, both taken from the shadow copies when a configuration is pending and from the active
+copies otherwise. Everything after that reads the stored enable as before: the engine's phases, the
+subtract enable, the active count in the status and the kernel write rule. The rule's term for a
+half claimed in the same cycle still reads ENABLE alone. That is safe, because a configuration
+applied at that ``tin_sos`` makes its ENABLE the active one in the same cycle.
+
+The bypass bits pass beside ``u_cdc``, which only wires the request payload through, so the
+crossing unit stays release 1.0's. They load on the same enable as the payload and are held with
+it, so the payload's crossing rule covers them. The ECO's sign-off configuration names
+``u_apb_regs.req_bypass`` in the payload's crossing entry, beside ``u_apb_regs.req_payload``.
+
+================================  ===============  ==========  =========  ====================================
+Registers                         Unit             Clock       Reset      Gate, opened by
+================================  ===============  ==========  =========  ====================================
+``ctrl_bypass[3:0]`` (CTRL)       ``u_apb_regs``   ``pclk``    presetn    ``u_bypass_gate``, a CTRL write or
+                                                                          the APB reset
+``req_bypass[3:0]`` (payload)     ``u_apb_regs``   ``pclk``    none       ``u_bypass_payload_gate``, a payload
+                                                                          load
+``shadow_bypass[3:0]``            ``u_sequencer``  core_clk    none       ``u_bypass_shadow_gate``,
+                                                                          ``cfg_valid``
+``active_bypass[3:0]``            ``u_sequencer``  core_clk    none       ``u_bypass_active_gate``, ``apply``
+================================  ===============  ==========  =========  ====================================
+
+Each group of four has its own ``ric_clock_gate``, which also opens while ``scan_en`` or
+``test_mode`` is high, and the assertion of release 2.1's gated groups that its next value equals
+its present value whenever the gate is closed. The active copy has no reset, like the active age:
+the first configuration applied after a core reset loads it before ``tin_ready`` rises. Every
+register of release 2.2 keeps its name, so that equivalence and the frozen checks pair them.
+
+The logic between the registers is 21 gates, all of spare types:
+
+===========================================================  =============================
+Function                                                     Cells
+===========================================================  =============================
+CTRL gate's enable (CTRL write or APB reset)                 ``nor2_1``, ``inv_2``
+Read of offset 0x000                                         ``nor2_1``
+CTRL[7:4] read-back, ORed into read-data bits 7 to 4         4 ``a21oi_1``, 4 ``inv_2``
+CONFIG.REVISION, ORed into read-data bit 12                  ``a21oi_1``, ``inv_2``
+Shadow or active copy, by ``shadow_pending``                 4 ``mux2_1``
+Bit of the claiming line, by ``fill_line``                   3 ``mux2_1``
+ENABLE AND NOT BYPASS, from start_enable inverted            ``nor2_1``
+===========================================================  =============================
+
+With the 16 registers (``sdfrbpq_1`` once the layout has swapped in scan flops) and the four
+``slgcp_1``, the change is 41 cells.
+
+A new synthesis of the patched RTL gives 51,341 cells and 8,752 registers against release 2.1's
+51,255 and 8,736. It also draws logic far from the change anew, since the order in which synthesis
+meets the gates moves, and about 11,000 gates differ in structure from release 2.1's netlist, so the
+ECO does not take that netlist. It takes the change alone instead, written as the module
+``ric_bypass_patch`` (``eco/bypass/patch.sv``) whose inputs are release 2.2 nets that already carry
+what it needs: the CTRL write strobe, the read strobe in both polarities, the decodes of 0x000 and
+0x0F8, the payload, shadow and active gates' enables, ``scan_en`` OR ``test_mode``, the APB reset in
+both polarities, ``shadow_pending``, the two bits of ``fill_line`` and start_enable inverted. Its
+outputs are the new values of the pins that move. ``make bypass-patch`` synthesizes that module with
+every cell barred but the types of a spare module, and writes the list of its 41 cells that the
+layout binds. The list is proved equal to the module's RTL, and the sign-off's equivalence check
+proves the layout's netlist, release 2.2's with the patch joined in, equal to the patched RTL.
+Net count
+~~~~~~~~~
+
+The ECO's goal on rerouted nets is the patch's own nets plus 100. The patch's own nets are those
+whose connections the metal-only change makes or alters. They are counted from the patch's netlist
+against release 2.2's and then carried onto the layout, where the clock tree, the scan chains and
+the spares' tie cells add their own:
+
+=========================================================================  =========
+Nets                                                                        Count
+=========================================================================  =========
+Outputs of the new cells (16 registers, 4 gated clocks, 21 gates)           41
+Release 2.2 nets that gain a reader (the 15 nets named above and            19
+``apb_pwdata[7:4]``)
+Release 2.2 nets whose reader moves to a new cell (read-data inputs of      6
+bits 4 to 7 and 12, and start_enable at the two halves' enable selects)
+Tree nets that the four spare gates take their clock from                   4
+Scan: one chain link cut and one scan-enable net for each register group    8
+Tie nets of the spare modules used                                          at most 49
+In all                                                                      at most 127
+=========================================================================  =========
+
+The first three rows, 66 nets, are the count of the netlists. The netlists also show two tie nets
+and the two clock ports, which the layout does not change: there the new registers without a reset
+take their reset pins from their own module's tie cells, and the gates' clocks come from tree nets.
+The tie nets follow from the binding. A spare module ties its 49 inputs through seven tie cells of
+at most eight inputs each, five low and two high, and the 41 cells take nine modules. The four that
+give a gate and its four registers alter all seven of their tie nets (28). Three give an
+``a21oi_1`` and an ``inv_2`` each, four inputs on at most four tie nets (12), and two give the three
+remaining ``mux2_1``, nine inputs on at most nine (9). So the ECO's goal is at most 227 rerouted
+nets.
+
+Layout
+~~~~~~
+
+The ECO is a chain of scripted stages on release 2.2's routed database (``flow/bypass``,
+``make bypass-layout``). Each stage reads the database of the one before, and runs again only when
+the content of its inputs changes.
+
+1. Edits. Each register group takes the four flops, the gate and the ``buf_4`` of one spare module,
+   the module that is nearest to the group's signals and to a tap with slew to spare. The tap is an
+   inner net of the group's clock tree, one that drives only tree buffers and inverters, so no leaf
+   or gate gains a load. Its slew with the gate's pin and wire added is estimated from its slew and
+   capacitance, and must stay under 125 ps at the slow corner and rise by at most 10 ps, so that the
+   registers already below the tap keep their clock within a few tens of ps. The gate drives the
+   module's ``buf_4``, which drives the four flops, since a ``slgcp_1`` that drives four flops itself gave 114
+   to 146 ps in the first layout. Each logic cell then takes the nearest free spare of its type. A
+   base signal whose copies have no room for its new pins under the fanout of 8 drives them through
+   a free spare ``buf_4`` (``shadow_pending``, which drives seven loads already). Each new register
+   joins a chain of its clock ahead of that chain's nearest register. A chain takes new registers
+   only while it is shorter than an even share would make the longest, and while the others still
+   reach within one flop of it, so the seven core chains stay within one flop of each other as the
+   floorplan check holds them.
+2. Route. The old wires of the changed nets are destroyed, and global and detailed routing wire them
+   again while every other wire stays. The router cures an antenna fault on a new wire with a bridge
+   to a higher metal alone, since a diode can't be added.
+3. Hold, in the functional mode and then in the shift mode. Each pin of a path through a new cell
+   that has less than 0.1 ns of hold at the slow or the fast corner gets a free spare delay cell
+   before it, which is wired in metal and routed. The port budgets of the constraints follow the
+   tree's mean arrival, so the stage extracts the parasitics and marks the tree as built before it
+   reads them.
+4. Finish. Every cell of release 2.2 must stand where it stood and none may be added. The database
+   then goes through the flow's final report and GDS merge as the variant ``bypass``.
+
+Sources and builds
+~~~~~~~~~~~~~~~~~~
+
+Release 2.2's sources stay as they are, and release 2.3's changes are patches in ``eco/bypass/``
+against a copy of them, as release 1.1's are against release 1.0. ``rtl.patch`` changes the copy's
+``dual_lane/rtl/ric_apb_regs.sv``, ``low_power/rtl/ric_sequencer.sv`` and
+``low_power/rtl/fenite_ric_dual_lane.sv``, ``doc.patch`` this section and the interface document's,
+and the bench and model have patches of their own. No module is added, so the file list
+``designs/fenite_ric_dual_lane-low_power.json`` stands. ``make bypass-src`` copies the sources into
+``build/bypass/src`` and applies the patches in a fixed order, stopping at one that does not apply,
+and ``make bypass-synth`` synthesizes the copy into ``build/bypass/synth``.
