.. ----------------------------------------------------------------------
.. power_recovery.rst    Runs of the low-power build, release 1.3
.. ----------------------------------------------------------------------

==================================
Power recovery of release 1.1
==================================

1 Design
========

Release 1.3 implements release 1.1's function again from synthesis at
1.125 GHz, with the 1.125 GHz constraints as they are, on release 1.1's
die, pins, macro places and grid, to draw less standard-cell power. Its
settings are in ``grades/lp.mk`` and ``make GRADE=lp`` builds it into
``build/lp``. The plan, with the breakdown of release 1.1, the measures
and their expected savings, the goals and the RTL proposals, is section
12 of the specification. Power figures are from the sign-off's power
check at TT on the bench's workload at 889 ps, in mW, and the standard
cells' power is the total less the macros'.

2 Release 1.1
=============

Run power_11 repeated the sign-off's power check on the routed layout of
release 1.1 (clean checkout of commit ``0794a73``, whose layout is that of
``657b365``)::

   signoff run signoff/duitama_agc_gain_limit.toml --only power --out build/power_11
   figures: power_mw=83.76

It gave the figures of run whole_6 to the last digit: 83.760 mW in all,
57.835 mW of it in the macros, 25.925 mW in the standard cells, clock
5.446 mW, sequential 9.330 mW, combinational 11.149 mW, leakage 0.940 mW.
``make power-breakdown`` sorted its table by class, unit and clock gate
(specification section 12.1). The clock network (tree, gates and the
register clock pins) takes 42.5% of the standard-cell power, and 1,416
free-running registers spend 1.93 mW at their clock pins. The routed
layout of release 1.1 (``build/gain_limit/flow/10_eco``) reads setup at
SS by path class as below in the flow's extraction (``make path-classes
CLASSES_STAGE=10_eco CLASSES_PROPAGATED=1 CLASSES_WIRES=extracted``)::

   class            worst_ps failing     tns_ps  worst path
   coef_broadcast       24.4       0        0.0  u_coef.lane1_coef_odd[9] -> u_lane1.part_high[2][11]
   filter_lane          42.3       0        0.0  u_buf_e1.read_data[27] -> u_lane1.part_low[2][14]
   rotator              19.7       0        0.0  u_rot1.in_cos[10] -> u_rot1.re_high[24]
   fft                  28.3       0        0.0  u_fft2.coef1[4] -> u_fft2.product1_low[25]
   tracker              38.7       0        0.0  u_band.band_i[5] -> u_trk0.energy[23]
   power_acc            33.9       0        0.0  u_acc1.take_b -> u_acc1.cross_re[16]

3 Trials of the measures
========================

Each trial below is a build of the low-power settings with one change
against the trial it names, routed to ``9_final`` (or through the ECO
stage, ``10_eco``) and measured by the sign-off's power check alone
(``signoff run signoff/duitama_agc_lp.toml --only power -D
final=FOLDER/STAGE --out ...``). Setup is the flow's worst slack at SS on
that stage, in ps. The trials ran before the pins were held to release
1.1's, but for a1p_eco and a3_eco.

.. table:: Trials of the low-power build (sign-off power check, TT, workload, mW)

   ========== ======================================= ====== ===== ===== ====== ======
   Trial      Change                                  Setup  Clock Seq.  Comb.  Cells
   ========== ======================================= ====== ===== ===== ====== ======
   power_11   release 1.1, routed and signed off      +19.7  5.446 9.330 11.149 25.925
   lp_base    synthesis at the highest effort, tree   +13.7  5.506 9.429 11.054 25.989
              of ``BUFx12`` alone
   lp_v1      lp_base, tree of ``BUFx4f`` to          +1.9   4.726 9.372 11.014 25.112
              ``BUFx12``
   lp_v2      lp_v1, sink clusters of 32 within 60 um +11.7  4.684 9.528 11.005 25.217
   lp_v3      lp_v2, clock gates moved to the middle  +8.4   4.694 9.485 11.196 25.374
              of their registers
   lp_v4      lp_v3, clusters of 48 within 80 um      +11.8  4.753 9.365 11.070 25.189
   lp_v7      lp_v3, density margin 0.25 (0.10)       +10.6  4.686 9.486 10.886 25.058
   lp_v9      lp_v3, density margin 0.40              +16.1  4.740 9.462 10.638 24.839
   a1_eco     lp_v9 through the ECO stage             +20.7  4.741 9.462 10.681 24.884
   a1p_eco    a1_eco with release 1.1's pins          +6.0   4.509 9.409 10.787 24.705
   a3_eco     a1p_eco, setup repair after placement   +14.0  4.964 9.539 10.748 25.251
              by sizing alone
   ========== ======================================= ====== ===== ===== ====== ======

The smaller tree buffers took 0.8 mW off the clock (lp_base to lp_v1),
the measure that the breakdown expected most from (1.0 mW). Clusters and
the gates' moves changed the clock by under 0.05 mW, within what one
placement differs from the next (0.2 to 0.3 mW between lp_v1, lp_v2 and
lp_v3 in all), and were kept because they shorten the gated nets. The
packed placement took 0.4 to 0.6 mW off the logic (lp_v3 to lp_v9), as
expected, and gained setup slack. Synthesis at the highest effort gave
7% fewer cells but no less power on its own (lp_base against power_11).

Two settings did nothing. Repair with ``-recover_power`` after the tree
and on global routes (trials lp_v6 and lp_v8, 50% and 100% of the paths)
changed no cell, because the layout's worst slack was under the margin of
10 ps, and the setting was taken out again. A setup repair after
placement that only sizes cells (a3_eco, ``-sequence`` without buffering)
left as many repair buffers (1,928 against 1,821) with less slack, and
more power than the same flow with buffering (a1p_eco).

Holding the pins where release 1.1 has them (``PIN_POSITIONS``) moved 152
of the 224 signal pins by a few tracks and gave another placement: 6.0 ps
of setup at the ECO stage against 20.7 ps, and 0.18 mW less power.

4 Recovery stage
================

The recovery stage (``flow/recover_power.tcl``) was first run on a copy
of release 1.1's routed layout, with the activity of run power_11 on
every pin for its own power report at TT. The figures are the flow's
extraction and its report (standard cells).

.. table:: Recovery steps on release 1.1's layout (flow's figures)

   ======================== ======== ======= ======= =========
   After                    Setup SS Hold SS Hold FF Cells mW
   ======================== ======== ======= ======= =========
   start                    +19.7    +16.6   +3.0    26.212
   buffer removal           +15.3    +16.6   +3.0    26.121
   size steps down          +15.0    +16.6   +3.0    26.007
   routing and extraction   +17.0    +16.4   +2.8    25.966
   LVT to RVT               +10.0    +16.4   +2.8    25.696
   ======================== ======== ======= ======= =========

It removed 1,211 buffers, took 3,400 size steps down and swapped 14,432
cells to RVT, in 11.5 minutes on 4 threads. The flavor swaps come last,
because run first they spent all the slack (0.30 mW saved, and no buffer
or size change kept afterwards). A trial with a hold margin of -100 ps at
removed buffers gave -7.5 ps of hold at FF after routing, and the stage
stopped with an error and wrote no layout, as it must.

The first run on the low-power layout removed no buffer and kept no
smaller size: the layout came from the ECO stage at +6.0 ps, under the
floor, and every such trial must keep 5 ps above the floor for its
rerouted nets. Its buffer step also stopped on a buffer whose load was a
clock gate's test enable, held from the repairs (``ODB-0370``), and the
stage now leaves such buffers. The low-power build's ECO stage now
repairs setup to 16 ps (``ECO_SETUP_MARGIN``, 23 cells changed), and the
recovery ran as below (``build/lp/flow/11_recover.log``).

.. table:: Recovery stage on the low-power layout (flow's figures)

   ========================== ================ ================
   Figure                     Before           After
   ========================== ================ ================
   Setup at SS                +16.2 ps         +10.0 ps
   Hold at SS / FF            +24.2 / +7.8 ps  +25.0 / +5.0 ps
   RVT / LVT cells            37,595 / 27,663  49,576 / 14,448
   ``SDFHx1`` RVT / LVT       9,108 / 765      9,599 / 579
   ``SDFHx2`` RVT / LVT       229 / 297        106 / 176
   ``SDFHx3`` RVT / LVT       38 / 15          34 / 67
   ``SDFHx4`` RVT / LVT       6 / 303          6 / 194
   Logic above least drive    4,244            1,707
   ========================== ================ ================

It removed 1,234 buffers, took 4,808 size steps down (2,281 refused),
routed the 6,366 nets that these touched again, and swapped 12,951 cells
to RVT (13,671 refused), in 1,127 s on 4 threads.

5 Attempts at the standard-cell goal
====================================

The goal is at most 23.332 mW in the standard cells, 90% of release
1.1's 25.925 mW. Three attempts were made, each aimed at the classes that
the breakdown of the one before left largest.

.. table:: Attempts at the standard-cell goal (sign-off power check, mW)

   ========= ==================================================== ====== =====
   Attempt   Measures                                             Cells  Share
   ========= ==================================================== ====== =====
   1         clock network and synthesis: tree of four buffer     25.374 97.9%
             sizes in clusters of 32, clock gates beside their
             registers, synthesis at the highest effort (lp_v3,
             routed)
   2         attempt 1 with the logic packed 40 points over the   24.079 92.9%
             cells' share, release 1.1's pins, the ECO stage to
             16 ps and the recovery stage (run lp_record)
   3         attempt 2 with a setup repair after placement that   25.251 97.4%
             sizes instead of buffering, against the repair
             buffers (a3_eco, before recovery; the same flow with
             buffering: 24.705)
   ========= ==================================================== ====== =====

Attempt 2 is the best and is release 1.3. The goal stays open in
``signoff/pending`` with its figure. After attempt 2 the register clock
pins draw 5.51 mW and change only with clock gates in the RTL, the
filter lanes, rotators and FFTs draw 7.97 mW in their combinational
cells on operands that change on nearly every captured cycle, and the
tree buffers switch 2.72 mW into the register clock pins and the tree's
wires. The RTL proposals of specification section 12.4 measure what RTL
changes could add: 1.28 mW in the standard cells from clock gates on the
free-running registers, which with attempt 2 would reach 22.80 mW, and
21.2 mW in the macros' placeholder views.

6 Release 1.3 against release 1.1
=================================

The sign-off figures of both releases are listed below (run whole_6 for
release 1.1, run lp_record for release 1.3; both modes alike).

.. table:: Release 1.1 against release 1.3

   ==================================== ========================== ==========================
   Figure                               Release 1.1                Release 1.3
   ==================================== ========================== ==========================
   Power at TT, workload                83.760 mW                  81.920 mW
   Standard cells                       25.925 mW                  24.079 mW
   Clock                                5.446 mW                   4.501 mW
   Sequential                           9.330 mW                   9.311 mW
   Combinational                        11.149 mW                  10.267 mW
   Macros                               57.835 mW                  57.841 mW
   Leakage                              0.940 mW                   0.927 mW
   Standard cells RVT / LVT / SLVT      41,960 / 27,621 / 0        49,576 / 14,448 / 0
   Cell area                            10,488.8 um2               9,969.9 um2
   Setup, SS / TT / FF                  +28.8 / +201.9 / +269.6 ps +15.0 / +169.8 / +242.7 ps
   Setup TNS, every corner              0                          0
   Hold, SS / TT / FF                   +18.7 / +11.3 / +6.8 ps    +24.3 / +15.3 / +3.6 ps
   Shift setup at 100 MHz, SS           +686.7 ps                  +714.5 ps
   Insertion at SS, latest / mean       320 / 277 ps               299 / 273 ps
   Clock skew (sign-off)                26.2 ps                    30.7 ps
   Port skew, clock slew at TT          14.7 ps, 35.1 ps           14.3 ps, 38.5 ps
   Utilization (own check)              54.3%                      52.0%
   Static drop, VDD / VSS               2.26% / 2.33%              2.14% / 2.32%
   DRC                                  0                          0
   LVS                                  0 opens, 0 shorts          0 opens of 70,227 nets,
                                                                   0 shorts
   Wire length                          359,426 um                 338,105 um
   ==================================== ========================== ==========================

The abstract of release 1.3 (``views/lp/duitama_agc.lef``) equals that
of release 1.1 (``views/gain_limit/duitama_agc.lef``) but for its first
comment line: the same size, the same 224 signal pins and two supplies
on the same layers and rectangles, and the same obstructions. Release
1.3 therefore drops in for release 1.1.

Setup at SS by path class on the final layout (``make GRADE=lp
path-classes CLASSES_STAGE=11_recover CLASSES_PROPAGATED=1
CLASSES_WIRES=extracted``)::

   class            worst_ps failing     tns_ps  worst path
   port_in               0.6       0        0.0  sts_ready -> u_sts.sts_occupancy[15]
   port_out             22.5       0        0.0  u_gain.g_chain[2].code[0] -> gain_code[14]
   coef_broadcast       10.0       0        0.0  u_coef.lane1_coef_even[12] -> u_lane1.part_high[0][20]
   filter_lane          10.0       0        0.0  u_buf_o0.read_data[43] -> u_lane0.part_low[3][18]
   rotator              10.0       0        0.0  u_rot1.in_sin[10] -> u_rot1.re_high[23]
   fft                  10.0       0        0.0  u_fft2.s1_im[0] -> u_fft2.s2_re[17]
   tracker              10.0       0        0.0  u_trk1.loop_shift[1] -> u_trk1.power[15]
   power_acc            -3.1       2       -4.7  u_acc1.low_im[1] -> u_acc1.power_term[19]
   decision             10.1       0        0.0  u_dec.map[2] -> u_dec.update_delta[28]
   gain_ctrl            10.0       0        0.0  u_regs.cfg_gmax[4] -> u_gain.g_chain[1].event_last[3]

Every internal class now ends at the recovery's floor of 10 ps, against
20 to 42 ps in release 1.1: the recovery spent the slack that the
repairs had left. The report times the slow corner alone, and it shows
two accumulator endpoints at -3.1 ps and ``sts_ready`` at +0.6 ps where
the recovery stage, which times both corners with the same extraction,
ended at +10.0 ps. The sign-off times the layout at +15.0 ps, and
``u_acc1.power_term[19]`` at +16.6 ps. Section 8 traces the accumulator
endpoints to the layout tool's timer, which takes the inputs of a gate
that carry one signal as switching together.

7 Sign-off of the four builds
=============================

Run whole_7 is one clean checkout of commit ``bee0ea9`` and one ``make
signoff`` with an empty home folder. It rebuilt release 1.0 and its ECO,
the 1.25 GHz grade and the low-power build from synthesis, and signed off
the four configurations with every project check. The verdicts are
listed below.

.. table:: Verdicts of run whole_7 (commit ``bee0ea9``)

   ========================================= =============== ==================================
   Configuration                             Verdict         Project checks
   ========================================= =============== ==================================
   ``signoff/duitama_agc.toml``              PASS, 29 passed pass, bad inputs fail
   ``signoff/duitama_agc_gain_limit.toml``   PASS, 30 passed pass, bad inputs fail
   ``signoff/duitama_agc_1250.toml``         PASS, 29 passed pass, bad inputs fail
   ``signoff/duitama_agc_lp.toml``           OPEN, 28 passed compare-views fails (53 of 54),
                                             (goals open)    the rest pass, bad inputs fail
   ========================================= =============== ==================================

Not applicable in all four: lock (a clone), antenna, levels and faults,
and frozen but for the ECO. The record check passed for all four, so the
figures of release 1.3 repeat those of run lp_record: 81.920 mW, 24.079
mW in the standard cells, setup +15.0 ps and hold +3.6 ps. The project
check that fails compares the timing model of release 1.3 with the
layout's own timing::

   FAIL  SS/sts_ready/hold: model 94.17 ps, layout 88.71 ps, 5.46 ps pessimistic
   sts_ready      setup    250.70  250.62  +0.08   169.99  165.06  +4.93   126.60  121.60  +5.00
   sts_ready      hold      94.17   88.71  +5.46    77.62   73.46  +4.16    67.39   64.78  +2.61
   53 passed, 1 failed

The check allows 5 ps of pessimism. The arcs of ``sts_ready``, which
drives the load enable of every status output register, are 4 to 5.5 ps
pessimistic in release 1.3, and within 0.3 ps in the 1.25 GHz grade. The
failure was first seen in run lp_record and missed there, because the
run's log was read for the sign-off verdict only. Its cause in the
recovered ``sts_ready`` cone was not traced in this run, and it stood in
``signoff/pending`` until section 8. The release bars on the new configuration (run
release_lp, ``--release`` on the project's build of the same layout)
fail on the open goal alone, with 29 checks passed and the record within
its bounds.

``make signoff`` splits the work into three jobs that run side by side
(``make -j3``): release 1.0 and then its ECO, the 1.25 GHz grade, and the
low-power build. Each job builds its layouts, views and pictures at
``THREADS`` (4), runs its sign-off command and then its project checks.
The sign-off command takes a lock (``flock``), so one run goes at a time
while the other jobs build or check. The builds take 4 to 25 minutes (the
low-power build's recovery stage alone 19 minutes), and each sign-off run
15 to 21 minutes, most of it in the gate-level runs of the settle test.
Run whole_7 took 73.4 minutes from the clean checkout to the last
verdict (wall clock, 697 CPU minutes), against about 70 minutes for the
three configurations of run whole_6 in sequence.

The first attempt at the split ran each job's own make in parallel too,
and the grade's views started before its routed layout existed (``views
need the routed layout``); it was stopped after 7 minutes, and each job's
make now runs with ``-j1``.

8 Timing models written again
=============================

The hold arc of ``sts_ready`` at SS was traced to a single cell. The view
session times ``u_sts.sts_subch[3]`` with 94.17 ps of hold, the
comparison's flat timing of the same layout and SPEF in OpenROAD with
88.71 ps at ``u_sts.sts_valid`` and 94.44 ps of slack at
``sts_subch[3]``. Cell by cell the two paths agree up to the AO32x1
(``_091978_``) ahead of that register. Its arc from B1 gives the same
table values in both timers, but the layout tool's delay calculation
adds a line that OpenROAD's does not::

   B1 v -> Y v
   Delay = 48.009
   Inputs that switch together: delay -5.812, slew -1.286

The layout tool takes the inputs of a gate that carry one signal as
switching together, by default, which makes early edges faster and late
ones slower. The sign-off timer takes each input alone. On the early side
this took 5.5 ps off the path into ``sts_subch[3]``, and the model writer
counted it into the hold arc. On the late side the same setting explains
the accumulator endpoints of section 6. With it off, the same one-corner
session reads its worst setup endpoint at +9.9 ps (``u_fft2.s2_re[17]``),
the accumulators no longer among the worst, and the hold of
``sts_ready`` at 94.05 ps of slack against 93.95 ps in OpenROAD.

The timing-view sessions now set the layout tool's timer to take each
input alone (``tools/views_timer.tcl``, sourced by ``flow/views.tcl``),
and the models of release 1.3 were written again from the same layout
(run views_lp2). The comparison before and after, in ps::

   port       figure   SS model  layout   gap    TT model  layout   gap    FF model  layout   gap
   before
   sts_ready  setup      250.70  250.62  +0.08     169.99  165.06  +4.93     126.60  121.60  +5.00
   sts_ready  hold        94.17   88.71  +5.46      77.62   73.46  +4.16      67.39   64.78  +2.61
   after
   sts_ready  setup      250.66  250.62  +0.04     165.00  165.06  -0.06     121.52  121.60  -0.08
   sts_ready  hold        88.56   88.71  -0.15      73.49   73.46  +0.03      64.85   64.78  +0.07
   54 passed, 0 failed

The minimum period of the SS model fell from 892.1 to 879.6 ps, and no
other arc moved by more than 0.3 ps. Written the same way from their own
layouts (run whole_7's clone for release 1.0 and the ECO, the project's
build for the 1.25 GHz grade), the models of releases 1.0, 1.1 and 1.2
moved by 0.62 ps at most, within the 1% that sign-off's rebuilt check
allows, and their comparisons pass 54 of 54. Their committed models stay
as released.

Run whole_8 is one clean checkout of commit ``6a7e072`` and one ``make
signoff`` with an empty home folder, 67.4 minutes from the checkout to
the last verdict. Its verdicts are listed below.

.. table:: Verdicts of run whole_8 (commit ``6a7e072``)

   ========================================= =============== ==================================
   Configuration                             Verdict         Project checks
   ========================================= =============== ==================================
   ``signoff/duitama_agc.toml``              PASS, 29 passed pass, bad inputs fail
   ``signoff/duitama_agc_gain_limit.toml``   PASS, 30 passed pass, bad inputs fail
   ``signoff/duitama_agc_1250.toml``         PASS, 29 passed pass, bad inputs fail
   ``signoff/duitama_agc_lp.toml``           OPEN, 28 passed pass (compare-views 54 of 54),
                                             (goals open)    bad inputs fail
   ========================================= =============== ==================================

The rebuilt check passed in all four, so the committed models of
releases 1.0, 1.1 and 1.2 hold against models written with the new
setting. The record check of release 1.3 passed with the figures of run
lp_record. The release bars on release 1.3 (run release_lp2, on the
project's build, lock included) fail on the open goal alone::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL duitama_agc_lp (not signed off): 29 passed; failed: goals

The layout stages keep the default. The recovery stage therefore judges
its floors on a timer that can read a path some picoseconds worse than
sign-off does. To see whether that held power back, the recovery stage
was run once more from release 1.3's ``10_eco`` with each input timed
alone (run mis_recover, a scratch copy of the stage). It kept about the
same changes, so the setting is no lever on the standard-cell goal, and
no fourth attempt was built on it. It also ended 0.07 ps under its setup
floor, so the stage stopped and its power was not measured.

.. table:: Recovery stage with the two timer settings (release 1.3's ``10_eco``)

   ============================ =============== ===============
   Figure                       Joint inputs    Each alone
   ============================ =============== ===============
   Buffers removed              1,234           1,240
   Cells downsized              3,100           3,572
   Cells swapped to RVT         12,457          12,039
   Setup at SS at the end       +10.0 ps        +9.93 ps
   ============================ =============== ===============

9 Not run, open and weak
========================

* The standard-cell goal is missed (24.079 against 23.332 mW) and stands
  in ``signoff/pending``. The configuration's verdict is therefore
  SIGNOFF OPEN, and the release bars (``--release``) cannot pass while it
  is open.
* Hold at FF keeps 3.6 ps at sign-off, against 6.8 ps in release 1.1. The
  recovery stage held 4 ps in the flow's timing, which read hold at FF
  1.4 ps above the sign-off on this layout (+5.0 against +3.6 ps), where
  it had read 0.1 to 4.0 ps below it on earlier layouts.
* The flow's path-class report of the final layout, which times the slow
  corner alone, shows two accumulator endpoints at -3.1 ps where the
  recovery stage and the sign-off time the same layout at +10.0 and
  +15.0 ps. The layout tool's joint switching of inputs explains the
  one-corner figure (section 8). Why the recovery stage, with both
  corners loaded and the same setting, read +10.0 ps there was not
  traced. The path-class report keeps the setting.
* The stage power report (``make power-stage``) is usable for the clock
  and the registers only on a new build, because its combinational figure
  with named pins alone is eight times the sign-off's. Every decision of
  section 3 rests on the sign-off's power check, one run per trial.
* Trials differ by 0.2 to 0.3 mW from one placement to the next, so the
  clusters (lp_v2), the gates' moves (lp_v3) and the repair without
  buffering (a3_eco) are not shown to gain or lose.
* The recovery stage's failure on a bad input (a hold margin of -100 ps
  at removed buffers, which the routed layout then missed at FF by
  7.5 ps) was seen once on release 1.1's layout and is not kept as a
  target in ``tests/cases``.
* Fillers beside the cells that the recovery swapped to RVT keep their
  flavour. The DRC deck and LVS pass on the layout, and the kit has no
  implant rule that the deck judges.
* The RTL proposals (specification 12.4) rest on release 1.1's activity;
  none was built or simulated. The macro proposal's 21.2 mW comes from
  the placeholder views, which charge an idle clock edge like an access.
