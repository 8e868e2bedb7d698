.. ----------------------------------------------------------------------
.. spare_cells.rst    Run record of release 1.5, spare and revision cells
.. ----------------------------------------------------------------------

=========================================
Spare and revision cells, release 1.5
=========================================

1 Design
========

Release 1.5 is release 1.4 with 117 spare-cell clusters placed after
global placement and four revision bits of ``ID`` driven by tie-cell
pairs (specification section 14). Its flow is release 1.4's with three
additions: the spare insertion at the end of the global placement stage,
a 50 ps setup margin at SS on the control units in the ECO and recovery
stages, and a check of the spares and revision pairs after every later
stage. Every setting stands in ``grades/spare.mk`` and is unset for the
other builds.

2 Revision cells
================

Synthesis without a keep on the revision cells left the four loaded tie
cells and removed the four unloaded ones (58,524 cells). With
``dont_touch`` on the eight instances all stay, and the read logic of
``ID`` takes each bit from its cell's net (an input of an ``AO32x1``,
``NAND2x1`` or ``AOI22x1``). Synthesis gives 59,193 cells and
10,117.1 um2, against 59,370 cells and 10,121.7 um2 for release 1.4, the
small difference coming from the changed read logic. Release 1.4's
netlist synthesized again with the new script is equal byte for byte to
its committed build.

The revision trial (run rev_trial, on the synthesized netlist) read
``0x44414701`` and, with bit 0 moved to its ``TIELO``, ``0x44414700``.
Its bad input, the same netlist with the loads of bit 0 tied to 1 and both
cells kept, failed on the structure check and on the edited read. The
lockstep comparison of release 1.4's RTL with release 1.5's (run
spare_lockstep) passed 12 of 12 runs from a zero start and 12 of 12 in
four states, 11,215 bits a cycle and 13 macro clock pins, with no
difference. Its bad cases, a copy whose ``ID`` reads revision 2 and
sign-off's survivor 103 of release 1.4 (``fft_shift_in_reset``), each
failed in both passes.

3 Layout trials
===============

The insertion was developed on a copy of release 1.4's databases and
then run on release 1.5's netlist (runs spare_trial). Each attempt that
failed is listed below.

.. table:: Attempts of the spare flow

   ====================== ============================================ ==============================================
   Attempt                Result                                       Change
   ====================== ============================================ ==============================================
   Clusters outside the   The legalizer pushed the clusters of the     Clusters in a band join its region.
   band regions           input and output bands out of their bands,
                          leaving a row site about 35 um from a
                          cluster.
   Spare flop free of     Setup repair after placement swapped one     The flop carries ``dont_touch``. The tree was
   ``dont_touch``         spare flop to RVT, and the stage check       built without a stop, with 10,627 sinks as in
                          stopped the flow.                            release 1.4.
   ECO at the tool's      The ECO stopped at 13.7 ps, below the 15 ps  ``ECO_AREA_PER_PERIOD`` of 20% of area for 1%
   price of slack         that the recovery's size and buffer steps    of the period: 17.3 ps, 518 buffers
                          need, with 19 control-unit endpoints under   (+48 um2), 4 unit endpoints under 50 ps
                          50 ps (worst 24.0 ps).                       (worst 38.3 ps).
   Recovery stop at       The final extraction left one unit endpoint  The recovery's trials keep 50.1 ps.
   50.0 ps                at 49.99 ps, and the stage failed.
   Endpoints just above   Letting them keep their own slack allowed    Reverted. A layout that reaches the recovery
   10 ps hold their own   the size and buffer steps, but routing took  between 10 and 15 ps skips those steps.
   slack                  one endpoint to 9.8 ps.
   ====================== ============================================ ==============================================

The final layout (run spare_flow) took 52 s of synthesis, 16 s of
global placement with the spares, 26 s for the clock tree, 16 s of
detailed routing, 29 s of ECO and 896 s of recovery. Its recovery log
reads::

   slack: slow max 10.0
   slack: fast min 4.6
   spare: 117 complete clusters, 1755 cells, 199.6 um2
   revision: 4 pairs side by side

The shared scripts leave the other builds unchanged. Release 1.4 was
rebuilt through every stage with them, and its DEF and netlist of
stages 4, 6, 7, 9, 10 and 11 have the same SHA-256 as before. For the
1.0, 1.1, 1.2 and 1.3 builds the new code runs only where a variable of
``grades/spare.mk`` is set, and their rebuild in run whole_11 gave their
records' figures.

4 Control-unit margin
=====================

The path-class report of the final layout gives the control units'
worst setup at SS below, against release 1.4's final layout.

.. table:: Control units, worst setup at SS (runs spare_flow and cg_record)

   ========== ============ ================== ============
   Unit       Release 1.5  Endpoints < 50 ps  Release 1.4
   ========== ============ ================== ============
   u_gain     38.9 ps      4                  10.0 ps
   u_dec      50.1 ps      0                  10.2 ps
   u_regs     50.4 ps      0                  10.2 ps
   u_ring     > 200 ps     0                  > 200 ps
   u_sts      47.5 ps      11                 7.0 ps
   ========== ============ ================== ============

The four ``u_gain`` endpoints are the enables of three chain clock gates
and ``event_clean_held``. The 11 ``u_sts`` endpoints are reached from
the ``sts_ready`` input port. The repair did not lift either group, and
the recovery left them where they were. The ``gain_strobe`` register
has 56.1 ps at SS with sign-off's extraction (run spare_1).

The recovery of the same ECO result without the 50 ps stop (run
spare_nomargin) gave 111.80 mW at the stage's own report with release
1.4's activity, against 112.07 mW with the stop, so the margin costs
0.27 mW (0.24%) on that measure, whose absolute figures are high because
it applies only the activity of named cells. Sign-off's power check gives
release 1.5 59.808 mW against 59.795 mW for release 1.4 (runs spare_1 and
cg_record), 0.014 mW more in the standard cells, of which 1.7 uW is the
spares' leakage. The two layouts come from different synthesis runs, so
that difference is not the margin's alone.

5 Sign-off
==========

The first sign-off of the final layout (run spare_1, 15.8 minutes)
failed on ``record`` alone, which had no row yet::

   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL duitama_agc_spare (not signed off): 29 passed; failed: record

Its figures: setup at SS / TT / FF +13.8 / +170.7 / +240.4 ps, hold at
SS / FF +26.3 / +4.0 ps in both modes, 59.808 mW in all, 23.183 mW in the
standard cells, 4.432 mW of clock power, 0.929 mW of leakage, 53.06%
utilization, 1.67% static drop and no DRC or LVS error. The spare flops
and tie nets needed no entry of the configuration. The mutant draw on
release 1.5's RTL caught 27 of 30 and 18 of 20, with the survivors of
release 1.4 (5, 14, 29, 96 and 103), none of them in the revision logic.

The base-layer comparison was run once on a bad layout: the final DEF
with one inverter moved by one site, streamed and digested again (``make
GRADE=spare base-layers-case``), and given to sign-off in place of the
rebuilt digests (run spare_moved)::

   fail views/spare/base_layers.txt: differs from build/spare/checks/digest_case/base_layers.txt
   SIGNOFF FAIL duitama_agc_spare (not signed off): 0 passed; failed: rebuilt

The same digest script gives 16 layers changed there, exactly the layers
of that cell, and none on the unchanged layout streamed again.

The sign-off with ``--record`` on the layout rebuilt from the committed
scripts (run spare_record, the same DEF as run spare_flow by SHA-256)
passed 29 checks. One ``make signoff`` of a clean clone of ``0aeb066``
with an empty HOME (run whole_11) took 95.5 minutes in five jobs and
gave SIGNOFF PASS for the five signed-off configurations and release
1.3's OPEN, with release 1.5's figures equal to run spare_record and the
digests rebuilt equal. The release bars then passed with 30 checks (run
release_spare). CI on the same commit passed in 20.3 minutes while the
whole run loaded the machine (run ci_0aeb066).

6 Not done
==========

The four ``u_gain`` endpoints and the 11 ``sts_ready`` endpoints under
50 ps were not lifted. The lockstep comparison cannot run as a second
bench of sign-off (run record "Release 1.4: mutant survivors and capture
cycles", section 3), so sign-off's mutant check does not see what it
catches. Rows S2 and S4 of the review of releases 1.5 and 1.5.1 wait for
release 1.5.1.
