.. ----------------------------------------------------------------------
.. release.rst    Release notes of Duitama-AGC
.. ----------------------------------------------------------------------

====================
Duitama-AGC releases
====================

Sections 1 to 5 describe release 1.0, section 6 release 1.1, which
changes one register rule by an ECO on the layout of release 1.0, and
section 7 release 1.2, which adds a 1.25 GHz grade of release 1.1's
function. Section 8 describes the testbench update that followed.
Sections 9 to 11 describe releases 1.3 (low power), 1.4 (clock gates)
and 1.5 (spare and revision cells), and section 12 release 1.5.1, a
metal-only change of release 1.5.

1 Release
=========

Release 1.0 of ``duitama_agc`` is the design at commit ``fc59f2a``. It was
built from one clean checkout of that commit by one ``make signoff`` (run
whole_2), which gave SIGNOFF PASS and passed every project check, and the
release bars of the sign-off command
(``signoff run signoff/duitama_agc.toml --release``, run release_1) then
passed on the same build with nothing open. The release is named by that
commit, and the repository holds no tag for it. This note and the records
of those runs (``runs/signoff_2.rst``) were added after that commit. The
commits between ``fc59f2a`` and this note changed only run records, the
README, the integration notes and this note, and no source, script or view
of the design.

2 Deliverables
==============

The hand-off views are built by ``make views`` from the final layout and
are listed below.

.. table:: Views of release 1.0

   ============================== ============================================ ==============
   View                           Content                                      Where
   ============================== ============================================ ==============
   GDS                            layout; the SRAM macros stay empty cells     built
   abstract LEF                   die, pins, M9 supply pins, obstructions      ``views/``
   Liberty at SS, TT and FF       timing model of the functional mode          ``views/``
   routed netlist                 without fill and tap cells                   built
   SPEF at SS, TT and FF          extraction with the kit's rules              built
   SDC of ``func`` and ``shift``  constraints with their reasons               built
   ============================== ============================================ ==============

``make check-views`` holds every view to the layout and constraints that
it came from, and fails on each of its three bad views. ``make
compare-views`` holds the timing models to the layout's own timing at nine
ports of every interface and three corners. Sign-off's rebuilt check holds
the committed abstract and models to the views of the run. The RTL, the
constraints, the reference model and the flow are in the repository.

3 Figures
=========

Each target of the specification is given below against the figure of
run whole_2.

.. table:: Targets and results

   ==================================== ====================== ==================================
   Target                               Limit                  Release 1.0
   ==================================== ====================== ==================================
   ``clk_core`` setup, SS / TT / FF     slack >= 0 at 889 ps   +28.8 / +203.3 / +269.9 ps
   Hold, SS / TT / FF, both modes       slack >= 0             +18.7 / +11.3 / +7.1 ps
   Shift setup at 100 MHz, SS           slack >= 0             +686.7 ps
   ``clk_core`` insertion delay, SS     350 ps                 320 ps latest, 277 ps mean
   Clock skew, SS                       none set               26.2 ps
   SLVT share                           25%                    0%
   Utilization                          54%                    54.2%
   Die area                             22,950 um2             22,907.5 um2
   Static IR drop, TT, VDD / VSS        3%                     2.26% / 2.33%
   DRC                                  stock block's classes  0 violations
   LVS                                  clean                  clean
   Cycles per frame                     48                     48
   Clip to backoff                      7 cycles               4 cycles
   ==================================== ====================== ==================================

The DRC deck ran on 50 of the die's 247 windows, as the sign-off command
samples a die of this size, and 71,035 markers of the 12 rules that stock
blocks also break were not judged.

4 Known limitations
===================

The following limitations apply to release 1.0:

* The SRAM macros are the kit's placeholders, with typical-only Liberty
  views and no layout. Every timing figure on a macro path, the macros'
  part of the timing models, and the power and drop figures are
  estimates.
* Sign-off adds the specification's 17.5 mW of macro power to the 40.3 mW
  that the macros' views already draw. The drop meets 3% with both.
* Hold at FF has 7.1 ps of margin. Flat timing at a chip can read hold
  inside a block a few ps worse.
* Five mutants of the sign-off sample survive. Each is argued equivalent
  in the testbench notes, section 5.
* The ring node's number is a parameter (default 1), fixed in these views.
* Of the 238 clock gates, 13 are RVT (seven ``ICGx8DC``, three
  ``ICGx6p67DC``, two ``ICGx5p33DC`` and one ``ICGx2``), although the
  block specification, section 8.3, said that every gate is LVT. Every
  gate is an ``ICGx2`` LVT cell up to detailed placement. The timing
  repair after the clock tree may resize a gate to any size and flavour,
  and these 13 came out RVT. The worst setup path at SS
  (``u_rot1.in_cos[10]`` to ``u_rot1.re_high[24]``, +28.8 ps) launches
  behind the RVT gate ``u_rot1.u_cg_operand`` and captures behind an LVT
  gate, so its two clocks track differently from corner to corner. The
  sign-off figures include the gates as they stand. The scripts of
  release 1.0 are unchanged, and the specification now gives the count.

5 Not checked
=============

The views have not been read into a chip-level design. The timing models
were compared with the layout at nine ports, not at every port, and cover
only the functional mode. No capture mode of scan is constrained or
checked. The DRC deck sampled the die, as section 3 says.

6 Release 1.1
=============

6.1 Change
----------

From release 1.1 a GAIN write loads its code held to LIMIT,
min(max(written code, gmin), gmax), so that no write puts a code outside
LIMIT on ``gain_code`` (specification 5.9 and 5.11, interface notes
section 1.2). Nothing changes at the pins. The rule was found in a review
of release 1.0 (design review record, finding V8).

6.2 Build
---------

Release 1.1 is the design at commit ``657b365``. It is a functional ECO
on the routed layout of release 1.0, whose RTL, bench and scripts stand
unchanged in the repository, so that ``make`` still rebuilds and signs
off release 1.0. The RTL, reference model, vector and bench changes are
the patches in ``eco/gain_limit/``, which the build applies to a copy in
``build/gain_limit/src``. ``flow/eco_gain_limit.tcl`` adds the limit to
the routed database of release 1.0 with 113 LVT cells placed in free
sites, moves 93 pins to the limited code, removes one inverter that fed
only those pins, and routes the 161 changed nets again. No placed cell
moved and none was resized. The timing repair stage then found nothing to
repair. The run record "ECO gain_limit: GAIN writes held to LIMIT" gives
the details.

One clean checkout of that commit and one ``make signoff`` (run whole_3)
rebuilt release 1.0 and the ECO, and gave SIGNOFF PASS for both sign-off
configurations, ``signoff/duitama_agc.toml`` and
``signoff/duitama_agc_gain_limit.toml``, with every project check passing
on each layout. The release bars on the ECO's configuration then passed
on the same build with nothing open (run release_2). The ECO's
configuration holds the layout to the one of release 1.0 in its frozen
table (ports, pins, pin order, outline, clock tree and placement) and to
its own targets: no cell moved, and at most twice the estimated 113 cells
and 155 nets.

6.3 Deliverables
----------------

The views of release 1.1 are built by ``make gain-limit-views`` from the
ECO's layout, and the abstract LEF and the Liberty models stand in
``views/gain_limit/``. The LEF equals the one of release 1.0 apart from its
header line. The TT and FF models lie within sign-off's rebuilt tolerance
of those of release 1.0 (1% or 0.5 ps), and the SS model differs from
1.0's in one table group. GDS, netlist, SPEF and SDC are built as for
release 1.0.

6.4 Figures
-----------

Each target of the specification is given below for both releases, from
run whole_3.

.. table:: Targets and results of releases 1.0 and 1.1

   ==================================== ====================== ============================ ============================
   Target                               Limit                  Release 1.0                  Release 1.1
   ==================================== ====================== ============================ ============================
   ``clk_core`` setup, SS / TT / FF     slack >= 0 at 889 ps   +28.8 / +203.3 / +269.9 ps   +28.8 / +201.9 / +269.6 ps
   Hold, SS / TT / FF, both modes       slack >= 0             +18.7 / +11.3 / +7.1 ps      +18.7 / +11.3 / +6.8 ps
   Shift setup at 100 MHz, SS           slack >= 0             +686.7 ps                    +686.7 ps
   ``clk_core`` insertion delay, SS     350 ps                 320 ps latest, 277 ps mean   320 ps latest, 277 ps mean
   Clock skew, SS                       none set               26.2 ps                      26.2 ps
   SLVT share                           25%                    0%                           0%
   Utilization                          54%                    54.2%                        54.3%
   Die area                             22,950 um2             22,907.5 um2                 22,907.5 um2
   Static IR drop, TT, VDD / VSS        3%                     2.26% / 2.33%                2.26% / 2.33%
   DRC                                  stock block's classes  0 violations                 0 violations
   LVS                                  clean                  clean                        clean
   Cycles per frame                     48                     48                           48
   Clip to backoff                      7 cycles               4 cycles                     4 cycles
   ==================================== ====================== ============================ ============================

6.5 Known limitations
---------------------

The limitations of release 1.0 (section 4) apply to release 1.1, and the
clock gates are the same 238, 13 of them RVT. In addition:

* Hold at FF has 6.8 ps of margin, 0.2 ps less than in release 1.0, on
  the path from ``scan_in[3]``, whose net the ECO did not reroute. The
  path and its capture clock are the same in both layouts. The ECO's new
  wires beside four gated clock nets moved the mean clock arrival by
  under 1 fs, which changed the register that the input delays count
  from at FF and TT (run record "ECO gain_limit", section 7).
* The limit logic's worst path, from ``u_regs.cfg_gmin`` through the
  strobe compare, has 44 ps of setup slack at SS in the flow's timing,
  against 64 ps for the paths from the limits before the ECO.
* The bench places the write in the edge of a window update by its own
  timing, since the specification leaves the crossing's latency free.


7 Release 1.2
=============

7.1 Change
----------

Release 1.2 adds a 1.25 GHz speed grade of release 1.1's function:
``clk_core`` at 800 ps, with the same RTL function, ports, port budgets,
outline, pins and macros. The 1.125 GHz grade (releases 1.0 and 1.1)
stays as released, and the same checkout builds and signs off all three.
Specification section 11 gives the grade's plan.

7.2 Build
---------

Release 1.2 is the design at commit ``490c350``. The grade takes the
patched copy of release 1.1's RTL, synthesizes it for 800 ps with RVT and
LVT cells, and lays it out with the flow of release 1.0 under the grade's
settings (``grades/1250.mk``, ``make GRADE=1250``): its constraints
(``constraints/1250``), SLVT allowed in the repairs from the clock tree
on, clock gates and tree buffers held LVT, and its own build folder
``build/g1250``. No RTL change was needed: every path class meets once
the RTL is synthesized for 800 ps. The run record "1.25 GHz grade" gives
the path classes before and after, and each attempt.

One clean checkout of that commit and one ``make signoff`` (run whole_4)
rebuilt release 1.0, the ECO of release 1.1 and the grade, and gave
SIGNOFF PASS for the three configurations ``signoff/duitama_agc.toml``,
``signoff/duitama_agc_gain_limit.toml`` and
``signoff/duitama_agc_1250.toml``, with every project check passing on
each layout. The release bars on the grade's configuration then passed on
the same build with nothing open (run release_3).

7.3 Deliverables
----------------

The views of the grade are built by ``make GRADE=1250 views`` from its
routed layout: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
at the three corners and the SDC of both modes. The LEF and the Liberty
models stand in ``views/1250/``, and sign-off holds them equal to the
views of each run. The pictures are ``doc/layout_1250.png`` and
``doc/layout_1250_routed.png``.

7.4 Figures
-----------

Each target of the specification is given below for the grade, from run
whole_4, beside release 1.1.

.. table:: Targets and results of release 1.2

   ==================================== ====================== ============================ ============================
   Target                               Limit                  Release 1.1, 889 ps          Release 1.2, 800 ps
   ==================================== ====================== ============================ ============================
   ``clk_core`` setup, SS / TT / FF     slack >= 0             +28.8 / +201.9 / +269.6 ps   +24.0 / +138.0 / +191.8 ps
   Setup TNS, every corner              0                      0                            0
   Hold, SS / TT / FF, both modes       slack >= 0             +18.7 / +11.3 / +6.8 ps      +17.2 / +10.9 / +6.2 ps
   Shift setup at 100 MHz, SS           slack >= 0             +686.7 ps                    +593.2 ps
   ``clk_core`` insertion delay, SS     350 ps                 320 ps latest, 277 ps mean   308 ps latest, 277 ps mean
   Clock skew, SS                       none set               26.2 ps                      34.0 ps
   SLVT share                           25%                    0%                           11.0% (7,855 cells)
   Clock gates and tree buffers         LVT                    13 of 238 gates RVT          all LVT (238 gates,
                                                                                            438 tree cells)
   Utilization                          54%                    54.3% (band 53 to 55%)       55.1% (band 54.1 to 56.1%)
   Die area                             22,950 um2             22,907.5 um2                 22,907.5 um2
   Power at TT, workload                none set               83.76 mW                     93.55 mW
   Leakage at TT                        none set               0.940 mW                     1.024 mW
   Static IR drop, TT, VDD / VSS        3%                     2.26% / 2.33%                2.53% / 2.58%
   DRC                                  stock block's classes  0 violations                 0 violations
   LVS                                  clean                  0 opens of 75,349 nets       0 opens of 76,914 nets
   Cycles per frame                     48                     48                           48
   Clip to backoff                      7 cycles               4 cycles                     4 cycles
   ==================================== ====================== ============================ ============================

The power figures include the macros' stated power, 57.8 mW at 889 ps and
64.2 mW at 800 ps, as estimates. The grade's cells are 40,698 RVT,
23,003 LVT and 7,855 SLVT (71,556 standard cells, 64,475 logic cells).

7.5 Known limitations
---------------------

The limitations of release 1.0 (section 4) apply to the grade, except
that its clock gates are all LVT. In addition:

* Hold at FF has 6.2 ps of margin.
* The grade's own utilization band is 54.1% to 56.1%, derived in
  specification 11.5 from the cell area that synthesis at 800 ps adds.
* Setup at SS has 24.0 ps of margin, and the rotator, the coefficient
  broadcast and the tracker loop are within 20 ps of it in the flow's
  timing of the routed layout.

7.6 Testbench weaknesses
------------------------

The testbench, its cases and the reference model were locked for this
release and are unchanged. A second draw of the sign-off's mutants
(``--seed 2``, not the sign-off draw) on release 1.1's patched copy left
the survivors listed below. They are weaknesses of the testbench and
stay open until it next changes. The testbench notes cannot list them,
because they are locked with the bench.

.. table:: Survivors of the second mutant draw (run gain_limit_seed2)

   ===== ==================== ==========================================================
   No.   Module               Mutant
   ===== ==================== ==========================================================
   6     ``agc_round_sat``    ``sticky | floor_part[0]`` stuck at 1 in the rounding of
                              ``u_lane1.g_narrow[2].u_round``
   19    ``agc_dl_mem``       ``u_buf_e1.read_pending`` stuck at 1
   20    ``agc_acc_mem``      ``u_acc1.write_enable`` stuck at 1 at the macro's
                              write enable
   22    ``agc_reset_sync``   ``u_reset_core.scan_mode`` stuck at 0 at the bypass
                              inverter
   27    ``agc_power_acc``    ``u_acc0.sweep_active`` stuck at 1 in the write enable
   99    ``agc_decision``     ``u_acc0.acc_val_valid`` stuck at 1 as the condition of
                              ``decide_first_frame``
   ===== ==================== ==========================================================

The draw caught 25 of 30 mutants over all modules (83%, against the bar of
85%), and the control draw passed its bar with mutant 99 alive. The
sign-off draw, on which every release is judged, is unchanged (27 of 30
and 18 of 20). None of these mutants has been argued equivalent.

Section 8 answers these mutants.

8 Testbench update
==================

8.1 Change
----------

The testbench of the three releases was renewed at commit ``0794a73``,
with no change to the RTL, the layouts or the views. New phases at the end
of four runs catch the survivors that a port can show: the hold-off
length on every chain (``clip``), commits that reach the core on a slot's
first read and MASK through its reads (``coef``), exact rounding ties and
saturation at every narrowing (``tones``), and a +1 step held by a
hold-off, steps capped by the wideband level, gmin above gmax and a chain
that trails G by 16,384 frames (``settle``). Every existing vector line is
unchanged. The survivors that no port shows are answered by a new project
check, the invariant check, which asserts inside the RTL on every run the
invariant that each one rests on, and by equivalence attempts on the
mutated modules (run mutant_proofs). The bench notes, section 5, list
every survivor with what checks it. The four-state reset check now builds
its bad input from the RTL under test, the patched copy for the ECO and
the grade.

8.2 Figures
-----------

The mutant draws and the coverage of the renewed bench are given below for
release 1.0 and the ECO's patched copy, which gave the same verdicts
(runs renewal_s1 to renewal_s3 and renewal_gl_s1 to renewal_gl_s3, run
record "Testbench renewal after 1.2").

.. table:: Mutants and coverage of the renewed bench

   ============================ ========================= =========================
   Figure                       Bench of release 1.2      Renewed bench
   ============================ ========================= =========================
   sign-off draw                27 of 30, 18 of 20        27 of 30, 18 of 20
   ``--seed 2`` draw            25 of 30, 18 or 19 of 20  26 of 30, 19 of 20
   ``--seed 3`` draw            25 of 30, 17 of 20        27 of 30, 18 of 20
   lines, release 1.0           99.05%                    100% (1,365)
   branches, release 1.0        97.57%                    100% (575)
   all runs, simulation         2.7 s                     8.3 to 10.5 s
   ============================ ========================= =========================

8.3 Sign-off
------------

One clean checkout of commit ``0794a73`` and one ``make signoff`` (run
whole_6) rebuilt release 1.0, the ECO of release 1.1 and the 1.25 GHz
grade with the renewed bench and gave SIGNOFF PASS for all three
configurations, with the lock not applicable in a clone. The lock check
passes on the project's checkout (run lock_5). The layout figures and the
record are unchanged, and the rebuilt check held the committed views
equal to those of the run. The sign-off draw caught 27 of 30 and 18 of
20 on each configuration, and the bench reached every line and branch of
each (1,365 and 575 on release 1.0, 1,371 and 580 on the ECO and the
grade). Every project check passed on each layout and failed on its bad
input; the grade's own checks were finished in a second call on the same
build, after the first was stopped by a full disk. CI passed in 12.1
minutes on commit ``e2f2861``. The first ``make signoff`` of the renewed
bench (run whole_5, commit ``f9888bf``) had also passed, but at the
grade's 0.8 ns period the ``coef`` phase missed the bypass of the
coefficient bank, which ``0794a73`` answers.

8.4 Open items
--------------

* Fifteen survivors of the three draws remain, each argued in the bench
  notes, section 5, and checked by the invariant check. The equivalence
  checker proved four of them equal (the square's bit 1, the reset
  bypass select, the hold-off limit against a 1-bit constant and the
  window start of ``u_acc1``); for the others it found the module's own
  pins different and gave no answer on the whole design within 600 s.
* The invariant check runs in two-state simulation.
* The saturation phase of ``tones`` catches a lowered filter limit only
  on chain 0, and at the FFT output a missing saturation but not a limit
  moved up to 40000.
* The trailing phase of ``settle`` makes each gate-level run of it take
  about 2 minutes on the synthesized netlist and 6 on the final one.

9 Release 1.3
=============

9.1 Change
----------

Release 1.3 is release 1.1's function at 1.125 GHz, implemented again
from synthesis to draw less power in the standard cells, with the same
ports, pins, outline, macro places, grid, constraints and register map.
No RTL changed. Releases 1.0, 1.1 and 1.2 stay as released, and the same
checkout builds and signs off all four. Specification section 12 gives
the breakdown of release 1.1's power, the measures, the goals and the
RTL proposals.

9.2 Build
---------

The build takes the patched copy of release 1.1's RTL and lays it out
with the flow scripts under its own settings (``grades/lp.mk``, ``make
GRADE=lp``, build folder ``build/lp``): synthesis at the highest mapping
effort, the logic placed 40 points over the cells' share of the rows,
every pin at release 1.1's rectangle, a clock tree of ``BUFx4f`` to
``BUFx12`` in clusters of 32 with each clock gate moved to its registers,
clock cells held LVT, the ECO stage to 16 ps of setup, and a recovery
stage on the routed layout (``flow/recover_power.tcl``) that removes
buffers, takes cells down in size and swaps cells to RVT down to a floor
of 10 ps of setup at SS and 4 ps of hold. The run record "Power recovery
of release 1.1" gives every trial and attempt.

The sign-off of the build (``signoff/duitama_agc_lp.toml``, run
lp_record) passed 28 checks and left one item open: the goal on the
standard-cell power, 24.079 mW against 23.332 mW (90% of release 1.1's),
which stands in ``signoff/pending`` after three attempts. Release 1.3 is
therefore SIGNOFF OPEN and not signed off on that goal, and every limit
of the specification is met. The release bars on the configuration fail
on that goal alone (run release_lp, 29 checks passed).

A first whole run (run whole_7, commit ``bee0ea9``) passed every project
check but the comparison of release 1.3's timing models with its layout
(``make GRADE=lp compare-views``). Their hold arc of ``sts_ready`` at SS
was 5.46 ps pessimistic, over the 5 ps allowed. The layout tool's timer
takes the inputs of a gate that carry one signal as switching together,
which sign-off does not, and the model writer counted that into the arc.
The view sessions now time each input alone (``tools/views_timer.tcl``),
and the models of release 1.3 were written again from the same layout,
within 0.3 ps of its timing at every port.

One clean checkout of commit ``6a7e072`` and one ``make signoff`` (run
whole_8, 67.4 minutes) rebuilt release 1.0, the ECO of release 1.1, the
1.25 GHz grade and release 1.3, and gave SIGNOFF PASS for the first three
configurations and SIGNOFF OPEN for release 1.3, with the same figures as
run lp_record. Every project check passed on the four layouts and failed
on its bad input. The models of releases 1.0, 1.1 and 1.2, written the
same way, stay within the 1% that the rebuilt check allows, so their
committed models are unchanged. The release bars on release 1.3 fail on
the open goal alone (run release_lp2, 29 checks passed).

9.3 Deliverables
----------------

``make GRADE=lp views`` builds the views from the routed layout: GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at the three
corners and the SDC of both modes. The LEF and the Liberty models stand
in ``views/lp/``, and sign-off holds them equal to the views of each run.
The LEF equals release 1.1's but for its comment line, so release 1.3
drops in for release 1.1. The pictures are ``doc/layout_lp.png`` and
``doc/layout_lp_routed.png``.

9.4 Figures
-----------

Each figure is given below for release 1.3 (run lp_record) beside
release 1.1 (run whole_6, power from run power_11).

.. table:: Targets and results of release 1.3

   ==================================== ====================== ============================ ============================
   Target                               Limit                  Release 1.1                  Release 1.3
   ==================================== ====================== ============================ ============================
   ``clk_core`` setup, SS / TT / FF     slack >= 0             +28.8 / +201.9 / +269.6 ps   +15.0 / +169.8 / +242.7 ps
   Setup TNS, every corner              0                      0                            0
   Hold, SS / TT / FF, both modes       slack >= 0             +18.7 / +11.3 / +6.8 ps      +24.3 / +15.3 / +3.6 ps
   Shift setup at 100 MHz, SS           slack >= 0             +686.7 ps                    +714.5 ps
   ``clk_core`` insertion delay, SS     350 ps                 320 ps latest, 277 ps mean   299 ps latest, 273 ps mean
   Clock skew, SS                       none set               26.2 ps                      30.7 ps
   SLVT share                           25%                    0%                           0%
   Clock gates and tree buffers         LVT                    13 of 238 gates RVT          all LVT (238 gates,
                                                                                            539 tree cells)
   Utilization                          54%                    54.3% (band 53 to 55%)       52.0% (band 51.8 to 53.8%)
   Power at TT, workload                none set               83.76 mW                     81.92 mW
   Standard cells at TT                 at most 23.332 mW      25.925 mW                    24.079 mW (open)
   Clock power at TT                    at most 5.554 mW       5.446 mW                     4.501 mW
   Leakage at TT                        at most 0.959 mW       0.940 mW                     0.927 mW
   Static IR drop, TT, VDD / VSS        3%                     2.26% / 2.33%                2.14% / 2.32%
   DRC                                  stock block's classes  0 violations                 0 violations
   LVS                                  clean                  0 opens of 75,349 nets       0 opens of 70,227 nets
   Cycles per frame                     48                     48                           48
   Clip to backoff                      7 cycles               4 cycles                     4 cycles
   ==================================== ====================== ============================ ============================

The cells of release 1.3 are 49,576 RVT and 14,448 LVT (64,024 standard
cells, 9,969.9 um2), against 41,960 RVT and 27,621 LVT (69,581,
10,488.8 um2) in release 1.1. The power figures include the macros'
stated power, 57.8 mW, as estimates.

9.5 Known limitations
---------------------

The limitations of release 1.0 (section 4) apply, except that every clock
gate is LVT. In addition:

* The standard-cell goal is missed: 24.079 mW, 92.9% of release 1.1's,
  against 90%. The register clock pins (5.51 mW) and the datapath logic
  of the lanes, rotators and FFTs (7.97 mW) are out of reach without
  clock gates in the RTL (specification 12.4).
* Hold at FF has 3.6 ps of margin, against 6.8 ps in release 1.1. The
  recovery stage held hold at FF to 4 ps in the flow's timing, which read
  1.4 ps above the sign-off here.
* Setup at SS has 15.0 ps of margin, and every internal path class is
  within 10 ps of it in the flow's timing, because the recovery spent the
  slack above its floor.
* The utilization band of 51.8% to 53.8% is the build's own, derived in
  specification 12.3 from the cell area that its synthesis saves.
* The layout stages time with the layout tool's default of inputs that
  switch together. The recovery stage may therefore have stopped a few
  picoseconds short of what sign-off allows; one trial with each input
  timed alone kept about the same changes (run mis_recover).
* The eleven mutants that rest on invariants without a finished proof
  carry over unchanged, since the RTL is release 1.1's.

10 Release 1.4
==============

10.1 Change
-----------

Release 1.4 adds clock gates to release 1.1's RTL: one on each of the 13
macro clock pins, enabled by the macro's own enable, and 43 on register
groups of the free clock, on their load enables (697 bits). It changes no
port, memory, pipeline stage or latency, and every port sees the values
and cycles of release 1.1. The change is the patch
``eco/clock_gating/rtl.patch`` on release 1.1's patched copy, and the
build is ``make GRADE=gated`` (``grades/gated.mk``) with the low-power
build's measures on release 1.1's die, pins and macro places. Releases 1.0
to 1.3 stay as released, and the same checkout builds and signs off all
five. Specification section 13 gives the gates, the registers left on the
free clock, the checks and the goals.

10.2 Build and sign-off
-----------------------

A trial through the clock tree gave the gated pins' insertion, slew and
FF hold and the read-data setup before the rest of the layout (run
cg_trial), and nothing missed. The sign-off of the build
(``signoff/duitama_agc_gated.toml``, run cg_record) gave SIGNOFF PASS with
29 checks and every goal met, and every project check passed and failed
on its bad input, the lockstep comparison with release 1.1, the macro
gate assertions and the shift check of the gated clocks among them.

One clean checkout of commit ``1288011`` and one ``make signoff`` with an
empty HOME (run whole_10, 88.2 minutes, four jobs side by side with four
threads each and the sign-off command one run at a time) rebuilt release
1.0, the ECO of release 1.1, the 1.25 GHz grade, release 1.3 and release
1.4. It gave SIGNOFF PASS for ``signoff/duitama_agc.toml`` (29 checks),
``duitama_agc_gain_limit.toml`` (30), ``duitama_agc_1250.toml`` (29) and
``duitama_agc_gated.toml`` (29), and SIGNOFF OPEN for
``duitama_agc_lp.toml`` on its listed goal alone (28), with the lock
check not applicable in a clone without the lock beside it. Release 1.4's
figures equal those of run cg_record. Every project check passed on the
five layouts and failed on its bad input. The release bars on the new
configuration then passed with nothing open (run release_gated, 30
checks, lock and record included), and ``--only lock`` passes for the
other four configurations (run lock_8). Commits after ``1288011`` change
only documents and records.

10.3 Deliverables
-----------------

``make GRADE=gated views`` builds the views from the routed layout: GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at the three
corners and the SDC of both modes. The LEF and the Liberty models stand
in ``views/gated/``. The LEF equals release 1.1's but for its comment
line (the same 224 signal pins and two supplies on the same layers and
rectangles, and the same obstructions), so release 1.4 drops in for
releases 1.1 and 1.3. The pictures are ``doc/layout_gated.png`` and
``doc/layout_gated_routed.png``.

10.4 Figures
------------

Each figure is given below for release 1.4 (run cg_record) beside
releases 1.1 and 1.3.

.. table:: Targets and results of release 1.4

   ==================================== ====================== ===================== ===================== =====================
   Target                               Limit                  Release 1.1           Release 1.3           Release 1.4
   ==================================== ====================== ===================== ===================== =====================
   ``clk_core`` setup, SS / TT / FF     slack >= 0             +28.8 / +201.9 /      +15.0 / +169.8 /      +11.2 / +165.2 /
                                                               +269.6 ps             +242.7 ps             +245.8 ps
   Setup TNS, every corner              0                      0                     0                     0
   Hold, SS / FF, both modes            slack >= 0             +18.7 / +6.8 ps       +24.3 / +3.6 ps       +19.4 / +3.8 ps
   Shift setup at 100 MHz, SS           slack >= 0             +686.7 ps             +714.5 ps             +710.1 ps
   ``clk_core`` insertion delay, SS     350 ps                 320 ps latest         299 ps latest         286 ps latest
   Gated macro clock pins, SS           350 ps                 none gated            none gated            273 ps latest
   Clock skew, SS                       none set               26.2 ps               30.7 ps               49.2 ps
   SLVT share                           25%                    0%                    0%                    0%
   Clock gates                          LVT                    238, 13 RVT           238, all LVT          294, all LVT
   Utilization                          54%                    54.3%                 52.0%                 52.3% (band 51.9
                                                                                                           to 53.9%)
   Power at TT, workload                61.017 mW (1.4)        83.76 mW              81.92 mW              59.80 mW
   Macros at TT                         37.685 mW (1.4)        57.84 mW              57.84 mW              36.63 mW
   Standard cells at TT                 23.332 mW              25.925 mW             24.079 mW (open)      23.169 mW
   Clock power at TT                    4.591 mW (1.4)         5.446 mW              4.501 mW              4.445 mW
   Leakage at TT                        0.940 mW (1.4)         0.940 mW              0.927 mW              0.927 mW
   Static IR drop, TT, VDD / VSS        3%                     2.26% / 2.33%         2.14% / 2.32%         1.50% / 1.66%
   DRC                                  stock block's classes  0 violations          0 violations          0 violations
   LVS                                  clean                  0 opens               0 opens               0 opens of 71,117
   Cycles per frame                     48                     48                    48                    48
   Clip to backoff                      7 cycles               4 cycles              4 cycles              4 cycles
   ==================================== ====================== ===================== ===================== =====================

The standard cells of release 1.4 are 51,174 RVT and 13,811 LVT (64,985
placed cells, 10,044.8 um2 of cell area), with 294 clock gates and 622
tree cells, all LVT. The power figures include the macros' stated power
as estimates: the placeholder views charge an idle clock edge like an
access, so the macro saving must be measured again on any view that
replaces them.

10.5 Known limitations
----------------------

The limitations of release 1.3 (section 9.5) apply, except that the
standard-cell goal is met and the stages time each input of a gate alone.
In addition:

* Hold at FF has 3.8 ps of margin, at the write data of ``u_acc1``'s
  register file, whose gated write clock arrives 23.7 ps after the data
  registers' clock against a 50 ps hold time.
* Two register gates, ``u_dlc.u_cg_index`` and ``u_dlc.u_cg_branch``, do
  not pay: the first saves 0.7 uW net and the second loses 0.4 uW.
* No sequential equivalence proof of release 1.1's and release 1.4's RTL
  was attempted. The lockstep comparison of every register and macro read
  on every run stands for it, and a gate that opens more often than it
  must on a register group changes no register and is not seen by it.
* Sign-off's mutant draw on the new RTL caught 27 of 30 and 18 of 20.
  The lockstep comparison catches survivors 14, 96 and 103 in a register,
  none of them at a port, and it cannot serve as a second bench of
  sign-off, whose mutant check builds every bench on a flat netlist.
  Survivor 29 opens the gate of one RSSI register for power levels of
  subchannel 13, which never come (invariant ``power_level_subch``), and
  survivor 5 is the bit that ``square_bit1`` holds at zero.

11 Release 1.5
==============

11.1 Change
-----------

Release 1.5 adds 117 spare-cell clusters and a metal revision field to
release 1.4. ``ID`` bits 3 to 0 are driven by four pairs of tie cells in
the register file, so that a metal-only change can move the revision, and
the spare clusters (two NAND2, two NOR2, two inverters, AOI21, OAI21,
AOI22, OAI22, XOR2, a buffer, a scan flop and a tie pair, all LVT) stand
on a 13 by 9 grid over the standard-cell area with their inputs tied and
outputs open. It changes no port, memory, pipeline stage or latency, and
``ID`` still reads ``0x44414701``. The revision cells are the patch
``eco/spare_cells/rtl.patch`` on release 1.4's patched copy, and the build
is ``make GRADE=spare`` (``grades/spare.mk``) with release 1.4's measures
on release 1.1's die, pins and macro places. The ECO and recovery stages
keep 50 ps of setup at SS on the control units, so that a later
metal-only fix has room. Releases 1.0 to 1.4 stay as released, and the
same checkout builds and signs off all six builds. Specification section
14 gives the cells, the grid, the checks and the goals.

11.2 Build and sign-off
-----------------------

The sign-off of the build (``signoff/duitama_agc_spare.toml``, run
spare_record) gave SIGNOFF PASS with 29 checks and every goal met, and
every project check passed and failed on its bad input: the spare check,
the revision trial, the lockstep comparison with release 1.4, the
gated-clock shift check with its new capture cycles, the gate figures and
the base-layer digests among them. Sign-off's comparison of the committed
digests failed once, as it should, on a layout with one cell moved by one
site (run spare_moved).

One clean checkout of commit ``0aeb066`` and one ``make signoff`` with an
empty HOME (run whole_11, 95.5 minutes, exit 0) rebuilt release 1.0, the
ECO of release 1.1, the 1.25 GHz grade, release 1.3, release 1.4 and
release 1.5 in five jobs side by side, each building its layouts at four
threads, with the sign-off command one run at a time under a lock. It
gave SIGNOFF PASS for ``signoff/duitama_agc.toml`` (29 checks),
``duitama_agc_gain_limit.toml`` (30), ``duitama_agc_1250.toml`` (29),
``duitama_agc_gated.toml`` (29) and ``duitama_agc_spare.toml`` (29), and
SIGNOFF OPEN for ``duitama_agc_lp.toml`` on its listed goal alone (28),
with the lock check not applicable in a clone without the lock beside
it. Release 1.5's figures equal those of run spare_record, the rebuilt
base-layer digests among its views. Every project check passed on the six
layouts and failed on its bad input. The release bars on the new
configuration then passed with nothing open (run release_spare, 30
checks, lock and record included), and ``--only lock`` passes for the
other five configurations (run lock_9).

11.3 Deliverables
-----------------

``make GRADE=spare views`` builds the views from the routed layout: GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at the three
corners, the SDC of both modes and the digests of the GDS layers up to
``M1``. The LEF, the Liberty models and the digests stand in
``views/spare/``. The LEF equals release 1.1's but for its comment line
(the same 224 signal pins and two supplies on the same layers and
rectangles, and the same obstructions), so release 1.5 drops in for
releases 1.1, 1.3 and 1.4. The pictures are ``doc/layout_spare.png``, with
the spare and revision cells in magenta, and ``doc/layout_spare_routed.png``.

11.4 Figures
------------

Each figure is given below for release 1.5 (run spare_record) beside
release 1.4 (run cg_record).

.. table:: Targets and results of release 1.5

   ==================================== ====================== ===================== =====================
   Target                               Limit                  Release 1.4           Release 1.5
   ==================================== ====================== ===================== =====================
   ``clk_core`` setup, SS / TT / FF     slack >= 0             +11.2 / +165.2 /      +13.8 / +170.7 /
                                                               +245.8 ps             +240.4 ps
   Setup TNS, every corner              0                      0                     0
   Hold, SS / FF, both modes            slack >= 0             +19.4 / +3.8 ps       +26.3 / +4.0 ps
   Shift setup at 100 MHz, SS           slack >= 0             +710.1 ps             +661.6 ps
   Control units, worst setup at SS     50 ps (1.5, recovery)  7.0 ps                38.9 ps (``u_gain``)
   ``clk_core`` insertion delay, SS     350 ps                 286 ps latest         284 ps latest
   Gated macro clock pins, SS           350 ps                 273 ps latest         250 ps latest
   Clock skew, SS                       none set               49.2 ps               41.2 ps
   SLVT share                           25%                    0%                    0%
   Utilization                          54%                    52.3% (band 51.9      53.1% (band 52.8
                                                               to 53.9%)             to 54.8%)
   Power at TT, workload                61.017 mW              59.80 mW              59.81 mW
   Macros at TT                         37.685 mW              36.63 mW              36.63 mW
   Standard cells at TT                 23.332 mW              23.169 mW             23.183 mW
   Clock power at TT                    4.591 mW               4.445 mW              4.432 mW
   Leakage at TT                        0.940 mW               0.927 mW              0.929 mW
   Static IR drop, TT, VDD / VSS        3%                     1.50% / 1.66%         1.51% / 1.67%
   Spare cells                          reach 12 um            none                  1,755 in 117
                                                                                     clusters, 8.64 um
   DRC                                  stock block's classes  0 violations          0 violations
   LVS                                  clean                  0 opens of 71,117     0 opens of 70,298
   Cycles per frame                     48                     48                    48
   Clip to backoff                      7 cycles               4 cycles              4 cycles
   ==================================== ====================== ===================== =====================

The standard cells of release 1.5 are 50,409 RVT and 15,299 LVT (65,708
placed cells, 10,216.7 um2 of cell area), the 1,755 spare cells and eight
revision cells among them, with 294 clock gates and 603 tree cells, all
LVT. The spares leak 1.7 uW of the 0.929 mW at TT. The power figures
include the macros' stated power as estimates, as for release 1.4.

11.5 Known limitations
----------------------

The limitations of release 1.4 (section 10.5) apply. In addition:

* Four endpoints of ``u_gain`` (the enables of three chain clock gates at
  38.9 to 41.3 ps and ``event_clean_held`` at 46.2 ps) and 11 endpoints
  reached from the ``sts_ready`` port (47.5 ps) keep less than the 50 ps
  that the control units were to keep for a late fix. The ``gain_strobe``
  register keeps 56.1 ps.
* The spare flops carry ``dont_touch``, which the plan had kept off them
  because the tree builder stops on such a flop. With their clock pins
  tied low they are no sinks, and the tree was built without a stop.
* The layout that reaches the recovery stage with its worst setup between
  10 and 15 ps skips the recovery's size and buffer steps.
* The lockstep comparison cannot run as a second bench of sign-off, so
  sign-off's mutant check on release 1.5's RTL keeps the survivors of
  release 1.4 (5, 14, 29, 96 and 103). Survivor 103 is caught by the
  comparison with release 1.4 as a bad case of ``make spare-lockstep-case``.

12 Release 1.5.1
================

12.1 Change
-----------

Release 1.5.1 is release 1.5 with one rule of the gain port changed and
the metal revision moved from 1 to 2, made in the metal layers of
release 1.5's routed layout alone. ``gain_strobe`` is now high for the one
cycle after every edge at which a code changed or a GAIN write was taken,
so a write of the code a chain already holds, or a write that loses to a
backoff, raises the strobe, and software can bring the RF front end back
in line after resetting it. ``ID`` reads ``0x44414702``. Nothing else
changes: codes, gain events, clip latency, frame, ports, pins and
outline are those of release 1.5. The function is the patches under
``eco/gain_strobe``, and the layout is an ECO script on release 1.5's
final database (``make GRADE=spare eco-gain-strobe``). Specification
section 15 gives the rule, the netlist change and the results.

The change uses two spare cells of cluster ``spare_11_4`` and moves the
read pins of revision bits 0 and 1 to their other tie cells. No cell is
added, removed, resized or moved.

.. table:: Spares used and nets changed

   ============================================ ============================================
   Item                                         Place or change
   ============================================ ============================================
   ``spare_11_4_nand2_0`` (``NAND2x1``, LVT)    (160.272, 62.100) um, inputs ``_053764_`` and
                                                the inverted write pulse ``_010484_``
   ``spare_11_4_inv_1`` (``INVx2``, LVT)        (162.486, 62.100) um, drives
                                                ``_111759_/A1``, the strobe's gate
   Changed nets (9)                             ``_053764_``, ``_010484_``,
                                                ``eco_strobe_nand_y``, ``eco_strobe_inv_y``,
                                                ``spare_11_4_low``, ``_020175_``,
                                                ``_022987_``, ``_020176_``, ``_022081_``
   ============================================ ============================================

12.2 Build and sign-off
-----------------------

The ECO stage starts only once release 1.5's rebuilt layout has the
committed base-layer digests. It edits the connections, holds every other
net (70,289) as special wiring, routes the nine changed nets on ``M2`` to
``M7`` (38 um, 114 vias, no violation) and encodes their wiring into the
edited database. The configuration ``signoff/duitama_agc_gain_strobe.toml``
holds release 1.5's base with sign-off's frozen check (base layers,
clock tree, pins, pin order, outline, and ``V7`` to ``M9``), bounds
``nets_rerouted`` by the nine changed nets and carries release 1.4's
five power goals. ``M1`` is not held there: the router draws no wire on
it, but sign-off counts the lower enclosures of the V1 vias onto the
reconnected pins as changes of ``M1`` (run gs_frozen1, 9 vias and nothing
else). Its sign-off gave SIGNOFF PASS with 30 checks (run gs_record), and
every project check of the ECO's layout passed and failed on its bad
input.

One clean checkout of commit ``ce38e5f`` and one ``make signoff`` with an
empty HOME (run whole_12, 140.4 minutes, exit 0) rebuilt every build in
five jobs side by side, each building its layouts at four threads, with
the sign-off command one run at a time under a lock. The fifth job built
release 1.5, signed it off with its checks, and then made the ECO of
release 1.5.1 on that rebuilt layout and signed it off. It gave SIGNOFF
PASS for ``signoff/duitama_agc.toml`` (29 checks),
``duitama_agc_gain_limit.toml`` (30), ``duitama_agc_1250.toml`` (29),
``duitama_agc_gated.toml`` (29), ``duitama_agc_spare.toml`` (29) and
``duitama_agc_gain_strobe.toml`` (30), and SIGNOFF OPEN for
``duitama_agc_lp.toml`` on its listed goal alone (28), with the lock check
not applicable in a clone without the lock beside it. The ECO's DEF was
the same file as that of run gs_record, and its figures were equal. Every
project check passed on the seven layouts and each of the 103 bad inputs
failed. The release bars on the new configuration then passed with nothing open
(run release_strobe, 31 checks, lock, record and frozen included), and
``--only lock`` passes for all seven configurations (run lock_10).

12.3 Masks
----------

The GDS files of releases 1.5 and 1.5.1 were compared layer by layer on
the flattened top cell (``make GRADE=spare gds-masks``, run gs_record's
layout). Twelve masks change, ``M2`` to ``M7`` and ``V1`` to ``V6``, with
the shapes listed below. ``M1``, every layer below it and ``V7`` to
``M9`` are unchanged, and no cell instance is added, removed or moved.
A metal fix of release 1.5.1 therefore costs the twelve masks from ``V1``
to ``M7``.

.. table:: Polygons found in one GDS alone, per changed mask

   ====== ========== ============ ================
   Mask   Only 1.5   Only 1.5.1   XOR area (um2)
   ====== ========== ============ ================
   M2     11         12           0.108
   V1     13         15           0.009
   V2     15         18           0.011
   M3     7          16           0.223
   V3     3          15           0.008
   M4     1          13           0.212
   V4     0          10           0.006
   M5     0          9            0.265
   V5     0          8            0.006
   M6     0          5            0.343
   V6     0          2            0.002
   M7     0          1            0.114
   ====== ========== ============ ================

12.4 Deliverables
-----------------

``make GRADE=spare gain-strobe-views`` builds the views of the ECO's
layout, and the LEF, the Liberty models at SS, TT and FF and the layer
digests stand in ``views/gain_strobe/``. The LEF equals release 1.5's
but for its comment line, so release 1.5.1 drops in for releases 1.1,
1.3, 1.4 and 1.5. The timing models were built again and their port
figures lie within 0.13 ps of release 1.5's. The pictures are
``doc/layout_gain_strobe.png``, the floorplan with the used spares and
the rerouted wires, and ``doc/layout_gain_strobe_eco.png``, a close view
of the change with the wires drawn by layer.

12.5 Figures
------------

Each figure is given below for release 1.5.1 (run gs_record) beside
release 1.5 (run spare_record).

.. table:: Targets and results of release 1.5.1

   ==================================== ====================== ===================== =====================
   Target                               Limit                  Release 1.5           Release 1.5.1
   ==================================== ====================== ===================== =====================
   ``clk_core`` setup, SS / TT / FF     slack >= 0             +13.8 / +170.7 /      +13.8 / +170.7 /
                                                               +240.4 ps             +240.4 ps
   Setup TNS, every corner              0                      0                     0
   Hold, SS / TT / FF, both modes       slack >= 0             +26.3 / +15.2 /       +26.3 / +15.2 /
                                                               +4.0 ps               +4.0 ps
   Shift setup at 100 MHz, SS           slack >= 0             +661.6 ps             +661.6 ps
   ``gain_strobe`` setup, SS            slack >= 0             56.1 ps               22.2 ps
   ``gain_strobe`` hold, FF             slack >= 0             60.0 ps               43.1 ps
   ``clk_core`` insertion delay, SS     350 ps                 284 ps latest         284 ps latest
   Utilization                          54%                    53.1%                 53.1%
   Power at TT, workload                61.017 mW              59.808 mW             59.808 mW
   Macros at TT                         37.685 mW              36.625 mW             36.625 mW
   Standard cells at TT                 23.332 mW              23.183 mW             23.183 mW
   Clock power at TT                    4.591 mW               4.432 mW              4.432 mW
   Leakage at TT                        0.940 mW               0.929 mW              0.929 mW
   Static IR drop, TT, VDD / VSS        3%                     1.51% / 1.67%         1.51% / 1.67%
   Cells added / removed / moved        none                   n/a                   0 / 0 / 0
   Nets rerouted                        at most 9              n/a                   9
   DRC                                  stock block's classes  0 violations          0 violations
   Cycles per frame                     48                     48                    48
   Clip to backoff                      7 cycles               4 cycles              4 cycles
   ==================================== ====================== ===================== =====================

12.6 Known limitations
----------------------

The limitations of release 1.5 (section 11.5) apply. In addition:

* The ``gain_strobe`` path is now the tightest endpoint of the gain unit,
  22.2 ps of setup at SS with sign-off's extraction and 14.0 ps with the
  layout tool's. A further fix on that path has less room than the 50 ps
  that release 1.5 kept.
* Two spares of cluster ``spare_11_4`` are used. The cluster stays in the
  reach figure, since its other 13 cells are free.
* Sign-off's frozen check cannot hold ``M1`` for a change that reconnects
  pins on ``M1``. The per-mask comparison of the GDS files, a project
  check, stands in for that layer.

13 Release 2.0 (in progress)
============================

13.1 Change
-----------

Release 2.0 is revision 3 of the function (section 14), with no RTL
change, laid out again on a square die of 151.308 x 151.200 um for a
second access-point chip (``make GRADE=square``, specification sections
16 and 17.3). Samples enter on the south edge, gain and status leave on
the east edge, the ring ports are on the north edge, and the core clock,
reset and scan ports are on the west edge. ``ID`` reads ``0x44414703``.
The block drops in for no release 1.x: its die, LEF and pin map are new
(integration notes section 18).

13.2 Status
-----------

Release 2.0 is not released. Its sign-off with the record on revision
3's layout (run rs_square_record) passed 28 checks and met every goal,
and failed only the goals check on the pending row of its standard-cell
power, which that layout no longer misses (22.955 mW against 23.332 mW).
The row has been removed from ``signoff/pending``, and the release bars
on the same layout then passed with nothing open (run square_release, 30
checks, lock and record included). The whole clean run of all
configurations has not been run on it.

.. table:: Sign-off figures of release 2.0 (run rs_square_record)

   ==================================== ====================== ======================
   Figure                               Limit or goal          Release 2.0
   ==================================== ====================== ======================
   Setup, func, SS / TT / FF            slack >= 0             +14.0 / +178.6 / +250.7 ps
   Hold, SS / TT / FF                   slack >= 0             +21.0 / +12.8 / +4.2 ps
   Setup, shift, SS                     slack >= 0             +674.0 ps
   ``clk_core`` insertion, latest       350 ps                 284 ps (mean 266 ps)
   Clock skew                                                  29.6 ps
   SLVT share                           25%                    0%
   Utilization                          52.8% to 54.8%         53.5%
   Die area                             22,950 um2             22,877.8 um2
   Static IR drop, TT, VDD / VSS        3%                     1.81% / 1.13%
   Power at TT, total                   61.017 mW              59.576 mW
   Power, standard cells                23.332 mW              22.955 mW
   Power, macros                        37.685 mW              36.621 mW
   Power, clock                         4.591 mW               4.111 mW
   Power, leakage                       0.940 mW               0.929 mW
   DRC                                  stock block's classes  0 violations
   LVS                                  clean                  clean
   Spare clusters, reach                12 um                  121 clusters, 8.53 um
   ==================================== ====================== ======================

The project's checks of release 1.5 passed on the routed layout (scan
shift through the nine chains, four-state reset of RTL and netlist,
gated clocks in shift, gate figures, insertion, clock flavour,
utilization, spares and the revision trial, which reads ``0x44414703``),
and each failed on its bad input. The run record "Floorplan of the
square outline" gives the floorplan trial and the status input budget,
and the run record "Revision 3, strobe after a core reset" the layouts
of revision 3, on which the clock tree first stopped on the insertion
limit until the edge bands were released before it.

14 Release 1.5.2
================

14.1 Change
-----------

Release 1.5.2 carries revision 3 of the function, made in the metal
layers of release 1.5.1's routed layout alone (``make GRADE=spare
eco-reset-strobe``, specification section 17). After every core reset,
``gain_strobe`` is now high for the one cycle after core edge 3 with 64
on every chain, so an RF controller that applies the codes on the strobe
holds what gain control holds before any backoff or window update is
computed from it. Up to revision 2 a core reset alone left the front end
at its old codes: a chain at code 20 before the reset was moved to 52 by
the first overload after it, +16 dB where -6 dB was asked for. ``ID``
reads ``0x44414703``. Nothing else changes: codes, gain events, clip
latency, frame, every other port cycle, pins and outline are those of
release 1.5.1. The function is the patches under ``eco/reset_strobe``,
applied after release 1.5.1's.

The change uses four more spare cells, two of cluster ``spare_10_5`` and
two of ``spare_10_4``, and one existing NOR2 of the reset counter, and
moves the read pins of revision bit 0 back to its high tie cell. No cell
is added, removed, resized or moved, and 13 nets change their pins
(specification section 17.2).

14.2 Build and sign-off
-----------------------

The ECO stage starts only once release 1.5.1's rebuilt layout has its
committed base-layer digests. It edits the connections, holds every other
net as special wiring, routes the 13 changed nets on ``M2`` to ``M7``
(108 um, 231 vias, no violation) and encodes their wiring into the edited
database. The configuration ``signoff/duitama_agc_reset_strobe.toml``
holds release 1.5.1's base with sign-off's frozen check (base layers,
clock tree, pins, pin order, outline, and ``V7`` to ``M9``), bounds
``nets_rerouted`` by the 13 changed nets and carries release 1.4's five
power goals. Its sign-off gave SIGNOFF PASS with 30 checks (run
rs_metal_record), with the final netlist proved equal to the synthesis
of revision 3's RTL and to the RTL. Every project check of the ECO's
layout passed and failed on its bad input: scan shift, four-state reset,
gated clocks in shift, gate figures, insertion, clock flavour,
utilization, SLVT, the spare check with the six spares of releases 1.5.1
and 1.5.2 listed as used, the revision trial (``0x44414703``, and
``0x44414702`` with bit 0 moved), the base-layer digests, the view checks
and the per-mask comparison with release 1.5.1. The release bars then
passed with nothing open (run rs_metal_release, 31 checks, lock, record
and frozen included). No whole clean run of ``make signoff`` has been
made with it.

14.3 Masks
----------

The GDS files of releases 1.5.1 and 1.5.2 differ on ``M2`` to ``M7`` and
``V1`` to ``V6`` alone, 12 masks, with no cell instance added, removed or
moved (``make GRADE=spare reset-strobe-masks``). ``M1``, every layer
below it and ``V7`` to ``M9`` are unchanged.

14.4 Deliverables
-----------------

``make GRADE=spare reset-strobe-views`` builds the views of the ECO's
layout, and the LEF, the Liberty models at SS, TT and FF and the layer
digests stand in ``views/reset_strobe/``. The LEF equals release 1.5.1's
but for its comment line, so release 1.5.2 drops in for releases 1.1,
1.3, 1.4, 1.5 and 1.5.1. The pictures are ``doc/layout_reset_strobe.png``
and the close view ``doc/layout_reset_strobe_eco.png``.

14.5 Figures
------------

Each figure is given below for release 1.5.2 (run rs_metal_record) beside
release 1.5.1 (run gs_record).

.. table:: Targets and results of release 1.5.2

   ==================================== ====================== ===================== =====================
   Target                               Limit                  Release 1.5.1         Release 1.5.2
   ==================================== ====================== ===================== =====================
   ``clk_core`` setup, SS / TT / FF     slack >= 0             +13.8 / +170.7 /      +13.8 / +171.5 /
                                                               +240.4 ps             +240.4 ps
   Setup TNS, every corner              0                      0                     0
   Hold, SS / TT / FF, both modes       slack >= 0             +26.3 / +15.2 /       +26.3 / +14.3 /
                                                               +4.0 ps               +4.0 ps
   Shift setup at 100 MHz, SS           slack >= 0             +661.6 ps             +661.6 ps
   ``gain_strobe`` setup, SS            slack >= 0             22.2 ps               24.9 ps (own timer on
                                                                                     sign-off's parasitics)
   Power at TT, workload                61.017 mW              59.808 mW             59.808 mW
   Standard cells at TT                 23.332 mW              23.183 mW             23.183 mW
   Macros / clock / leakage at TT       37.685 / 4.591 /       36.625 / 4.432 /      36.625 / 4.432 /
                                        0.940 mW               0.929 mW              0.929 mW
   Static IR drop, TT, VDD / VSS        3%                     1.51% / 1.67%         1.51% / 1.67%
   Cells added / removed / moved        none                   0 / 0 / 0             0 / 0 / 0
   Nets rerouted                        at most 13             9                     13
   DRC                                  stock block's classes  0 violations          0 violations
   LVS                                  clean                  clean                 clean, 70,304 nets
   Clip to backoff                      7 cycles               4 cycles              4 cycles
   ==================================== ====================== ===================== =====================

14.6 Known limitations
----------------------

The limitations of release 1.5.1 (section 12.6) apply. Six spares are
now used, in clusters ``spare_11_4``, ``spare_10_4`` and ``spare_10_5``.
The bench's directed case of a GAIN write, a core reset and an overload
is seen to fail on release 1.5.1's RTL only with the bench's error limit
raised, because the ``core_reset`` run stops at the limit on the other
reset-strobe errors first.
