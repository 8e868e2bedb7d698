.. ----------------------------------------------------------------------
.. route_1.rst    First routed layout and its whole sign-off
.. ----------------------------------------------------------------------

=================================
Route 1: first routed layout
=================================

1 Design
========

This run takes the clock tree of run record "Clock tree 1" (a leaf buffer
of its own for each macro) through global route, repair on the routed
wires, detailed route, fill and the GDS, and then through the whole
sign-off (``make signoff``). Signals route on M2 to M7, with M1 for pin
access alone, and clock nets on M4 to M7. M8 and M9 carry the supply
alone. Global routing takes a quarter off the capacity of M2 to M7.

2 Global route
==============

The first routes overflowed 1,250 tracks on 942 gcell edges, and the
router's own rounds cleared them. No overflow is left, and the tightest
gcell, at (166.4, 78.7) um beside the RSSI log macro, is 88% full. The
congestion follows the output band and the macro's west edge, not a
macro channel, so no blockage or density change was made. Repair on the
routed wires took setup at SS from +6.0 to +13.3 ps and hold at FF from
-5.4 to +5.6 ps, with the area going from 11,992 to 12,111 um2.

3 Detailed route
================

The first detailed route let wires use M1. It ended with two
corner-spacing markers on M1 (at (45.34, 96.76) and (103.23, 33.04) um)
that 23 rounds did not clear, and fill stopped because the LVT rows found
no filler of their implant (``DPL-0050``). The route now starts at M2, as
the global route does, and fill takes the R and L fillers. The route then
closed with no marker, and 378,017 fillers went in. The routed layout is
summed up below.

.. list-table:: Routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers
     - 0
   * - Antenna nets
     - 0 (the kit has no antenna rules)
   * - Wire length, M2 to M7 (um)
     - 368,078
   * - Setup WNS / TNS at SS, global-route wires (ps)
     - +12.0 / 0
   * - Hold WNS at SS / FF, global-route wires (ps)
     - +23.8 / +5.6
   * - ``clk_core`` insertion at SS, mean / latest (ps)
     - 274.8 / 300.8
   * - ``clk_core`` spread of arrivals at SS (ps)
     - 48.6
   * - Cell area (um2), utilization
     - 12,111, 51%

4 Sign-off
==========

The whole run (``make signoff SIGNOFF_OUT=build/signoff_whole2``) ended in
SIGNOFF FAIL. Twelve checks failed only because their rows in
``signoff/pending`` had nothing left to fail (routing, parasitics, corners,
slack, clocks, sdc, constrained, exceptions, power, drc, lvs, and the reset
crossing of run record "Reset bypass"). Those rows are removed. Three
items stay open:

.. code-block:: text

   OPEN  ir          drop/VDD: 5.2873 % (at most 3), 37 mV at u_buf_e1.u_macro (20.218, 15.192)
                     drop/VSS: 3.5684 % (at most 3), 25 mV at u_acc1.u_mem.u_macro (158.128, 10.104)
   OPEN  electrical  port_buffers: 84 ports meet logic with no buffer or pad between: ring_in[0] ...
   OPEN  record      runs/signoff.csv has no row for duitama_agc

The sign-off figures are listed below.

.. list-table:: Sign-off figures of the first routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS / TT / FF, functional (ps)
     - +25.5 / +220.1 / +287.5
   * - Hold WNS at SS / TT / FF (ps)
     - +18.4 / +7.6 / +3.6
   * - Mean ``clk_core`` arrival at SS / FF (ps)
     - 234.9 / 136.0
   * - Clock skew, port skew (ps)
     - 38.1, 18.5
   * - Clock slew at TT (ps)
     - 43.3
   * - Router markers, DRC violations, stock markers
     - 0, 0, 44,780
   * - Power with the workload (mW)
     - 83.5, of it 57.8 in the macros
   * - Utilization
     - 51.0%

The port buffers were then added to the tree stage (``buffer_ports``, 116
input and 99 output buffers), and the layout was rebuilt from the tree on.
The route stayed clean, setup at SS came to +8.9 ps and hold at FF to
+7.3 ps on global-route wires, with the latest ``clk_core`` arrival at
295.8 ps. ``signoff run --only electrical,slack`` on that layout passed
every electrical item (the port row of ``signoff/pending`` is removed) and
every slack item, with setup +22.3 ps and hold +4.7 ps. The static drop
is over the limit at the delay-line buffer ``u_buf_e1`` and the
accumulator ``u_acc1`` on the south edge, with the workload's 83.5 mW
against the 43.3 mW of the placed analysis, so the grid over the south
macros needs widening next.

5 Not checked
=============

The slacks of sections 2 and 3 are estimates on global-route wires, while
the sign-off figures come from the sign-off command's own extraction. The macros' views are
typical only, so their timing is an estimate. The layout with port buffers
has had no whole sign-off run, and no run wrote ``runs/signoff.csv``.
