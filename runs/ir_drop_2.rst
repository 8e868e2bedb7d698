.. ----------------------------------------------------------------------
.. ir_drop_2.rst    Static drop of the routed grid at sign-off power
.. ----------------------------------------------------------------------

=======================================
IR drop 2: macro stacks and top straps
=======================================

1 Design
========

The whole sign-off of the first routed layout (``build/signoff_whole2``)
failed its static drop check at 5.29% on VDD (at ``u_buf_e1``) and 3.57% on
VSS (at ``u_acc1``), against the specification's 3%. Sign-off counts
83.5 mW with the workload, 57.8 mW of it in the macros, because it adds
the limits' macro power (17.5 mW in all) to the 1.345 pJ per clock edge that
the macros' Liberty views already draw. Each 64x64 buffer then takes
9.2 mW, each 32x46 accumulator 8.2 mW and the log 4.7 mW.

``flow/ir_drop.tcl`` (``make ir-drop``) was rewritten to stand in for that
check between runs. It sets the kit's sheet and cut resistances (M8, M9
and V9 at the values of M7 and V8), takes each instance's power from the
sign-off power run's ``instances.tsv`` (``IR_POWER``), gives each macro
the limits' power alone (``IR_MACROS=plan``) or on top of its Liberty
power (``IR_MACROS=table``), and feeds each rail at the crossings of its
M8 and M9 straps under the pads whose centre lies over the core. It
writes those points for ``[power] sources``. On the layout of the first
whole run it read 5.61% and 4.15% where sign-off read 5.29% and 3.57%, so
it errs high. All figures below are from the routed layout.

The outline was frozen in the same run at 3,473 sites by 463 rows
(187.542 x 125.010 um, specification section 8.1), which moved the odd
buffers and the accumulators 1.6 um west. The first column below is the
old grid on that outline.

2 Cause
=======

The voltage maps (``ir/VDD.voltage.csv``) put the worst node on a macro
every time, 1 to 5.5 points below the cells around it, and the current
map placed that drop between the macro's M4 rails and M7:

.. code-block:: text

   u_acc0 VDD (6.1 x 16.8 um), 11.7 mA, old grid on the new outline
   M4-M5   22 vias    largest 0.60 mA   2 cuts each
   M5      26 pieces  largest 1.66 mA   0.12 um wide
   M5-M6    6 vias    largest 2.60 mA   2 cuts each (via5_6_120_288_1_2)
   M6-M7    6 vias    largest 1.10 mA   28 cuts each

A 32x46 macro is 6.1 um wide, so two VDD straps of M5 cross it, and with
M6 every 5.4 um their current reached M6 through six two-cut vias. At
11.8 ohm a cut, 2.6 mA in one via is 15 mV, over 2% of the supply, and the
M5 piece below it another 1.4%. The macro's place against that sparse
pattern decided the figure: the same grid read 5.27% at ``u_acc1`` before
the outline moved it and 8.38% at ``u_acc0`` after.

Away from the macros, the cells that dropped most lay along the edges
where a rail's pad straps end. VDD's pad straps end 19 um short of the
north edge and 31 um short of the east edge, and its south and west sites
are centred on the die's edge, so they are not counted as feeds. With the
old grid the south-west corner (``rebuffer2500`` at 13, 9 um) read 4.5%,
and its current ran 40 um on three 1.6 um M9 straps at 0.25 ohm per um.

3 Fix
=====

Three changes were made in ``flow/power.tcl``, each from the map of the
one before.

1. Macro stacks. M5 straps are 0.216 um wide (four cuts to M6) and M6
   runs every 2.7 um, which doubles the M5-M6 crossings over each macro
   and halves the M5 path to them. A macro grid of its own with M5 every
   1.08 um and M6 every 2.7 um was tried first: its straps replaced the
   core's over the macros, their joins to M7 were few, and the drop rose
   to 14.2% on VDD and 37.5% on VSS, so it was dropped.
2. Top straps under the pads. Five M8 and five M9 straps of 2 um (the
   widest that M8 allows) on a 3.5 um step fill the 16 um under each pad,
   where three of 1.6 um stood. They carry 2.1 times the metal, and each
   pad gets 25 feed points for 9. The straps also sat 0.8 um off the pad
   centres, since the offset was taken as a strap edge, which is mended.
3. VDD between the pads. A 2 um VDD strap runs on M8 and M9 midway between
   every two sites, which brings VDD straps to the north band and to the
   east band over the accumulators and the log. The grid builder drops a
   wide strap closer than 2 um to one of the other net, so each 9 um gap
   takes one strap.

The feed points stay under the pads: 260 for VSS (12 sites) and 150 for
VDD (6 sites), now in ``signoff/duitama_agc.toml``. Counting the six VDD
sites on the south and west edges as well (204 points) gave the same
worst figure after step 2, since the worst node had left those edges. The
worst drop after each step is listed below.

.. list-table:: Worst static drop on the routed layout (VDD / VSS, %)
   :header-rows: 1

   * - Grid
     - Macros at sign-off's 57.8 mW
     - Macros at the specification's 17.5 mW
   * - Old grid, old outline, sign-off
     - 5.29 / 3.57
     -
   * - Old grid, frozen outline
     - 8.38 / 4.92
     - 2.41 / 1.53
   * - 1: wider M5, M6 every 2.7 um
     - 4.14 / 2.79
     - 1.93 / 0.80
   * - 2: five 2 um top straps under each pad
     - 3.35 / 2.45
     - 1.35 / 0.77
   * - 3: VDD strap between the pads
     - 2.73 / 2.45
     - 1.11 / 0.77
   * - 3, with the final layout's power table
     - 2.73 / 2.44
     - 1.09 / 0.76
   * - 3, sign-off (``build/signoff_ir``)
     - 2.33 / 2.27
     -

Sign-off's power and drop run on the final layout read:

.. code-block:: text

   PASS  power        4 of 4 items passed
   figures: power_mw=83.312
   VDD  Worstcase IR drop: 1.63e-02 V   Percentage drop  : 2.33 %
   VSS  Worstcase IR drop: 1.59e-02 V   Percentage drop  : 2.27 %

The worst nodes are still the macros (``u_acc1`` on both rails,
``u_buf_e1`` at 2.23% on VDD), and the worst cell reads 1.77% on VDD.
With the specification's macro power (17.5 mW, 43.0 mW in all) the same
layout reads 1.09% on VDD and 0.76% on VSS by ``flow/ir_drop.tcl``. The
VDD straps between the pads take M8 and M9 tracks only, while the wider M5
and the denser M6 take about 7% and 12% more of those layers' tracks. The
first global routes then overflowed 4,262 tracks on 2,844 gcell edges, and
the router's rounds left 3. Detailed routing closed with no marker, with
setup at +9.6 ps (SS) and hold at +7.3 ps (FF) in the flow's report.

4 Not checked
=============

The figures of steps 1 to 3 come from ``flow/ir_drop.tcl``, with cell
power from the first whole run's table, in which 2,600 buffers of the new
layout had other names and drew nothing. Sign-off ran only on the final
grid. Macro power is the estimate of the limits on top of the fake
macros' Liberty power, so every figure here is an estimate. Current
density was not judged.
