.. ----------------------------------------------------------------------
.. outline_1.rst    Closure on the 54% outline
.. ----------------------------------------------------------------------

================================
Outline 1: the 54% outline
================================

1 Design
========

The first outline, 187.542 x 125.010 um, held the routed layout at 51.2%,
because it allowed 15% growth over the scan netlist where the layout grew
8.4%. The core is now sized from the routed area of run signoff_pass,
12,015 um2 at 54%, as 3,383 sites by 451 rows (182.682 x 121.770 um) with
a die of 184.842 x 123.930 um (22,907.5 um2, against the goal of at most
22,950 um2). The regions of the specification, section 8.2, are re-cut by
cell area at the measured growth, and the filter band's extra M7 straps
follow its new east edge. The netlist is that of the reset bypass built
from kit cells (run record "Reset bypass", section 5).

2 Placement and route
=====================

With ideal clocks after detailed placement the worst path at SS is
+17.1 ps (run outline_54), against +13.9 ps on the first outline. The
worst paths run from the coefficient bank's lane copies into the lane
multipliers' partial sums (+17.1 ps), through gain control into
``gain_strobe`` (+17.3 ps) and through the rotators' multipliers
(+18.3 ps). At global route the same coefficient paths are the worst
(+10.9 ps, ``u_coef.lane0_coef_odd[11]`` to ``u_lane0.part_high[1][17]``).
The clock tree and routing stages ran with the settings of the first
outline.

.. code-block:: text

   slack: slow max 9.9
   slack: slow min 21.5
   slack: fast min 8.4
   insertion: clk_core at slow, 10627 pins, mean 277.3, max 304.4
   Design area 12130 um^2 55% utilization.

Global routing ended 8 tracks over the adjusted capacity, on 8 gcell
edges over the RSSI log macro at x = 160 to 168 um, y = 59 to 73 um, and
every one of them had free tracks. The macro closes M1 to M4 over its
42 um height, and it stood 15 um from the east edge, so the output band's
east-west wires to the cells and pins beside it crossed it on M6, which
also carries the grid's straps every 2.7 um. Three runs followed, each
judged at global route:

.. list-table:: Global route at the RSSI log
   :header-rows: 1

   * - Run
     - Change
     - Tracks over
     - Setup / hold at global route (ps)
   * - outline_54_route
     - none
     - 8
     - +10.9 / +8.8
   * - grt_adjust_m6
     - M6 and M7 adjustment 0.25 to 0.15
     - 7
     - +10.5 / +7.7
   * - east_pins_clear
     - east pins 5 um clear of the log's span
     - 1
     - +12.1 / +7.7
   * - log_flush
     - the pins clear, and the log flush with the east edge
     - 0
     - +19.4 / +6.7

The adjustment only moved the limit, so it was not kept. With the log
flush against the east edge its channel is closed, no cell stands east of
it, and no wire needs to cross it. The tightest gcell is then 91%, beside
``u_buf_e0``. After detailed placement that layout missed by 80.4 ps, from
the register file's clip thresholds to the trackers' clip flags, because
the register file settled further east. The repair after the tree closed
those paths. Detailed routing ends with no marker (run log_flush_route:
setup +17.5 ps at SS, hold +6.7 ps at FF on the routed wires).

3 Sign-off groups
=================

``signoff run --only`` with the timing, layout and logic groups (crossings,
equiv, rtl, structure, placement, macros, grid, routing, parasitics,
corners, slack, clocks, electrical, sdc, constrained, exceptions) passed
every one of them. The goals check waited on the bench's figures, which
that run left out. The sign-off figures of the two outlines are compared
below.

.. list-table:: Closure on the two outlines, sign-off figures
   :header-rows: 1

   * - Figure
     - First outline (signoff_pass)
     - 54% outline (outline_54_signoff)
   * - Die area (um2)
     - 24,124.4
     - 22,907.5
   * - Utilization, routed
     - 51.2%
     - 54.5%
   * - Setup WNS, func, SS / TT / FF (ps)
     - +16.9 / +178.9 / +256.7
     - +25.5 / +195.1 / +264.5
   * - Setup WNS, shift, SS / TT / FF (ps)
     - +681 / +754 / +794
     - +675 / +751 / +791
   * - Hold WNS, SS / TT / FF (ps)
     - +19.0 / +13.1 / +7.3
     - +21.0 / +12.4 / +6.8
   * - ``clk_core`` mean arrival at SS (ps)
     - 240.8
     - 243.0
   * - Clock skew / port skew (ps)
     - 41.6 / 10.6
     - 46.4 / 16.8
   * - Clock slew (ps)
     - 40.2
     - 39.6
   * - Router markers
     - 0
     - 0

4 Not checked
=============

Drop, DRC, LVS, power and the benches were not part of this run. The
whole run that follows covers them. The bit-slice placement of the
multiplier arrays was not tried, because the coefficient broadcast, though
the worst path, closes with 25 ps to spare at sign-off.
