.. ----------------------------------------------------------------------
.. reset_strobe.rst    Run record of revision 3: strobe after a core reset
.. ----------------------------------------------------------------------

====================================================
Revision 3, strobe after a core reset, runs
====================================================

1 Fault and mend
================

A core reset alone set every gain code to 64 without ``gain_strobe``, so
the RF front end kept the codes it held before the reset, while gain
control computed every later backoff and window update from 64. On
release 1.5.1's RTL, with chain 0 at code 20 before a 20-cycle core reset
and an overload on the first sample after it (core edge 3), the backoff
at core edge 6 moved the front end from 20 to 52, +16 dB where the
overload asked for -6 dB. The strobe register's next state had no term
for the change that the reset makes.

The mend ORs the decode ``u_regs.reset_hold == 5'b11111`` (all ones in
reset and in the first cycle after it alone) into the strobe's next state
behind the reset (``eco/reset_strobe/rtl.patch``). The bench's RF
controller and the directed case of the ``core_reset`` run are described
in the specification, section 17.1. Bench figures, from ``make
reset-strobe-bench`` and ``make reset-strobe-bench-case``, are listed
below.

.. table:: Bench runs of revision 3

   ======================================= ==============================================
   Run                                     Result
   ======================================= ==============================================
   Patched bench on revision 3's RTL       12 of 12 runs pass
   Patched bench on release 1.5.1's RTL    all 12 runs fail, 98 FAIL lines, each a
                                           missing strobe after a reset (32 at the first
                                           edge out of reset, 20 expected strobes that
                                           never came, 43 moves from a code that the RF
                                           controller did not hold) or the ID (3)
   Directed case alone on release 1.5.1    not reached in the case above, because the
                                           ``core_reset`` run stops at the bench's error
                                           limit first; with the limit raised in a
                                           scratch copy it failed with ``chain 0 moved
                                           from 64 to 52 while the RF controller held 20``
                                           (and 30, 90, 100 on chains 1 to 3)
   Strobe one edge late (scratch RTL)      all 12 runs fail
   ======================================= ==============================================

2 Release 2.0 on revision 3
===========================

Release 2.0 was laid out again from synthesis of revision 3's RTL with
the square's plan and settings as they were. The netlist differs from
release 1.5.1's by the decode and one OR term, but global placement came
out differently (231,497 um of placement wire against 245,204 um), and
the clock tree stopped on the insertion limit::

   insertion: clk_core at slow, 10627 pins, mean 289.6, max 353.6 at u_sts.g_prefetch[1].stored[21]$_SDFF_PP0_/CLK, spread 86.7
   Error: cts.tcl, 432 check: insertion delay of clk_core is 353.6, over 350

The tree to that register ran from a branch buffer north of the RSSI log
to a leaf south of it (50 um), east to the gate of ``u_sts.g_prefetch[1]``
at (145.9, 106.7) um, back west to its subtree's buffer at (122.3, 84.5)
um and east again to the register at (148.4, 108.3) um. The registers of
that gate stand at x = 140.8 to 148.7 um, inside the output band, and the
buffers stood on the band's west edge and around the log. Legalization
keeps every cell that is not of a band's group out of the band, so the
tree's buffers could not stand among the registers they clock. The
comment of the placement script, that the inclusive regions let repair
buffers use their rows, holds for global placement alone.

A first fix let the tree's buffers whose loads all lie in one band join
that band (49 buffers). The tree's latest arrival fell to 331.4 ps, but
buffers with loads inside and outside a band still stood on its edge. The
coefficient bank was clocked through three buffers stacked at y = 16.2
um, the input band's top, 44 ps after the lane registers that it feeds,
and the routed layout missed setup at SS::

   Startpoint: u_coef.lane0_coef_odd[10]$_SDFF_PP0_   267.7 clock network delay
   Endpoint:   u_lane0.part_high[3][20]$_SDFF_PP0_    223.4 clock network delay
   -6.6   slack (VIOLATED)

In that run the ECO stage also stopped with an error, because its second
round changed no cell, routed again the 254 nets whose wires the repair
had taken off, and counted 96 endpoints under its 16 ps margin against
94. The stage now stops such a round without the error, since its counts
move by extraction alone (``flow/eco.tcl``).

The fix kept releases the bands before the tree (``CTS_RELEASE_BANDS``
in ``grades/square.mk``): the bands have placed their units by then, and
the tree, the repairs and the later legalization may use every row. The
figures of the three layouts are listed below, in ps where no unit is
given, from the flow's own timing at SS.

.. table:: Layouts of release 2.0 on revision 3

   ================================ ================= ================= =================
   Figure                           Tree as before    Band buffers      Bands released
   ================================ ================= ================= =================
   Tree latency, min to max         262.2 to 331.1    262.2 to 331.1    254.5 to 271.4
   Tree skew                        69.0              69.0              16.8
   Insertion after the tree, max    353.6 (stop)      331.4             301.6
   Setup at SS after the tree       +0.7              -2.0              +17.1
   Setup at SS, final               not reached       -6.6              +10.0
   Hold at FF, final                not reached       +4.1              +4.4
   Insertion, final, mean / max     not reached       268.9 / 302.8     265.5 / 284.4
   Control units, worst, final      not reached       not read          50.2
   ================================ ================= ================= =================

Sign-off of the third layout (run rs_square_record, ``signoff run
signoff/duitama_agc_square.toml --record``) passed 28 checks and failed
only the goals check, on the pending row of release 2.0's standard-cell
power, which the layout now meets::

   fail pending/std_cell_power_mw: nothing fails under the pending row duitama_agc_square:goals:std_cell_power_mw: remove the row

The row was removed. The figures against release 2.0's first sign-off on
release 1.5.1's function (run square_record) are listed below.

.. table:: Sign-off of release 2.0, before and after (TT power on the workload)

   =============================== ================== ==================
   Figure                          square_record      rs_square_record
   =============================== ================== ==================
   Setup at SS / TT / FF (ps)      13.6 / 169.8 /     14.0 / 178.6 /
                                   238.4              250.7
   Hold at SS / TT / FF (ps)       18.9 / 8.7 / 5.3   21.0 / 12.8 / 4.2
   Shift setup at SS (ps)          692.5              674.0
   Total power (mW)                59.971             59.576
   Standard cells (mW)             23.348             22.955 (goal 23.332)
   Clock (mW)                      4.318              4.111
   Leakage (mW)                    0.930              0.929
   Clock skew (ps)                 42.4               29.6
   Static drop, VDD                1.87%              1.81%
   Cell area (um2)                 10,404             10,312
   Wire (um)                       334,501            309,385
   =============================== ================== ==================

3 Release 1.5.2, the change in metal
====================================

The ECO (``flow/eco_reset_strobe.tcl``) starts from release 1.5.1's final
database once its layers up to ``M1`` equal the committed digests. The
smallest network found by hand uses the counter's existing NOR2 of bits
0 and 1 (``_084905_``) and four spares: a NOR2 of bits 2 and 3, a NAND2
of the two, an OAI21 that joins bit 4 and the write pulse's ``QN``, and
an inverter into the A input of release 1.5.1's NAND2. The cells were
picked by the least estimated wire (77.1 um), and the router drew 108 um
and 231 vias on ``M2`` to ``M7`` with no violation. The stage gives the
same DEF on every run (57 s). The paths through the changed nets, from
the layout tool's timing on both layouts, are listed below in ps.

.. table:: Changed endpoints, release 1.5.1 to 1.5.2 (layout tool's timing, func)

   ================================== ====== =============== =============== ===============
   Endpoint or path                   Check  SS              TT              FF
   ================================== ====== =============== =============== ===============
   ``u_gain.gain_strobe`` D           setup  14.0 to 16.7    283.1 to 284.6  427.6 to 428.4
   ``u_gain.gain_strobe`` D           hold   106.8 to 124.1  67.2 to 86.5    43.9 to 58.6
   through ``_010484_``               setup  237.2 to 245.5  450.2 to 455.3  562.2 to 565.2
   through ``_010484_``               hold   99.5 to 92.5    61.6 to 56.9    39.7 to 36.5
   through ``_033089_``               setup  642.1 to 495.0  721.6 to 618.8  761.1 to 685.2
   Block, setup / hold                       10.0 / 26.8     144.8 / 15.0    220.4 / 4.6
   ================================== ====== =============== =============== ===============

The first whole sign-off (run rs_metal1) passed every check but the
record, because the configuration had no rows in ``runs/signoff.csv``.
The run with ``--record`` (run rs_metal_record) gave SIGNOFF PASS with 30
checks: setup +13.8 / +171.5 / +240.4 ps and hold +26.3 / +14.3 / +4.0
ps at SS / TT / FF, shift setup +661.6 ps, 59.808 mW at TT (23.183 mW in
the standard cells), IR drop 1.51% / 1.67%, ``nets_rerouted`` 13, and no
change on any frozen item.

After the two flow edits of section 2, releases 1.5 and 1.5.1 were built
again: release 1.5's layout matched its committed base-layer digests,
which the ECO's start check requires, and release 1.5.1's views equalled
the committed ones (run gs_rebuilt, ``signoff run
signoff/duitama_agc_gain_strobe.toml --only rebuilt,lock``, 6 of 6
items). The other older builds were not built again this time.

A trial make of the new rules, with some folders redirected, ran release
1.5's recovery stage once more while release 1.5 was being rebuilt; the
database it wrote was byte-identical to the one before, and release
1.5.1's start check then matched its committed digests. Not run: a whole
clean ``make signoff`` with release 1.5.2. The release bars on its
configuration passed with nothing open (run rs_metal_release, 31 checks),
and those of release 2.0 on the layout of run rs_square_record with the
pending row removed (run square_release, 30 checks).
