diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-26 14:03:06.103394180 +0000
+++ b/doc/interface.rst	2026-12-26 14:41:52.244504474 +0000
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
--- a/doc/specification.rst	2026-12-26 17:22:31.922285106 +0000
+++ b/doc/specification.rst	2026-12-26 17:22:31.922861274 +0000
@@ -1460,3 +1460,125 @@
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
+``slgcp_1``, the change is 41 cells. In the layout each register group and its gate take one spare
+module, the two pclk groups near the register block and the two core groups near the sequencer, and
+the 21 logic gates come from the spare modules nearest their readers.
+
+A new synthesis of the patched RTL gives 51,341 cells and 8,752 registers against release 2.1's
+51,255 and 8,736. It also draws logic far from the change anew, since the order in which synthesis
+meets the gates moves, and about 11,000 gates differ in structure from release 2.1's netlist, so the
+ECO does not take that netlist. The change was instead mapped by hand onto release 2.2's netlist as
+the 41 cells above, which read release 2.2 nets that already carry what they need: the CTRL write
+strobe, the read strobe in both polarities, the decodes of 0x000 and 0x0F8, the payload, shadow and
+active gates' enables, ``scan_en`` OR ``test_mode``, the APB reset in both polarities,
+``shadow_pending``, the two bits of ``fill_line`` and start_enable inverted. The equivalence check
+proved that netlist equal to the patched RTL, with scan_en held at 0, and a comparison with the
+synthesis of the patched RTL at every input pin of its 8,950 registers, clock gates, latches and
+macros, on 2,048 drawn words of the ports and register outputs, found no pin that differs.
+
+Net count
+~~~~~~~~~
+
+The ECO's goal on rerouted nets is the patch's own nets plus 100. The patch's own nets are those
+whose connections the metal-only change makes or alters. They are counted from the mapped netlist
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
