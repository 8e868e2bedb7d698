.. ----------------------------------------------------------------------
.. placement_1.rst    First placement of the full design
.. ----------------------------------------------------------------------

=====================================
Placement 1: edge bands of the core
=====================================

1 Design
========

This run took the first full synthesis (63,328 cells, 11,021 registers)
through floorplan, power grid, scan swap, global placement with scan
stitching, repair and detailed placement, at SS with the functional SDC
(5% derate, 25 ps setup uncertainty, ideal clocks). The core is
188.73 x 125.82 um, sized from 9,862.6 um2 of cells after the scan swap with
15% growth and 1,491.7 um2 of macros at 54%. The regions are cut west to
east by the units' cell area, and the macros are placed by
``flow/floorplan.tcl``.

2 Cause
=======

With no region, the timing-driven placer drew the sample registers and the
trackers into the middle of the filter band, up to 70 um in from the west
edge, because the sample inputs have over 500 ps to spare. The lane multipliers
then filled the input band west of the even buffers. The gain codes, which
are both the gain ports' registers and the state of gain control, ended
52 um in from the east edge. Timing met (20.1 ps), but the port registers were
not in their edge bands and the data no longer flowed west to east.

Holding only the port registers in inclusive regions put them in place but
cost elsewhere. The placer keeps other cells out of a region's area, so the
east band held only its 244 registers along its west edge, and its last
19 um column stayed 1% full while the rest of the core was packed to 60%.

3 Fix
=====

Each edge band now holds its units' registers together with the logic of
their input cones back to the previous registers, since synthesis keeps
only register names. The input band (x = 0 to 15 um) takes ``u_band``, the
trackers and ``u_dlc``, and the output band (x = 160.1 um to the east edge)
takes ``u_dec``, ``u_gain`` and ``u_sts``. The flow reports:

.. code-block:: text

   global_place: 535 registers and 4054 cells of their cones held to input_band
   global_place: 2328 registers and 5127 cells of their cones held to output_band
   worst slack max 38.6
   tns max 0.0

Holding the ring node and the register file to the middle of the north edge
as well was tried and dropped. The register file drew the coefficient bank
off the midline, and the slack after detailed placement fell to -57.1 ps
(TNS -96.8 ps). The ring ports have 1.8 ns to spare, so both are left free
and sit at x = 134 to 158 um, about 35 um below the north edge.

The figures before and after are listed below. Distances are the largest
from a port's edge to its register.

.. list-table:: Placement before and after the edge bands
   :header-rows: 1

   * - Figure
     - No region
     - Port registers held
     - Edge bands
   * - Worst setup slack at SS (ps)
     - 20.1
     - 20.1
     - 38.6
   * - Total negative slack (ps)
     - 0.0
     - 0.0
     - 0.0
   * - Sample register from the west edge (um)
     - 69.7
     - 14.6
     - 10.7
   * - Gain register from the east edge (um)
     - 51.7
     - 29.7
     - 12.5
   * - Cell density of 19 x 12.6 um bins (%)
     - 1 to 58
     - 1 to 61
     - 17 to 59
   * - Area of cells and macros (um2)
     - 11,690
     - 11,692
     - 11,813

4 Worst paths
=============

After detailed placement, 191 endpoints have less than 60 ps of slack. They
are grouped below by the units of their start and end, with the cause of
each group. Every group is logic depth within one unit or between
neighbours a few microns apart, not wire, so none needs SLVT or another
pipeline stage at this point.

.. list-table:: Worst path groups at SS after detailed placement
   :header-rows: 1
   :widths: 20 10 10 60

   * - Group
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_coef`` to ``u_lane*``
     - 79
     - 44.1
     - Booth recoding of the lane's coefficient copy, its broadcast to 24
       partial-product cells through one buffer, a six-deep adder tree and
       the carry-propagate adder of the first multiplier stage
   * - ``u_rot*``
     - 53
     - 42.6
     - the same form in the complex 16 x 16 rotator multiplier
   * - ``u_fft*``
     - 32
     - 39.4
     - twiddle product stage of the FFT (``coef0`` to ``product0_high``)
   * - ``u_rot0`` to ``u_fft1``
     - 2
     - 38.6
     - rounding and saturation of the rotator output into the FFT delay line
   * - ``u_band`` to ``u_trk*``
     - 15
     - 41.1
     - 12 x 12 squarers of I and Q and their sum in one stage
   * - ``u_acc*``
     - 7
     - 52.9
     - squarers and the field select of the read-modify-write
   * - ``u_gain``
     - 3
     - 41.0
     - hold-off compare to the event flags, 20 levels of control logic

The tracker loop (``u_trk0.power`` to itself) has 76.9 ps, and the buffer
read registers to the multipliers 52.6 ps. The share of cells by flavor is
56.3% RVT, 43.7% LVT and 0% SLVT.

5 Not checked
=============

Clocks are ideal, so the tree's insertion, skew and the port budgets that
follow it are not in these figures, and hold (-9.1 ps by ideal clocks) is
left to repair after the tree. No global route was run, so congestion and
routed overflow are unknown. Only the slow corner was timed. The static
drop of 1.98% (VDD) and 1.50% (VSS) on this database used the default
activity of 0.1, not the workload's.
