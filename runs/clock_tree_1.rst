.. ----------------------------------------------------------------------
.. clock_tree_1.rst    First clock tree and the macro clock pins
.. ----------------------------------------------------------------------

=======================================
Clock tree 1: LVT tree and macro clocks
=======================================

1 Design
========

The tree stage (``flow/cts.tcl``) starts from the detailed placement of the
reset-bypass netlist. ``clk_core`` enters at the south edge and gets one
tree of ``BUFx12_ASAP7_75t_L`` to 10,607 sinks, with the 238 clock gates
(``ICGx2``, all LVT) inside it and their branches balanced against the
free ones. ``clk_ring`` gets a tree of its own to 158 registers. Clock
wires are estimated on M5 (19 ohm/um against the kit's 51 ohm/um blend),
and the skew bound is 30 ps. The seven macros' clock pins are taken off
before the tree, so the tree builder does not give them a tree of their
own. After the tree the constraints are read again with the tree built, so
the port budgets count from its mean arrival, and setup and hold are
repaired at SS and FF with ``scan_en`` free, so that the scan paths get
hold buffers too.

2 Cause
=======

Three ways of hanging the macros on the register tree were run. Each was
judged by the latest arrival at SS, against the limit of 350 ps, and by
the setup slack after repair.

On the register leaf nearest to each macro, a macro shares a leaf with up
to 64 registers and takes the leaf's longest wire, so ``u_buf_o0`` was
clocked last of all pins (347.8 ps), 3 ps inside the limit. On the net one
level above the nearest leaf, the macros loaded the trunk with wires up to
63 um long, which slowed the leaves on those nets. The latest register came
to 360.0 ps and setup to -21.8 ps. Each macro now gets a leaf buffer of its
own, a copy of the nearest leaf's buffer placed beside it and driven from
that leaf's parent, so the macro is clocked with its registers and carries
no other load.

3 Results
=========

The figures at SS after repair and detailed placement are listed below,
with wires estimated from the placement.

.. list-table:: Clock tree stage by way of clocking the macros
   :header-rows: 1

   * - Figure
     - Nearest leaf
     - Level above
     - Own leaf buffer
   * - Setup WNS at SS (ps)
     - +14.1
     - -21.8
     - +8.5
   * - Setup TNS at SS (ps)
     - 0
     - -420.9
     - 0
   * - Hold WNS at SS / FF (ps)
     - +24.3 / +5.3
     - +22.1 / +6.6
     - +22.8 / +5.8
   * - Mean insertion, ``clk_core`` (ps)
     - 277.2
     - 282.0
     - 277.1
   * - Latest insertion, ``clk_core`` (ps)
     - 347.8
     - 360.0
     - 332.1
   * - Spread of arrivals, ``clk_core`` (ps)
     - 99.0
     - 119.7
     - 82.3

With the macros' own buffers the tree builder reports latencies of 237.1 to
288.9 ps and 51.8 ps of skew, and the timer puts the registers 88.8 ps apart
over early and late paths with derates. The clock gates are reached up to
133.5 ps before their last register, which report_clock_skew counts as
139.0 ps of setup skew at the gating checks. ``clk_ring`` has a mean of
133.6 ps and 3.3 ps of spread. Repair added 2,447 hold buffers (791 ends at
FF), and the cell area grew from 11,560 to 11,992 um2. On the global routes
of the next stage the latest arrival fell to 299.9 ps (mean 274.7 ps,
spread 47.7 ps). The sample and gain port registers lay within 30 ps of the
mean arrival at both corners on the first tree.

4 Not checked
=============

The macros' clock pins have no insertion delay of their own in their
Liberty views, and the views are typical only, so the macro figures are
estimates. The port-register spread was measured on the first tree only.
