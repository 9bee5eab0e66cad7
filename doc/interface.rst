Fenite-RIC interface
====================

This document gives every port and register of ``fenite_ric`` and what is seen at them, and the
last two sections what differs in its two-lane derivative, ``fenite_ric_dual_lane``, and in that
derivative's release 2.3, which adds a per-line bypass. The processing itself (detection, merge,
fit, subtraction, rounding) is in the specification.

Ports
-----

==================  ====  =====  ====  ============================================================
Port                Dir   Width  Edge  Function
==================  ====  =====  ====  ============================================================
``tin_valid``       in    1      W     Tone offered
``tin_ready``       out   1      W     Tone taken when valid and ready are both high
``tin_i``           in    15     W     In-phase part, signed
``tin_q``           in    15     W     Quadrature part, signed
``tin_class``       in    2      W     0 data, 1 guard, 2 unused, 3 reserved (treated as unused)
``tin_line``        in    2      W     Line number, read on a tone with ``tin_sos``
``tin_sos``         in    1      W     First tone (tone 0) of a line-symbol
``tout_valid``      out   1      E     Cleaned tone offered
``tout_ready``      in    1      E     Tone taken when valid and ready are both high
``tout_i``          out   15     E     Cleaned in-phase part
``tout_q``          out   15     E     Cleaned quadrature part
``tout_class``      out   2      E     The tone's class, unchanged
``tout_line``       out   2      E     The line-symbol's line
``tout_sos``        out   1      E     High on tone 0
``apb_psel``        in    1      S     APB select
``apb_penable``     in    1      S     APB access phase
``apb_pwrite``      in    1      S     APB write
``apb_paddr``       in    12     S     Byte address, bits [1:0] ignored
``apb_pwdata``      in    32     S     Write data
``apb_prdata``      out   32     S     Read data
``apb_pready``      out   1      S     Transfer complete
``apb_pslverr``     out   1      S     Transfer error, valid with ``apb_pready``
``irq``             out   1      S     Interrupt, level, active high
``core_clk``        in    1      S     Core clock, 120 MHz
``core_rst_n``      in    1      S     Core reset, active low, asynchronous
``pclk``            in    1      S     APB clock, 50 MHz, asynchronous to ``core_clk``
``presetn``         in    1      S     APB reset, active low, asynchronous
``scan_en``         in    1      S     Scan shift enable
``test_mode``       in    1      S     Test mode, bypasses the reset synchronizers
``scan_in``         in    8      S     Scan chain inputs
``scan_out``        out   8      S     Scan chain outputs
==================  ====  =====  ====  ============================================================

Every tone port sits on its edge at the height of the channel between the two rows of tone SRAMs.
The tone-out pins are at the same offsets, in the same order, as the tone-in pins. The north edge has
no pins. In normal operation ``scan_en`` and ``test_mode`` are low.

Tone streams
------------

Both streams are valid/ready, one tone a cycle. Data must not change while valid is high and ready
is low, and valid must not fall before the tone is taken. ``tin_ready`` never depends on
``tin_valid`` or on the tone's contents.

Each completed line-symbol leaves on tone-out as 2,048 tones in tone order, tone 0 first with
``tout_sos`` high, in the order the line-symbols were completed at tone-in. Tones discarded by
ingress (while it hunts for ``tin_sos``) and the tones of a line-symbol that was cut short by an
early ``tin_sos`` never appear on tone-out. A guard, unused or reserved tone leaves with the value
it came in with.

Latency: a tone whose read is issued while ``tout_ready`` is high leaves six ``core_clk`` cycles
after the read, when at most LANES interferers cover it, and ``tout_ready`` stays high. The read of a
line-symbol's first tone can start once merge and fit have finished, so the delay from the last tone
in to the first tone out is set by the fit.

Throughput: at LANES = 1, with 16 interferers a line and at most one covering any tone, the engine
takes about 4,200 cycles a line-symbol while ``tout_ready`` is high (4,217 in the bench's workload
run).

APB
---

APB follows the usual protocol (setup phase with ``apb_psel``, access phase with ``apb_penable``).
Every access completes in its first access cycle, with no wait state, except a write to KERNEL_DATA,
which waits for the core. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers on
``pclk``. An access to an address that is not in the table completes with ``apb_pslverr`` high, reads
0 and changes nothing.

Registers
---------

==========  ===============  ======  ==============  ===============================================
Offset      Name             Access  Reset           Fields
==========  ===============  ======  ==============  ===============================================
0x000       CTRL             RW      0x00000000      [0] ENABLE: cancel on the line-symbols that
                                                     start while set
0x004       AGE_LIMIT        RW      0x00000004      [7:0] An unmatched interferer retires when its
                                                     age reaches this value (0 acts as 1)
0x008       IRQ_STATUS       RW1C    0x00000000      [0] SYMBOL: a line-symbol completed,
                                                     [1] FRAME: a framing error was counted,
                                                     [2] OVERFLOW: a candidate list overflowed,
                                                     [3] BIST: the memory self-test ended (1.1)
0x00C       IRQ_ENABLE       RW      0x00000000      [3:0] Enables for IRQ_STATUS bits ([3] from
                                                     1.1)
0x010       THRESH0          RW      0x3FFFFFFF      [29:0] Detection threshold of line 0 on
                                                     I*I + Q*Q
0x014       THRESH1          RW      0x3FFFFFFF      Line 1
0x018       THRESH2          RW      0x3FFFFFFF      Line 2
0x01C       THRESH3          RW      0x3FFFFFFF      Line 3
0x020       KERNEL_ADDR      RW      0x00000000      [8:0] Next kernel word, {offset[3:0], tap[4:0]}
0x024       KERNEL_DATA      WO      --              [31:16] tap I, [15:0] tap Q, both Q1.15. Reads 0
0x040       LINE_STATUS0     RO      0x00000000      [4:0] active interferers after the last enabled
                                                     line-symbol, [15:8] line-symbols completed
                                                     (wrapping), [23:16] framing errors
                                                     (saturating), [31:24] line-symbols with list
                                                     overflow (saturating)
0x044       LINE_STATUS1     RO      0x00000000      Line 1
0x048       LINE_STATUS2     RO      0x00000000      Line 2
0x04C       LINE_STATUS3     RO      0x00000000      Line 3
0x050       BIST_CTRL        WO      --              [0] START: writing 1 requests the memory
                                                     self-test. Reads 0 (1.1)
0x054       BIST_STATUS      RO      0x00000000      [0] BUSY: a test is requested or running,
                                                     [1] DONE: the last test ended,
                                                     [2] FAIL: an SRAM failed,
                                                     [13:8] FAILED: one bit for each SRAM,
                                                     [18:16] FIRST: SRAM of the first failure (1.1)
0x058       BIST_FAIL_ADDR   RO      0x00000000      [8:0] address, [19:16] element and [23:20]
                                                     operation in the element of the first
                                                     failure (1.1)
0x05C       BIST_FAIL_BITS0  RO      0x00000000      [31:0] bits of the first failure that read
                                                     wrong (1.1)
0x060       BIST_FAIL_BITS1  RO      0x00000000      [31:0] bits 63 to 32 of the same (1.1)
0x0FC       ID               RO      0x52494301      Fixed identification value
==========  ===============  ======  ==============  ===============================================

Unused bits read 0 and ignore writes. BIST_STATUS.FAIL, FAILED and FIRST, BIST_FAIL_ADDR and both
BIST_FAIL_BITS registers read 0 unless DONE is set. FAILED has one bit for each SRAM of a LANES = 1
build. SRAM indices are 0 to 3 for tb0 to tb3, 4 for the state
SRAM and 5 for the kernel SRAM, whose bits 63 to 32 read 0. The memory self-test section of the
specification gives the test and its rules. The default thresholds are above the largest tone power, so
nothing is detected until software lowers them.

Configuration and kernel loading
--------------------------------

A write to CTRL, AGE_LIMIT or a THRESH register takes effect in the register at once and is sent to
the core in the background. It reaches the core within 0.3 us. The core uses it from the next
line-symbol that starts at tone-in, or at once if no line-symbol is in the tone buffer. Reads return the register, never the core's copy.

A kernel is loaded by writing KERNEL_ADDR once and then KERNEL_DATA 512 times, in the order
{offset, tap}. Word {o, idx} is the leakage of a unit carrier at (o - 8)/16 tone from the peak onto
tone peak + idx - 16, in Q1.15. Each KERNEL_DATA write completes when the core has written the word into every lane's
copy, which takes about eight ``pclk`` cycles. It completes with ``apb_pslverr`` instead, and writes
nothing, when:

- the core's active ENABLE is set, or a line-symbol in the tone buffer was started with ENABLE set,
- ``core_rst_n`` is asserted when the write starts or while it waits, or was released less than
  about five ``pclk`` cycles before the write starts, in which case it may be refused (the pclk side
  sees the core reset through the core's reset synchronizer and two ``pclk`` stages),
- from release 1.1, the core has received a memory self-test's start request and the test has not
  ended.

KERNEL_ADDR advances after each KERNEL_DATA write, with or without an error, wrapping from 511 to 0.
The kernel is not reset by either reset. A completed memory self-test leaves every kernel word 0, and
one stopped by a core reset leaves it undefined, so the kernel is loaded again after either.

To change the kernel during traffic, software clears ENABLE, waits until the line-symbols that were
started with ENABLE set have left (one symbol period is enough), and loads the kernel. With the tone
stream stopped, the clear takes effect at once.

Where requests meet
-------------------

========================================  ==================================================================
Case                                      Outcome
========================================  ==================================================================
Status snapshot and an APB read of the    The read returns either the old or the new value of the whole
same LINE_STATUS in one pclk cycle        register, never a mix
Status flag sets an IRQ_STATUS bit in     The bit ends set: a set wins over a write-one-to-clear in the
the cycle that software clears it         same cycle
Configuration write while an earlier      The earlier transfer finishes, then the register values at that
transfer is in flight                     time are sent. The core ends with the last values written
Configuration and kernel write both       The configuration is sent first, then the kernel word, so a
pending                                   kernel write after clearing ENABLE sees the clear
KERNEL_DATA write and lane reads          Cannot meet. The write is refused while any line-symbol that
                                          reads the kernel is in the buffer
Configuration change during a             The line-symbol keeps the configuration it started with
line-symbol
``tin_sos`` and a configuration           The configuration that the core has received before that cycle
arriving in the same cycle                applies to the new line-symbol. One received in the same cycle
                                          applies at the next opportunity
``presetn`` during a configuration        The transfer is dropped on both sides. After reset the pclk
transfer                                  side sends the reset configuration
``presetn`` during a kernel write         The APB master is in reset. The write may or may not have
                                          reached the kernel
``core_rst_n`` during a configuration     The transfer is dropped. After the core reset the whole
transfer                                  configuration is sent again before ``tin_ready`` rises
``core_rst_n`` during a kernel write      The write ends with ``apb_pslverr`` in a pclk cycle, and the
                                          kernel word may or may not have been written
``core_rst_n`` during a line-symbol       The line-symbol is lost, ``tout_valid`` falls with the reset
                                          and ingress hunts for ``tin_sos`` afterwards
START while BUSY (a test requested or     Refused with ``apb_pslverr``. Nothing changes
running, the core in reset, or the
first two pclk cycles after ``presetn``)
START while a line-symbol is in flight    The start is held until no line-symbol is in flight. Tones
                                          flow normally until then
START reaching the core while no          ``tin_ready`` is low for one cycle, the look cycle, in which
line-symbol is in flight                  the core reads its input register. With no ``tin_sos`` there
                                          the test starts and ``tin_ready`` stays low until its end
START and a ``tin_sos`` taken in the      The line-symbol goes ahead: ``tin_ready`` has dropped for
cycle before the look cycle               the look cycle only, and the start waits for the
                                          line-symbol to leave tone-out
START and a ``tin_sos`` offered in the    Not taken, since ``tin_ready`` is low. The test starts, and
look cycle                                the tone source offers it again after the test
KERNEL_DATA write from the core's         Refused with ``apb_pslverr``. Nothing is written
receipt of the start request to the
end of the test
Configuration write during the test       Taken and applied as usual
Tone at tone-in during the test           Not accepted: ``tin_ready`` is low
``core_rst_n`` during the test            The test ends without a result. The kernel table must be
                                          loaded again
START accepted just before the pclk       Dropped: BUSY clears and DONE stays 0
side sees a core reset
Completed test                            Every SRAM holds zeros. The kernel table must be loaded
                                          again before ENABLE is set
``presetn`` during the test               The test continues. Its results read back once ``presetn``
                                          has ended, and a set DONE sets IRQ_STATUS.BIST again
Read of a result register in the pclk     Returns 0 or the final value, never a mix
cycle in which DONE is seen
========================================  ==================================================================

Resets
------

Each reset must be held for at least 80 ns with both clocks running. ``tin_ready`` and ``tout_valid``
are low from the assertion of ``core_rst_n``. After ``core_rst_n`` is released, ``tin_ready``
rises after the 64-cycle walk of the state SRAM and the first configuration transfer, within about
120 ``core_clk`` cycles when ``presetn`` is high. After ``presetn`` is released, the first APB
access may start in the first ``pclk`` cycle after the release, and it completes normally.

Unit interfaces
---------------

The units connect as below. All core-side signals are on ``core_clk``. ``rst_n`` is the core's
local reset (asserted asynchronously, released by its synchronizer). A request that is high in cycle
c is sampled by an SRAM wrapper's pin registers at the end of cycle c. The SRAM samples it one cycle
later (edge 0 of the pipeline), the wrapper's ``rdata`` is valid in cycle c + 3, the tone buffer's
``rd_word`` in cycle c + 4, a lane's subtract product in cycle c + 5, the subtractor's result in
cycle c + 7, and the tone is on ``tout_*`` in cycle c + 8. Vectors of per-slot fields are packed
with slot 0 in the low bits. ``LANES`` is N.

.. code-block:: systemverilog

   module ric_sram_512x64 (input clk, input run, input scan_en, input ce, input we,
                           input [8:0] addr, input [63:0] wdata, output [63:0] rdata);
   // ric_sram_64x64: addr [5:0], data 64. ric_sram_512x32: addr [8:0], data 32.
   // run low clears the pin enables synchronously. rdata holds until the next read.

   module ric_clock_gate (input clk, input enable, input scan_en, output gclk);
   module ric_sync #(parameter int STAGES = 2, parameter int WIDTH = 1)
                   (input clk, input rst_n, input clear, input [WIDTH-1:0] d,
                    output [WIDTH-1:0] q);
   module ric_reset_sync (input clk, input rst_in_n, input test_mode, output rst_out_n);

   module ric_ingress (input clk, input rst_n, input ready_enable,
     input tin_valid, output tin_ready, input [14:0] tin_i, input [14:0] tin_q,
     input [1:0] tin_class, input [1:0] tin_line, input tin_sos,
     input [1:0] half_free,
     output fill_start, output fill_half, output [1:0] fill_line,
     output fill_done, output fill_abort, output [1:0] abort_line,
     output wr_en, output wr_half, output [9:0] wr_addr, output [63:0] wr_data,
     output det_valid, output [10:0] det_tone, output [14:0] det_i, output [14:0] det_q,
     output [1:0] det_class, output det_half, output [1:0] det_line,
     output det_first, output det_last, output det_abort);

   module ric_detector (input clk, input rst_n, input scan_en, input [4*30-1:0] thresh,
     input det_valid, input [10:0] det_tone, input [14:0] det_i, input [14:0] det_q,
     input [1:0] det_class, input det_half, input [1:0] det_line,
     input det_first, input det_last, input det_abort,
     input cand_half, output [15:0] cand_valid, output [16*11-1:0] cand_peak,
     output [16*8-1:0] cand_logpow, output [1:0] list_ready, output [1:0] list_overflow);

   module ric_tone_buffer (input clk, input run, input scan_en,
     input wr_en, input wr_half, input [9:0] wr_addr, input [63:0] wr_data,
     input rd_en, input rd_half, input [10:0] rd_tone,
     output rd_valid, output [31:0] rd_word);

   module ric_table (input clk, input rst_n, input run, input scan_en, output walk_done,
     input load_start, input [1:0] load_line, output load_done,
     input merge_start, input [7:0] age_limit, output merge_done, output [4:0] active_count,
     input writeback_start, output writeback_done,
     input [15:0] cand_valid, input [16*11-1:0] cand_peak, input [16*8-1:0] cand_logpow,
     input res_wr, input [3:0] res_slot, input [3:0] res_offset,
     input [15:0] res_amp_i, input [15:0] res_amp_q,
     output [15:0] tbl_valid, output [16*11-1:0] tbl_peak, output [16*4-1:0] tbl_offset,
     output [16*16-1:0] tbl_amp_i, output [16*16-1:0] tbl_amp_q);

   module ric_fit #(parameter int LANES = 2) (input clk, input rst_n, input scan_en,
     input start, input half, input [15:0] tbl_valid, input [16*11-1:0] tbl_peak,
     output done,
     output rd_en, output rd_half, output [10:0] rd_tone, input rd_valid, input [31:0] rd_word,
     output [LANES-1:0] lane_en, output [LANES*9-1:0] lane_addr,
     output [15:0] lane_y_i, output [15:0] lane_y_q,
     output lane_first, output lane_last, output [LANES*4-1:0] lane_offset,
     input [LANES-1:0] acc_valid, input [LANES*4-1:0] acc_offset,
     input [LANES*35-1:0] acc_c_i, input [LANES*35-1:0] acc_c_q, input [LANES*35-1:0] acc_e,
     output res_wr, output [3:0] res_slot, output [3:0] res_offset,
     output [15:0] res_amp_i, output [15:0] res_amp_q);

   module ric_lane (input clk, input rst_n, input run, input scan_en,
     input kw_en, input [8:0] kw_addr, input [31:0] kw_data,
     input req_en, input req_fit, input [8:0] req_addr,
     input [15:0] req_a_i, input [15:0] req_a_q,
     input req_first, input req_last, input [3:0] req_offset,
     output acc_valid, output [3:0] acc_offset,
     output [34:0] acc_c_i, output [34:0] acc_c_q, output [34:0] acc_e,
     output [32:0] prod_i, output [32:0] prod_q);

   module ric_subtract #(parameter int LANES = 2) (input clk, input rst_n,
     input start, input half, input enable, input [1:0] line,
     input [15:0] tbl_valid, input [16*11-1:0] tbl_peak, input [16*4-1:0] tbl_offset,
     input [16*16-1:0] tbl_amp_i, input [16*16-1:0] tbl_amp_q,
     input issue_ok, output issue_tone, output issue_done,
     output rd_en, output rd_half, output [10:0] rd_tone, input rd_valid, input [31:0] rd_word,
     output [LANES-1:0] lane_en, output [LANES*9-1:0] lane_addr,
     output [LANES*16-1:0] lane_a_i, output [LANES*16-1:0] lane_a_q,
     input [LANES*33-1:0] lane_prod_i, input [LANES*33-1:0] lane_prod_q,
     output res_valid, output [14:0] res_i, output [14:0] res_q,
     output [1:0] res_class, output [1:0] res_line, output res_sos);

   module ric_egress (input clk, input rst_n,
     input res_valid, input [14:0] res_i, input [14:0] res_q,
     input [1:0] res_class, input [1:0] res_line, input res_sos,
     input issue_tone, output issue_ok, output empty,
     output tout_valid, input tout_ready, output [14:0] tout_i, output [14:0] tout_q,
     output [1:0] tout_class, output [1:0] tout_line, output tout_sos);

   module ric_sequencer (input clk, input rst_n, input scan_en,
     input fill_start, input fill_half, input [1:0] fill_line, input fill_done,
     input fill_abort, input [1:0] abort_line,
     output [1:0] half_free, output ready_enable,
     input [1:0] list_ready, input [1:0] list_overflow, output cand_half,
     input walk_done, output load_start, output [1:0] load_line, input load_done,
     output merge_start, output [7:0] age_limit, input merge_done, input [4:0] active_count,
     output writeback_start, input writeback_done,
     output fit_start, output fit_half, input fit_done,
     output sub_start, output sub_half, output sub_enable, output [1:0] sub_line,
     input sub_issue_done, input egress_empty, output phase_subtract,
     input cfg_valid, input [128:0] cfg_payload, output [4*30-1:0] thresh,
     input kreq_valid, input [8:0] kreq_addr, input [31:0] kreq_data,
     output kack, output kack_err,
     output kw_en, output [8:0] kw_addr, output [31:0] kw_data,
     output stat_valid, output [33:0] stat_payload, input stat_ready);

   module ric_cdc (input core_clk, input core_rst_n, input pclk, input prst_n,
     // pclk side
     input req_send, input req_kernel, input [128:0] req_payload,
     output req_busy, output req_done, output req_err,
     output stat_update, output [33:0] stat_data, output core_down,
     // core side
     output cfg_valid, output [128:0] cfg_payload,
     output kreq_valid, output [8:0] kreq_addr, output [31:0] kreq_data,
     input kack, input kack_err,
     input stat_valid, input [33:0] stat_payload, output stat_ready, output apb_down);

   module ric_apb_regs (input pclk, input prst_n, input scan_en, APB ports, output irq,
     output req_send, output req_kernel, output [128:0] req_payload,
     input req_busy, input req_done, input req_err,
     input stat_update, input [33:0] stat_data, input core_down);

From release 1.1 the self-test adds these units and ports. Each SRAM wrapper gains ``input [17:0]
bist_op, output bist_fail, output [W-1:0] bist_bits`` and holds a ``ric_bist_port``. The tone buffer,
table and lane pass them through (``bist_fail[3:0]`` and ``bist_bits[255:0]`` for the four tone
SRAMs). Ingress gains ``output in_sync, output in_taken, output in_sos_flag`` (its hunt state and
input register), the sequencer ``input bist_kernel_allow, input bist_kernel_refuse``, and the
register block ``output kernel_busy, input [31:0] bist_rdata, input bist_claim, input bist_error,
input bist_irq``. The broadcast operation is 18 bits wide (``bist_op[17:0]``).

.. code-block:: systemverilog

   module ric_bist (input core_clk, input rst_n, input scan_en, input apb_down, input walk_done,
     input in_sync, input in_valid, input in_sos, input [1:0] half_free, input tout_valid,
     input kw_en, input kreq_valid,
     output ready_allow, output kernel_allow, output kernel_refuse,
     output [17:0] op, input [5:0] fail, input [351:0] bits,
     input pclk, input prst_n, input core_down, APB ports, input apb_pready,
     input kernel_active, output [31:0] rdata, output claim, output error, output irq);

   module ric_bist_read (input [11:0] apb_paddr, input read, input [31:0] status_word,
     input [31:0] fail_address_word, input [63:0] fail_bits, input irq_status, input irq_enable,
     output [31:0] rdata);   // inside ric_bist: decode and AND-OR of held words

   module ric_bist_port #(parameter int WIDTH = 64, parameter int ADDR_BITS = 9)
     (input clk, input run, input scan_en, input [17:0] op, output read, input [WIDTH-1:0] rdata,
      output pin_en, output pin_men, output pin_wen, output pin_ren,
      output [ADDR_BITS-1:0] pin_addr, output [WIDTH-1:0] pin_din, output [WIDTH-1:0] pin_bm,
      output fail, output [WIDTH-1:0] bits);

   module ric_latch (input clk, input d, output q);   // open while clk is low

The operation ``op`` is {clock, clear, on, valid, write, mask odd, mask even, data odd, data even,
address[8:0]}, registered in ``ric_bist`` and again at each SRAM's BIST pins. ``clock`` enables the
port units' clock gates. ``ready_allow`` is the test's enable of ``tin_ready``: it is low while a
request is pending and the SRAMs are free, and while the test runs, and it is decided from
registers only. For a read the data
bits are the expected word's. ``read`` joins the wrapper's read strobe, so the read register takes the
SRAM's output as for a functional read, and ``fail`` is a one-cycle pulse three cycles after the
pins, with ``bits`` holding the SRAM's first failing bits.

Payloads: the configuration is {ENABLE, AGE_LIMIT[7:0], THRESH3, THRESH2, THRESH1, THRESH0} with
THRESH0 in bits [29:0]. A kernel request carries {KERNEL_ADDR[8:0], data[31:0]} in bits [40:0]. The
status payload is {line[1:0], active[4:0], symbols[7:0], framing[7:0], overflow[7:0],
ev_symbol, ev_frame, ev_overflow} with ev_overflow in bit 0. ``core_down`` is the core reset as seen
in the pclk domain, and ``apb_down`` the pclk reset as seen in the core domain (the peer resets).
``req_done`` with ``req_err`` ends a kernel write with an error, and ``req_done`` also marks the end
of a configuration transfer.

Handshakes between units are single-cycle pulses unless named as levels. ``*_start`` is a pulse and
``*_done`` is a pulse one or more cycles later, except ``walk_done``, ``list_ready``,
``ready_enable``, ``half_free``, ``issue_ok`` and ``empty``, which are levels. ``list_ready[h]``
rises when the list of half h is final after its tone 2,047 and falls at the next ``det_first`` for
h. ``issue_done`` pulses after the last issue of tone 2,047. ``egress_empty`` (``empty``) is high
when the FIFO and output register are empty and no credit is in use.

Two-lane derivative (release 2.0)
---------------------------------

``fenite_ric_dual_lane`` is the macro at ``LANES`` = 2, with seven SRAMs and the memory self-test
in its RTL. Its top module has ``parameter int LANES = 2`` and the ports of ``fenite_ric`` above,
with the same names, widths, edges and budgets. Everything in this document holds for it as for
release 1.1, except what this section gives. Releases 2.1 and 2.2 have exactly this interface.

Registers
~~~~~~~~~

Three rows differ from release 1.1:

==========  =============  ======  ==============  ===============================================
Offset      Name           Access  Reset           Fields
==========  =============  ======  ==============  ===============================================
0x054       BIST_STATUS    RO      0x00000000      [0] BUSY, [1] DONE and [2] FAIL as above,
                                                   [14:8] FAILED: bit 8 + i for SRAM i,
                                                   [18:16] FIRST: SRAM of the first failure,
                                                   0 to 6
0x0F8       CONFIG         RO      0x00000702      [3:0] LANES (2), [11:8] SRAM count,
                                                   5 + LANES (7)
0x0FC       ID             RO      0x52494302      Fixed identification value of the derivative
==========  =============  ======  ==============  ===============================================

The SRAM indices are 0 to 3 for tb0 to tb3, 4 for the state SRAM, 5 for kernel0 (lane 0's kernel)
and 6 for kernel1 (lane 1's kernel). BIST_FAIL_BITS1 reads 0 when FIRST is 5 or 6, since the kernel
SRAMs are 32 bits wide. CONFIG's other bits read 0, and a write to CONFIG or ID completes without
an error and changes nothing. FAILED and FIRST read 0 unless DONE is set, as in release 1.1.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 both read 0x52494301 at ID and answer 0x0F8 like any unmapped offset, with
``apb_pslverr``. A driver that serves every release reads in this order:

1. Read ID (0x0FC).
2. If ID is 0x52494302, read CONFIG (0x0F8) for the lane count, the SRAM count and REVISION
   ([15:12]). BIST_STATUS then has the widths above. REVISION 0 shows releases 2.0 to 2.2, which
   have no BYPASS field, and REVISION 1 shows release 2.3, whose CTRL has BYPASS.
3. If ID is 0x52494301, do not read CONFIG. The macro has one lane and six SRAMs. A read of
   BIST_STATUS (0x054) that completes without ``apb_pslverr`` shows release 1.1, and one that ends
   with ``apb_pslverr`` shows release 1.0, which has no self-test.

Telling release 1.0 from 1.1 therefore costs one ``apb_pslverr`` on release 1.0. Both releases are
frozen with the same ID, so nothing in them can avoid it, and a system that traps on
``apb_pslverr`` learns the release another way, from its own configuration for example.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

At LANES = 2, with 16 interferers a line and at most two covering any tone, the engine takes about
3,300 cycles a line-symbol while ``tout_ready`` is high. A tone covered by c interferers takes
ceil(c / 2) issue cycles. A tone whose read is issued while ``tout_ready`` is high leaves six
``core_clk`` cycles after its read when at most two interferers cover it, and
5 + ceil(c / 2) cycles after its first read otherwise, while ``tout_ready`` stays high.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================  ==================================================================
Case                                    Outcome
======================================  ==================================================================
Three or four interferers cover one     The tone is issued in two cycles, the first two interferers in
tone                                    slot order in the first and the rest in the second. It leaves
                                        seven cycles after its first read, the tones stay in order, and
                                        every later read comes one cycle later
KERNEL_DATA write                       Both kernel copies take the word in the same core cycle, and the
                                        write completes after that, so the lanes never read copies that
                                        differ
Read of CONFIG (0x0F8) on release 1.0   Completes with ``apb_pslverr``, reads 0 and changes nothing, as
or 1.1                                  an unmapped offset
======================================  ==================================================================

Unit interfaces
~~~~~~~~~~~~~~~

The units have the ports above at ``LANES`` = 2, with the self-test's ports of release 1.1 but for
the tone SRAMs' failing bits. The central controller ``ric_bist`` takes a fail pulse from each SRAM,
``input [6:0] fail`` in index order, and gives the index of the first failing SRAM back as ``output
[2:0] first_sram``. The tone buffer takes that index as ``input [2:0] bist_first`` and passes up only
the failing bits of the tone SRAM that it names (``output [63:0] bist_bits``, zero when it names no
tone SRAM), so ``ric_bist`` takes ``input [191:0] bits``: the selected tone word at 0, the state
SRAM's at 64 and kernel n's 32 bits at 128 + 32 n. The lanes pass ``LANES`` fail pulses and
``LANES`` x 32 failing bits up.

Per-line bypass (release 2.3)
-----------------------------

Release 2.3 is release 2.2 with a per-line bypass. Line cards bring their lines up one at a time,
and a line in training must pass its tones uncancelled while its neighbours stay cancelled.
Setting BYPASS[n] makes the line-symbols of line n run as if ENABLE were clear, and leaves the other
lines as ENABLE has them. The ports, the ID and every other register and rule are release 2.0's.

Registers
~~~~~~~~~

Two rows differ from release 2.0:

==========  =============  ======  ==============  ===============================================
Offset      Name           Access  Reset           Fields
==========  =============  ======  ==============  ===============================================
0x000       CTRL           RW      0x00000000      [0] ENABLE as above, [7:4] BYPASS: bit n
                                                   bypasses line n
0x0F8       CONFIG         RO      0x00001702      [3:0] LANES (2), [11:8] SRAM count (7),
                                                   [15:12] REVISION (1)
==========  =============  ======  ==============  ===============================================

CTRL reads back ENABLE and BYPASS as last written. Its bits [3:1] and [31:8] read 0 and ignore
writes. REVISION reads 0 in releases 2.0 to 2.2, where CTRL[7:4] are unused bits that read 0.

Bypass
~~~~~~

A line-symbol takes its line number from ``tin_line`` on its ``tin_sos`` tone. A line-symbol of line
n whose ``tin_sos`` tone is taken while the core's active BYPASS[n] is set is processed as if ENABLE
were clear, whatever ENABLE is. Its tones leave tone-out unchanged, in order and with the latency of
a disabled line-symbol. Load, merge, fit and the write-back are skipped, so the interferer state of
line n is neither refreshed nor aged. LINE_STATUS of line n counts the line-symbol, its framing
errors and its list overflow as usual, and keeps the active count of the last enabled line-symbol.
IRQ_STATUS.SYMBOL is set as for any completed line-symbol. A line-symbol of any other line is
processed as ENABLE says.

BYPASS is part of the configuration. A write to CTRL takes effect in the register at once, so the
next read returns it, and CTRL's whole value (ENABLE and BYPASS) goes to the core in the same
configuration transfer as AGE_LIMIT and the thresholds. The core applies the transfer as described
under "Configuration and kernel loading": from the next line-symbol that starts at tone-in, or at
once if no line-symbol is in the tone buffer. ENABLE and BYPASS written together therefore take
effect together, from the same line-symbol. A line-symbol keeps what it started with, so setting or
clearing BYPASS[n] never changes a line-symbol of line n that is already in the tone buffer.

The kernel write rule is unchanged. A KERNEL_DATA write is refused while the core's active ENABLE is
set, even with every line bypassed, and while a line-symbol in the tone buffer was started with
ENABLE set and its line not bypassed. A line-symbol that was started bypassed does not hold off a
kernel write.

Resets
~~~~~~

``presetn`` clears BYPASS with ENABLE. The reset configuration sent when ``presetn`` ends carries
BYPASS 0, and the core keeps its active BYPASS until it applies that configuration. ``core_rst_n``
alone leaves CTRL as it is, and the whole configuration, BYPASS included, is sent again and applied
before ``tin_ready`` rises.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================  ==================================================================
Case                                    Outcome
======================================  ==================================================================
BYPASS[n] set while a line-symbol of    That line-symbol is cancelled as it started. The next line-symbol
line n streams in with ENABLE set       of line n that starts after the configuration is applied passes
                                        unchanged
``tin_sos`` of line n and a             The new line-symbol is bypassed if the core received the
configuration with BYPASS[n] set        configuration before that cycle. One received in the same cycle
                                        applies at the next opportunity, as for ENABLE
KERNEL_DATA write with ENABLE set and   Refused with ``apb_pslverr``, since the active ENABLE is set
BYPASS 0xF
``presetn`` with BYPASS set             CTRL reads 0. Line-symbols started before the reset
                                        configuration is applied keep their bypass
======================================  ==================================================================

Unit interfaces
~~~~~~~~~~~~~~~

``ric_apb_regs`` gains ``input test_mode`` and ``output [3:0] req_bypass``, and ``ric_sequencer``
gains ``input [3:0] cfg_bypass``. The top wires ``req_bypass`` to ``cfg_bypass`` beside
``ric_cdc``, which is unchanged. ``req_bypass`` is loaded with ``req_payload`` and held until
``req_done`` in the same way, and the sequencer takes ``cfg_bypass`` on ``cfg_valid`` with the
payload, so the configuration is {BYPASS[3:0], ENABLE, AGE_LIMIT[7:0], THRESH3 to THRESH0} in all.
When ``fill_start`` claims a half, the half stores ENABLE AND NOT BYPASS[``fill_line``] in place
of ENABLE, taken from the shadow copy when a configuration is pending and from the active copy
otherwise.
