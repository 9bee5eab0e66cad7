Fenite-RIC specification
========================

Fenite-RIC removes narrowband RF ingress from four VDSL2 lines. It takes one tone a cycle from the
FFT, finds interferers on the guard and unused tones, fits each one to a sinc-leakage kernel, and
subtracts the fitted leakage from the data tones before they go on to the frequency-domain
equalizer. The macro is ``fenite_ric``, one flat level on IHP SG13G2, closed at 120 MHz at the slow
corner (1.08 V, 125 C) and arrayed four times in a column by the chip. Release 2.0 is its two-lane
derivative, ``fenite_ric_dual_lane`` (Two-lane derivative).

This document is the specification and the plan. It fixes every number that verification needs.
Ports and registers, and what is seen at them, are in the interface document. The requirements are
"Fenite-RIC requirements" and the architecture plan is "Fenite-RIC architecture".

Operation
---------

A line-symbol is one line's 2,048 tones, tone 0 first. The tone buffer has two halves, A and B, of
2,048 tones each. Ingress fills one half while the engine works on a line-symbol held in the other.
For each line-symbol the engine goes through these phases:

1. Load. The line's 16 interferer words are read from the state SRAM into the table registers.
2. Merge. The candidates that the detector found while the line-symbol streamed in are matched to
   open interferers. Matched ones are refreshed, the rest age and retire, and new ones open.
3. Fit. For each open interferer the engine gathers eight guard or unused tones near its peak and
   finds the kernel offset and the complex amplitude that fit them best.
4. Subtract. The tones are read in order. For each data tone the leakage of every interferer whose
   span covers it is synthesized and subtracted, and the result is rounded and saturated. The 16
   table words are written back during this pass.
5. Drain. When the last tone has left the tone-out port the half is released to ingress and a status
   snapshot is sent to the register block.

A line-symbol whose enable was clear when its first tone arrived skips load, merge and fit, and its
subtract pass changes no tone, and no interferer covers its tones, so each takes one issue cycle.

Formats
-------

=====================  =============================  ==========================================
Quantity               Format                         Notes
=====================  =============================  ==========================================
Tone I, Q              15-bit signed                  Range -16,384 to 16,383
Tone class             2 bits                         0 data, 1 guard, 2 unused, 3 reserved
Tone word (SRAM)       32 bits                        {class[1:0], I[14:0], Q[14:0]}
Tone pair (SRAM word)  64 bits                        Even tone in [31:0], odd tone in [63:32]
Power P                30-bit unsigned                P = I*I + Q*Q, at most 2^29
Log power              8-bit unsigned                 LOGP(P), below
Kernel tap k           16-bit signed I and Q, Q1.15   Word {I[15:0], Q[15:0]}
Kernel address         9 bits                         {offset[3:0], tap[4:0]}
Fit c                  35-bit signed I and Q          c = sum of conj(k) * y over eight tones
Fit e                  35-bit unsigned                e = sum of kI^2 + kQ^2 over the same
Amplitude a            16-bit signed I and Q          Tone units
Fit metric             24-bit signed                  METRIC(c, e), below
Lane product           33-bit signed I and Q          a * k, scale 2^15
Subtract value V       37-bit signed I and Q          V = y * 2^15 - sum of a * k
State word             64 bits                        Below
=====================  =============================  ==========================================

Tone classes 1, 2 and 3 are called *pilot-free* tones below. Only class 0 tones are changed, and
only pilot-free tones are detected and fitted. The class field passes through unchanged.

The state word is {valid[63], peak[62:52], offset[51:48], amp_i[47:32], amp_q[31:16], age[15:8],
zero[7:0]}.

Two helper functions are used below. LOGP(P) is 8 * m + floor(P * 8 / 2^m) mod 8, where m is the
index of the leading one of P, and LOGP(0) is 0. LOG(x) is a base-2 logarithm of an unsigned x
with 16 fraction bits, interpolated in a table of 64 segments. For x >= 1 with its leading one at
bit n, let g be the 15 bits just below the leading one (zero-filled on the right when n < 15),
i = g[14:9] and r = g[8:0]. Then

    LOG(x) = 65536 * n + T[i] + floor(D[i] * r / 512),

where T[i] = round(65536 * log2(1 + i/64)) for i = 0 to 64, so that T[64] = 65536, and
D[i] = T[i+1] - T[i]. LOG(0) is 0. T[i] + floor(D[i] * r / 512) is at most 65,534, so the 16
fraction bits never carry into n. For example, x = 3 has n = 1, g = 0x4000, i = 32 and r = 0, so
LOG(3) = 65,536 + T[32] = 65,536 + 38,336 = 103,872, where 65536 * log2(3) is 103,871.99. Both
functions are monotonic in x.

Ingress and framing
-------------------

The tone-in port is valid/ready. A tone is taken in a cycle where ``tin_valid`` and ``tin_ready``
are both high. ``tin_line`` and ``tin_class`` are sampled with each tone, and ``tin_line`` is used
only on a tone with ``tin_sos`` set.

Ingress is either *synchronized* (filling a half) or *hunting*. It starts hunting after a core
reset. While hunting it takes and discards tones until one with ``tin_sos`` arrives. A tone with
``tin_sos`` set always starts a line-symbol: it loads the tone counter with 0, latches the line
number and claims a free half. Tones are then written at consecutive positions. When tone 2,047 has
been written the half is complete and passes to the engine, and ingress hunts again, so the tones
that follow are discarded until the next ``tin_sos``. A ``tin_sos`` that arrives before 2,048 tones
have been taken ends the line-symbol short. That half is dropped, its candidates are discarded, a
framing error is counted for the line of the dropped symbol, and the new line-symbol starts in the
same half.

Ingress claims the halves in turn, A first after reset. ``tin_ready`` is high when ingress has
finished its start-up and the half that it would write next is free or is the one being filled.
It is low during the core reset, during the state walk and until the first configuration transfer
after a core reset has been applied. Ingress packs two tones into one 64-bit word and writes a word
into the half when the odd tone of the pair arrives.

Tones 0 to 1,023 of half A are in ``tb0`` and tones 1,024 to 2,047 in ``tb1``. Half B uses ``tb2``
and ``tb3`` in the same way. Tone t of a half is in word t[9:1] of the SRAM that t[10] selects.

Detector
--------

The detector watches the ingress stream of each line-symbol that is being written into a half, and
keeps one candidate list of 16 entries for each half. An entry holds valid, confirmed, peak tone
(11 bits) and log power (8 bits). The list of a half is cleared when a ``tin_sos`` tone starts a
line-symbol in that half. The threshold is THRESH of the line latched at that ``tin_sos``.

For each tone the power is P = I*I + Q*Q. Tone t is a candidate when all of these hold:

- t is pilot-free and P(t) >= THRESH,
- t = 0, or tone t-1 is data, or P(t) > P(t-1),
- t = 2,047, or tone t+1 is data, or P(t) >= P(t+1).

The list is updated as if the following steps ran in order for each arriving tone u, with u from 0
to 2,047:

1. If tone u is data, every valid, unconfirmed entry with peak + 15 >= u becomes confirmed.
2. Every valid, unconfirmed entry with peak + 15 < u becomes invalid.
3. If u >= 1 and tone u-1 is a candidate, it is inserted with peak u-1 and log power LOGP(P(u-1)).
   It is confirmed on insertion if some tone in [u-17, u] is data (tones below 0 do not count).

After tone 2,047, tone 2,047 itself is inserted if it is a candidate, confirmed if some tone in
[2,031, 2,047] is data. Then every unconfirmed entry becomes invalid. A confirmed entry therefore
has a data tone inside its 32-tone span, peak - 16 to peak + 15. A candidate without one cannot
disturb any data tone and is dropped.

Insertion takes the lowest invalid slot. If all 16 are valid, the list has overflowed for this
line-symbol. The weakest entry is the one with the lowest log power, ties going to the highest slot.
If the new candidate's log power is greater than the weakest entry's, it replaces that entry in its
slot. Otherwise the candidate is discarded.

Two candidates are at least two tones apart, so the detector can take two cycles for an insertion.

Interferer table and merge
--------------------------

The state SRAM holds 16 words for each line at address {line[1:0], slot[3:0]}. After a core reset
the table writes all 64 words to zero before ``tin_ready`` can rise (the walk, 64 cycles).

Load reads the 16 words of the line into the table registers, and ranks the candidates by log power
as the words arrive. Merge then runs three steps. The window is W = 2 tones, and an entry lies
within W of a peak when their tones differ by at most W. *Candidates* means the valid entries of the
half's list, which are all confirmed by then.

1. Match. Take the candidates in order of log power, highest first, ties going to the lowest list
   slot. If no valid table entry lies within W of a candidate's peak, the candidate goes on to step
   3. Otherwise it is used up here. The nearest entry within W that is not yet matched is matched,
   ties going to the lowest slot: its peak becomes the candidate's peak and its age becomes 0. If
   every entry within W is already matched, the candidate is dropped. The window is measured
   against each entry's peak as it stands at that moment, so a peak moved by an earlier match in the
   same merge counts with its new value.
2. Age. Every valid entry that was not matched but lies within W of a matched entry is cleared to
   all zeros, since it follows the same carrier. Every other valid entry that was not matched has
   its age increased by one, saturating at 255. If the new age is at least AGE_LIMIT (with 0 read as
   1), the entry is cleared to all zeros.
3. Open. Repeat: take the remaining candidate with the highest log power, ties going to the lowest
   list slot. Stop when none remains. If any valid entry lies within W of its peak, drop it.
   Otherwise, if a free slot exists, open the lowest free slot with valid 1, its peak, offset 0,
   amplitude 0 and age 0. If no slot is free, stop.

The number of valid entries after merge is the line's *active count*. Matching by power keeps a
strong carrier's entry when a weaker carrier appears within W of it, and the clearing in step 2
keeps one carrier from being fitted and subtracted twice.

Fit
---

The fit visits the valid entries in slot order. For an entry with peak p it first gathers tones.
The search order is p, p-1, p+1, p-2, p+2 and so on to p-15, p+15, and then p-16. Positions outside
0 to 2,047 are skipped. The first eight pilot-free tones in this order are taken. Each gathered tone
j has its value y_j and its tap index idx_j = t_j - p + 16.

If fewer than eight pilot-free tones are found, the entry gets offset 0 and amplitude 0 for this
line-symbol, and is not fitted. This keeps an under-determined fit from choosing an offset by
rounding and then leaking into data tones.

Otherwise, for each offset o from 0 to 15:

- c = sum over j of conj(k(o, idx_j)) * y_j, exactly, in 35-bit signed parts. With k = kI + j kQ
  and y = yI + j yQ, c_i = sum(kI*yI + kQ*yQ) and c_q = sum(kI*yQ - kQ*yI).
- e = sum over j of kI*kI + kQ*kQ, exactly, as 35-bit unsigned.
- METRIC(o) is found from reduced-precision values:

  - L is the smallest number with abs(c_i) < 2^L and abs(c_q) < 2^L. sc = max(0, L - 15). c_i' = c_i >>> sc
    and c_q' = c_q >>> sc (arithmetic shifts, so both fit in 16 bits). Pc = c_i'^2 + c_q'^2.
  - se = max(0, bitlength(e) - 16) and e' = e >> se.
  - If Pc = 0 or e = 0, METRIC is the minimum, -8,388,608 (-2^23). Otherwise
    METRIC = LOG(Pc) - LOG(e') + 65536 * (2 * sc - se).

The winning offset has the largest METRIC, ties going to the lower offset. Its c and e give the
amplitude a_i = SAT16(TRUNC(c_i * 2^15 / e)) and a_q = SAT16(TRUNC(c_q * 2^15 / e)), where TRUNC
rounds toward zero and SAT16 clamps to -32,768 and 32,767. If e = 0 the amplitude is 0. The entry
takes the winning offset and this amplitude. Peak, valid and age are not changed by the fit.

METRIC approximates 65536 * log2(P / e) with P = c_i^2 + c_q^2, so one count is 2^-16 octave. The
squared residual of the fit y = a * k over the eight tones is their energy less P / e, so the offset
with the largest P / e has the least residual, and METRIC finds it up to its own error. With c and
e of 35 bits any other METRIC lies between -2,293,758 and +4,653,056, so 24 bits hold it and the
minimum lies below it. The error has three sources:

- LOG itself. When x has no bits below g, LOG(x) lies between 3.98 counts below and 0.49 counts
  above 65536 * log2(x), over all 2^15 values of g. The chords lie up to 2.9 counts below log2, the
  rounding of T moves them by up to half a count and the floor takes off up to one count more.
  When x has bits below g, as Pc and e can, cutting them takes off up to
  65536 * log2(1 + 2^-15) = 2.9 counts more. So LOG(x) always lies between -6.76 and +0.49 counts
  of 65536 * log2(x), and LOG(Pc) - LOG(e) lies within 7.25 counts of 65536 * log2(Pc / e).
- The reduction of c. With sc > 0 the larger of abs(c_i') and abs(c_q') is at least 2^14, and each
  part of c / 2^sc lies less than 1 above c'. P / 2^(2 * sc) then differs from Pc by a factor
  between 1 - 2.415 * 2^-14 and 1 + 2.415 * 2^-14, the worst case being the smaller part at 0.41
  times the larger, which is at most 13.94 counts. With sc = 0, Pc equals P.
- The reduction of e, which changes nothing. LOG uses exactly the 15 bits below the leading one,
  and e' keeps the top 16 bits of e, so LOG(e') + 65536 * se equals LOG(e) computed on all 35 bits.
  The RTL computes LOG(e) in that form.

So abs(METRIC - 65536 * log2(P / e)) is below 7.25 + 13.94 = 21.2 counts (0.00032 octave),
and two offsets whose values of P / e lie more than 42.4 counts (0.00065 octave) apart are always
ranked the right way. The model self-test (``make model-test``) checks both bounds. Over every g,
once exact and once with 16 bits below it all set, LOG lies -6.755 to +0.485 counts from
65536 * log2(x), and over 20,000 pseudo-random c and e of every length up to 35 bits, METRIC lies
-15.8 to +13.0 counts from 65536 * log2(P / e).

For a carrier exactly on a grid point of the intended kernel (below), the true offset has the
largest P / e, and its neighbours on the grid come closest to it. The table gives, over the 16
offsets, how far P / e at each neighbour lies below P / e at the true offset. It covers three
neighbourhoods of the peak p: a notch (p - 4 to p + 3 pilot-free, data beyond), data beside the peak
(data on p - 1 and p + 1, pilot-free p and the tones two to five away) and data near the peak (data
on the three tones either side, pilot-free p and the tones four to eight away). The figures come
from the model self-test, for a carrier whose tones are not rounded.

======================  =================================  ================
Neighbourhood           Tones gathered                     Octave
======================  =================================  ================
Notch                   p - 4 to p + 3                     0.0157 to 0.0195
Data beside the peak    p, p - 5 to p - 2, p + 2 to p + 4  0.0051 to 0.0052
Data near the peak      p, p - 7 to p - 4, p + 4 to p + 6  0.0018 to 0.0019
======================  =================================  ================

The closest separation, 0.0018 octave, is nearly three times the 0.00065 octave that METRIC needs,
so for such a carrier METRIC ranks the true offset first in all three neighbourhoods. The same
self-test fits every offset at 48 amplitudes from 2,000 to 15,000 with rounded tones, and METRIC
finds the true offset for all 768 carriers of each neighbourhood.

The meaning of an offset is set by the kernel that software loads. The intended kernel puts offset o
at a carrier (o - 8)/16 tone from the peak, so k(o, idx) is the leakage of a unit carrier at
p + (o - 8)/16 onto tone p + idx - 16, in Q1.15. A carrier within half a tone of a pilot-free tone
lies within half a tone of its detected peak, so this covers it.

With Q1.15 taps, c carries a factor 2^15 and e a factor 2^30, so a = c * 2^15 / e is the amplitude
in tone units. Without the 2^15 the amplitude would store as 0 and nothing would be cancelled.

Subtract
--------

The subtract pass reads the tones of the half in order. Interferer s covers tone t when it is valid
and p_s - 16 <= t <= p_s + 15. For a data tone t with value y:

- V = y * 2^15 - sum over covering s of a_s * k(o_s, t - p_s + 16), with complex products
  (a_i*k_i - a_q*k_q) + j(a_i*k_q + a_q*k_i), exactly, in 37-bit signed parts.
- The output is SAT15(RND(V)), where RND(V) = floor((V + 2^14) / 2^15) for V >= 0 and
  -floor((-V + 2^14) / 2^15) for V < 0 (nearest, ties away from zero), and SAT15 clamps to
  -16,384 and 16,383.

A pilot-free tone leaves unchanged. ``tout_class``, ``tout_line`` and ``tout_sos`` carry the tone's
class, the line-symbol's line, and a 1 on tone 0.

All 15 fraction bits of each product are kept through the lane sum and V is rounded once, so the
result does not depend on the order of the sum or on the number of lanes.

Lanes and the subtract pipeline
-------------------------------

There are N = LANES lanes (1 to 3 accepted). Releases 1.0 and 1.1 have one, as the section on
size explains, and release 2.0 has two.
Each lane has its own copy of the kernel in a 512x32 SRAM. A kernel write goes to every copy in the
same cycle.

In the fit, lane n evaluates the offsets o with o mod N = n, in increasing order, one tap a cycle.
Its accumulators c and e take one product a cycle and close in a single cycle. An offset takes eight
cycles, so an interferer takes 8 * ceil(16 / N) cycles of accumulation. Gathering for the next
interferer and the division for the previous one overlap it.

In the subtract pass up to N covering interferers are served a cycle, in slot order, one per lane.
A tone covered by more than N interferers is issued again in following cycles until all are served,
so it takes ceil(count / N) issue cycles. The pipeline, counted from edge 0 where the tone SRAM and
the kernel SRAMs sample their addresses, is:

====  ===========================================================================
Edge  Stage
====  ===========================================================================
1     Tone word and kernel words captured in registers at the SRAM pins
2     Tone half select, partial products of a * k
3     Complex combine, one 33-bit product a lane
4     Lane sum and subtraction into V (with the running sum of earlier issues)
5     Rounding and saturation to 15 bits
6     Output register on ``tout_*``
====  ===========================================================================

The requests reach the SRAM wrappers one cycle before edge 0, since every SRAM input is registered
at the macro's pins. A tone read at edge 0 is on the port six cycles later when its FIFO path is
free. A tone covered by G groups is on the port 6 + G - 1 cycles after its first read.

Egress FIFO, credits and latency
--------------------------------

The egress FIFO holds twelve tones. The output register takes a tone straight from the rounding
stage when the FIFO is empty and the register is empty or is being taken that cycle. Otherwise the
tone goes into the FIFO. The pipeline has no stall.

A tone read is issued only when both hold:

- one of twelve credits is free (a credit is taken at the first issue of a tone and returned when
  the tone leaves the output register),
- the FIFO was empty at the end of the previous cycle and the output register was not stalled
  (valid and not ready) in the previous cycle.

The second rule keeps the 6-cycle latency after backpressure. Without it a single cycle of low
``tout_ready`` leaves one tone queued, the FIFO never empties while reads continue, and every later
tone of the line-symbol arrives seven cycles after its read. With the rule, a read issued while the
output runs freely finds every earlier tone already passing straight through, so each tone read
while ``tout_ready`` stays high reaches the port exactly six cycles after its read when at most N
interferers cover it. A stall of s cycles costs about s + 6 cycles of reads.

The credit loop is the read request, six pipeline edges, the output register and the credit return,
ten cycles, inside the twelve credits, so a register stage on the pop path or on the issue path
costs no bubble.

Cycle budget
------------

For an enabled line-symbol with 16 interferers and at most N covering any tone:

=====================  =======================================  ============  ============
Phase                  Cycles                                   N = 1         N = 2
=====================  =======================================  ============  ============
Load                   16 reads and 4 of latency                20            20
Merge                  16 match, 1 age, up to 16 open, latency  about 40      about 40
Fit                    16 x (8 ceil(16/N) + 6), gather, divide  about 2,190   about 1,180
Subtract               2,048 + pipeline and drain               about 2,060   about 2,060
Handover               release and start of the next            about 4       about 4
=====================  =======================================  ============  ============

The total is about 4,300 cycles at N = 1, so the overhead above 2,048/N is about 2,270 cycles,
inside the 2,700 that the requirements allow. Ingress runs beside the engine and needs 2,048 cycles,
so the engine sets the rate. Four lines at 4,000 symbols a second use about 69,000,000 of the
120,000,000 cycles a second at N = 1, and about 53,000,000 at N = 2.

Size
----

The first synthesis of the full RTL (slow corner, 8.333 ns) counted the cells by unit at N = 2 and
at N = 1. Buffers and tie cells are counted apart, since repair changes them.

=======================  ============  ============
Unit                     N = 2         N = 1
=======================  ============  ============
Lanes                    16,353        8,510
Fit                      8,333         7,418
Interferer table         6,072         6,126
Detector                 5,335         5,346
Subtractor               2,558         2,144
Tone buffer              2,438         2,448
Egress                   2,102         2,093
Sequencer                1,155         1,152
APB registers            1,092         1,076
Top level, ingress, CDC  1,163         798
Total                    46,601        37,110
Without buffers, ties    39,026        30,350
=======================  ============  ============

N = 1 comes nearest the planned 32,000 cells and still meets the throughput requirement, so LANES
is 1. The macro then holds six SRAMs (four tone, one state, one kernel) instead of the seven that the
architecture drew for N = 2. The south row keeps room for the kernels of N = 3.

Configuration
-------------

Software writes the configuration registers (CTRL, AGE_LIMIT, THRESH0 to THRESH3) in the pclk
domain. Any such write, and the end of either reset, marks the configuration dirty. When the
request channel is free, a dirty configuration is copied into a payload register and sent to the
core as one transfer. The core keeps it in shadow registers and *applies* it, copying it into the
active registers, at the first of these moments:

- ingress takes a ``tin_sos`` tone (the new line-symbol is the first to use it),
- neither half is in use (no half is being filled, full, or owned by the engine).

A half keeps the ENABLE and AGE_LIMIT that were active when its ``tin_sos`` tone was taken. The
detector uses the active THRESH of the half's line. So a line-symbol is always processed with one
configuration, and a configuration sent while the tone stream is stopped takes effect at once.

Kernel writes
-------------

A write to KERNEL_DATA sends {KERNEL_ADDR, data} to the core over the same request channel, behind
any dirty configuration, and holds ``apb_pready`` low until the core answers. The core accepts it
when the active ENABLE is 0 and no half in use has its ENABLE set. It then writes the word into
every kernel copy and answers OK. Otherwise it answers with an error, and the transfer ends with
``apb_pslverr``. KERNEL_ADDR increments after each KERNEL_DATA write, accepted or not, wrapping
from 511 to 0. So software can load the kernel during traffic while the canceller is disabled, and
no kernel word changes while a line-symbol that uses the kernel is in the buffer.

Status and interrupt
--------------------

The core keeps for each line a count of line-symbols completed (8 bits, wrapping), of framing errors
(8 bits, saturating), of line-symbols whose candidate list overflowed (8 bits, saturating, counted
for disabled line-symbols too, since the detector always runs) and the
active count of the last enabled line-symbol (5 bits). It also keeps, for each line, event flags
since that line's last snapshot: symbol done, framing error and overflow.

A line gets a snapshot pending when one of its line-symbols completes or a framing error is counted
for it. When the status channel is free the core sends the lowest pending line's counts and flags,
and clears that line's flags and pending mark. The pclk side stores the counts in LINE_STATUS of
that line and ORs the flags into IRQ_STATUS. ``irq`` is high while IRQ_STATUS AND IRQ_ENABLE is not
zero. A snapshot reaches LINE_STATUS and IRQ_STATUS about 0.2 us after its event, later while lower
lines have snapshots pending.

A line-symbol cut short by an early ``tin_sos`` counts only as a framing error.

Clocks, resets and crossings
----------------------------

=============  ========  ===========================================================
Clock          Period    Domain
=============  ========  ===========================================================
``core_clk``   8.333 ns  Everything but the register block and the pclk ends of the
                         handshakes
``pclk``       20 ns     APB registers, interrupt, pclk ends of the handshakes
=============  ========  ===========================================================

The clocks are asynchronous. In the ``shift`` mode both run at 40 ns with ``scan_en`` and
``test_mode`` high.

Each reset is asserted asynchronously and released through its own two-stage reset synchronizer,
which ``test_mode`` bypasses. The minimum reset length is 80 ns, four cycles of pclk, with both
clocks running. It covers the two synchronizer stages of either domain and the reset-assertion
synchronizers below.

Three handshakes cross between the domains, each a toggle request with a toggle acknowledge and a
payload register that is held stable from request to acknowledge:

=============  ==============  ==========================================================
Channel        Direction       Payload
=============  ==============  ==========================================================
Request        pclk to core    Type and either the configuration (129 bits) or a kernel
                               write (41 bits); the acknowledge carries an error bit
Status         core to pclk    Line, active count, three counts and three flags
=============  ==============  ==========================================================

Request toggles pass through three synchronizer stages, acknowledges through two plus an edge
detector. Payload registers are not reset.

Each domain also sees the other domain's reset through a two-stage synchronizer of the other reset's
local signal, called *peer reset* below. While its own reset or its peer reset is asserted, a domain
holds both ends of every handshake that it owns cleared, synchronously in the case of the peer
reset. The peer reset arrives in two stages and a toggle in three, so a toggle that the other side
cleared on reset is never taken as a request. This also means that the running domain's handshake
flops change only on its own clock edges.

What a reset of one domain alone does:

- ``presetn`` alone. The registers take their reset values. The core keeps running on its active
  configuration. A status snapshot in flight is dropped and sent again, flags included, once
  ``presetn`` has ended. When ``presetn`` ends the pclk side sends the reset configuration (ENABLE 0),
  which the core applies by the rule above.
- ``core_rst_n`` alone. The core clears its halves, FIFO, pipeline, counts and table registers, and
  walks the state SRAM to zero. Kernel SRAM contents are kept. A kernel write in progress ends with
  ``apb_pslverr``, in a pclk cycle, and a kernel write that starts while the core is in reset ends
  the same way. Configuration writes are taken by the registers as usual. When the core reset ends,
  the pclk side sends the whole configuration again, and ``tin_ready`` rises once it has been
  applied and the walk has finished. Ingress then hunts for ``tin_sos``.
- Both together. Each side does the above, and the pclk side sends its reset configuration once
  both have ended.

Registers that drive SRAM pins have no asynchronous reset. Their enables are cleared by a copy of the
core reset that has been passed through a two-stage synchronizer, so an SRAM pin changes only on a
clock edge, and an asynchronous reset never breaks an SRAM's hold window. The registers whose
outputs reach a kernel SRAM pin register through logic alone (the kernel write enable, the kernel
request's valid, the subtract and fit read requests and the egress credits) are cleared by that
synchronized copy as well, so a kernel write that meets a core reset lands whole at its own address
or not at all. The self-test's operation register is the one exception. It is nonzero only during
a self-test, which a core reset leaves with the kernel undefined. No port accepts a transfer
while the logic behind it is in reset: ``tin_ready`` is low, ``tout_valid`` is low, and the APB
interface is held in reset with ``presetn``.

Memories
--------

==============  ================================  ==============================================
Instance        Macro                             Use
==============  ================================  ==============================================
``tb0, tb1``    RM_IHPSG13_1P_512x64_c2_bm_bist   Half A, tones 0 to 1,023 and 1,024 to 2,047
``tb2, tb3``    RM_IHPSG13_1P_512x64_c2_bm_bist   Half B
``state``       RM_IHPSG13_1P_64x64_c2_bm_bist    Interferer state, address {line, slot}
``kernel[n]``   RM_IHPSG13_1P_512x32_c2_bm_bist   Lane n's kernel copy, address {offset, tap}
==============  ================================  ==============================================

Every SRAM sits behind a wrapper that registers all its inputs at the pins, captures the read data in
a register beside the pins one cycle after the SRAM samples the address, ties ``A_BM`` high and
``A_DLY`` high, and forces the enables low while ``scan_en`` is high. In release 1.0 the BIST port is
tied off. From release 1.1 it is driven by the wrapper's BIST port unit (memory self-test, below). The
SRAM clock-to-output is 6.5 ns at the slow corner, so nothing else shares the capture cycle.

Tone SRAM accesses
~~~~~~~~~~~~~~~~~~

A tone SRAM is enabled only for the accesses below, and each of them follows from what is seen at
the macro's ports and registers. Edges here are rising edges of ``core_clk``. A transfer is taken
at the edge at which its valid and ready are sampled high, and an SRAM makes an access at the edge
at which it samples ``A_MEN`` high at its functional port, or ``A_BIST_MEN`` at its BIST port.

=====================  ==========================================================================
Access                 When and where
=====================  ==========================================================================
Write                  At the second edge after ingress takes an odd tone t of a line-symbol that
                       it is filling. The word is t[9:1] of the half's SRAM that t[10] selects,
                       and it holds the pair {tone t, tone t - 1} in the format of Formats.
Fit read               Only for a line-symbol that was started with ENABLE set, before its subtract
                       pass. Each reads the word of a tone in the search order (Fit) of an
                       interferer that is valid after the merge, so a tone from 16 below to 15
                       above its peak.
Subtract read          One for each tone, tones 0 to 2,047 in order, in the same words as the
                       writes, so every word is read twice. A tone with G issue cycles (Lanes and
                       the subtract pipeline) is taken at tone-out at the (6 + G)th edge after its
                       read, or later if tone-out stalls in between.
Self-test operation    One at the BIST port at each of 15,360 consecutive edges, at the same edges
                       in every SRAM (Memory self-test).
=====================  ==========================================================================

The half that ingress fills is the one that it claimed at the line-symbol's ``tin_sos``. That is
half A first after a core reset, then B and A in turn, and the same half again after a line-symbol
cut short by an early ``tin_sos``. Tones taken while ingress hunts are not written.

The engine holds one half at a time, in the order in which the line-symbols were completed. It
holds a line-symbol's half from the write of the pair with tone 2,047 until that line-symbol's tone
2,047 has been taken at tone-out, and reads the half only in that time, after that write. The
number of fit reads depends on where the pilot-free tones lie and on the reads still in flight when
a gather has its eight tones, so it is not fixed.

Tone-out stalls at an edge at which ``tout_valid`` is sampled high and ``tout_ready`` low. For a
subtract read the stalls count from the edge before the read up to the tone's transfer, because the
issue rule looks at the output two edges ahead of the read. Without a stall, 6 + G edges is the
six-cycle latency seen at the port, since the output register loads at the sixth edge after the read
and the transfer is taken at the next.

Each START that completes without ``apb_pslverr`` after the last core reset has ended allows one
self-test at most. Its first operation comes while no line-symbol is in the macro (ingress hunts
and every completed line-symbol has been taken at tone-out), and ``tin_ready`` is low at every
operation. ``A_BIST_EN`` is first sampled high two edges before the first operation and first
sampled low three edges after the last. The functional port is never enabled while ``A_BIST_EN`` is
high, and the BIST port only while it is.

The pin registers are cleared by the synchronized copy of the core reset, so a functional access
already on its way still reaches the SRAM at the first edge after ``core_rst_n`` falls, and a write
due at that edge or later may be lost. A test in progress goes on for the first three edges after
the fall, the port units holding their last operation, and ``A_BIST_EN`` is first sampled low two
edges after that last operation. Apart from these, neither enable of a tone SRAM is ever high. In
particular none is high while the macro is idle, while a half fills except for its writes, in the
walk of the state SRAM, or during scan shift, in which the wrapper holds the enables low.

Releases 1.0, 2.0 and 2.1 follow the same rule, with G counted at their own number of lanes. In
release 1.0 the BIST pins are tied low, so it makes no self-test operation and ``A_BIST_EN`` is never
high. The clock gates of release 2.1 change no access, since the gate of the pin registers opens on
the access request itself.

Units
-----

==================  =====================  ======================================================
Unit                Module                 Job
==================  =====================  ======================================================
Ingress             ``ric_ingress``        Input registers, framing, pair packing, half writes
Detector            ``ric_detector``       Power, candidacy, two candidate lists
Tone buffer         ``ric_tone_buffer``    Four SRAM wrappers, write port, read port with select
Interferer table    ``ric_table``          State SRAM, table registers, load, merge, write-back,
                                           walk
Fit                 ``ric_fit``            Gather, lane control, metric, compare, two dividers
Lane (N copies)     ``ric_lane``           Kernel SRAM, four 16 x 16 multipliers, two squarers,
                                           c and e accumulators, subtract products
Subtractor          ``ric_subtract``       Cover select, issue, lane sum, subtraction, rounding
Egress              ``ric_egress``         Output FIFO, output register, credits
Sequencer           ``ric_sequencer``      Halves, phases, configuration, kernel writes, status
APB registers       ``ric_apb_regs``       Registers, APB, interrupt (pclk)
Crossings           ``ric_cdc``            Both ends of the three handshakes, peer resets
Self-test (1.1)     ``ric_bist``           BIST registers (pclk), start request, March sequence,
                                           first failure (core), clock gate of the controller
Self-test read      ``ric_bist_read``      Decode and read selection of the BIST registers,
(1.1)                                      beside the register block (pclk)
BIST port (1.1)     ``ric_bist_port``      One in each SRAM wrapper: BIST pin registers, enable
                                           latch, compare, failing bits, its clock gate
Wrappers            ``ric_sram_512x64``,   SRAMs, latch clock gate, synchronizers
                    ``ric_sram_64x64``,
                    ``ric_sram_512x32``,
                    ``ric_clock_gate``,
                    ``ric_sync``,
                    ``ric_reset_sync``,
                    ``ric_latch`` (1.1)
==================  =====================  ======================================================

The unit ports are listed in the unit interface section of the interface document.

RTL freeze
----------

The RTL was frozen at commit 0121362, the RTL of the first layout that passed the whole sign-off.
The final layout holds 801,108 um2 of cells (44,596 placed, filler aside) and 730,619 um2 of macros.
The outline was fixed from then on at the die that 56% utilization of the synthesized netlist gives
at 1.6:1, 2,056.32 x 1,285.20 um, with a core of 2,043.84 x 1,270.08 um (2.60 mm2). Clock trees,
hold cells, tie cells and repair buffers bring the final utilization to 59.0%.

The fit's METRIC was changed after the freeze, at commit 9be0a15, from a logarithm with eight fraction bits that was
linear between powers of two to the interpolated LOG, because the grid cases of the bench and of
the model self-test showed the earlier METRIC fitting the wrong offset for 48 of 95 lone carriers on
or halfway between the grid points of the intended kernel. The fit grew by 1,827 synthesized cells,
and in the frozen outline the final layout then held 823,963 um2 of cells (46,355 placed) at 59.9%
utilization (run signoff_03).

Floorplan
---------

The outline is a rectangle of 1.6:1, width to height, sized for 56% utilization. The layout flow
counts the synthesized cells, with every flop at the size of its scan version, adds the macros, and
solves for the die whose core holds them at 56%. The core sits 6 um inside the die on every side.
At LANES = 1 this gives a die of 2,056.32 x 1,285.20 um (2.60 mm2 of core), against the plan's
2,000 x 1,250 um for two lanes.

The tone SRAMs form two rows centred at the top of the core. ``tb0`` and ``tb1`` sit against the
north edge with their pins down, and ``tb2`` and ``tb3`` sit below them, mirrored, with their pins up.
The channel between the rows holds the whole tone buffer unit: the registers at the SRAM pins, the
capture registers and the read select. Its height is found from that unit's cell area at 50% density
across the width of the row pair, plus a 12 um pin halo on each side, and came to 98.28 um. The tone
ports sit at the channel's height on the west and east edges, so the stream from ingress to egress
runs along the channel and crosses no SRAM. The state SRAM sits under ``tb2`` with its pins down, so
that its pinless edge faces the pinless edge of ``tb2``. The kernel SRAMs sit in the south row, flush
with the east end of the core, with their pins up, and the corridor for the south pins lies west of
them. The south row has room for three kernels.

Macros are found by their master and instance name and placed exactly. Each has a placement halo of
12 um on its pin edge and 8 um on the others. The tone buffer is held in the channel during global
placement and released afterwards, so that clock, hold and repair buffers can join it there.

Port cells
----------

Every signal pin meets exactly one cell next to it, so that the chip sees a small, known pin
capacitance and every arc of the timing views begins or ends at a cell. After global placement the
layout flow gives each input port a buffer (``sg13g2_buf_2``) that is the port net's only load, each
output port a buffer (``sg13g2_buf_4``) that is its only driver, and each clock port the root of its
tree (``sg13g2_buf_8``). The ports are found from the netlist, and the clock ports from the clocks'
sources. Each cell goes to the free row site nearest its pin, is fixed there, and is kept from timing
repair, which works on the nets behind it.

The rows begin 11.34 um above the south edge and 6.24 um inside the west and east edges. The south
pins stand 1.92 um apart, less than one buffer's width, so their cells stack up to three rows deep.
A pin's wire to its cell is therefore at most the first row's distance, three rows (11.34 um) and a
few microns along the edge, and we bound it at 30 um. Extracted Metal2 and Metal3 wires carry about
0.15 fF/um, so 30 um adds at most 4.5 fF to the largest cell pin, the clock root's 8.0 fF, and the
pin capacitance (wire and cell pin at the slow corner) is bounded at 13 fF. ``make check-port-cells``
holds the routed layout to both bounds.

Power grid
----------

The grid has Metal1 rails on every row, Metal5 straps (2 um, 15.12 um pitch) across the whole core,
and TopMetal1 straps (5 um, 75.6 um pitch) upright, which are the block's supply pins. The Metal5
pitch is below the 18.9 um length of the shortest SRAM supply pin, so straps of both nets cross every
Metal4 supply pin of every SRAM, and the rails join the TopMetal1 straps directly. Nothing is drawn on
TopMetal2, and signal routing stops at TopMetal1. The static drop limit is 3% a rail.

Clock trees
-----------

``core_clk`` and ``pclk`` enter on the south edge, each into its tree's root buffer beside the pin
(Port cells). Each tree is built with a skew bound of 0.15 ns
and leaves of at most eight sinks, since the cells' fanout limit of 8 binds the tree too, with its
trunk on Metal5 and TopMetal1 at double spacing. The SRAM clock pins are driven 0.4 ns ahead of the
registers next to them, which adds that much to every SRAM read capture. The SRAM input hold (1.0 ns
at the slow corner) is met by hold delay on the SRAM inputs, repaired at both corners with 0.1 ns of
margin and 0.1 ns more at the SRAM pins. The insertion delay limit is 2.7 ns at the slow corner and
the tree aims at 2.2 ns.

Memory self-test
----------------

From release 1.1 the macro tests its six SRAMs at speed through each SRAM's own BIST port. Software
starts the test from APB. The test runs in the core domain at ``core_clk``, takes every SRAM through
the same sequence of operations at once, compares the read data beside each SRAM and reports a pass
or fail for each SRAM, with the first failure's SRAM, address and bits. The test is meant for
production test and for a power-on check, with the tone source stopped.

The sequence has three passes over the addresses 0 to 511, one operation a cycle. The 64-word state
SRAM takes part only at addresses 0 to 63 and is idle for the rest. In the table, ⇑ runs the
addresses upwards, ⇓ downwards and ⇕ upwards as well. B is the checkerboard word, whose bit i at
address a is (i + a) mod 2, and ~B its inverse. E is the mask of the even bits (0x5555...), O that of
the odd bits. A write with mask M writes only the bits set in M, as ``A_BIST_BM`` gives them.

=======  ==========  ======================================================  ==================
Pass     Elements    Operations at each address                              Operations
=======  ==========  ======================================================  ==================
1        0 to 5      March C- on B: ⇕(w B), ⇑(r B, w ~B), ⇑(r ~B, w B),      10 x 512
                     ⇓(r B, w ~B), ⇓(r ~B, w B), ⇕(r B)
2        6           ⇑(w 0, w 1 mask E, r E, w 0 mask O, r E, w 1 mask O,    10 x 512
                     w 0 mask E, r O, w 1 mask O, r O)
3        7 to 12     March C- on 0: ⇕(w 0), ⇑(r 0, w 1), ⇑(r 1, w 0),        10 x 512
                     ⇓(r 0, w 1), ⇓(r 1, w 0), ⇕(r 0)
=======  ==========  ======================================================  ==================

Pass 2 tests the mask. Every bit is written once with its mask bit clear while the data would set
it, and once while the data would clear it, and the following read checks that it kept its value.
The whole test is 15,360 operations. The core sets its done flag 15,369 cycles after the cycle in
which it starts the test: two cycles of lead before the first operation, one operation a cycle, and
seven cycles for the last compare to come back. It clears its busy flag ten cycles later. With the
cycle in which the core looks at its input register before it starts (see below), ``tin_ready`` is
low for 15,380 cycles. At the APB side the testbench measures 15,389 to 15,392 core cycles from the
end of the START write to the interrupt, with the synchronizers on both ways (the figure
``bist_cycles``).

Start and end
~~~~~~~~~~~~~

A write of 1 to BIST_CTRL.START is refused with ``apb_pslverr`` when BIST_STATUS.BUSY is set.
BUSY is set while a test is requested or running, while the pclk side sees the core in reset (its
peer reset, so until about four pclk cycles after ``core_rst_n`` ends), and in the first two pclk
cycles after ``presetn`` ends, until the synchronized core status has arrived, so the first access
after ``presetn`` sees BUSY. Otherwise the write sets BUSY and sends a start request to the core through a
toggle with three synchronizer stages, cleared by the peer reset like the other request toggles. A
START that is accepted just before the pclk side sees a core reset is dropped: BUSY clears and DONE
stays 0. The core ignores a start request while a test is pending or running. It keeps the request
pending until the SRAMs are free. The decision reads registers only, never a tone-in port, so the
self-test adds nothing to the tone-in ports' paths and no self-test register is a port register of
tone-in. The SRAMs are free in a cycle in which:

- the walk of the state SRAM after a core reset has finished,
- ingress is hunting, and no tone with ``tin_sos`` is in its input register,
- both halves are free,
- ``tout_valid`` is low, and
- no kernel word is being written.

A tone taken at tone-in in the same cycle is only seen in the input register a cycle later, so the
core looks twice. In a cycle in which a request is pending and the SRAMs are free, the test's enable
of ``tin_ready``, which acts in front of the ``tin_ready`` register, is low, so ``tin_ready`` is low
in the next cycle (the look cycle) and no tone is taken in it. In the look cycle the input register
holds the last tone that could have been taken. If the SRAMs are still free, the test starts in the
look cycle and ``tin_ready`` stays low until the test has ended. If that tone carried ``tin_sos``, a
line-symbol has begun: the enable rises again at once, ``tin_ready`` has dropped for that one cycle
only, and the start is held. A start that meets a line-symbol in flight is held until that
line-symbol has left tone-out, and tones keep flowing normally while it is held. With a continuous
tone stream the halves are never both free, so software stops the tone source first (see the
integration notes).

While the test runs, no tone is accepted or sent. Configuration writes are taken and applied as
usual, because no half is in use. A KERNEL_DATA write is refused with ``apb_pslverr``, as while the
engine is busy, from the core's receipt of the start request to the end of the test. A second
START is refused. LINE_STATUS and the status channel do not change.

The test always runs to its end, so BIST_STATUS.FAILED shows every SRAM that failed. At the end the
core sets its done flag, and clears its busy flag ten cycles later, more than three pclk periods, so
that the pclk side never sees both clear between the two. It then lets ``tin_ready`` rise by the
usual rules. DONE stays set until the next accepted START or a core reset. Its rising edge at pclk
sets IRQ_STATUS.BIST.

Each SRAM then holds zeros in every word, since pass 3 ends with ⇕(r 0). For the state SRAM this is
the cleared state that the walk after a core reset leaves, so every interferer entry is invalid and
the engine starts from no interferers. The kernel table is all zeros, so a line-symbol subtracts
nothing until software has loaded the kernel again. The tone buffers are always written before they
are read. Nothing else in the engine holds state across line-symbols.

Compare and results
~~~~~~~~~~~~~~~~~~~

Each SRAM has a BIST port unit beside it. The central controller broadcasts one operation a cycle:
the enable, read or write, the address and four pattern bits (data of the even and odd bits, mask
of the even and odd bits). For a read the data bits give the expected word. Each port unit registers
the operation at the SRAM's BIST pins, so the broadcast has a full cycle to cross the die. The read
word is captured by the wrapper's read register, as a functional read is, and compared there with
the expected word two cycles after the operation. A mismatch sets the SRAM's FAILED bit and, at the
SRAM's first mismatch, loads its failing bits (1 for each bit that read wrong). Only the mismatch
pulse and the failing-bit register leave the port unit.

The central controller keeps the first failure: the SRAM (the lowest index if several fail on the
same read), its address, element number and the operation's place in the element (0 for the first
operation at an address). SRAM indices are tb0 to tb3 as 0 to 3, state as 4 and
kernel[0] as 5. The results are core registers without a reset. They are cleared when a test starts and hold still
from its end to the next start, so a core reset leaves them alone and only clears DONE. The
pclk side reads them only while its synchronized copy of DONE is set and BUSY is clear, so they are
held data qualified by a synchronizer. BIST_STATUS.DONE reads that same condition, so DONE and BUSY
are never set together.

The failing bits of the first failing SRAM are chosen by a static select: the register of the first
failing SRAM's index selects among the six port units' failing-bit registers in the core part of the
controller, and none of its inputs is an APB signal. The APB read path of the self-test's registers
is a unit of its own, ``ric_bist_read``, placed beside the register block: the word decode of
``apb_paddr`` and an AND-OR selection among held words (the status word, the failure's address word,
the two words of failing bits and the interrupt bits), gated by the access's read cycle. The APB
inputs thus reach the read data register through a decode and a few gates beside it, as for release
1.0's own registers, and the APB input setup arc stays within 0.5 ns of release 1.0's.

The BIST clock
~~~~~~~~~~~~~~

``A_BIST_EN`` selects between ``A_CLK`` and ``A_BIST_CLK`` inside the SRAM, for every input and the
clock. Each SRAM's ``A_BIST_CLK`` and the gate of its enable latch hang together on one buffer fed
from that SRAM's ``A_CLK`` net, so the BIST clock has the same edges as ``A_CLK``, one buffer delay
later, and the SRAM's clock net carries one light load more than in release 1.0. ``A_BIST_EN`` comes
from that latch, open while its gate is low, and fed by a register of the port unit. The latch opens
on the falling edge of the BIST clock, after ``A_CLK`` has fallen, and ``A_BIST_EN`` has to settle
before ``A_CLK`` rises again, so it changes only while both inputs of the SRAM's clock selector are
low, and no edge and no glitch can appear at the selected clock, whatever the selector's
construction. The latch's input changes after the rising edge and has settled long before the
falling edge, so the latch passes one value a low phase. The port unit raises its register two
cycles before the first BIST operation and lowers it two cycles after the last one, and one cycle
after its BIST enables when a core reset stops the test, so no operation of either port comes within
a cycle of a change of ``A_BIST_EN``, as the SRAM's datasheet asks. No functional operation reaches
the SRAM in between, since the walk has finished, no line-symbol is in flight and kernel writes are
refused. During scan shift the BIST enables are forced low like the functional ones. The SRAM's
timing views give ``A_BIST_EN`` no timing check, so a check of the project measures on the layout
that each latch's gate is on its SRAM's BIST clock, fed from the SRAM's clock net, and times every
change of ``A_BIST_EN`` after the falling and before the next rising edge of both ``A_CLK`` and
``A_BIST_CLK``, at the slow and the fast corner.

The test covers each SRAM's cells, decoders, write mask and read path up to the wrapper's read
register, which functional reads share. It does not cover the functional input pins between the
wrapper's pin registers and the SRAM (``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``), which
only functional traffic exercises: line-symbols through the tone buffers, a kernel load followed by
a cancelled interferer, and interferer tracking through the state SRAM.

Clock gating of the self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Like every register bank of release 1.0, the self-test's registers sit behind the project's latch
clock gate (``ric_clock_gate``, whose scan enable ``scan_en`` opens it for shift), so they hold still
and draw no clock power while no test is pending or running.

- The central controller has one gate. Its enable is high while a test is pending or running and
  for one cycle more, given by bit 17 of the broadcast operation, which is registered from
  (test running or starting) and so falls a cycle after the test's last cycle. In that cycle the
  broadcast operation is loaded with zeros, so it rests at zero. The gate clocks the look flag, the
  phase and its counter, the March position, the broadcast operation, the position pipeline and the
  results.
- Each port unit has one gate beside it. Its enable is bit 17 of the broadcast operation, or the
  port's run input low (the synchronized core reset). The operation's other bits are zero for the
  ten cycles of the controller's last phase before bit 17 falls, so the port unit's enables, its
  ``A_BIST_EN`` register, its compare pipeline and its fail pulse are all back at zero when its
  clock stops; the failing bits and the failed flag hold. While the synchronized core reset is
  asserted the port gate is open, so the enables clear on clock edges, as the functional pins' do.
  The controller's bit 17 clears as soon as ``core_rst_n`` falls, two edges before the synchronized
  copy, so for those edges a port unit in mid-test holds its last operation and the SRAM may repeat
  it with ``A_BIST_EN`` steady. The test is abandoned anyway, and no pin changes off a clock edge.
- Seven core registers stay ungated, since they must see every cycle: the start toggle's three
  synchronizer stages and the copy that detects its edge, the pending request, which is set by that
  edge, and the done and idle flags, which the pclk side samples through its synchronizers at any
  time. The ten pclk registers of the controller (the toggle, BUSY's request flag, the START check,
  the interrupt bits and the status synchronizers) are clocked by ``pclk`` as the register block's
  are.

The gated registers hold their values between tests, across any idle time and across a core reset
(the results have no reset; the controller's state registers take their reset values).

Release 1.1 as an ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built as a functional ECO on the routed database of release 1.0, whose pins, pin
order, outline, macros and cells stay in place. The RTL of 1.0 is kept, and the 1.1 RTL is 1.0 with
patches applied. The patches add ``ric_bist``, ``ric_bist_read``, ``ric_bist_port`` and ``ric_latch`` and change the
existing units only where the new logic meets them:

=================  ===============================================================================
Unit               Change
=================  ===============================================================================
SRAM wrappers      BIST port unit instead of the tie-offs, ``A_BIST_CLK`` on the SRAM's clock,
                   read register also loaded by the port unit's reads
APB registers      BIST read data ORed into the read register, BIST words answered without
                   ``apb_pslverr`` unless the block refuses them, BIST interrupt ORed into ``irq``
Sequencer          kernel writes refused from the core's receipt of the start request to the end of
                   the test, ``all_free`` as an output
Top                the ``tin_ready`` enable ANDed with the test's release, new wiring
=================  ===============================================================================

Every input of the new logic is a register output, a port, a clock or a reset of 1.0, so the ECO
finds each one by name. The only ports that the new logic reads are the APB inputs and
``scan_en``. Each change to an existing unit is one gate at one register input or
register output, named in the ECO script, and the RTL patch says the same in its own terms. The new
cells of each BIST port unit go into free rows beside its SRAM's pin edge, and those of ``ric_bist``
between the state SRAM and the register block. New registers are scan flops on the existing chains,
stitched in where a chain passes nearest, the pclk ones on chain 7. Each clock gate of the new logic
gets a small tree of its own (a root buffer, mid buffers and leaves of at most eight registers) and
takes its clock from a feed buffer hung on the 1.0 tree where the arrival through feed, gate and
tree meets the 1.0 registers beside the gate's registers, 50 ps early, since their compare
registers take data from the SRAM read registers beside them. The few ungated registers hang on new
leaf buffers in the same way, or straight on a 1.0 leaf net with room beside them. No ungated leaf
goes on a tree net on the way to a 1.0 port register of ``core_clk`` where another net serves. A
clock gate may, since only the tree's upper nets arrive early enough for it, and its clock pin
within 20 um of such a net moves the port registers' clock by a picosecond or two. The timing is
repaired incrementally on the new and changed nets only: the 1.0 nets whose pins are unchanged keep
their routed wires and are not repaired on estimated wires, and on the routed wires a 1.0 path is
repaired only where it fails. The 1.0 clock nets whose pins are unchanged are handed to the router
as fixed wires, which it routes round and never rips up, so their slew and the ports' clock arrival
stay as in 1.0. Only the new and changed nets are routed, but the router may take 1.0 data nets
round the new wires. The tie-off cells of the BIST pins are removed, and they
are the only 1.0 cells that leave.

The ECO's own targets are sign-off goals of its configuration. No 1.0 cell moves (cells moved 0).
Only the 785 tie cells of the BIST pins leave (cells removed at most 785). The goals were derived
for the first 1.1 RTL, whose new logic was 4,214 synthesized cells, with 46 edit gates and the
eight read-register bits of the state SRAM that 1.0's synthesis had dropped as unread, 4,292 in
all. The closing RTL, with its clock gates, its read unit and the start decided from registers, is
4,288 synthesized cells, 4,342 in all, and the goals stand as derived. Release 1.0's layout added
a fifth to its synthesized cells in buffers, but the new logic is spread over seven places beside
six SRAMs and reaches 1.0 registers across the die, so its broadcast, reset, scan-enable and clock
loads and its repair are allowed about two thirds: cells added at most 7,000. Each added cell drives about one new net, and
the 1.0 nets that gain a pin number about 1,400 (the boundary registers and ports, the chain links
that change and the edits), so with room for the nets that the router moves aside, nets rerouted at
most 12,000.

Power on the workload is a target of the ECO too. Release 1.0 drew 30.88 mW on the sign-off
workload (run signoff_03), in which no self-test runs. With its clocks gated, the self-test adds
only the gates' clock pins and the branches that feed them, the leakage of about 4,300 cells
(release 1.0's 38,000 cells leak 0.012 mW), and the extra loads on 1.0 nets that toggle in function:
the SRAM read registers that the port units compare and the few control registers that the start
decision reads, each a short branch and one gate input. These are estimated at a few tenths of a
milliwatt, so workload power is at most 31.88 mW, 1 mW above release 1.0, measured by sign-off's
power check on the same workload, a goal of the ECO's configuration. The self-test's own power and
static drop while it runs are measured separately (integration notes).

Resets during the test
~~~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n`` ends the test at once. The central controller stops, and the port units, whose
  clock gates open while the synchronized core reset is asserted, clear their enables by the same
  synchronized copy of the core reset as the functional pins, and ``A_BIST_EN`` a cycle later. No result is shown: DONE reads 0 and BUSY reads 1 while the pclk
  side sees the core in reset, and both read 0 afterwards. The state SRAM is walked to zero after
  the reset as usual. The kernel table and tone buffers hold whatever the test left, so software
  loads the kernel again.
- ``presetn`` alone does not stop the test. The pclk registers take their reset values, BUSY reads
  1 for the first two pclk cycles after the reset and then follows the core, and DONE and the
  results read the core's values again once synchronized. A DONE that is still set then sets
  IRQ_STATUS.BIST again. A start request that the core had not yet taken is dropped with the
  toggle, by the peer-reset rule.


Test structure
--------------

Full scan uses mux-D flops (``sg13g2_sdfrbpq_1``) and latch clock gates (``sg13g2_slgcp_1``) whose
scan enable is ``scan_en``. The flow stitches eight chains balanced by length: chains 0 to 6 hold the
core domain and chain 7 the pclk domain. No chain ends on a synchronizer's first stage. In
``test_mode`` the reset synchronizers pass the reset ports straight through. The scan ports are in
the RTL with ``scan_out`` tied low.

Two-lane derivative (release 2.0)
---------------------------------

Release 2.0 is ``fenite_ric_dual_lane``, the macro with two lanes and seven SRAMs that the
requirements plan for the chip. Release 1.0 was hardened at one lane, since that came nearest the
planned cell count and still met the throughput requirement (Size). A second lane halves the fit's
accumulation, so four lines use less than half of each symbol period, and it serves two
interferers that overlap on a tone in one issue cycle, so such a tone costs no extra cycle. The
derivative is hardened from its RTL as a macro of its own, with the memory self-test of release 1.1
written into its units. Releases 1.0 and 1.1 stay as they are and still build.

The ports, with their names, widths, edges and budgets, the clocks, resets and modes, and every rule
of the sections above are those of releases 1.0 and 1.1 unless this section says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Top module
     - ``fenite_ric``
     - ``fenite_ric``
     - ``fenite_ric_dual_lane``
   * - ``LANES``
     - 1
     - 1
     - 2
   * - SRAMs
     - 6
     - 6
     - 7
   * - Memory self-test
     - none, BIST pins tied off
     - ECO on release 1.0's layout
     - in the RTL
   * - ID (0x0FC)
     - 0x52494301
     - 0x52494301
     - 0x52494302
   * - CONFIG (0x0F8)
     - unmapped
     - unmapped
     - lane count and SRAM count
   * - Sign-off configuration
     - ``signoff/fenite_ric.toml``
     - ``signoff/fenite_ric_eco.toml``
     - ``signoff/fenite_ric_dual_lane.toml``

Memories and floorplan
~~~~~~~~~~~~~~~~~~~~~~

=====  ================  ===============================  ===========================================
Index  Instance          Macro                            Place
=====  ================  ===============================  ===========================================
0, 1   ``tb0``, ``tb1``  RM_IHPSG13_1P_512x64_c2_bm_bist  North row against the north edge, pins down
2, 3   ``tb2``, ``tb3``  RM_IHPSG13_1P_512x64_c2_bm_bist  Second row, mirrored, pins up
4      ``state``         RM_IHPSG13_1P_64x64_c2_bm_bist   Directly under ``tb2``, pins down
5      ``kernel0``       RM_IHPSG13_1P_512x32_c2_bm_bist  South row east of the corridor, pins up
6      ``kernel1``       RM_IHPSG13_1P_512x32_c2_bm_bist  South row east of ``kernel0``, pins up
=====  ================  ===============================  ===========================================

The index is the SRAM's number in the self-test's registers. ``kernel0`` is lane 0's kernel copy and
``kernel1`` lane 1's. The tone rows, the channel between them and the state SRAM are placed as in
release 1.0 (Floorplan), and the channel's height is found in the same way. The two kernel SRAMs sit
side by side in the south row, flush with the east end of the core, and the corridor for the south
pins lies west of them. Each lane is placed over its own kernel SRAM, so its kernel bus stays short,
and the fit sits between the lanes and the table as before. A kernel write from the register block
goes to both copies in the same cycle. The south row still has room for a third kernel.

Cycle budget
~~~~~~~~~~~~

Lane 0 evaluates the even offsets and lane 1 the odd ones, so the fit accumulates for
16 x 8 / 2 = 64 cycles an interferer instead of 128. The subtract pass still reads one tone a cycle
and takes 2,048 cycles, plus one issue cycle for each further group of two interferers that cover
the same tone (a tone covered by three or four interferers takes two). Write-back of the 16 table
words runs during the subtract pass, as at one lane. The N = 2 column of the cycle budget above
gives the phases.

By that column a line-symbol takes about 3,300 cycles, against the 2,700 + 1,024 that the
requirements allow. Release 1.0's workload run measured 4,217 cycles a line-symbol, 2,169 cycles
above 2,048/N, and the same overhead at two lanes gives 3,193, below the column's figure. Four
lines at 4,000 symbols a second then use about 13,200 of the 30,000 cycles in each symbol period.
The testbench's workload run measures the figure at this level (``FIGURE line_symbol_cycles``,
with ``FIGURE lanes`` 2).

Latency
~~~~~~~

The subtract pipeline keeps its six edges (Lanes and the subtract pipeline). At edge 4 the
subtractor adds the products of both lanes, and for a tone issued again the running sum of its
earlier issues, and subtracts the total from y * 2^15 in the same cycle. This sum in front of the
subtraction is the one path that the second lane lengthens, and it is the path to watch at
placement. Each lane closes its c and e accumulators in one cycle, as at one lane, since no lane
adds another lane's products. A tone covered by at most two interferers reaches the tone-out port
six cycles after its read, and one covered by three or four seven cycles after its first read.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of ``fenite_ric_dual_lane`` (slow corner, 8.333 ns) counted 51,138 cells,
42,616 without buffers and tie cells. Each SRAM wrapper holds its BIST port unit, so the lanes, the
tone buffer and the table carry their SRAMs' share of the self-test.

==========================  =======
Instance                    Cells
==========================  =======
``u_fit``                   9,052
``gen_lane[0].u_lane``      8,478
``gen_lane[1].u_lane``      8,444
``u_table``                 6,599
``u_detector``              5,339
``u_tone_buffer``           4,149
``u_subtract``              2,520
``u_egress``                2,086
``u_apb_regs``              1,531
``u_sequencer``             1,158
Top level                   846
``u_bist``                  502
``u_ingress``               227
``u_cdc``                   201
Synchronizers               6
Total                       51,138
==========================  =======

The outline script sizes the die from this netlist by the method of the Floorplan section. The
macros are release 1.0's 730,619 um2 and one more 512x32 SRAM of 416.64 x 191.34 um, about
810,000 um2 in all.

=======================================  ========================
Item                                     Measured
=======================================  ========================
Cells and macros, flops at scan size     1,771,087 um2
Core at 56% utilization                  3.16 mm2
Die at 1.6:1                             2,268.00 x 1,417.50 um
First placement                          56,693 instances, 57.2%
=======================================  ========================

Release 1.0's layout grew from 36,654 synthesized cells to 44,596 placed (run final_04), and only
914 of the 7,942 added were hold cells. The rest were clock trees, tie cells and repair buffers,
which grow with the netlist. At release 1.0's growth of 22%, and with the self-test's hold delay
and pattern buffers (below), the derivative's final layout was to come to about 63,000 cells,
filler aside, inside the 65,000 estimated before synthesis. The layout of the release run
release_02 (that of run dual_04) holds 61,367 placed cells from 53,091 synthesized, the tone buffer's
kept ports adding about 1,950 buffers. The outline is fixed at this level's RTL
freeze, and the die area of the frozen outline then joins this level's limits as a goal
(``die_area_um2``), as release 1.0's did.

RTL freeze
~~~~~~~~~~

The derivative's RTL was frozen at commit e2c3547, the RTL of its first routed layouts (runs
dual_01 and dual_02). The outline is fixed from then on at the die that the first
synthesis gave, 2,268.00 x 1,417.50 um (3,214,890 um2), with a core of 2,255.52 x 1,402.38 um
(3.16 mm2). The layout settings carry it as the frozen die, and the locked limits hold the die
area to it as a goal (``die_area_um2``). Later RTL changes need a reason from
a report, a review or a failing test.

One change followed, with run dual_02 as its reason. Each tone SRAM's port unit sent its 64 failing
bits south to the register block, so 256 nets joined the channel to the logic below the second row
of tone SRAMs, and the router took some of them round the row's ends (one reached 366 fF against its
flop's 300 fF). The tone buffer now passes up only the failing bits of the tone SRAM that FIRST
names, with FIRST from the controller as a static select, so one word of 64 bits leaves the channel.
Synthesis keeps the tone buffer's ports as written (``flow/dual_lane/synth_keep.txt``), since it
otherwise merged that select into the register block's read select below the row. What software
reads is unchanged.

Registers
~~~~~~~~~

=======  ===========  ==============================  ==============================================
Offset   Register     Release 1.1                     Release 2.0
=======  ===========  ==============================  ==============================================
0x054    BIST_STATUS  FAILED [13:8], FIRST 0 to 5     FAILED [14:8], FIRST [18:16] 0 to 6
0x0F8    CONFIG       unmapped, ``apb_pslverr``       RO, [3:0] LANES (2), [11:8] SRAM count (7)
0x0FC    ID           0x52494301                      0x52494302
=======  ===========  ==============================  ==============================================

FAILED has bit 8 + i for SRAM i, and FIRST gives the index of the first failing SRAM. CONFIG's
SRAM count is 5 + ``LANES``, and its other bits read 0. BIST_FAIL_BITS1 reads 0 when FIRST is 5 or
6, since the kernel SRAMs are 32 bits wide. Release 1.0 answers both 0x0F8 and the BIST offsets with
``apb_pslverr``, as every unmapped offset. Every other register, field and reset value is release
1.1's, and the interface document gives the rows in full.

Memory self-test at seven SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the derivative the self-test is part of the RTL of the units that it touches, in place of release
1.1's patches, and it keeps every rule of the memory self-test above: the sequence, the start and
end, the compare and results, the BIST clock, the clock gating and the resets. Every SRAM is tested
in parallel by the same broadcast operations, so the length is set by the 512-word SRAMs and does not
change with a seventh: 15,360 operations, the done flag 15,369 cycles after the start, and
``tin_ready`` low for 15,380 cycles with the look cycle. ``kernel1`` has a BIST port unit of its own
in its wrapper, the seventh, and the central controller takes seven fail pulses and seven
failing-bit registers, among which the static select chooses by the first failing SRAM's index.

The fault runs of ``make dual-bist-faults`` check the results at seven SRAMs on the derivative's
RTL. They write into the kit's SRAM models and count edges inside the design, so they cannot run on
a netlist.

- ``bist_stuck``, ``bist_alias`` and ``bist_mask`` plant a stuck bit, two aliased addresses and an
  ignored mask bit in each of the seven SRAMs in turn, ``kernel1`` included, and check FAILED, FIRST,
  BIST_FAIL_ADDR and both BIST_FAIL_BITS words against the first read that meets the fault. A fault
  in ``kernel1`` sets bit 14 of BIST_STATUS (FAILED) and FIRST = 6, its failing bits read in
  BIST_FAIL_BITS0, and BIST_FAIL_BITS1 reads 0.
- ``bist`` runs the test with no fault, which leaves FAILED and FIRST at 0.
- ``bist_gating`` counts the edges of the derivative's eight gated clocks, the controller's gate and
  the gates of the seven port units. Each passes no edge while no test is pending or running, and at
  least one edge for each operation of a test.
- ``kernel_planted`` loads ``kernel1`` with other words than ``kernel0`` and checks that the
  difference reaches tone-out, so lane 1 is seen to read its own copy.

Seven SRAMs at one operation a cycle draw more than six, so the self-test's power and static drop
are measured again on the derivative's layout, from a simulated run of the test, as for release 1.1.

The derivative is synthesized, placed and routed as a whole, so the goals of release 1.1's ECO
(cells moved, removed and added, nets rerouted and workload power against release 1.0) do not apply
to it.

Hold delay on the BIST inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input must be held for 1.0 ns at the slow corner, which the early SRAM clock does not
cover, so the layout puts hold delay on the SRAM inputs (Clock trees). The self-test's BIST pins are
SRAM inputs too, and at two lanes they number 849 against 465 functional inputs:

==============================  =======  ====  ====  =======  ======
SRAM                            Address  Data  Mask  Enables  In all
==============================  =======  ====  ====  =======  ======
``tb0`` to ``tb3``, each        9        64    64    3        140
``state``                       6        64    64    3        137
``kernel0``, ``kernel1``, each  9        32    32    3        76
Seven SRAMs                     60       384   384   21       849
==============================  =======  ====  ====  =======  ======

The enables are ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``. ``A_BIST_EN`` comes from the
enable latch and has no hold check. In each port unit the operation's four pattern bits (data of the
even bits, data of the odd bits, mask of the even bits, mask of the odd bits) are registered once
and fanned out to the SRAM's ``A_BIST_DIN`` and ``A_BIST_BM`` pins, as in release 1.1, so the 768
data and mask pins hang on 28 register outputs, four an SRAM. The flow gives each of these nets one
hold delay at its register, ahead of the fan-out, and the 60 address and 21 enable pins keep a delay
each. A pattern net of a 64-bit SRAM drives 32 pins, so under the cells' fanout limit of 8 it takes
about four buffers, about 100 cells over the 28 nets.

The records of releases 1.0 and 1.1 bound what the hold delay costs. Hold cells were a small share
of what release 1.0's layout added (Size and outline). Release 1.1's 701 new flops, 352 of them
failing-bit registers, already fed its data and mask pins through shared registers, and of the 1,919
hold buffers of run eco_02, run eco_03 found 1,367 on unchanged 1.0 paths. That leaves at most 552
for the self-test's logic, about 0.7 a BIST pin. At that rate a delay on every pin would give the
derivative's 849 BIST inputs about 600 hold cells, and the shared pattern registers save most of the
540 of the data and mask pins, less the 100 pattern buffers. The run table gives the cell counts
after synthesis, placement, the clock tree and routing, and the first full layout's run record
counts the hold cells by pin class.

Sources and builds
~~~~~~~~~~~~~~~~~~

Release 1.0's RTL is frozen and release 1.1 is a patch against it, so the derivative's modules
cannot replace theirs in place. Edited in place, release 1.0's build would synthesize the self-test
and fail its equivalence to the 1.0 RTL, and the 1.1 patches would no longer apply. Each release
therefore builds from its own file list:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - File list
     - Sources
   * - 1.0
     - ``design.json``
     - ``rtl/``, ``tb/``, ``model/``
   * - 1.1
     - ``build/eco/src/design.json`` (``make eco-src``)
     - release 1.0's sources with the patches of ``eco/`` applied to a copy
   * - 2.0
     - ``designs/fenite_ric_dual_lane.json``
     - changed and new modules from ``dual_lane/rtl/`` and unchanged ones from ``rtl/``, bench files
       that differ from ``dual_lane/tb/`` and the rest from ``tb/``, the model's extension from
       ``dual_lane/model/``

A changed module keeps its name and has one file in ``dual_lane/rtl/``, which the derivative's file
list names in place of the 1.0 file, so no changed module ever shares a compile with its release
1.0 version. Nothing that releases 1.0 and 1.1 build from changes in a way that changes their
results. The unchanged modules, ``ric_detector``, ``ric_fit``, ``ric_subtract``, ``ric_egress``
and ``ric_cdc`` among them, are read from ``rtl/`` by both levels, so the landing checks run the
derivative as the main level:

- the model self-tests, release 1.0's and the lane model's,
- lock, design, bench, coverage and mutants on the derivative's RTL,
- its SRAM fault runs (``make dual-bist-faults``, Memory self-test at seven SRAMs),
- synthesis and the flow through placement, with the placed design's own checks,
- scan shift through every chain and the reset check, on the placed netlist,
- equivalence of the placed netlist with the RTL,
- early sign-off of the placed layout in every mode and corner.

Releases 1.0 and 1.1 keep their bench, coverage and mutant checks among them, and release 1.1 its
SRAM fault runs. A change to a shared module that holds at one lane and breaks at two therefore
fails before it lands.

``make signoff`` rebuilds each release from a clean build, each at the thread count of its recorded
run. It builds release 1.0 and the 1.1 ECO first and then the derivative, whose layout is built in
``build/dual_lane/``, and fails when a routed DEF or netlist differs from the sums recorded in runs
release_01, eco_04 and dual_04, so a change that moves a netlist without changing a bench result is
caught there. Release 1.1's listed misses are reported as open and do not fail it. The release run
release_02 ran it as one command from a clean clone of commit 9780571.

Clock tree
~~~~~~~~~~

``core_clk`` keeps its root on the south edge, in the corridor. The farthest sinks are in the
north-west corner, about 2,700 um of Manhattan distance from the root (2,836 um in release 1.0). The
tree is built as in release 1.0 (Clock trees), and its insertion delay must stay at most 2.7 ns at
the slow corner. Release 1.0 measured 1.749 ns at its latest sink (run signoff_03). The derivative's
tree bounds the wire between two of its cells to 400 um, since longer inner nets from the largest
buffers passed 150 ps of slew at the typical corner, and each SRAM's ``A_BIST_CLK`` hangs on the
leaf of its ``A_CLK``. The release run release_02, on the layout of run dual_04, measured 2.251 ns
at the latest sink (2.095 ns mean), and 120 ps of slew at the worst pin of the trees at the typical
corner.

Power recovery (release 2.1)
----------------------------

Release 2.1 is release 2.0 with its workload power cut from 37.11 mW to at most 30.0 mW at the
typical corner. It keeps release 2.0's function, pins, outline, SRAMs, ID and CONFIG, and every
target of release 2.0. Two changes give the saving. Register groups that release 2.0 clocked in
every cycle without loading now sit behind latch clock gates, and the clock tree is built for power
at the slow corner. The budget that chose both came from sign-off's per-instance power table of
release 2.0's layout (run power_01).

Clock gating
~~~~~~~~~~~~

Each new gate is a ``ric_clock_gate`` whose enable is its group's own load term, the condition
under which release 2.0's registers took a new value. A stage valid alone is not a load term. The
egress output register reloads from the FIFO head after a stall while no stage is valid, so its
gate opens on a pop as well as on a straight result. The registers keep their own data enables
behind the gate, so a gate held open changes nothing but power. The new gates open while
``scan_en`` or ``test_mode`` is high, so shift and capture clock every register. Release 2.0's own
gates, the self-test's gating, the six-cycle latency and the single-cycle accumulator are unchanged.

=================  =====  =========  ====================================================================
Unit               Gates  Registers  Groups and their load terms
=================  =====  =========  ====================================================================
SRAM wrappers      14     828        address and write data on an access request (``ce``), read data on
                                     a functional or self-test read, in each of the seven wrappers
``u_egress``       4      467        entry 0, and entries 1 to 11 together, on a result at their write
                                     pointer, pointers and count on a push or pop, output on a pop or a
                                     straight result
``u_subtract``     5      177        start settings, pass state on a start or issue, the word at stage
                                     5, the values at stage 6, the result on the last tag
``u_tone_buffer``  1      32         read word on a valid read
``u_sequencer``    2      188        half settings at a fill start, counts, flags and the status payload
                                     on a line event or a snapshot
``u_table``        1      70         merge state while the table is busy or a merge starts
``u_fit``          4      207        gather, lane address, rank and result groups, each while its
                                     phase runs and for the cycles that its pipeline drains
``u_detector``     2      78         tone result while a result is valid or the active list changes,
                                     weakest entry after an insertion or a list change
=================  =====  =========  ====================================================================

Every gated group has an assertion at the free-running clock that its release 2.0 next value equals
its present value in every cycle in which its gate is closed, so an enable that misses a load fails
a bench run. Registers that load in most cycles (the detector's power pipeline, the subtract tags,
the tone buffer's read address) and groups of fewer than four registers stay on the free tree.

Clock tree
~~~~~~~~~~

Before the tree is built, each clock gate moves to the median of its registers, so that its gated
branch is short. The tree builder then works with the trunk's wire (half of Metal5's resistance, for
twice its width) and without release 2.0's bound of 400 um between tree cells, so it repeats the
trunk only where its slew needs it. The leaves are inverters driving at most eight sinks. Each tree
cell is then sized to the smallest of its kind that meets 125 ps at a leaf and 110 ps above the
leaves, at the slow corner on the placement's wire estimate, and a gate over its target drives its
registers through a buffer beside it. A trunk cell of the largest size whose estimate is over 150 ps,
with a load beyond 250 um, drives each load of its net through a repeater half way. Trunk nets that
reach no register or SRAM and span more than 200 um take twice the width and spacing on Metal1 to
Metal5 and TopMetal1's own rule, and are routed mostly on Metal5 and TopMetal1. Every tree pin must
stay within 150 ps of slew at the slow and the typical corners in both modes, and the latest sink
within 2.7 ns of insertion at the slow corner, the gates and their buffers included.

RTL freeze and sources
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's RTL was frozen at commit b72e31a, the RTL of its first routed layouts. Later RTL
changes need a reason from a report, a review or a failing test. Its file list is
``designs/fenite_ric_dual_lane-low_power.json``. The changed modules, the eight gated units, the
three SRAM wrappers and the top, which gives the units ``test_mode``, are in ``low_power/rtl/``
under their release 2.0 names, and the file list names them in place of release 2.0's files, so no
changed module shares a compile with its release 2.0 version. The testbench and the reference
models are release 2.0's, with the same twelve runs, plusargs and time, and the tone SRAM access
check (Tone SRAM accesses) added for all two-lane releases. Release 2.1 is
built in ``build/low_power/`` by the ``lp-`` targets, from its own layout settings in
``flow/low_power/``, and signed off by the variant ``fenite_ric_dual_lane-low_power``, which
includes the derivative's limits and adds ``power_mw`` at most 30.0 as a goal.

Until release 2.2 the landing checks ran release 2.1 as the level under work: lock, design, bench, coverage and
mutants on its RTL, its SRAM fault runs and reset check, synthesis and the flow through placement
with the placed design's own checks, scan shift through the placed netlist, the early sign-off of the
placed layout and the equivalence of the placed netlist with the RTL. Releases 1.0, 1.1 and 2.0 keep
their lock, design and bench checks there, and releases 1.1 and 2.0 their SRAM fault runs, so a
change to a shared module that breaks an older release fails before it lands. Their coverage and
mutants were signed off with their RTL, which has not changed since. ``make signoff`` builds release
2.1 last, in ``build/low_power/``, and fails when its routed DEF or netlist differs from the sums of
run low_power_01. Every half of ``make signoff`` but release 1.1's stands alone from a clean
checkout (``make signoff-2.0`` and ``make signoff-2.1``), since their A_BIST_EN check takes its
tied-off bad input from its own layout.

Spare cells and scan order (release 2.2)
----------------------------------------

Release 2.2 is release 2.1 with spare cells in its base layers, so that a later fix can be made in
metal alone, and with its scan chains ordered by clock branch. Its RTL, file list, pins, outline,
SRAMs, ID and CONFIG are release 2.1's, and so is every target, the workload power of at most
30.0 mW included. Both changes are in its own layout settings and scripts (``flow/spares/``), so
release 2.1 still rebuilds at its recorded sums.

Spare modules
~~~~~~~~~~~~~

A metal-only change can add no cell, so it must find every gate and register it needs already
placed and tied off near the logic that it changes. Each spare module holds one small set of the
cells that such changes use:

=========================  =====  ==============================================================
Cell                       Count  Use
=========================  =====  ==============================================================
``sg13g2_sdfrbpq_1``       4      new registers, with reset and a scan input
``sg13g2_slgcp_1``         1      the clock gate of the module's registers
``sg13g2_mux2_1``          2      selects
``sg13g2_nand2_1``         2      logic
``sg13g2_nor2_1``          2      logic
``sg13g2_inv_2``           2      logic
``sg13g2_xor2_1``          1      compares
``sg13g2_a21oi_1``         1      logic
``sg13g2_o21ai_1``         1      logic
``sg13g2_buf_4``           1      a buffer for slew
``sg13g2_dlygate4sd3_1``   1      a delay for hold
``sg13g2_tielo``           5      37 inputs tied low
``sg13g2_tiehi``           2      12 inputs tied high
=========================  =====  ==============================================================

The new registers get their own gate because they cannot join an existing clock net in metal. Four
more clock pins and up to 200 um of wire add about 30 fF, which would take a gate that drives its
group directly from about 150 ps to about 300 ps of slew at the slow corner, or a leaf past its
fanout of 8, and a metal-only change can resize no tree cell. The module's gate instead takes its
clock from an inner net of the tree with room for one more pin, and its enable from the logic that
the change extends.

The eighteen logic cells and registers have 49 inputs: five on each flop (``CLK``, ``D``,
``RESET_B``, ``SCD``, ``SCE``), three on the gate and 26 on the gates and buffers. Each is tied
through the module's own tie cells, at most eight inputs on each, so that the fanout check holds and
a change reconnects only nets of its own module. Flop clocks and resets are tied low, so every spare
flop holds 0 and sees no edge. The gate's clock, enable and test enable are low, so its output stays
low. The other inputs take the state with the least leakage in the typical library. Outputs are
open, and no spare is in a scan chain or the clock tree. A module of 25 cells is 479.0 um2.

The modules sit one in each tile of an 11 x 8 grid over the core (tiles of 205.0 x 175.3 um) that
has free rows, which is 70 tiles, since the SRAMs cover the rest. A module goes to the centroid of its
tile's placed standard cells, or as near to it as keeps every point of the tile within 195 um, so
that the spares are where logic is and not where any one change needs them. A tile's corner is
(205.0 + 175.3) / 2 = 190.2 um from its middle. With ten columns the tiles are 225.5 um wide and the
corner is 200.4 um away, so eleven are needed to keep every point of the standard-cell area within
about 200 um of a module, and 195 um leaves 5 um for legalization. The modules are made after
global placement, legalized with the rest of the cells by detailed placement and then fixed, and
their instance names start with ``spare_m`` and the module's number (``spare_m17_flop0``).

======================  =================================================================
Item                    Figure
======================  =================================================================
Modules                 70, on an 11 x 8 grid
Cells                   1,750 (25 a module)
Area                    33,530 um2, 1.04% of the die
Largest distance        198.0 um from any point of the standard-cell area to a module
Tie loads               at most 8 inputs on each of 490 tie cells
======================  =================================================================

``make sp-check-spares`` reports the spares by type and module, the largest distance from the
standard-cell area to a module and the inputs on each tie cell, and fails on a spare in a chain or
the clock tree, an input that is not tied to its module's own tie cells, a connected output, or a
tie cell with more than eight inputs. ``make sp-test-spares`` gives it six bad layouts.

Scan order by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 the chains were stitched by location after global placement. Its gated branches start
later than the free ones, so wherever a free register shifts into a gated one the capture clock is
late, and hold repair put 643 cells on scan inputs. Release 2.2 restitches the chains once the
tree is built and sized, ahead of timing repair (``flow/spares/scan_order.tcl``). The registers on
one leaf net, and all registers below one clock gate, form a group that a chain passes through in one
piece. The groups are then linked by location, where each step costs its wire and 1 um for each ps
by which the capture clock arrives more than 10 ps after the launch clock (the timer's propagated
arrivals at the slow corner on the placement's estimate), so that a chain runs from late clocks to
early ones wherever that costs little wire. Proximity in the tree matters as much as the order,
since the 5% derates cost about 0.12 ns of reconvergence pessimism on a step whose clock paths part
high in the tree.

The order is cut into chains as before: seven core chains of equal length (within one flop) and
chain 7 on ``pclk``, none ending on a synchronizer stage. The port cells stay beside their pins, and
the scan-in and scan-out nets are reconnected to the chains' new ends.

Sources and builds
~~~~~~~~~~~~~~~~~~

Release 2.2 is built in ``build/spares/`` by the ``sp-`` targets from ``flow/spares/config.mk``,
which includes release 2.1's settings and adds the spare modules after global placement, their
fixing after detailed placement, and the scan order on the tree (the hook ``CTS_BEFORE_REPAIR_TCL``,
which release 1.0's tree stage runs only when it is set). It is signed off by the variant
``fenite_ric_dual_lane-spares``, which includes the derivative's limits unchanged and keeps
release 2.1's goal of at most 30.0 mW, since the spares only leak and the new order changes no
functional path. ``make signoff`` builds it in a stream of its own and holds its routed DEF and
netlist to their recorded sums.

The landing checks now run release 2.2 as the level under work, with the checks that release 2.1
had there and the spare check on the placed layout with its bad layouts. Release 2.1 has the same
RTL and bench, so its function checks are the same runs. The equivalence proof of the placed
netlist runs in two jobs, the RTL against the synthesized netlist and that netlist against the
placed one, since the synthesis stages that guide the proof do not reach past the setup repair at
placement (``tools/``).

Per-line bypass (release 2.3)
-----------------------------

Release 2.3 adds a per-line bypass to release 2.2, which is release 2.1's RTL with spare cells in
its base layers. CTRL gains BYPASS in [7:4], and a line-symbol of line n that starts while
BYPASS[n] is set is processed as if ENABLE were clear. CONFIG gains REVISION in [15:12], which reads
1, so that a driver can tell release 2.3 from releases 2.0 to 2.2. The interface document gives the
registers, the timing and the resets (Per-line bypass (release 2.3)). The change goes in as a
metal-only ECO on release 2.2's routed database, so its logic is built of the spare cells' types
alone and kept small.

The change
~~~~~~~~~~

BYPASS travels with the configuration, beside ENABLE. The register block keeps it in CTRL and copies
it into payload bits whenever it loads the request payload, and the sequencer keeps a shadow and an
active copy that load with the configuration's own shadow and active registers. When a ``tin_sos``
tone claims a half, the half stores ENABLE AND NOT BYPASS of that tone's line where release 2.2
stores ENABLE, both taken from the shadow copies when a configuration is pending and from the active
copies otherwise. Everything after that reads the stored enable as before: the engine's phases, the
subtract enable, the active count in the status and the kernel write rule. The rule's term for a
half claimed in the same cycle still reads ENABLE alone. That is safe, because a configuration
applied at that ``tin_sos`` makes its ENABLE the active one in the same cycle.

The bypass bits pass beside ``u_cdc``, which only wires the request payload through, so the
crossing unit stays release 1.0's. They load on the same enable as the payload and are held with
it, so the payload's crossing rule covers them. The ECO's sign-off configuration names
``u_apb_regs.req_bypass`` in the payload's crossing entry, beside ``u_apb_regs.req_payload``.

================================  ===============  ==========  =========  ====================================
Registers                         Unit             Clock       Reset      Gate, opened by
================================  ===============  ==========  =========  ====================================
``ctrl_bypass[3:0]`` (CTRL)       ``u_apb_regs``   ``pclk``    presetn    ``u_bypass_gate``, a CTRL write or
                                                                          the APB reset
``req_bypass[3:0]`` (payload)     ``u_apb_regs``   ``pclk``    none       ``u_bypass_payload_gate``, a payload
                                                                          load
``shadow_bypass[3:0]``            ``u_sequencer``  core_clk    none       ``u_bypass_shadow_gate``,
                                                                          ``cfg_valid``
``active_bypass[3:0]``            ``u_sequencer``  core_clk    none       ``u_bypass_active_gate``, ``apply``
================================  ===============  ==========  =========  ====================================

Each group of four has its own ``ric_clock_gate``, which also opens while ``scan_en`` or
``test_mode`` is high, and the assertion of release 2.1's gated groups that its next value equals
its present value whenever the gate is closed. The active copy has no reset, like the active age:
the first configuration applied after a core reset loads it before ``tin_ready`` rises. Every
register of release 2.2 keeps its name, so that equivalence and the frozen checks pair them.

The logic between the registers is 21 gates, all of spare types:

===========================================================  =============================
Function                                                     Cells
===========================================================  =============================
CTRL gate's enable (CTRL write or APB reset)                 ``nor2_1``, ``inv_2``
Read of offset 0x000                                         ``nor2_1``
CTRL[7:4] read-back, ORed into read-data bits 7 to 4         4 ``a21oi_1``, 4 ``inv_2``
CONFIG.REVISION, ORed into read-data bit 12                  ``a21oi_1``, ``inv_2``
Shadow or active copy, by ``shadow_pending``                 4 ``mux2_1``
Bit of the claiming line, by ``fill_line``                   3 ``mux2_1``
ENABLE AND NOT BYPASS, from start_enable inverted            ``nor2_1``
===========================================================  =============================

With the 16 registers (``sdfrbpq_1`` once the layout has swapped in scan flops) and the four
``slgcp_1``, the change is 41 cells.

A new synthesis of the patched RTL gives 51,341 cells and 8,752 registers against release 2.1's
51,255 and 8,736. It also draws logic far from the change anew, since the order in which synthesis
meets the gates moves, and about 11,000 gates differ in structure from release 2.1's netlist, so the
ECO does not take that netlist. It takes the change alone instead, written as the module
``ric_bypass_patch`` (``eco/bypass/patch.sv``) whose inputs are release 2.2 nets that already carry
what it needs: the CTRL write strobe, the read strobe in both polarities, the decodes of 0x000 and
0x0F8, the payload, shadow and active gates' enables, ``scan_en`` OR ``test_mode``, the APB reset in
both polarities, ``shadow_pending``, the two bits of ``fill_line`` and start_enable inverted. Its
outputs are the new values of the pins that move. ``make bypass-patch`` synthesizes that module with
every cell barred but the types of a spare module, and writes the list of its 41 cells that the
layout binds. The list is proved equal to the module's RTL, and the sign-off's equivalence check
proves the layout's netlist, release 2.2's with the patch joined in, equal to the patched RTL.
Net count
~~~~~~~~~

The ECO's goal on rerouted nets is the patch's own nets plus 100. The patch's own nets are those
whose connections the metal-only change makes or alters. They are counted from the patch's netlist
against release 2.2's and then carried onto the layout, where the clock tree, the scan chains and
the spares' tie cells add their own:

=========================================================================  =========
Nets                                                                        Count
=========================================================================  =========
Outputs of the new cells (16 registers, 4 gated clocks, 21 gates)           41
Release 2.2 nets that gain a reader (the 15 nets named above and            19
``apb_pwdata[7:4]``)
Release 2.2 nets whose reader moves to a new cell (read-data inputs of      6
bits 4 to 7 and 12, and start_enable at the two halves' enable selects)
Tree nets that the four spare gates take their clock from                   4
Scan: one chain link cut and one scan-enable net for each register group    8
Tie nets of the spare modules used                                          at most 49
In all                                                                      at most 127
=========================================================================  =========

The first three rows, 66 nets, are the count of the netlists. The netlists also show two tie nets
and the two clock ports, which the layout does not change: there the new registers without a reset
take their reset pins from their own module's tie cells, and the gates' clocks come from tree nets.
The tie nets follow from the binding. A spare module ties its 49 inputs through seven tie cells of
at most eight inputs each, five low and two high, and the 41 cells take nine modules. The four that
give a gate and its four registers alter all seven of their tie nets (28). Three give an
``a21oi_1`` and an ``inv_2`` each, four inputs on at most four tie nets (12), and two give the three
remaining ``mux2_1``, nine inputs on at most nine (9). So the ECO's goal is at most 227 rerouted
nets.

Layout
~~~~~~

The ECO is a chain of scripted stages on release 2.2's routed database (``flow/bypass``,
``make bypass-layout``). Each stage reads the database of the one before, and runs again only when
the content of its inputs changes.

1. Edits. Each register group takes the four flops, the gate and the ``buf_4`` of one spare module,
   the module that is nearest to the group's signals and to a tap with slew to spare. The tap is an
   inner net of the group's clock tree, one that drives only tree buffers and inverters, so no leaf
   or gate gains a load. Its slew with the gate's pin and wire added is estimated from its slew and
   capacitance, and must stay under 125 ps at the slow corner and rise by at most 10 ps, so that the
   registers already below the tap keep their clock within a few tens of ps. The gate drives the
   module's ``buf_4``, which drives the four flops, since a ``slgcp_1`` that drives four flops itself gave 114
   to 146 ps in the first layout. Each logic cell then takes the nearest free spare of its type. A
   base signal whose copies have no room for its new pins under the fanout of 8 drives them through
   a free spare ``buf_4`` (``shadow_pending``, which drives seven loads already). Each new register
   joins a chain of its clock ahead of that chain's nearest register. A chain takes new registers
   only while it is shorter than an even share would make the longest, and while the others still
   reach within one flop of it, so the seven core chains stay within one flop of each other as the
   floorplan check holds them.
2. Route. The old wires of the changed nets are destroyed, and global and detailed routing wire them
   again while every other wire stays. The router cures an antenna fault on a new wire with a bridge
   to a higher metal alone, since a diode can't be added.
3. Hold, in the functional mode and then in the shift mode. Each pin of a path through a new cell
   that has less than 0.1 ns of hold at the slow or the fast corner gets a free spare delay cell
   before it, which is wired in metal and routed. The port budgets of the constraints follow the
   tree's mean arrival, so the stage extracts the parasitics and marks the tree as built before it
   reads them.
4. Finish. Every cell of release 2.2 must stand where it stood and none may be added. The database
   then goes through the flow's final report and GDS merge as the variant ``bypass``.

Sources and builds
~~~~~~~~~~~~~~~~~~

At commit e5d469e, release 2.3's changes are patches in ``eco/bypass/`` against a copy of release
2.2's sources, as release 1.1's are against release 1.0. ``rtl.patch`` changes the copy's
``dual_lane/rtl/ric_apb_regs.sv``, ``low_power/rtl/ric_sequencer.sv`` and
``low_power/rtl/fenite_ric_dual_lane.sv``, ``doc.patch`` this section and the interface document's,
and the bench and model have patches of their own. No module is added, so the file list
``designs/fenite_ric_dual_lane-low_power.json`` stands. ``make bypass-src`` copies the sources into
``build/bypass/src`` and applies the patches in a fixed order, stopping at one that does not apply,
and ``make bypass-synth`` synthesizes the copy into ``build/bypass/synth``.

Releases 1.2 and 2.4
--------------------

Releases 1.2 and 2.4 are the two tops with the function of releases 1.1 and 2.3, each laid out whole
from its RTL, and with four faults mended in both. ``tout_sos`` marks every issue of tone 0
(Subtract), the merge matches by power to the nearest entry and clears an entry that shadows a
match (Interferer table and merge), and the registers that reach a kernel SRAM's pin registers are
cleared by the synchronized core reset (Clocks, resets and crossings). The merge keeps its cycle
count, since the ranks by log power are taken while load captures the state words: list slot k is
ranked in the cycle that captures word k, and the last rank shifts in on the first cycle after load,
before any merge can start. The table asserts that the list holds from the rank pass to the count.
No register, port, pin or ID changes, and CONFIG.REVISION of the two-lane top still reads 1.

Sources and builds
~~~~~~~~~~~~~~~~~~

Main holds the sources of releases 1.2 and 2.4. Release 1.1's patches (``eco/*.patch``) are applied
to ``rtl/``, ``tb/`` and ``design.json``, and release 2.3's (``eco/bypass/*.patch``) to
``low_power/``, the two-lane bench and model, the file list and the documents, with its register
block in ``low_power/rtl/ric_apb_regs.sv`` so that ``dual_lane/rtl/`` keeps release 2.0's files.
Those carry the same mends. The sections above that describe how releases 1.0 to 2.3 were built from
patches and copies describe the tree of commit 34a4c4c, whose ``make signoff`` builds them. The ECO
patches, stages and sign-off variants (``eco/``, ``flow/eco``, ``flow/bypass``, ``flow/eco.mk``,
``flow/bypass*.mk``, ``signoff/*eco.toml``) stay in the tree as they were, outside the build.

=========  =================================================  ===========================  =================
Release    File list                                          Layout                       Sign-off variant
=========  =================================================  ===========================  =================
1.2        ``design.json``                                    ``make final``, build/flow   ``fenite_ric``
2.4        ``designs/fenite_ric_dual_lane-low_power.json``    ``make sp-final``,           ``fenite_ric_dual_lane-spares``
                                                              build/spares
=========  =================================================  ===========================  =================

Release 1.2 keeps release 1.0's flow and outline, which the self-test fills more tightly (61.2%
placed against release 1.0's 56%, listed in ``signoff/pending``). Its 256 failing-bit nets run from
the tone buffers to the register block, across the second row of tone SRAMs, so that row's two SRAMs
stand 60.48 um apart (``TONE_ROW_GAP``) and leave a corridor without cells for them. The clock sinks of
the tone channel and the tone SRAMs' clock pins hang on two fixed branch roots at the corridor's
north end (``cts_channel.tcl``), so every tree net that crosses the row runs through the corridor.
After global placement each SRAM output's gates and read register are moved to the pin
(``read_registers.tcl``), since the placer had left read registers up to 300 um from their pins. Each
``A_BIST_CLK`` joins its SRAM's ``A_CLK`` net once the tree is built, and each self-test pattern
register drives its fan-out through a delay cell for hold (``cts_bist.tcl``), as on the two-lane top.

Release 2.4 keeps release 2.2's flow and spare modules. Its route stage routes the nets of one spare
module again after detailed routing (``ROUTE_AGAIN_NETS``), since the sign-off's extraction read that
module's tie net open where four wires and a via met at one point. The kernel pin check
(``make kernel-reset-check``, ``make dual-kernel-reset-check``) runs on each top's synthesized
netlist in the landing checks and in ``make signoff``.
