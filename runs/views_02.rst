Hand-off views of both modes, checked for transitions, pin capacitance and the clock driver
==========================================================================================

The chip times scan shift from the views, but views_01 had functional views only, and its check left
the output transitions, the pin capacitances and the clock's slew out. ``make views`` now writes a
timing view of each mode at the slow, typical and fast corners, each in a session of its own, from
that mode's constraints without the clocks' driving cell. ``make check-views`` times the routed
layout flat and each view in a one-cell top, twice: as the view was written (zero clock slew) and
with the mode's own constraints, where ``sg13g2_buf_8`` drives both clocks. It compares every port
arc and every output transition within 50 ps, and every pin capacitance with the port net's
extracted wire and cell pins within 3.9 fF. The capacitance bound allows a tenth of the arc limit
(5 ps) through ``sg13g2_buf_4``, the weakest driver that the constraints name, at 1.27 kohm.

This record is of the views made by ``make signoff`` in run signoff_03 (commit 8706db4), on its
routed layout. The hand-off folder ``build/views`` now holds only what the chip team receives,
including constraints that stand alone: the reference pin of each port budget, which the
constraints find from the layout's clock arrivals, is written out by name. The check's tables stay
in ``build/views_work``.

Largest differences, view less flat, in ps (pin capacitance in fF)::

  func slow_1p08V_125C: 682 arcs against flat timing, largest difference 0.0125 ns (apb_penable pclk setup_rising - rise_constraint)
  func slow_1p08V_125C: 178 pin capacitances against the layout, largest difference -0.001 fF (apb_penable larger), bound 3.9 fF
  shift slow_1p08V_125C with clock driver: 692 arcs against flat timing, largest difference 0.0142 ns
  clock slew at the pins core_clk rise 0.0361, core_clk fall 0.0360, pclk rise 0.0355, pclk fall 0.0355 ns

==========  ==========  ==========  ==========  ==========  ===========
Mode        Corner      Arcs, zero  Arcs, with  Output      Pin
                        slew        driver      transition  capacitance
==========  ==========  ==========  ==========  ==========  ===========
func        slow        12.5        12.2        2.0         0.001
func        typical     12.6        12.3        1.3         0.001
func        fast        8.9         8.7         0.8         0.001
shift       slow        13.8        14.2        2.0         0.001
shift       typical     12.6        12.3        1.3         0.001
shift       fast        8.9         8.7         0.8         0.001
views_01    slow        43.0        not run     not run     not run
==========  ==========  ==========  ==========  ==========  ===========

The port cells of run ports_01 took the arcs from 43.0 ps to 12.5 ps: every arc now starts or ends
at a cell beside the pin, and the clock pin's 98.8 fF of views_01 is 10.2 fF, so the driver's slew
at the pin fell from 103 to 36 ps. The largest differences left are APB setup and hold arcs at
``pclk``. The shift views have ten more arcs than the functional ones, six reset setup arcs through
the test-mode bypass and the combinational arc from ``presetn`` to ``apb_pready``, which the
router's views mark with their own ``ways_through`` attribute and the check compares.

``make test-check-views`` runs eleven bad views. The five of views_01 now name the mode, and six are
new: a shift arc 60 ps late, the functional view under the shift view's name, a wrong
``ways_through``, an output transition 60 ps slow, 5 fF more on a pin, and a setup table 60 ps late
at every clock slew but zero. Each is refused for its own reason, for example::

  ok: tests/cases/views_clock_slew.tcl is refused: FAIL: func slow_1p08V_125C with clock driver: tin_valid core_clk setup_rising - rise_constraint differs from flat timing by 0.0594 ns

Not checked: the views' pulse-width, minimum-period and clock-tree-path tables; a swap of a pin's
rise and fall capacitance; other drivers and loads than the constraints'; the switching of
``scan_en`` and ``test_mode``, which have no arcs; and the exceptions, which the views do not carry.
The bad inputs edit the view text, so the one-cell top's own timing is never seen to fail. These
stand in the verification document's known gaps.
