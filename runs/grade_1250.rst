.. ----------------------------------------------------------------------
.. grade_1250.rst    Runs of the 1.25 GHz grade
.. ----------------------------------------------------------------------

==================
1.25 GHz grade
==================

1 Design
========

The 1.25 GHz grade builds release 1.1's function (the patched copy of
the GAIN limit ECO) from synthesis with ``clk_core`` at 800 ps, on the
outline, pins, macros and grid of release 1.0. Its settings are in
``grades/1250.mk``, and ``make GRADE=1250`` runs the flow scripts of
release 1.0 with them into ``build/g1250``. The plan of the grade, with
the path classes and the flavour policy, is section 11 of the
specification. Every figure below is setup slack at SS in ps, from
``make GRADE=1250 path-classes`` on the stage named, unless the text says
otherwise.

2 The 1.1 netlist at 800 ps
===========================

Run g1250_base took the netlist of release 1.1 (synthesized for 889 ps)
through the grade's flow up to the clock tree, with RVT and LVT cells
only::

   make GRADE=1250 cts -o build/g1250/base2/synth/duitama_agc.v \
       SYNTH_DIR=build/g1250/base2/synth FLOW_DIR=build/g1250/base2/flow VT_FLAVORS="RVT LVT"

At placement the repair ended at -15.6 ps and 640 ps of total negative
slack, and after the tree at -50.4 ps::

   [INFO LPN-0116] The worst path runs from u_coef.lane0_coef_even\[10\]$_SDFF_PP0_/CLK
   to u_lane0.part_high\[2\]\[20\]$_SDFF_PP0_/D, with slack -15.551.

Seven internal classes miss after the tree, the coefficient broadcast
and the rotator by 50 ps (table in section 4). A first run of the same
netlist through the 1.125 GHz grade's tree stage, which lets the repairs
resize clock gates, ended at -53.6 ps. The netlist was shaped for 889 ps,
and the repairs size and buffer along the worst paths but do not rebuild
the multiplier cones, so the grade is synthesized again.

3 Synthesis at 800 ps
=====================

Synthesis of the patched RTL with the grade's constraints was tried with
two sets of flavours, each placed and repaired with the flow (trials
trial_rl and trial_rls). The synthesis figures are the tool's estimate
before layout, with ideal clocks and wires by fan-out.

.. table:: Synthesis of release 1.1's RTL

   ============================ ======== ========= ======= ========== ==============
   Netlist                      Cells    Area um2  SLVT    Estimate   Placed, repaired
   ============================ ======== ========= ======= ========== ==============
   1.1, 889 ps, RVT and LVT     62,933   10,367.4  0       -172.7     -15.6 at 800 ps
   800 ps, RVT and LVT          64,830   10,604.7  0       -166.8     +15.5
   800 ps, RVT, LVT and SLVT    60,621   10,163.4  12,807  -127.4     +16.3
   ============================ ======== ========= ======= ========== ==============

Both netlists at 800 ps meet at placement, by the repair's own margin.
With SLVT allowed, synthesis made 21.1% of its cells SLVT, close to the
limit of 25% before any repair, and gained nothing at placement. The
grade's netlist is therefore synthesized with RVT and LVT alone, and
SLVT is kept out of synthesis by the grade's list of cells not to use.
That netlist is byte for byte the one of trial_rl.

4 Layout attempts
=================

Attempt 1 (run g1250_a1, eight threads) allowed SLVT in every repair of
the layout. Attempt 2 (run g1250_a2, four threads, the Makefile's
default) kept the repair after global placement to RVT and LVT, which
trial_rl had shown to be enough there, and allowed SLVT from the clock
tree on. Both met timing at every stage and passed sign-off. Attempt 2
is the grade's layout, because it needs 661 fewer SLVT cells for the
same slack and is built with the thread count of a plain ``make``.

The table below gives the worst slack of each path class for the 1.1
netlist and for attempt 2 at each stage: placed with ideal clocks, after
the tree on placement wires, on global routes, and on the routed
layout's own extraction (``10_eco``).

.. table:: Path classes at 800 ps, SS (ps)

   ====================== ======== ======== ======== ======== ======== ========
   Class                  1.1      1.1      Grade    Grade    Grade    Grade
                          placed   tree     placed   tree     global   routed
   ====================== ======== ======== ======== ======== ======== ========
   coefficient broadcast  -15.6    -50.4    +15.6    +18.0    +11.0    +19.2
   rotator                -9.3     -50.4    +15.1    +15.1    +11.3    +17.5
   gain control           -0.3     -35.7    +20.7    +25.5    +29.4    +32.1
   FFT                    -7.9     -27.2    +18.8    +18.9    +18.3    +23.1
   power accumulator      -6.7     -18.9    +17.1    +18.7    +18.5    +23.8
   filter lanes           +8.1     -12.1    +36.7    +21.7    +18.3    +29.2
   tracker loop           -7.9     -11.0    +20.3    +18.2    +20.0    +36.4
   decision               +3.4     -1.9     +30.3    +57.3    +63.6    +59.4
   status                 +86.2    +31.3    +96.3    +97.1    +114.7   +94.8
   register file          +59.1    +52.2    +62.7    +75.9    +78.9    +75.3
   other                  +11.8    +2.8     +34.6    +40.6    +19.1    +47.1
   input ``sts_ready``    +3.9     +19.4    +22.2    +19.2    +28.3    +28.1
   gain, status outputs   +92.8    +16.6    +91.7    +49.1    +43.0    +53.0
   macro reads, writes    > 200    > 200    > 200    > 200    > 200    > 200
   ring crossing          > 200    > 200    > 200    > 200    > 200    > 200
   ====================== ======== ======== ======== ======== ======== ========

The flow's own figures and the sign-off figures of both attempts are
listed below. Sign-off ran ``signoff run signoff/duitama_agc_1250.toml``
on each, attempt 2 with ``--record`` (run g1250_record).

.. table:: Attempts 1 and 2

   ================================ ================== ==================
   Figure                           Attempt 1          Attempt 2
   ================================ ================== ==================
   SLVT in                          every repair       from the tree on
   placed, repaired                 +15.7              +15.1
   after the tree                   +12.9              +9.6
   global routes                    +8.8               +11.0
   routed, flow's extraction        +18.5              +17.5
   sign-off setup SS / TT / FF      +23.6 / +142.9 /   +24.0 / +138.0 /
                                    +195.7             +191.8
   sign-off hold SS / TT / FF       +17.2 / +10.0 /    +17.2 / +10.9 /
                                    +5.8               +6.2
   SLVT cells                       8,516 (11.9%)      7,855 (11.0%)
   leakage at TT                    1.025 mW           1.024 mW
   power at TT                      93.71 mW           93.55 mW
   insertion, latest / mean         291 / 264 ps       308 / 277 ps
   sign-off clock skew              42.7 ps            34.0 ps
   utilization                      55.0%              55.1%
   sign-off verdict                 FAIL on record     PASS
                                    alone (nothing
                                    recorded yet)
   ================================ ================== ==================

The cells of the final layout of attempt 2 by flavour are 40,698 RVT,
23,003 LVT and 7,855 SLVT of 71,556 (56.9%, 32.1% and 11.0%), against
41,960 RVT and 27,621 LVT of 69,581 in release 1.1. Leakage at TT grows
from 0.940 to 1.024 mW, 9%, with 7,855 SLVT cells more and 4,618 LVT
cells fewer than release 1.1.

5 Clock cells
=============

In release 1.0 the repairs after the tree left 13 of the 238 clock gates
RVT (review finding V6). In the grade every cell that drives a clock net
is held from the repairs once the tree is built (785 cells in attempt 1
and 676 in attempt 2),
and clock gates of RVT and SLVT are out of the repairs' choice. The
query of the final layout (``scripts/check_clock_flavour.tcl``, run by
the flow before the GDS) reads::

   FIGURE clock_gates_L 238
   FIGURE tree_cells_L 438
   PASS  clock_flavour: 238 clock gates and 438 tree cells, all L

Every other count is 0. On release 1.0's routed layout the same query
fails on the 13 RVT gates, and on a copy of the grade's layout with one
clock gate and the root buffer of ``clk_core`` swapped to RVT it fails
with both (``make GRADE=1250 check-clock-flavour-case``).

6 Utilization
=============

The first check of attempt 1 failed::

   FIGURE utilization_pct 55.0
   FAIL  utilization: 55.0% is above the band's top of 55.0%

The layout filled 12,237.5 of 22,245.2 um2 (55.01%). The grade needs
more cell area than the 1.125 GHz grade: synthesis at 800 ps adds 2.3%
of cell area, 1.1 points of the core on release 1.1's routed cells. The
grade's band is that of the 1.125 GHz grade moved up by this growth,
54.1% to 56.1% (specification 11.5), and both bad cases of the check
still fail against it (62.7% and 49.1%).

7 What failed on the way
========================

- The first detailed route of attempt 1 stopped at the fillers
  (``[ERROR DPL-0050] No fillers found for SLVTN``): the filler list
  named RVT and LVT fillers only. Fillers now follow the grade's flavours.
- Two builds started side by side both renewed the ECO's patched copy,
  because a new test case had made it out of date, and one patched the
  other's files twice (``'force_code_limited' is declared already``).
  The copy is now made in a staging folder and written over only where
  a file's content changed, so a new test case leaves the RTL copy and
  every build from it as they are.
- The first CI run of that change failed on a clean checkout, because the
  design description of the copy was written before the files were in
  place. It is now written after the copy.
- The report of path classes depended on its stage, so a report started
  a stage again after a script change. It now reads the stage as it
  stands. The first baseline folder was rebuilt that way from a netlist
  synthesized at 800 ps, and the baseline was run again in its own
  folder (base2) from the 1.1 netlist.

8 Release run
=============

One clean checkout of commit ``490c350`` and one ``make signoff`` (run
whole_4, 74 minutes) rebuilt release 1.0, the ECO of release 1.1 and the
grade. The three verdicts were::

   SIGNOFF PASS duitama_agc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS duitama_agc_gain_limit: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS duitama_agc_1250: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's run, in part::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  drc          3 of 3 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 675 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

The grade's routed DEF of run whole_4 is byte for byte that of run
g1250_record, and every sign-off figure is equal. The figures of releases
1.0 and 1.1 equal those of run whole_3. Every project check passed on the
three layouts, and each bad input failed as it should.

9 Not checked
=============

Attempt 1 was built with eight threads and is not rebuilt by the
Makefile. The path classes use the flow's estimates and extraction, not
sign-off's; the sign-off figures are those of the tables in section 4.
The bad input of the four-state reset check is built from release 1.0's
RTL for every layout, the grade's included, and not from the patched
RTL that the grade's check runs on.
