Hand-off views of final_04
==========================

The hand-off views were written from the final_04 layout (``make views``) and checked against flat
timing of the same layout at each corner (``make check-views``). Every port arc of the three timing
views agrees with flat timing within 43 ps, against the specification's 50 ps. The largest
differences are all on scan inputs, and no arc of any other port is off by more than 23 ps.

Views
-----

``make views`` writes these files into ``build/views/``. It reads the routed layout and never
rebuilds it.

==============================  ===============================================================
File                            Contents
==============================  ===============================================================
``fenite_ric.gds``              routed layout with the SRAM layouts merged
``fenite_ric.lef``              abstract with 178 signal pins, their antenna areas, obstructions
                                on Metal1 to TopMetal1, and VDD and VSS as 27 straps each on
                                TopMetal1
``fenite_ric.v``                routed netlist
``fenite_ric_CORNER.lib``       timing view at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                                ``fast_1p32V_m40C``
``fenite_ric_CORNER.spef``      parasitics of each corner
``fenite_ric.func.sdc``         functional-mode constraints
``fenite_ric.shift.sdc``        scan shift constraints
``fenite_ric.pins.txt``         every pin with its edge, offset along the edge (um) and layer
==============================  ===============================================================

The signal pins are on Metal3 on the west and east edges (37 each) and on Metal2 on the south edge
(104). The pin-order file shows tone-out on the east edge at the same offsets and in the same order
as tone-in on the west edge. On TopMetal1 one obstruction covers the face, supply straps included,
so the chip routes no signal there over the macro and reaches the supply pins from TopMetal2.

Each timing view is written in a session of its own, with only that corner's cell and SRAM libraries
loaded (the SRAMs' fast view is characterized at -55 C) and that corner's parasitics. The
constraints are the functional mode's without the clocks' driving cell, since the timer would
otherwise count that cell's delay into every arc. The kit's extraction rules hold one model, so the
layout is extracted once at nominal and each corner scales the capacitance as sign-off does, by
1.12 at the slow corner and 0.88 at the fast one. Past their headers, the three SPEF files are equal
to those of the last sign-off run. The place-and-route tool's own extractor read 374.8 pF in all
against 360.4 pF from the open extractor with the same rules, so the views take the open one, which
is the one sign-off uses.

The views give their delays without the constraints' 5% OCV derates, because the top applies its
own, and their setup and hold constraints with the derates included. Each output has a late and an
early clock-to-output arc, the early one marked by an ``sdf_cond``.

Check
-----

For each corner, ``scripts/port_timing.tcl`` times the routed layout flat, with the corner's SPEF
and the same constraints that the views were written from, so ports have the same loads and
drivers. For every input it finds the worst setup and hold check of each capturing clock, as data
delay from the port against the clock's delay to the register plus the check's margin, and for
every output the latest and earliest arrival from each clock edge. The same script then times the
view in a top of one instance, read through the view's LEF and Liberty, and notes the slews, driver
delays and loads at the view's pins. ``scripts/check_views.tcl`` reads each view, fails on any
entry that it does not understand, and evaluates every setup, hold and clock-to-output table at the
operating point that the top found. It compares each arc with flat timing, and the top's own timing
of the view with it as well, and fails on a difference over 50 ps, on a missing corner, port or
arc, and on an arc without a path in the layout::

  slow_1p08V_125C: 682 arcs against flat timing, largest difference 0.0430 ns (scan_in[1] core_clk setup_rising - rise_constraint); through the top's timer 0.0430 ns (...)
  typ_1p20V_25C: 682 arcs against flat timing, largest difference 0.0359 ns (scan_in[1] core_clk setup_rising - rise_constraint); through the top's timer 0.0360 ns (...)
  fast_1p32V_m40C: 682 arcs against flat timing, largest difference 0.0278 ns (scan_in[1] core_clk setup_rising - rise_constraint); through the top's timer 0.0279 ns (...)
  VIEWS PASS: every port arc within 0.050 ns of flat timing at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C

The differences are the view's value less the flat one, in ps. The last column is the largest of
any arc of a port other than the scan inputs.

=================  ====  =========  =========  =============  ==============  ================
Corner             Arcs  Setup      Hold       Clock to out,  Clock to out,   Other ports
                                               late           early
=================  ====  =========  =========  =============  ==============  ================
slow_1p08V_125C    682   +43.0      -39.3      +3.9           -1.4            +22.2
typ_1p20V_25C      682   +35.9      -32.6      +4.0           -1.0            +12.0
fast_1p32V_m40C    682   +27.8      -25.1      +2.1           -0.6            +7.9
=================  ====  =========  =========  =============  ==============  ================

The largest setup and hold differences are those of ``scan_in[1]`` at every corner, followed by
``scan_in[5]`` (37 ps at the slow corner) and ``scan_in[6]`` and ``scan_in[7]`` (25 ps). Each of
these inputs runs a long wire from its pin on the south edge to its first buffer, 0.20 pF on
``scan_in[1]``. The view counts its arcs from the pin as the place-and-route tool's timer splits
that net's delay between the driver and the wire, while the top sees the wire as a lumped pin load
and finds its driver 38 ps slower. So the view asks for that much more setup and less hold than the
layout needs. The hold side is the optimistic one, by up to 39 ps at the slow corner, and it stays
within the limit. A buffer at each scan input pin would remove it, which the layout does not have yet.

Bad inputs
----------

``make test-check-views`` runs the check on five bad views under ``tests/cases/``, and each is
refused for its own reason::

  ok: tests/cases/views_arc_shift.tcl is refused: FAIL: slow_1p08V_125C: tin_valid core_clk setup_rising - rise_constraint differs from flat timing by 0.0654 ns (view -0.4337, flat -0.4991)
  ok: tests/cases/views_dropped_arc.tcl is refused: FAIL: slow_1p08V_125C: missing arc tin_sos core_clk hold_rising - rise_constraint (flat 1.0693 at u_ingress.in_sos$_DFF_P_/D)
  ok: tests/cases/views_missing_corner.tcl is refused: FAIL: typ_1p20V_25C: no timing view (build/views/fenite_ric_typ_1p20V_25C.lib)
  ok: tests/cases/views_slow_in_fast.tcl is refused: FAIL: fast_1p32V_m40C: the view's library is at 1.08 V and 125.0 C
  ok: tests/cases/views_unparsed_entry.tcl is refused: FAIL: slow_1p08V_125C library (fenite_ric_slow_1p08V_125C) cell (fenite_ric) pin (tin_valid): unparsed entry, attribute fanout_load in pin

The first shifts one setup arc by 60 ps, the fourth puts the slow view in place of the fast one, as
a session with several corners loaded would write it. With the slow view in its place, the fast
corner's arcs are off by up to 2.9 ns.

Not checked
-----------

- The output transition tables, and the pulse width, minimum period and clock tree arcs of the
  clock pins, 328 tables a corner, are read but not compared with the layout.
- The views are of the functional mode. Scan shift timing has no view.
- The clocks have no driver in the views or in the flat timing that they are compared with, so the
  views' dependence on the clock's slew was checked at zero slew only.
- The reset pins' recovery at their synchronizers is in the views as a setup arc against their
  clock. The 8 ns bound on the resets and their exclusion from hold are constraints that the top
  must give again. In the functional mode each reset pin also reaches the test-mode bypass mux, where
  the path ends without a capture clock, and that end is not compared.
- The pin capacitances enter the loads at the outputs but were not compared with the layout's own.
- The LEF abstract was read by the check's one-instance top only. Its pin shapes were not compared
  with the GDS, and it was not used in a chip-level route.
- The bad-input cases edit the view's text inside the check, so the one-instance top still times the
  unedited view in those runs.
