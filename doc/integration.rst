Fenite-RIC integration notes
============================

``fenite_ric`` is one flat macro on IHP SG13G2, 2,056.32 x 1,285.20 um, that removes narrowband RF
ingress from four VDSL2 lines. The chip places four of them in a column between the FFT and the
frequency-domain equalizer. The FFT abuts the west edge and the equalizer sits a channel away to the
east. Release 1.1 adds a memory self-test as an ECO on release 1.0's routed layout, with the same
pins, pin order, outline and macros. Its hand-off views are in ``build/eco/views`` (``make views
VIEWS=build/eco/views VIEW_LAYOUT=`` the ECO's results, or ``make signoff``). Every figure below is of
release 1.0, which passed sign-off in run signoff_03 and whose views (run views_02) are in
``build/views``, unless it names release 1.1 or another run. The sections on the release 1.1 clocks
and views, power and test give what changed. Release 2.0, the two-lane derivative
``fenite_ric_dual_lane``, is a macro of its own, and a section near the end gives what differs for
it. Release 2.1 is that macro with its power recovered, and the last section gives what changes
against release 2.0.

The array
---------

The macros are placed as drawn (R0), and each one has a routing channel below it. Going up the
column, each macro's north edge abuts the channel of the macro above. The north edge has no pins.
The obstructions on Metal1 to Metal5 stop 7.25 um short of it. On TopMetal1 the obstruction and the
supply straps run to the edge between 23.74 and 2,032.14 um from the west corner. At the top of the
column any block can abut, as long as its TopMetal1 keeps the 1.64 um of rule TM1.b from that
stretch of the edge, except where a shape continues a strap of the same net.

The tone buses run straight across. Tone-in is on the west edge and tone-out on the east edge, 37
pins each on Metal3 at a pitch of 1.26 um, at the same offsets and in the same order. Each pin shape
is 0.72 um deep from the edge and 0.20 um wide (pin-order file and LEF, run views_02).

==========================  ==========================  ============================================
West pins                   East pins                   Offset from the south corner (um)
==========================  ==========================  ============================================
``tin_valid`` (in)          ``tout_valid`` (out)        1,015.56
``tin_ready`` (out)         ``tout_ready`` (in)         1,016.82
``tin_i[0]`` to ``[14]``    ``tout_i[0]`` to ``[14]``   1,018.08 to 1,035.72
``tin_q[0]`` to ``[14]``    ``tout_q[0]`` to ``[14]``   1,036.98 to 1,054.62
``tin_class[0]``, ``[1]``   ``tout_class[0]``, ``[1]``  1,055.88 and 1,057.14
``tin_line[0]``, ``[1]``    ``tout_line[0]``, ``[1]``   1,058.40 and 1,059.66
``tin_sos`` (in)            ``tout_sos`` (out)          1,060.92
==========================  ==========================  ============================================

The south edge holds 104 pins on Metal2 at a pitch of 1.92 um, from 1,389.60 to 1,587.36 um from the
west corner, so the last pin is 468.96 um from the east corner. Their shapes are 0.20 um wide and
0.72 um deep. The count is that of the pin list that the floorplan places, 12 + 32 + 3 + 32 + 3 + 6
+ 8 + 8 as below.

.. list-table::
   :header-rows: 1
   :widths: 46 8 24 22

   * - Pins, west to east
     - Count
     - Offset (um)
     - Clock
   * - ``apb_paddr[0]`` to ``[11]``
     - 12
     - 1,389.60 to 1,410.72
     - ``pclk``
   * - ``apb_pwdata[0]`` to ``[31]``
     - 32
     - 1,412.64 to 1,472.16
     - ``pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 3
     - 1,474.08 to 1,477.92
     - ``pclk``
   * - ``apb_prdata[0]`` to ``[31]``
     - 32
     - 1,479.84 to 1,539.36
     - ``pclk``
   * - ``apb_pready``, ``apb_pslverr``, ``irq``
     - 3
     - 1,541.28 to 1,545.12
     - ``pclk``
   * - ``presetn``, ``pclk``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 6
     - 1,547.04 to 1,556.64
     -
   * - ``scan_in[0]`` to ``[7]``
     - 8
     - 1,558.56 to 1,572.00
     - ``core_clk`` for 0 to 6, ``pclk`` for 7
   * - ``scan_out[0]`` to ``[7]``
     - 8
     - 1,573.92 to 1,587.36
     - as ``scan_in``

The channel carries the routes of these 104 nets and nothing else of the macro. We take them east,
since the pins lie 469 um from the east corner and the FFT abuts the west edge. Each net then needs
its own horizontal track from its pin to the channel's east end, on Metal3 or Metal5, and Metal2 and
Metal4 carry the short drops to the pins. The height follows from the track count:

========================================================  ==============
Item                                                      Value
========================================================  ==============
Horizontal tracks, one a net                              104
Metal3 and Metal5 pitch                                   0.42 um
Share offered to routing, as in the macro's own flow      75% of Metal3, 85% of Metal5
Tracks per um of channel height                           3.81
Routing height                                            27.3 um
Channel height, rounded up to the 3.78 um row             30.24 um (8 rows)
========================================================  ==============

With 30.24 um under every macro the column is 4 x 1,315.44 = 5,261.76 um tall. Buffers that the chip
places in the channel for these nets (clock roots, APB repeaters, scan drivers) add 3.78 um a row.
TopMetal1 over the channel is free, and the chip's TopMetal2 grid can run on across it.

Clocks and timing
-----------------

==============  ==========  ==========  =====================================================
Clock           Functional  Scan shift  Domain
==============  ==========  ==========  =====================================================
``core_clk``    8.333 ns    40 ns       Tone ports, the engine, chains 0 to 6
``pclk``        20 ns       40 ns       APB ports and registers, ``irq``, chain 7
==============  ==========  ==========  =====================================================

The two clocks are asynchronous, and every crossing between them is closed inside the macro.

The insertion delay below is the rising arrival at every register and SRAM clock pin, from a
``sg13g2_buf_8`` driving the clock pin as the constraints assume, on extracted wires with the
corner's capacitance scale (1.12 slow, 1.00 typical, 0.88 fast) and without OCV derates
(``make clock-report``, run signoff_03). The four macros are identical, so the chip balances its own tree to the four
``core_clk`` pins and to the four ``pclk`` pins.

==========  ===============  ===========================  ===========================
Clock       Corner           Registers (ns)               SRAM clock pins (ns)
                             min, mean, max               min, mean, max
==========  ===============  ===========================  ===========================
core_clk    slow_1p08V_125C  1.455, 1.586, 1.749          1.073, 1.157, 1.210
core_clk    typ_1p20V_25C    0.942, 1.025, 1.174          0.699, 0.758, 0.798
core_clk    fast_1p32V_m40C  0.657, 0.712, 0.842          0.494, 0.537, 0.568
pclk        slow_1p08V_125C  0.923, 0.946, 0.972          none
pclk        typ_1p20V_25C    0.588, 0.599, 0.619          none
pclk        fast_1p32V_m40C  0.395, 0.406, 0.421          none
==========  ===============  ===========================  ===========================

In release 1.1 the self-test's registers sit behind seven clock gates with small trees of their own,
hung on the same trees, and its few ungated registers on new leaves or on 1.0 leaf nets
(``make clock-report`` on the ECO layout, run eco_04):

==========  ===============  ===========================  ===========================
Clock       Corner           Registers (ns), release 1.1  SRAM clock pins (ns)
                             min, mean, max               min, mean, max
==========  ===============  ===========================  ===========================
core_clk    slow_1p08V_125C  1.301, 1.683, 2.198          1.147, 1.268, 1.360
core_clk    typ_1p20V_25C    0.841, 1.083, 1.388          0.747, 0.830, 0.895
core_clk    fast_1p32V_m40C  0.587, 0.748, 0.938          0.526, 0.585, 0.633
pclk        slow_1p08V_125C  0.941, 1.022, 1.118          none
pclk        typ_1p20V_25C    0.589, 0.643, 0.703          none
pclk        fast_1p32V_m40C  0.394, 0.431, 0.469          none
==========  ===============  ===========================  ===========================

The chip balances its trees to the means, which came about 0.1 ns later than in release 1.0 at the
slow corner.

``core_clk`` reaches 6,649 registers and six SRAM clock pins, ``pclk`` 448 registers. The SRAM
clock pins lead on purpose, by about 0.4 ns at the slow corner, to add margin to the SRAM reads.
The specification limits the insertion delay to 2.7 ns at the slow corner, and the latest sink is at
1.749 ns. The register means equal sign-off's own clock arrivals of run signoff_03 at every corner.
Each clock pin meets its tree root, a ``sg13g2_buf_8`` beside the pin, so the figures include that
buffer as well as the driver that the constraints assume.

The macro was closed to these port budgets. They count from the clock at the register nearest the
macro's mean arrival, so the chip meets them when its launch and capture clocks are balanced to the
mean insertion above. The minimum input and output delays are 0 ns, the setup uncertainty 0.25 ns
and the hold uncertainty 0.05 ns, with 5% OCV. The worst functional setup slack is +0.622 ns at the
slow corner and the worst hold slack +0.070 ns at the fast corner (run signoff_03).

==============================  ============  =============================  ====================
Ports                           Clock         Budget, functional mode        Driver or load
==============================  ============  =============================  ====================
``tin_*`` inputs                ``core_clk``  3.3 ns input delay             ``sg13g2_buf_4``
``tin_ready``                   ``core_clk``  3.3 ns output delay            10 fF
``tout_*`` outputs              ``core_clk``  3.75 ns output delay           30 fF
``tout_ready``                  ``core_clk``  3.75 ns input delay            ``sg13g2_buf_4``
APB inputs                      ``pclk``      10 ns input delay              ``sg13g2_buf_4``
APB outputs and ``irq``         ``pclk``      10 ns output delay             20 fF
``scan_in``, ``scan_out``       their chain   2 ns                           ``sg13g2_buf_4``,
                                                                             10 fF
``core_clk``, ``pclk``                                                       ``sg13g2_buf_8``
==============================  ============  =============================  ====================

In the shift mode every port has a budget of 10 ns on its clock. Sign-off holds ``scan_en`` and
``test_mode`` constant in each mode, so their own transitions are not timed, and the tester changes
them a full cycle ahead of the next clock edge.

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in
their own domain. Each must be held for at least 80 ns, four ``pclk`` cycles, with both clocks
running. In the functional mode each reset pin reaches only its port cell, its synchronizer and the
test-mode bypass. The macro's constraints
bound that assertion to 8 ns (``set_max_delay -ignore_clock_latency 8.0`` from the pins) and give
the pins no hold check (``set_false_path -hold``). The views carry neither. They show the
synchronizers' recovery as a setup arc against each clock, so the chip's constraints must give the
bound and the hold exclusion again, and leave the chip's reset wiring most of the 8 ns. In the shift
mode the reset pins reach every clear directly, under a bound of 30 ns, which sign-off held in run
signoff_03. After ``core_rst_n`` is released, ``tin_ready``
rises within about 120 ``core_clk`` cycles when ``presetn`` is high.

Every signal pin meets one cell beside it: an input a ``sg13g2_buf_2`` and an output a
``sg13g2_buf_4``, each within 15 um of the pin, and each clock pin the ``sg13g2_buf_8`` that roots
its tree. The capacitances below are the largest of each group in the views, wire and cell pin
together (run views_02), where the specification bounds every pin at 13 fF at the slow corner
(``make check-port-cells``, run signoff_03).

.. list-table::
   :header-rows: 1
   :widths: 60 24 16

   * - Pins
     - Capacitance (fF), slow, typical, fast
     - Cell
   * - ``tin_valid``, ``tin_i``, ``tin_q``, ``tin_class``, ``tin_line``, ``tin_sos``
     - 4.8, 4.8, 4.7
     - input
   * - ``tout_ready``
     - 3.7, 3.7, 3.8
     - input
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - 5.0, 4.9, 4.8
     - input
   * - ``core_clk``
     - 10.2, 10.5, 10.9
     - tree root
   * - ``pclk``
     - 9.3, 9.7, 10.3
     - tree root
   * - ``core_rst_n``, ``presetn``
     - 4.8, 4.7, 4.7
     - input
   * - ``scan_en``, ``test_mode``
     - 4.1, 4.1, 4.1
     - input
   * - ``scan_in``
     - 4.4, 4.4, 4.4
     - input
   * - ``tout_valid``, ``tout_i``, ``tout_q``, ``tout_class``, ``tout_line``, ``tout_sos``
     - 3.4, 3.1, 2.7
     - output
   * - ``tin_ready``
     - 1.0, 0.9, 0.8
     - output
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - 2.8, 2.5, 2.2
     - output
   * - ``scan_out``
     - 3.1, 2.8, 2.4
     - output

The hand-off views are in ``build/views``. CORNER is one of ``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m40C``. Inside, the SRAMs are at the same corners, except that the kit's fast SRAM
view is characterized at -55 C. Sign-off timed both modes at all three corners.

==============================  ==================================================================
Mode or use                     Files
==============================  ==================================================================
Functional, 120 and 50 MHz      ``fenite_ric_func_CORNER.lib``, with ``fenite_ric.func.sdc``
                                (``scan_en`` and ``test_mode`` low)
Scan shift, 25 MHz              ``fenite_ric_shift_CORNER.lib``, with ``fenite_ric.shift.sdc``
                                (``scan_en`` and ``test_mode`` high)
Flat timing of the chip         ``fenite_ric.v`` and ``fenite_ric_CORNER.spef`` with the kit's
                                cell and SRAM libraries of the corner
Floorplan and routing           ``fenite_ric.lef`` and ``fenite_ric.pins.txt`` (every pin with its
                                edge, offset and layer)
Layout                          ``fenite_ric.gds``, with the SRAM layouts merged
==============================  ==================================================================

The two SDC files are the macro's own constraints, standing alone. The port budgets count from the
register nearest each clock's mean arrival, and the files name that register's clock pin as the
reference pin, so they serve the macro's netlist in flat timing of the chip. For the views, the chip
gives the same budgets against its own clocks, balanced to the mean insertion above. The
integration notes travel in the same folder, with a README.txt that names every file and the
layout that it came from.

Every port arc of every view agrees with flat timing of the routed layout within the
specification's 50 ps, both at zero clock slew and with the constraints' ``sg13g2_buf_8`` driving
the clocks. Output transitions agree within 2.0 ps and pin capacitances within 0.001 fF
(``make check-views``, run views_02).

==============  ==============  ==============  ==============  ===============
Views           Slow            Typical         Fast            Source
==============  ==============  ==============  ==============  ===============
Functional      12.5 ps         12.6 ps         8.9 ps          run views_02
Scan shift      14.2 ps         12.6 ps         8.9 ps          run views_02
==============  ==============  ==============  ==============  ===============

The table gives the largest difference of any port arc, with or without the clock driver. The views
of release 1.1 agree with flat timing of its layout within 50 ps in both modes at every corner
(``make check-views`` on the ECO's views, run eco_04).

Each interface's worst arc in the functional views moved as below (``make compare-views`` on the
view check's tables of both releases, run eco_04). Setup and hold are the views' constraints at the
input pins, late and early the clock-to-output delays.

==============  ======  ==========  =========  =========
Interface       Arc     Corner      1.0 (ns)   1.1 (ns)
==============  ======  ==========  =========  =========
tone-in         setup   slow        -0.220     -0.247
tone-in         hold    slow        1.040      1.161
tone-in         hold    fast        0.524      0.580
tin_ready       late    slow        2.722      2.868
tone-out        setup   slow        1.171      1.159
tone-out        late    slow        2.783      2.851
tone-out        early   fast        0.892      0.918
APB in          setup   slow        2.639      4.661
APB in          hold    fast        0.226      0.240
APB out, irq    late    slow        2.391      2.730
APB out, irq    early   fast        0.561      0.584
==============  ======  ==========  =========  =========

The self-test decides to start from registers only, so tone-in setup is release 1.0's. Every
``core_clk`` register's clock comes about 0.1 ns later than in release 1.0, which moves tone-in hold
and the outputs' clock-to-output by up to 0.146 ns. The APB inputs reach the self-test's access
decode and read unit as well as the register block's, and ask 4.661 ns. All stay inside the
specification's port budgets (3.3 ns of ``core_clk`` for tone-in, 10 ns of ``pclk`` for APB), which
sign-off checks against the layout, but a chip that timed its paths to release 1.0's views must time
them again. The views leave these out:

- OCV. Their delays carry no derates, so the chip applies its own. Their setup and hold constraints
  include the macro's 5% derates.
- The reset bound and the reset pins' exclusion from hold, as above, and the bounds between the
  clocks. The views carry no exceptions.
- A capture mode. No view or constraint times a capture cycle with ``test_mode`` high and
  ``scan_en`` low.
- ``scan_en`` and ``test_mode`` have no arcs, since each mode holds them constant, so their
  switching cannot be timed from the views.
- The pulse-width, minimum-period and clock-tree-path tables are in the views but were not compared
  with the layout. Arcs were compared only at the constraints' drivers and loads.
- In the functional mode each reset pin also reaches the test-mode bypass, where its path ends
  without a capture clock. That end was not compared.
- The LEF was read by a one-instance test top only. Its pin shapes were not compared with the GDS,
  and it has not been used in a chip-level route. On TopMetal1 one obstruction covers the face,
  supply straps included, so the chip routes no signal over the macro below TopMetal2.
- The macro holds no metal fill, and the kit's density rules were not run on it, so the chip's fill
  and density check must cover its area.
- The routed netlist's equivalence with the RTL rests on 20,000 random cycles for 228 of its 22,906
  compare points, in the lane's multipliers (run signoff_03).

Power
-----

The supply pins are the TopMetal1 straps. They run the full height of the macro, from the south edge
to the north edge, with pin shapes over their whole length (run views_02).

=======  ===========  ===========  ======  =====  ===============================================
Pin      Direction    Layer        Width   Count  Centres from the west corner
=======  ===========  ===========  ======  =====  ===============================================
``VSS``  inout,       TopMetal1    5.0 um  27     26.24 um + k x 75.6 um, k = 0 to 26
         ground
``VDD``  inout,       TopMetal1    5.0 um  27     64.04 um + k x 75.6 um, k = 0 to 26
         power
=======  ===========  ===========  ======  =====  ===============================================

The straps of one net are 75.6 um apart and alternate with the other net's, 37.8 um centre to
centre and 32.8 um edge to edge. The macro draws nothing on TopMetal2. The chip connects the straps
from a TopMetal2 grid drawn over the macro, running east to west and joined to every strap that it
crosses by TopVia2. A strap is 5.0 um wide, so two TopVia2 cuts fit across it. The kit's rules that
bind this grid are in "SG13G2 Layout Rules", Rev. 0.4, sections 5.24 and 5.25:

==========  ===================================================================  ==========
Rule        Meaning                                                              Value
==========  ===================================================================  ==========
TM2.a       Minimum TopMetal2 width                                              2.00 um
TM2.b       Minimum TopMetal2 space or notch                                     2.00 um
TM2.bR      Minimum space of TopMetal2 lines if at least one line is wider than  5.00 um
            5.0 um and the parallel run is more than 50.0 um (not checked
            within IND regions)
TM2.c       Minimum global TopMetal2 density                                     25%
TM2.d       Maximum global TopMetal2 density                                     70%
TV2.a       Minimum and maximum TopVia2 width                                    0.90 um
TV2.b       Minimum TopVia2 space                                                1.06 um
TV2.c/d     Minimum TopMetal1 and TopMetal2 enclosure of TopVia2                 0.50 um
==========  ===================================================================  ==========

A TopMetal2 line over the macro runs its whole width of 2,056 um beside its neighbours, so every
line wider than 5.0 um must keep 5.00 um from the lines beside it, rings included. A line of 5.0 um
or less needs only the 2.00 um of TM2.b. TM2.bR is one of the kit's recommended rules, which its DRC
deck checks only when the recommended rules are switched on, so the chip must switch them on or
measure the spacing itself.

The macro drew 30.9 mW in the testbench's workload run (four lines, 16 interferers a line, fed as
fast as the macro takes them, which is faster than four lines at 4,000 symbols a second), at the
typical corner and 1.20 V. With every TopMetal1 strap held at the supply over its whole length, its
worst static drop was 0.48 mV (0.040%) on VDD and 0.47 mV (0.039%) on VSS (run signoff_03). The
chip feeds the straps only where its TopMetal2 lines cross them, so the drop along a strap between
two lines of its net adds to this. The macro draws 25.7 mA, 0.95 mA a strap, and a 5.0 um strap has
4.2 mOhm/um at the kit's 0.021 Ohm/sq. Spread evenly along the strap, that current drops 0.035 mV
midway between two lines 300 um apart, and 0.070 mV where it is twice the average. So the macro
takes 0.1% (1.2 mV) of the 3% a rail, as long as the TopMetal2 lines of each net are no more than
300 um apart, and leaves 2.9% (34.8 mV) to the chip. Fed at the north and south edges only, the
straps alone would drop 0.64 mV at an even spread.

The self-test of release 1.1 drives all six SRAMs at once, one operation a cycle, for 128 us. Over
that window of the testbench's ``registers+bist`` run the macro drew 75.5 mW at the typical corner,
38.5 mW of it in the SRAMs, and 61.9 mW at the slow corner, with a worst static drop of 0.911 mV
(0.076%) and 0.856 mV (0.079%) at the same feed as above (``make eco-bist-power``, sign-off's own
power and drop checks on the ECO layout, run eco_04). That is about 2.4 times the functional
workload's power, so the macro's share of the drop with TopMetal2 lines 300 um apart, 1.2 mV in
function, scales to about 2.9 mV (0.25%) during the test. Four macros tested at once draw about 300 mW for
128 us. The chip may test all four together if its supply and package take that step, which the
macro's own drop does not limit. Otherwise software tests them one at a time, 128 us each.

Test
----

Every flop is a mux-D scan flop (``sg13g2_sdfrbpq_1`` or ``_2``) in one of eight chains, 7,097 in
release 1.0 and 7,798 in release 1.1, each chain from the input cell beside ``scan_in[n]`` to its
first flop and from its last flop to the output cell beside ``scan_out[n]``. No chain ends on a
synchronizer stage, and no chain has an inverted link (floorplan check, runs signoff_03 and eco_04).
The ECO stitched the self-test's flops in where the chains pass nearest and cut chains 0 to 6 again
into equal lengths. The six latches that drive the SRAMs' ``A_BIST_EN`` are not on the chains.

=======  ==========  ===========  ===========
Chain    Clock       Flops, 1.0   Flops, 1.1
=======  ==========  ===========  ===========
0        core_clk    949          1,048
1        core_clk    950          1,049
2        core_clk    950          1,048
3        core_clk    950          1,049
4        core_clk    950          1,048
5        core_clk    950          1,049
6        core_clk    950          1,049
7        pclk        448          458
=======  ==========  ===========  ===========

Shift runs at 25 MHz on both clocks, with a setup slack of +6.613 ns at the slow corner and a hold
slack of +0.070 ns at the fast corner (run signoff_03). The chains never cross between the clocks,
and the shift simulation drives both clocks from one source. A shift of every chain was simulated on
the routed netlist of each release. The hand-off has no scan definition file, so the chains are traced in the routed
netlist.

==================================  ============  ============  ============
Pin                                 Shift         Capture       Functional
==================================  ============  ============  ============
``scan_en``                         1             0             0
``test_mode``                       1             1             0
``core_rst_n``, ``presetn``         held high     held high     as needed
==================================  ============  ============  ============

``scan_en`` selects the scan input of every flop, holds every latch clock gate open through its scan
enable, and forces the enables (``A_MEN``, ``A_WEN``, ``A_REN``) of every SRAM low in its wrapper,
so no SRAM is accessed while the chains shift. ``test_mode`` only switches the two reset
synchronizers to pass ``core_rst_n`` and ``presetn`` straight through, so each reset pin clears its
domain directly, on assertion and release alike. It does nothing to the clock gates or to the SRAM
pins. Two things stay synchronized in test mode: the copy of the core reset that enables the SRAM
pins, which follows ``core_rst_n`` two ``core_clk`` edges late, and each domain's view of the other
domain's reset.

No test patterns have been generated for the macro, so its fault coverage is not known. The capture
cycle has no timing mode of its own. At a capture clock no faster than the functional clocks its
paths are the functional ones, except the reset bypass, which the shift mode times.

From release 1.1 the macro tests its six SRAMs itself, at ``core_clk``, through each SRAM's BIST
port. Software writes 1 to BIST_CTRL.START and waits for BIST_STATUS.DONE, or for ``irq`` with
IRQ_ENABLE bit 3 set. The test takes 15,379 core cycles from the cycle in which the core starts it,
128 us at 120 MHz, and the macro accepts no tone and sends none in that time. BIST_STATUS.FAILED has
a bit for each SRAM, and BIST_FAIL_ADDR and BIST_FAIL_BITS give the first failure. The interface
document has the registers, and the specification the March sequence, which covers every word and
bit of every SRAM, with a solid and a checkerboard background and the bit mask.

A sequence for production test or at power-on:

1. Stop the tone source, so that no line-symbol is in flight. A START is held until the halves are
   free and ``tout_valid`` is low, so with a continuous stream it waits.
2. Write IRQ_ENABLE bit 3, then BIST_CTRL.START. An ``apb_pslverr`` means BUSY was set: a test was
   running or requested, the core was in reset, or ``presetn`` had ended in the two cycles before.
3. Wait for ``irq``, read BIST_STATUS, and for a fail BIST_FAIL_ADDR and both BIST_FAIL_BITS.
   Clear IRQ_STATUS bit 3.
4. Bring the line back up. Every SRAM holds zeros after the test. The interferer state is therefore
   empty, as after a core reset, but the kernel table is zero, so load all 512 kernel words again
   (KERNEL_ADDR, KERNEL_DATA) before setting CTRL.ENABLE. Then start the tone source.

A core reset during the test ends it without a result, and the kernel must then be loaded again. An
APB reset does not stop it. The test does not cover the functional input pins between each
wrapper's pin registers and its SRAM, which functional traffic covers.

The scan chains still reach every SRAM's pin registers and read register, so a tester can also
write and read any word through the chains, with two capture edges an access, which is far slower
than the self-test (one load of the chains, 1,049 shift cycles, for each access). No such pattern
was made or simulated.

Software
--------

The registers are 32-bit words at byte offsets. This order brings one macro up:

1. Hold ``core_rst_n`` and ``presetn`` low for at least 80 ns with both clocks running. The first
   APB access may start in the first ``pclk`` cycle after ``presetn`` is released. ID (0x0FC) reads
   0x52494301 on releases 1.0 to 1.2 (the derivative's value is in the next section).
2. Start the first KERNEL_DATA write more than about five ``pclk`` cycles after ``core_rst_n`` is
   released, since the ``pclk`` side sees the core reset through two synchronizers and may refuse
   an earlier write.
3. With ENABLE clear, its reset value, write KERNEL_ADDR (0x020) with 0 and then KERNEL_DATA
   (0x024) 512 times in the order {offset, tap}. Word {o, idx} is the leakage of a unit carrier at
   (o - 8)/16 tone from the peak onto tone peak + idx - 16, with I in bits [31:16] and Q in [15:0],
   both Q1.15. Each write holds ``apb_pready`` low for about eight ``pclk`` cycles.
4. Write THRESH0 to THRESH3 (0x010 to 0x01C, one a line, on I*I + Q*Q) and AGE_LIMIT (0x004). The
   thresholds reset to 0x3FFFFFFF, above any tone power, so nothing is detected until they are
   lowered. AGE_LIMIT resets to 4.
5. Write IRQ_ENABLE (0x00C). ``irq`` is high while IRQ_STATUS (0x008) AND IRQ_ENABLE is not zero,
   and IRQ_STATUS bits are cleared by writing 1. LINE_STATUS0 to 3 (0x040 to 0x04C) hold each line's
   counts.
6. Set ENABLE, bit 0 of CTRL (0x000). It applies from the next line-symbol that starts at tone-in,
   or at once when the tone buffer holds none.

``tin_ready`` stays low until the state SRAM has been cleared and the first configuration has
reached the core, so the FFT may offer tones from the start. To load a new kernel during traffic,
software clears ENABLE, waits one symbol period until the enabled line-symbols have left, loads the
kernel and sets ENABLE again.

Every access completes in its first access cycle except a KERNEL_DATA write. An access ends with
``apb_pslverr`` in these cases:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Outcome
   * - Any access to an offset that is not in the register map
     - Reads 0 and changes nothing
   * - KERNEL_DATA write while the core's ENABLE is set, or while a line-symbol started with ENABLE
       set is in the tone buffer
     - Refused, nothing written
   * - KERNEL_DATA write that starts while ``core_rst_n`` is low
     - Refused, nothing written
   * - KERNEL_DATA write that starts less than about five ``pclk`` cycles after ``core_rst_n`` is
       released
     - May be refused, and then nothing is written
   * - ``core_rst_n`` asserted while a KERNEL_DATA write waits
     - Ends in a ``pclk`` cycle, and the word may or may not have been written

KERNEL_ADDR advances after every KERNEL_DATA write, with or without an error, so software writes
KERNEL_ADDR again before it retries a word. A ``presetn`` during a KERNEL_DATA write resets the APB
side, and the word may or may not have reached the kernel.

Two-lane derivative (release 2.0)
---------------------------------

``fenite_ric_dual_lane`` is the macro at two lanes, with seven SRAMs (``tb0`` to ``tb3``,
``state``, ``kernel0`` and ``kernel1``) and the memory self-test in its RTL. It has the pins of
release 1.0, with the same names, edges, order and budgets, and the chip arrays it in the same way.
Its die is 2,268.00 x 1,417.50 um, frozen at this level's RTL freeze, and the pin offsets and the
views come from the derivative's own layout (``make dual-views``, in ``build/dual_lane/views``).
The figures below are of run dual_04, whose routed DEF and netlist the release run release_02
rebuilt byte for byte.

The south pins are the same 104, so the channel under each macro stays 30.24 um, and a column of
four is 4 x (1,417.50 + 30.24) = 5,790.96 um tall.

Bring-up follows the steps of the Software section. ID (0x0FC) reads 0x52494302 and CONFIG (0x0F8)
reads 0x00000702, two lanes and seven SRAMs. A driver that serves every release reads ID first and
CONFIG only on a macro whose ID is 0x52494302, as the interface document gives in its section on
telling the releases apart. On release 1.0 that sequence costs one ``apb_pslverr``, at BIST_STATUS.

The self-test runs as in release 1.1 (Test) and takes as long, with a FAILED bit for each of the
seven SRAMs. Its power and static drop at seven SRAMs come from sign-off's power and drop checks over
the test's window of the bench's ``registers+bist`` run, on the layout of run dual_04
(``make dual-bist-power``): 81.48 mW at the typical corner and 66.48 mW at the slow one, with a
static drop of 0.051% and 0.050%, against release 1.1's 75.5 and 61.9 mW. The workload run draws
37.11 mW at the typical corner. The figures of the Power section cover release 1.1's six SRAMs.

Clock insertion delay on the layout of run dual_04 (``make dual-clock-report``), in ns:

=======  ===========================  ===========================
Corner   ``core_clk`` min, mean, max  ``pclk`` min, mean, max
=======  ===========================  ===========================
slow     1.610, 2.095, 2.251          1.020, 1.055, 1.087
typical  1.020, 1.318, 1.424          0.649, 0.671, 0.694
fast     0.699, 0.891, 0.964          0.445, 0.458, 0.477
=======  ===========================  ===========================

The views of both modes at the three corners agree with flat timing of the layout within 15.9 ps
(``apb_paddr`` setup at the slow corner), output transitions within 1.8 ps and pin capacitances
within 0.001 fF (``make dual-check-views``). The largest pin capacitance is 10.2 fF at ``core_clk``.

Interface arcs against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst arc of each interface in the functional views, release 1.0's (run signoff_03) against the
derivative's (run dual_04), in ns, from ``scripts/compare_views.py`` over the two view checks'
tables. Setup and hold are the largest constraints on the inputs, early and late the earliest and
latest clock-to-output delays. Every arc stays inside its budget. The derivative's core clock
reaches its registers 0.5 ns later at the slow corner (2.095 ns mean against 1.586), since its tree
spans a larger die and repeats its long wires, so the core's inputs ask less setup and more hold
and its outputs come later by about as much. The APB inputs ask 0.68 ns more setup at the slow
corner, since the self-test's registers join the read select.

==============  =======  =================  =================  =================
Interface       Arc      Slow, 1.0 / 2.0    Typical            Fast
==============  =======  =================  =================  =================
tone-in         early    2.360 / 2.768      1.502 / 1.724      1.028 / 1.156
tone-in         hold     1.040 / 1.527      0.713 / 0.970      0.524 / 0.679
tone-in         late     2.722 / 3.157      1.728 / 1.967      1.179 / 1.317
tone-in         setup    -0.220 / -0.840    -0.245 / -0.533    -0.253 / -0.381
tone-out        early    2.044 / 2.492      1.302 / 1.574      0.892 / 1.074
tone-out        hold     0.719 / 0.823      0.496 / 0.546      0.390 / 0.414
tone-out        late     2.783 / 3.199      1.739 / 1.995      1.161 / 1.341
tone-out        setup    1.171 / 0.468      0.642 / 0.228      0.341 / 0.076
APB in          hold     0.460 / 0.542      0.304 / 0.361      0.226 / 0.267
APB in          setup    2.639 / 3.319      1.551 / 1.938      0.932 / 1.186
APB out, irq    early    1.317 / 1.405      0.830 / 0.893      0.561 / 0.610
APB out, irq    late     2.391 / 2.497      1.478 / 1.588      0.970 / 1.075
resets          setup    -0.337 / -0.544    -0.226 / -0.364    -0.165 / -0.264
scan            early    1.609 / 1.724      0.990 / 1.080      0.648 / 0.722
scan            hold     0.939 / 1.489      0.656 / 0.963      0.490 / 0.677
scan            late     4.057 / 3.780      2.547 / 2.338      1.705 / 1.517
scan            setup    0.216 / -0.300     0.020 / -0.225     -0.070 / -0.176
==============  =======  =================  =================  =================

Release 2.1 (power recovered)
-----------------------------

Release 2.1 is ``fenite_ric_dual_lane`` with its workload power cut from 37.11 to 23.19 mW at the
typical corner, by clock gating and a clock tree built for power. Its pins, outline, SRAMs, ID and
CONFIG are release 2.0's, and the chip places it in the same way. The views and the pin offsets come
from its own layout (``make lp-views``, in ``build/low_power/views``). The figures below are of run
low_power_01, on the layout whose routed DEF and netlist sums ``runs/release_sums.sha256`` records
for release 2.1.

Nothing changes for software. The new gates open in ``test_mode`` and in shift, so a scan test
clocks every register as before, and the self-test runs as in release 2.0. Its power over the test's
window of the bench's ``registers+bist`` run (``make lp-bist-power``) is 65.27 mW at the typical
corner and 53.66 mW at the slow one, with a static drop of 0.061% and 0.065%, against release 2.0's 81.48 and
66.48 mW. The macro draws 23.19 mW in the workload, with a static drop of 0.046%.

Clock insertion delay (``make lp-clock-report``), in ns. The gated branches start later than the
free ones, so the spread at the registers is wider than in release 2.0, and the latest sink comes
65 ps later at the slow corner:

=======  ===========================  ===========================
Corner   ``core_clk`` min, mean, max  ``pclk`` min, mean, max
=======  ===========================  ===========================
slow     1.686, 2.070, 2.316          1.023, 1.084, 1.265
typical  1.066, 1.312, 1.473          0.633, 0.670, 0.769
fast     0.726, 0.890, 1.008          0.415, 0.438, 0.494
=======  ===========================  ===========================

The views of both modes at the three corners agree with flat timing within 13.7 ps, output
transitions within 1.9 ps and pin capacitances within 0.001 fF (``make lp-check-views``). The
largest pin capacitance is 10.1 fF at ``core_clk``. ``scan_out[5]`` is driven by the same register
as ``tout_sos``, the last flop of chain 5, and its Liberty pin says so (``same_signal``).

The worst arc of each interface in the functional views, release 2.0's (release_02) against release
2.1's (low_power_01), in ns, from ``scripts/compare_views.py``. Every arc stays inside its budget,
but a chip that timed release 2.0's views must time release 2.1's again. Tone-out asks up to 0.34 ns
more hold at the slow corner, since ``tout_ready`` now also reaches the enables of the egress gates,
and the APB outputs come up to 0.49 ns later, with pclk's latest register 0.18 ns later.

==============  =======  =================  =================  =================
Interface       Arc      Slow, 2.0 / 2.1    Typical            Fast
==============  =======  =================  =================  =================
tone-in         early    2.768 / 2.700      1.724 / 1.720      1.156 / 1.168
tone-in         hold     1.527 / 1.462      0.970 / 0.941      0.679 / 0.649
tone-in         late     3.157 / 3.038      1.967 / 1.935      1.317 / 1.316
tone-in         setup    -0.840 / -0.783    -0.533 / -0.514    -0.381 / -0.367
tone-out        early    2.492 / 2.472      1.574 / 1.562      1.074 / 1.050
tone-out        hold     0.823 / 1.160      0.546 / 0.770      0.414 / 0.547
tone-out        late     3.199 / 3.199      1.995 / 1.991      1.341 / 1.325
tone-out        setup    0.468 / 0.487      0.228 / 0.240      0.076 / 0.097
APB in          hold     0.542 / 0.568      0.361 / 0.361      0.267 / 0.246
APB in          setup    3.319 / 3.336      1.938 / 1.930      1.186 / 1.166
APB out, irq    early    1.405 / 1.581      0.893 / 0.973      0.610 / 0.629
APB out, irq    late     2.497 / 2.986      1.588 / 1.813      1.075 / 1.157
resets          setup    -0.544 / -0.693    -0.364 / -0.423    -0.264 / -0.271
scan            early    1.724 / 1.949      1.080 / 1.180      0.722 / 0.757
scan            hold     1.489 / 1.508      0.963 / 0.984      0.677 / 0.690
scan            late     3.780 / 4.070      2.338 / 2.567      1.517 / 1.711
scan            setup    -0.300 / -0.190    -0.225 / -0.200    -0.176 / -0.142
==============  =======  =================  =================  =================

Release 2.2 (spare cells)
-------------------------

Release 2.2 is release 2.1 with spare cells in its base layers and its scan chains restitched by
clock branch. Its function, pins, outline, SRAMs, ID, CONFIG and register map are release 2.1's, so
nothing changes for software, and the chip places it as before. The views and the pin offsets come
from its own layout (``make sp-views``, in ``build/spares/views``). The figures below are of run
spares_01, on the layout whose routed DEF and netlist sums ``runs/release_sums.sha256`` records for
release 2.2.

Spare modules
~~~~~~~~~~~~~

Seventy spare modules of 25 cells sit on an 11 x 8 grid over the core, at the centroid of each
tile's logic, and every point of the standard-cell area lies within 198 um of one. Each holds four
``sg13g2_sdfrbpq_1``, one ``sg13g2_slgcp_1``, two each of ``mux2_1``, ``nand2_1``, ``nor2_1`` and
``inv_2``, one each of ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_4`` and ``dlygate4sd3_1``, and
five ``tielo`` and two ``tiehi`` that tie its 49 inputs. The cells are fixed and named
``spare_mN_ROLEK`` (``spare_m17_flop0``, ``spare_m17_gate0``, ``spare_m17_tielo3``). Their outputs
are open, their clocks tied low, and none is in a chain or on the clock tree. In all they are 1,750
cells and 33,530 um2, 1.04% of the die, and add only leakage.

A metal-only change uses them by rewiring alone. An input is taken off its tie net and joined to
the logic it needs, and an output is joined to its loads, so only the nets of the changed
connections are routed again. New registers sit in one module under that module's gate, which is
enabled by the logic the change extends and clocked from an inner net of the tree with room for one
more pin, so no existing leaf or gate gains load. A new register joins a scan chain by rewiring its
``SCD`` and the next flop's, so scan stays full. Hold and slew are mended with the spare buffers and
delay cells, and an antenna on a new wire by a jump to a higher metal, since no diode can be added.

Timing
~~~~~~

The clock tree came out deeper on the changed placement, so every register's clock arrives about
0.22 ns later at the slow corner than in release 2.1 (``make sp-clock-report``), in ns:

=======  ===========================  ===========================
Corner   ``core_clk`` min, mean, max  ``pclk`` min, mean, max
=======  ===========================  ===========================
slow     1.838, 2.293, 2.616          0.974, 1.053, 1.131
typical  1.161, 1.443, 1.654          0.606, 0.653, 0.697
fast     0.784, 0.970, 1.117          0.399, 0.428, 0.458
=======  ===========================  ===========================

The views of both modes at the three corners agree with flat timing within 11.6 ps (``make
sp-check-views``). The worst arc of each interface in the functional views, release 2.1's
(low_power_01) against release 2.2's (spares_01), in ns, from ``scripts/compare_views.py``. Tone-out's
clock-to-output is up to 0.49 ns later at the slow corner and tone-in asks up to 0.42 ns less setup
and 0.23 ns less hold, following the later tree, and every arc stays inside its budget. A chip that
timed release 2.1's views must time release 2.2's again. A metal-only release made on release 2.2
keeps its arcs within 50 ps of these views.

==============  =======  =================  =================  =================
Interface       Arc      Slow, 2.1 / 2.2    Typical            Fast
==============  =======  =================  =================  =================
tone-in         early    2.700 / 2.741      1.720 / 1.767      1.168 / 1.220
tone-in         hold     1.462 / 1.230      0.941 / 0.833      0.649 / 0.620
tone-in         late     3.038 / 3.079      1.935 / 1.984      1.316 / 1.371
tone-in         setup    -0.783 / -0.367    -0.514 / -0.263    -0.367 / -0.214
tone-out        early    2.472 / 2.745      1.562 / 1.728      1.050 / 1.156
tone-out        hold     1.160 / 1.343      0.770 / 0.863      0.547 / 0.604
tone-out        late     3.199 / 3.688      1.991 / 2.304      1.325 / 1.540
tone-out        setup    0.487 / 0.632      0.240 / 0.316      0.097 / 0.149
APB in          hold     0.568 / 0.520      0.361 / 0.333      0.246 / 0.229
APB in          setup    3.336 / 3.334      1.930 / 1.992      1.166 / 1.226
APB out, irq    early    1.581 / 1.532      0.973 / 0.942      0.629 / 0.612
APB out, irq    late     2.986 / 2.821      1.813 / 1.748      1.157 / 1.155
resets          setup    -0.693 / -0.659    -0.423 / -0.406    -0.271 / -0.263
scan            early    1.949 / 1.807      1.180 / 1.100      0.757 / 0.711
scan            hold     1.508 / 1.670      0.984 / 1.074      0.690 / 0.752
scan            late     4.070 / 3.947      2.567 / 2.456      1.711 / 1.618
scan            setup    -0.190 / -0.245    -0.200 / -0.136    -0.142 / -0.089
==============  =======  =================  =================  =================

The chains keep release 2.1's count, domains and lengths (seven core chains of 1,182 or 1,183 flops
and the pclk chain of 458), so the test sequence of release 2.0 holds unchanged, with a different
order of registers along each chain.

Release 2.3 (per-line bypass)
-----------------------------

Release 2.3 is release 2.2 with a per-line bypass, made in metal alone on release 2.2's routed
database. Its pins, outline, SRAMs, base layers and ID are release 2.2's, and so is the placement of
every cell. Only the connections of 47 spare cells and of the nets that they join changed. The views
and the pin offsets come from its own layout (``make bypass-views``, in ``build/bypass/views``).
The figures below are of run bypass_02.

Software
~~~~~~~~

CTRL gains BYPASS in bits [7:4] and CONFIG gains REVISION in bits [15:12] (interface, Per-line
bypass (release 2.3)). A driver tells the releases apart by ID first and then by REVISION:

===========  ==================  ===========================================================
ID           CONFIG.REVISION     Release
===========  ==================  ===========================================================
0x52494301   not read            1.0, 1.1 or 1.2, one lane
0x52494302   0                   2.0, 2.1 or 2.2, two lanes, no BYPASS
0x52494302   1                   2.3 or 2.4, two lanes, CTRL[7:4] BYPASS
===========  ==================  ===========================================================

A driver that brings a line up in training sets its BYPASS bit with ENABLE in one CTRL write and
clears it in another once the line is trained. Both take effect from the next line-symbol of that
line that starts at tone-in, as ENABLE does. A driver written for release 2.2 writes 0 to CTRL[7:4]
and runs unchanged on release 2.3.

Scan
~~~~

The 16 new registers join the chains, so the chain lengths change and a test program written for
release 2.2 must take the new ones:

========  ===============  ===============
Chain     Release 2.2      Release 2.3
========  ===============  ===============
0 to 6    1,182 or 1,183   1,183 or 1,184
7 (pclk)  458              466
========  ===============  ===============

The order of the registers along each chain is release 2.2's, with each new register in front of
the register that the ECO's edits name for it (``build/bypass/layout/bypass_1_edits.log``).

With ``test_mode`` high the bypass registers load in every cycle, so release 2.3 works as specified
only with ``test_mode`` low.

Timing
~~~~~~

The ECO taps the clock tree at four inner nets, each chosen so that its slew rises by at most
10 ps, so the registers of release 2.2 keep their clock within 26 ps at the slow corner (35 of them,
the APB read registers below the CTRL group's tap, by more than 20 ps). At the slow corner
``core_clk`` reaches its sinks in 1.836 to 2.616 ns, 2.292 ns on average, against release 2.2's
1.838 to 2.616 and 2.293 ns, and ``pclk`` in 0.974 to 1.260 ns against 0.974 to 1.131 ns, the latest
being the new payload registers behind their gate and buffer (``make bypass-clock-report``). The views of both
modes at the three corners agree with flat timing within 50 ps (``make bypass-check-views``). The
worst arc of each interface, release 2.2's (spares_01) against release 2.3's (bypass_02), in ns,
from ``scripts/compare_views.py``, with the shift mode's rows only where they differ from the
functional mode's:

==============  =====  =======  =================  =================  =================
Interface       Mode   Arc      Slow, 2.2 / 2.3    Typical            Fast
==============  =====  =======  =================  =================  =================
tone-in         func   early    2.741 / 2.761      1.767 / 1.781      1.220 / 1.229
tone-in         func   hold     1.230 / 1.230      0.833 / 0.833      0.620 / 0.620
tone-in         func   late     3.079 / 3.103      1.984 / 2.000      1.371 / 1.382
tone-in         func   setup    -0.367 / -0.367    -0.263 / -0.264    -0.214 / -0.214
tone-out        func   early    2.745 / 2.745      1.728 / 1.728      1.156 / 1.156
tone-out        func   hold     1.343 / 1.341      0.863 / 0.862      0.604 / 0.603
tone-out        func   late     3.688 / 3.688      2.304 / 2.304      1.540 / 1.540
tone-out        func   setup    0.632 / 0.632      0.316 / 0.316      0.149 / 0.148
APB in          func   hold     0.520 / 0.509      0.333 / 0.328      0.229 / 0.225
APB in          func   setup    3.334 / 4.096      1.992 / 2.316      1.226 / 1.367
APB out, irq    func   early    1.532 / 1.551      0.942 / 0.955      0.612 / 0.621
APB out, irq    func   late     2.821 / 2.841      1.748 / 1.760      1.155 / 1.162
resets          func   setup    -0.659 / -0.678    -0.406 / -0.417    -0.263 / -0.269
scan            func   early    1.807 / 1.799      1.100 / 1.096      0.711 / 0.709
scan            func   hold     1.670 / 1.659      1.074 / 1.073      0.752 / 0.752
scan            func   late     3.947 / 3.945      2.456 / 2.455      1.618 / 1.617
scan            func   setup    -0.245 / -0.264    -0.136 / -0.147    -0.089 / -0.096
APB in          shift  setup    3.334 / 4.096      1.992 / 2.316      1.226 / 1.367
resets          shift  setup    3.229 / 4.333      1.914 / 2.501      1.207 / 1.497
==============  =====  =======  =================  =================  =================

Every arc but two stays within 50 ps of release 2.2's. The APB inputs' setup arc is 0.762 ns longer
at the slow corner in both modes, and in the shift mode the resets' setup arc is 1.104 ns longer,
since the new read-back gates stand in the paths from the APB decode into read-data bits 4 to 7 and
12, and their wires to spares 100 to 300 um away load the decode's own cells (specification,
Per-line bypass (release 2.3)). Both stay inside the APB budget of 10 ns, with 5.4 ns of setup slack
at the slow corner, but a chip that closed its APB timing on release 2.2's views must time these two
arcs again. The miss is listed in ``signoff/pending``.


Release 2.4 (mends)
-------------------

Release 2.4 is release 2.3's function with four faults mended in the RTL, laid out whole with
release 2.2's flow and spare modules. Its pins (the same 180, at the same offsets as release 2.2's),
outline, SRAMs, ID, CONFIG.REVISION (1) and register map are release 2.3's, so a driver for release
2.3 runs unchanged and the chip places it as before. The cells, the chains and the views are new
(``make sp-views``, in ``build/spares/views``). The figures below are of run mend_01.

What changes for software is only what the mends give. ``tout_sos`` is high on tone 0 of every
line-symbol. One carrier is held by at most one interferer, and a strong carrier keeps its
interferer against a weaker one within two tones (specification, Interferer table and merge). A
kernel write that meets a core reset lands whole at its own address or not at all, so retrying the
word that ended with ``apb_pslverr`` is enough.

Scan
~~~~

The chains hold the bypass registers, the merge's new registers and the subtract's read enable, and
their order is new. A test program for release 2.3 must take the new lengths and order (the chains'
list in ``build/spares/logs``, from the tree stage):

========  ===============  ===============
Chain     Release 2.3      Release 2.4
========  ===============  ===============
0 to 6    1,183 or 1,184   1,186 or 1,187
7 (pclk)  466              466
========  ===============  ===============

Timing
~~~~~~

At the slow corner ``core_clk`` reaches its sinks in 1.676 to 2.512 ns, 2.170 ns on average, and
``pclk`` in 0.889 to 1.113 ns (``make sp-clock-report``). The views of both modes at the three
corners agree with flat timing within 20.5 ps (``make sp-check-views``). The worst arc of each
interface, release 2.2's (its layout rebuilt from commit 34a4c4c at its recorded sums) against
release 2.4's (mend_01), in ns, from ``scripts/compare_views.py``, with the shift mode's rows only
where they differ from the functional mode's. Release 2.3's arcs are release 2.2's but the APB
inputs' setup and the shift mode's resets' setup, which its section gives.

==============  =====  =======  =================  =================  =================
Interface       Mode   Arc      Slow, 2.2 / 2.4    Typical            Fast
==============  =====  =======  =================  =================  =================
tone-in         func   early    2.741 / 3.099      1.767 / 1.945      1.220 / 1.308
tone-in         func   hold     1.230 / 1.285      0.833 / 0.849      0.620 / 0.626
tone-in         func   late     3.079 / 3.501      1.984 / 2.199      1.371 / 1.474
tone-in         func   setup    -0.367 / -0.428    -0.263 / -0.359    -0.214 / -0.311
tone-out        func   early    2.745 / 2.486      1.728 / 1.552      1.156 / 1.028
tone-out        func   hold     1.343 / 1.167      0.863 / 0.780      0.604 / 0.582
tone-out        func   late     3.688 / 3.618      2.304 / 2.279      1.540 / 1.531
tone-out        func   setup    0.632 / 1.020      0.316 / 0.547      0.149 / 0.297
APB in          func   hold     0.520 / 0.519      0.333 / 0.326      0.229 / 0.222
APB in          func   setup    3.334 / 3.640      1.992 / 2.216      1.226 / 1.391
APB out, irq    func   early    1.532 / 1.485      0.942 / 0.915      0.612 / 0.598
APB out, irq    func   late     2.821 / 2.693      1.748 / 1.644      1.155 / 1.059
resets          func   setup    -0.659 / -0.624    -0.406 / -0.385    -0.263 / -0.252
scan            func   early    1.807 / 1.720      1.100 / 1.050      0.711 / 0.680
scan            func   hold     1.670 / 1.656      1.074 / 1.057      0.752 / 0.727
scan            func   late     3.947 / 3.674      2.456 / 2.288      1.618 / 1.516
scan            func   setup    -0.245 / -0.210    -0.136 / -0.116    -0.089 / -0.078
tone-out        shift  early    2.745 / 2.485      1.728 / 1.552      1.156 / 1.028
APB out, irq    shift  early    1.270 / 1.054      0.806 / 0.634      0.536 / 0.406
APB out, irq    shift  late     2.206 / 2.338      1.348 / 1.421      0.871 / 0.907
resets          shift  setup    3.229 / 3.130      1.914 / 1.874      1.207 / 1.189
scan            shift  late     3.946 / 3.674      2.456 / 2.288      1.618 / 1.516
==============  =====  =======  =================  =================  =================

Every arc stays inside its budget, and the sign-off's port budgets passed. At the slow corner
``tin_ready`` leaves up to 0.42 ns later than in release 2.2 and tone-out's outputs up to 0.26 ns
earlier, from the new placement and tree (2.512 against 2.616 ns at the latest sink), and the APB
inputs ask 0.31 ns more setup, 0.46 ns less than in release 2.3. A chip that closed its timing on
the views of releases 2.2 or 2.3 must time release 2.4's again.
