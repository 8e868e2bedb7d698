.. ----------------------------------------------------------------------
.. floorplan_square.rst    Floorplan trial of release 2.0, square outline
.. ----------------------------------------------------------------------

=========================================
Floorplan of the square outline
=========================================

1 Design
========

Release 2.0 lays release 1.5.1's function out on a core of 2,762 sites by
552 rows (149.148 x 149.040 um), with data flowing from south to north
and the gain and status pins on the east edge (specification section 16).
The buffers, accumulators and pin spans follow from the bands, but the
RSSI log (8.36 x 42 um) has no band of its own height, so its place was
tried three ways. Each trial ran release 1.5.1's synthesis with ``make
GRADE=square`` through the floorplan, global placement with the spares,
repair, detailed placement and the clock tree to global routing, with the
log's place set by ``SQUARE_LOG``. B stopped at the clock tree. The figures are those of the flow at SS
after the tree, with the global-routing wires.

.. table:: Log places of the trials (die coordinates)

   ======= ============== ===================== ====== ====================================
   Trial   SQUARE_LOG     Lower-left (um)       Orient Place
   ======= ============== ===================== ====== ====================================
   A       north_east     (116.856, 108.000)    R0     against the north edge, 25 um in
                                                       from the east edge, pins west
   B       north_west     (21.060, 108.000)     MY     north-west corner, 20 um in from
                                                       the west edge, pins east
   C       east           (116.856, 86.976)     MY     25 um in from the east edge, top at
                                                       the top band, pins east
   ======= ============== ===================== ====== ====================================

2 Cause
=======

Trial A stood the log against the north edge. Global routing left 210
gcell violations at its congestion report, and 98 edges over the
adjusted capacity by 99 tracks after its repair passes (a first run of A
with a 15.0 um input band and a 28 um strip gave 138 and 84). The
violations of the congestion report were horizontal and lay over
the log (x = 110 to 130 um, y = 110 to 150 um). The decision unit sits in
the top band and the gain and status registers in the strip along the
east edge, so the decision unit's wires to the strip crossed the log,
where the macro closes M1 to M4 and only M6 runs east to west. Timing
met, with a setup slack of +9.8 ps at SS, but 22 endpoints of ``u_gain``,
13 of ``u_dec`` and 16 of ``u_sts`` stood under the 50 ps margin of the control units.

Trial B moved the log out of those wires, to the north-west corner. The
log's clock gate was placed by the status unit, 100 um east of the log,
and the clock tree stopped on the insertion limit::

   insertion: clk_core at slow, 10627 pins, mean 274.5, max 361.3 at u_sts.u_log.u_macro/clk, spread 112.5
   Error: cts.tcl, 346 check: insertion delay of clk_core is 361.3, over 350

The log address from the status unit had also missed setup by 38.3 ps in
repair.

3 Fix
=====

Trial C keeps the log in the east half, 25 um in from the east edge, but
lowers it until its top meets the top band, and turns it to face the
strip. The decision unit's wires to the strip then pass north of the log,
and the log's address and clock stay near the status unit. A and C were
both run with the input band at 15.12 um (56 rows) and the strip at
25 um, the log's distance from the edge. Global routing left
10 gcell edges over capacity by 10 tracks at the congestion report and 1
edge over by 1 track after the repair passes, and the flow's checks read::

   slack: slow max 6.8
   slack: slow min 24.4
   slack: fast min 8.1
   insertion: clk_core at slow, 10627 pins, mean 266.4, max 289.1 at u_gain.gain_event[2]$_SDFF_PP0_/CLK, spread 63.5

C is taken, for routability. Its timing at global routing is within a
few ps of A's, and the control-unit endpoints under 50 ps are left to
the ECO and recovery stages, which repair those units up to 50 ps. The
figures before and after are listed below, in ps where no unit is given.

.. list-table:: Floorplan trial at global routing (SS after the tree)
   :header-rows: 1

   * - Figure
     - A (north_east)
     - B (north_west)
     - C (east)
   * - Congestion report, violations
     - 210
     - not routed
     - 10
   * - Gcell edges over capacity after global routing
     - 98, by 99 tracks
     - not routed
     - 1, by 1 track
   * - Setup slack at SS
     - +9.8
     - not reached
     - +6.8
   * - Hold slack at SS / FF
     - +17.8 / +5.6
     - not reached
     - +24.4 / +8.1
   * - ``clk_core`` insertion, mean / max
     - 258.6 / 293.3
     - 274.5 / 361.3 (at the tree)
     - 266.4 / 289.1
   * - Class coef_broadcast
     - +9.9
     - not reached
     - +15.9
   * - Class filter_lane
     - +32.1
     - not reached
     - +12.1
   * - Class fft
     - +9.5
     - not reached
     - +9.7
   * - Class decision
     - +28.8
     - not reached
     - +39.4
   * - Class gain_ctrl
     - +19.8
     - not reached
     - +24.1
   * - Class status
     - +50.4
     - not reached
     - +100.2
   * - Class port_in (``sts_ready``)
     - +29.6
     - not reached
     - +33.8
   * - Control endpoints under 50 ps
     - ``u_gain`` 22, ``u_dec`` 13, ``u_sts`` 16
     - not reached
     - ``u_gain`` 30, ``u_dec`` 9, ``u_sts`` 14

The coefficient bank stays on the midline between the two multiplier
arrays in both A and C, with the register file and the ring node free,
and the bank's broadcast to the lanes keeps +9.9 and +15.9 ps. The
placements are drawn in ``doc/layout_square_trial_north_east.png`` and
``doc/layout_square_trial_east.png``, with the cells coloured by unit and
the spare and revision cells in magenta.

4 Decision unit and power
=========================

The first sign-off of the chosen floorplan (run signoff_square1) failed
on two items. Placement's legality check found 875 cells of the output
band outside their region, because the decision band (the top band over
the core's width) and the output band (the east strip) overlapped in the
north-east corner. The standard cells drew 23.649 mW against the goal of
23.332 mW, 0.466 mW more than release 1.5 (run spare_record), with 8.6%
more wire (359,931 um against 331,510 um). The placement picture showed
the decision unit spread thin along the whole top band.

The decision unit was then left free to place, as the register file and
the ring node are, and only the gain and status registers stay held to
the strip along their pins. Global placement's wire length fell from
262,653 to 245,204 um (release 1.5: 249,170 um), the regions no longer
overlap, and the record run (run square_record) passed placement::

   FAIL  goals        7 of 8 items passed
           fail std_cell_power_mw: 23.348 (at most 23.332)
   SIGNOFF FAIL duitama_agc_square (not signed off): 28 passed; failed: goals

.. list-table:: Sign-off of the square before and after the decision unit was freed
   :header-rows: 1

   * - Figure
     - signoff_square1
     - square_record
     - release 1.5 (spare_record)
   * - Standard-cell power (mW)
     - 23.649
     - 23.348
     - 23.183
   * - Total power (mW)
     - 60.267
     - 59.971
     - 59.808
   * - Clock power (mW)
     - 4.540
     - 4.318
     - 4.432
   * - Wire length (um)
     - 359,931
     - 334,501
     - 331,510
   * - Placed cells
     - 67,141
     - 68,256
     - 65,708
   * - Setup at SS / hold at FF (ps)
     - +13.9 / +7.7
     - +13.6 / +5.3
     - +13.8 / +4.0

5 Standard-cell power still open
================================

The record run is 0.016 mW over the standard-cell goal, which stands in
``signoff/pending``. Its wire now nearly equals release 1.5's, but the
layout carries 2,960 hold buffers and 3,865 repair buffers against
1,724 and 2,364, and the combinational power is 0.369 mW higher. Hold
repair behind the clock tree met a total of -4,192 ps against release
1.5's -2,532 ps, at the accumulators' write data and at scan inputs, and
inserted 2,068 buffers against 1,368. The power recovery could remove
none of them. A trial of the recovery alone with its hold margin at 5
ps instead of 10 (``RECOVER_HOLD_MARGIN=5`` on the command line, run
square_recover2) kept none of 5,053 candidate removals either, one by
one, so the hold margin is not what refuses them; the trial was stopped
before its size and flavor steps and its layout was not kept.

Of the hold buffers' loads, 1,758 are scan inputs (1,169 in release
1.5), 390 data inputs (158) and 79 macro inputs (8). The scan inputs
see the skew between neighbours of a chain in the shift mode, and the
coefficient bank's data inputs take 283 of the 390 (54 in release 1.5).
The cause of the larger hold deficit has not been found yet.

6 Status input budget
=====================

Release 1.5 left eleven status endpoints from ``sts_ready`` under the
50 ps unit margin. On the square's final layout (the flow's timing with
its extraction, at SS) the worst of them has 51.3 ps::

   355.0  612.0 ^ input external delay
   400.1 of logic from sts_ready to u_sts.sts_occupancy[7]/D (11 cells)
   -25.0 1091.3   clock uncertainty
   -27.9 1063.4   library setup time
          51.3   slack (MET)

The budget of the port counts from the mean clock arrival (257.0 ps),
and the capture register is clocked at 227.3 ps. Of the 889 ps period the
port's 355 ps, the 25 ps uncertainty and the register's 27.9 ps setup
leave 481.1 ps, and the capture clock 29.7 ps before the mean leaves
451.4 ps for a cone of 400.1 ps: the input buffer, one repair buffer and nine gates of
the status stream's load enable and read select, which the RTL fixes
(``sts_ready`` drives the output registers' load enable directly). Repair
sizes that cone but cannot shorten it, so the margin is set by the
budget and by where the tree clocks the output registers. The clock tree
stage of the square checks those registers against the mean
(``PORT_ALIGN``) and buffers a leaf that clocks them more than 15 ps
early. On this layout it found none at the tree, with the placement's
wires, so the 29.7 ps that the routed tree shows are not caught there.

7 Not checked
=============

B was not taken to global routing, so its congestion and its timing
with routed wires are unknown. A and C differ only in the log's place. Each trial is one run. The figures come from the flow's own timing with
global-routing wires, not from sign-off's extraction, and no trial was
taken beyond global routing.
