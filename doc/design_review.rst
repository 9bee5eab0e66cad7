Fenite-RIC design review
========================

The plan was reviewed against the requirements by reading and arithmetic, once before any design
work and again after the specification was written. Each row is a fault shown with a failing case,
the fix that the specification now carries, and the test or run that covers it. The test names are
the runs of the top-level testbench (``+test=NAME``) and the sign-off checks.

=====  ================================================  ========  ==================================================  ============================================
Item   Failing case                                      Severity  Fix or reason for none                              Covered by
=====  ================================================  ========  ==================================================  ============================================
R1.1   A core reset at tone 1,000 of a line-symbol       high      Every ``tin_sos`` loads the counter with 0. After a  ``+test=framing``, ``+test=resets``
       restarts the tone counter mid-symbol, and a                 reset or framing error ingress hunts for the next
       counter that only checks ``sos`` never                      ``tin_sos``. A short line-symbol is dropped and
       re-aligns                                                   counted
R1.2   ``presetn`` falls after an odd number of          high      Both ends of every handshake are cleared by either  ``+test=resets``
       transfers. The request toggle drops while the               reset, the peer reset through a synchronizer in
       core still runs, so the core may load reset                 each domain. Payloads are not reset
       payloads
R1.3   After a reset of one domain alone, the core       medium    When either reset ends, the pclk side sends the     ``+test=resets``
       runs on reset values while APB reads back the               whole configuration. ``tin_ready`` rises after it
       old configuration                                           and the walk
R1.4   Sixteen carriers away from data tones fill a      medium    A candidate with no data tone in its span is        ``+test=carriers``, model self-test
       first-come candidate list, and a carrier beside             dropped. Log power is kept and the weakest entry
       data tones is never opened                                  is replaced. The strongest opens first
R1.5   A kernel write whose request is cleared by a      medium    A pending kernel write ends with ``apb_pslverr``    ``+test=kernel``, ``+test=resets``
       core reset never gets an acknowledge, and                   when the core enters reset
       ``apb_pready`` stays low
R1.6   SRAM input hold of 1.01 ns at the slow corner     medium    About 0.35 ns of hold delay on every SRAM data      Sign-off hold at both corners. The run record
       against 0.47 ns of clock-to-output and a 0.4 ns             and address pin, hold repaired at both corners      counts the hold cells
       early SRAM clock fails about 450 pins
R1.7   Eight credits equal the shortest credit loop,     medium    Twelve FIFO entries and twelve credits              ``+test=workload``
       so one register on the pop or issue path slows
       the subtract pass to 2,304 cycles
R1.8   At N = 3 the state SRAM and three kernels fill    medium    The state SRAM sits under ``tb2``. The south row    Floorplan check in CI
       the south row and leave no corridor for the                 holds only the kernels and the corridor
       104 south pins
R1.9   With Q1.15 taps a = c/e is 2^15 too small and     medium    a = (c * 2^15)/e saturated to 16 bits               Model self-test, ``+test=carriers``
       stores as 0, so nothing is cancelled
R1.10  Truncating to three fraction bits rounds          medium    All 15 fraction bits are kept through the lane      ``+test=rounding``, model self-test
       -2.49997 to -3                                              sum, and V is rounded once
R2.1   After a one-cycle ``tout_ready`` stall, reads     medium    A read is issued only when the FIFO was empty and   ``+test=backpressure``, latency assertion in
       continue, the FIFO never empties, and every                 the output register not stalled in the previous     the RTL
       later tone takes seven cycles                               cycle
R2.2   A lone guard tone among data tones fits any       medium    An entry with fewer than eight pilot-free tones in  ``+test=carriers``, model self-test
       offset by rounding and leaks into data tones.               its span gets amplitude 0 for that line-symbol
       A span of only data tones gives 0/0
R2.3   A reset asynchronously clears handshake flops     medium    The peer reset is synchronized into the running     ``+test=resets``
       in the running domain, so its edge detector                 domain and clears the handshake synchronously.
       glitches or ``apb_pready`` changes inside the               Request toggles take three stages against the
       fabric's budget                                             peer reset's two
R2.4   An asynchronous core reset changes SRAM enables   medium    Registers at SRAM pins have no asynchronous reset   RTL structure (SRAM wrappers), sign-off
       and addresses inside the macro's hold window                and their enables are cleared by a synchronized     timing of the wrapper registers
       and can disturb stored kernel words                         copy of the core reset
R2.5   With the tone stream stopped, a disable never     medium    A received configuration applies at once when      ``+test=enables``
       takes effect and every kernel write is refused              neither half is in use
=====  ================================================  ========  ==================================================  ============================================

Two risks were raised without a failing case. The clock insertion delay for a root on the south edge
was estimated at 2.6 to 3.1 ns against the 2.7 ns limit, so the tree aims at 2.2 ns. A full-precision
comparison of |c|^2/e would need 68 products of 35 bits, so the specification fixes a logarithmic
metric from 16-bit values. Both are measured in the runs.
