Fenite-RIC integration notes
============================

These notes are for the chip team that places four ``fenite_ric`` macros in a column between the
FFT and the equalizer. The ports and registers are in the interface document.

Placement and abutment
----------------------

The macro is 2,056.32 x 1,285.20 um. The north edge has no pins and can abut whatever lies above it.
The south edge carries the APB, clock, reset and scan pins, so each macro needs a routing channel
below it for the fabric, the clocks and the scan chains. The tone-in pins on the west edge and the tone-out
pins on the east edge sit at the same offsets in the same order, so the FFT and equalizer buses run
straight across the array. The pin-order file of the hand-off lists every pin with its edge, offset
and layer.

Power
-----

The supply pins are the TopMetal1 straps, 5 um wide at a 75.6 um pitch, running north to south
across the whole macro. The chip connects them from a TopMetal2 grid drawn over the macro. The macro
draws nothing on TopMetal2. Where the chip's TopMetal2 lines are wider than 5 um and run side by side
for more than 50 um, they need 5 um between them (the kit's TM2.bR). The macro's own static drop was
0.058% at 30.7 mW of workload power with every TopMetal1 pin fed, so nearly all of the 3% budget
a rail is left to the chip's grid.

Clocks and resets
-----------------

``core_clk`` (120 MHz) and ``pclk`` (50 MHz) enter on the south edge and are asynchronous to each
other. The insertion delay of ``core_clk`` is 1.696 ns on average and 1.794 ns at the latest sink at
the slow corner, within the 2.7 ns that lets the four instances balance against each other. The
tone ports are timed against the mean clock arrival. Both resets are asynchronous, active low, and
must be held for at least 80 ns with both clocks running. In test mode the reset synchronizers are
bypassed. The Liberty models do not carry the resets' bound (an 8 ns maximum delay with no hold
check), so the chip's constraints must repeat it. The models carry delays without OCV derates, so
the chip applies its own.

Test
----

Scan uses eight chains with ``scan_in[n]`` and ``scan_out[n]`` on the south edge: chains 0 to 6 in
the core domain (939 or 940 flops each) and chain 7 in the pclk domain (448 flops). Shift runs at
25 MHz with ``scan_en`` and ``test_mode`` high. The SRAMs are not in the chains, and their enables
are held off while ``scan_en`` is high. Their BIST ports are tied off.

Software
--------

After reset the thresholds are above any tone power, so nothing is detected. Software loads the
kernel (512 words, offset o at a carrier (o - 8)/16 tone from the peak) while ENABLE is clear,
sets the four thresholds and AGE_LIMIT, then sets ENABLE. A kernel write that ends with
``apb_pslverr`` wrote nothing and can be retried once the enabled line-symbols have left.
