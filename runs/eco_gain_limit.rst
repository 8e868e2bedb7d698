.. ----------------------------------------------------------------------
.. eco_gain_limit.rst    Functional ECO of release 1.1: GAIN writes held to LIMIT
.. ----------------------------------------------------------------------

=============================================
ECO gain_limit: GAIN writes held to LIMIT
=============================================

1 Change
========

From release 1.1 a GAIN write loads min(max(written code, gmin), gmax),
as specification 5.9 gives it. The change is made as an ECO on the routed
layout of release 1.0 (commit ``fc59f2a``, ``build/flow/10_eco``), whose
RTL, bench and scripts stay as they are. The RTL, reference model, vector
and bench changes are the patches in ``eco/gain_limit/``, which make
applies to a copy in ``build/gain_limit/src``. In the RTL the written code
passes through one limit, ``force_code_limited``, ahead of the code
registers of all four chains and the strobe compare.

2 Layout edit
=============

``flow/eco_gain_limit.tcl`` (``make eco-gain-limit``) reads the routed
database and finds the registers by name: the write code is bits 6:0 of
``u_regs.cap_data``, and the limits are ``u_regs.cfg_gmin`` and
``u_regs.cfg_gmax``. Each write code bit's buffer tree is walked from the
register's QN net. A logic pin whose timing paths all end in the 28 code
registers and the strobe register moves to the limited code, in the
polarity that it saw before. A buffer or inverter whose paths end there
alone loses all its loads and is removed. A logic cell that fed both the
gain control and other registers would stop the script, and none was
found. The walk moved 93 pins and removed one inverter (``rebuffer906``).

The limit is built from kit cells as three 7-bit comparators, each a
prefix tree of 23 cells (written code below gmin, above gmax, and gmin
above gmax), and a one-hot selection per bit: gmax when the code is above
the range, the lower limit when below it (gmax where the limits cross),
else the written code.

.. table:: Cells added

   =========================== ===== ============================================
   Group                       Cells Cells
   =========================== ===== ============================================
   register values, true       21    INVx2
   comparators                 69    AND2x2, XNOR2x2, AO21x1, AO21x2
   selects                     2     INVx1, NOR2x2
   selection per bit           14    AO22x1, AO222x2
   inverted outputs            7     INVx2
   total                       113   all LVT
   =========================== ===== ============================================

The estimate before the run was 113 cells and about 155 nets (one net per
new cell, the 21 register outputs that gain a load, and about 20 nets
that lose moved pins). The ECO's targets in
``signoff/duitama_agc_gain_limit.toml`` are twice that.

The new cells start at the mean of their placed neighbours (the register
inverters at their registers), every other cell is locked, and detailed
placement moves only the new cells into free sites, between x 149.6 and
155.3 um and y 65.9 and 72.9 um, between the register file and the gain
control. The 153 nets whose pins changed lose their wires, and
incremental global routing and detailed routing route them again. Fill,
the supply connection, the rule check and extraction follow. The repair
stage of the flow (``flow/eco.tcl``) then runs on the result, finds no
endpoint under 0 ps and no limit broken, and leaves it as it is: its
``10_eco.def`` equals the edit's ``11_gain_limit.def``. The edit, the
repair stage and the GDS together take under a minute on four threads.

3 Timing of the changed paths
=============================

The paths from the write code and from the limits into the gain codes
and the strobe are given below from the script's own extraction, before
and after the edit (ps).

.. table:: Changed paths, worst slack

   ====================== ============= ============= ============= =============
   Paths from             Setup SS      Hold SS       Hold FF       Where
   ====================== ============= ============= ============= =============
   write code, before     +256.8        +141.7        +56.9         1.0 layout
   limits, before         +63.9         +141.5        +62.0         1.0 layout
   write code, after      +106.5        +162.0        +69.8         routed ECO
   limits, after          +44.3         +149.6        +69.8         routed ECO
   ====================== ============= ============= ============= =============

The worst path after the edit starts at ``u_regs.cfg_gmin[4]``, passes
the gmin > gmax comparator, the lower limit and the selection of bit 6,
and ends in ``u_gain.gain_strobe`` through the strobe compare. The
layout's worst setup path stays the one of release 1.0, at +19.7 ps in the
flow's timing and +28.8 ps in sign-off, and hold at FF in the flow's
timing stays +3.0 ps.

4 Runs that failed on the way
=============================

The gates were sized from the slack above, and four runs of the edit were
judged at routing.

.. table:: Runs of the edit (setup at SS, ps)

   === ======================================================= ========= =========
   Run Change                                                  Write     Limits
   === ======================================================= ========= =========
   1   RVT cells; select gates ahead of the selection; every   -31.4     -70.3
       inverter of the old tree kept and driven again
   2   LVT cells; the lower limit selected ahead of the        +102.5    +33.6
       selection; loads moved past inverters that fed the
       gain control alone, which go
   3   XNOR inputs from the true values, so that each QN net   +91.4     +31.4
       takes only an inverter and AND2 inputs
   4   register inverters INVx2 in place of INVx1              +106.5    +44.3
   === ======================================================= ========= =========

Run 1 lost about 90 ps in two inverters in series, the new output
inverter and an old one of the tree, and 57 ps in a select stage ahead of
the AO222. In run 2 the limits' slack was taken by the window update's
own limit path, whose register QN net had gained two XNOR inputs (+19 ps
at the QN pin). Run 3 moved those loads off the QN nets, but the INVx1
register inverters, each with five loads, became the slow stage. Run 4 is
the one kept. A first sign-off of run 4 stopped in the frozen check,
because the netlist reader refused a cell and a net of one name. The nets
now carry the suffix ``_y``.

5 Sign-off and project checks
=============================

One ``make signoff`` of a clean checkout of commit ``657b365`` (run
whole_3) rebuilt release 1.0 and then the ECO. Both configurations gave
SIGNOFF PASS with 30 checks passed: ``duitama_agc`` with frozen not
applicable, and ``duitama_agc_gain_limit`` with frozen applicable and
passing (antenna, levels and faults not applicable in both). Every
project check passed on each layout, and each failed on its bad input.
The figures of release 1.0 equal those of run whole_2. The release bars
on the ECO's configuration then passed on the same build (run release_2).
The ECO's figures were recorded once before, by run gain_limit_record on
the same layout.

The verdicts and the frozen and goal items of run whole_3 read::

   SIGNOFF PASS duitama_agc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS duitama_agc_gain_limit: 31 passed; not applicable: antenna, levels, faults
   frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   frozen  listed: 0 frozen.except names that match no change
   goals   cells_moved 0 (at most 0)
   goals   cells_added 113 (at most 226)
   goals   nets_rerouted 161 (at most 310)

.. table:: Sign-off figures of the ECO (run whole_3)

   ===================================== ======================= =======================
   Figure                                Release 1.0             Release 1.1 (ECO)
   ===================================== ======================= =======================
   cells added / removed / resized       none                    113 / 1 / 0
   cells moved                           none                    0 (at most 0)
   nets rerouted                         none                    161 (at most 310)
   frozen ports, pins, pin order,        not applicable          0 changes each
   outline, clock tree, placement
   setup, func, SS / TT / FF (ps)        +28.8 / +203.3 / +269.9 +28.8 / +201.9 / +269.6
   hold, both modes, SS / TT / FF (ps)   +18.7 / +11.3 / +7.05   +18.7 / +11.3 / +6.82
   setup, shift, SS (ps)                 +686.7                  +686.7
   clock mean arrival / skew, SS (ps)    245.1 / 26.2            245.1 / 26.2
   insertion, latest / mean (own, ps)    320 / 277               320 / 277
   utilization (own)                     54.2%                   54.3%
   SLVT share (own)                      0%                      0%
   static drop, TT, VDD / VSS            2.26% / 2.33%           2.26% / 2.33%
   power, TT, workload                   83.76 mW                83.76 mW
   DRC                                   0 violations            0 violations
   LVS                                   0 opens of 75,237 nets  0 opens of 75,349 nets
   cells after synthesis                 62,468                  62,926 (patched RTL)
   mutants, all / control                27 of 30 / 18 of 20     27 of 30 / 18 of 20
   coverage, lines / branches            99.0% / 97.6%           99.1% / 97.8%
   ===================================== ======================= =======================

The ECO's netlist was proved equal to a fresh synthesis of the patched
copy (equiv: every register, output and macro input proved) and to the
patched RTL (rtl). In rtl, 1,253 compare points of the multipliers and
accumulators rest on random runs, as in release 1.0, and none of them is
in the gain control. The fresh synthesis of the patched RTL has 62,926
cells, 458 more than that of release 1.0, while the edit adds 113, so
only the proof uses it.

The worst hold path at FF moved from ``u_fft3.out_im[8]`` to
``u_fft2.out_re[3]`` (+7.05 ps, a shift path) to ``scan_in[3]`` to
``u_fft3.product1_low[10]`` (+6.82 ps), and the worst setup path at TT,
from ``sts_ready``, read 1.4 ps less. Neither path's nets were rerouted,
and the flow's own timing of the ``scan_in[3]`` path is the same in both
layouts (+4.81 ps). The change comes from the reference register of the
input delays, not from the path, as section 7 shows. In the clock gates
the ECO changes nothing: 13 of the 238 are RVT in both layouts (query of
specification 8.3 on ``build/gain_limit/flow/10_eco.v``).

The views of the ECO's layout passed the view check (284 items in each
mode) and the model comparison (54 figures), and each check failed on its
bad views. Their LEF equals the one of release 1.0 apart from the header
line. Sign-off's rebuilt comparison of the two releases' models found the
TT and FF models within its tolerance and one group of the SS model
different.

6 Bench
=======

The ``registers`` run of the patched bench writes GAIN below gmin, at
gmin, at gmax and above gmax (LIMIT 20 to 90), with gmin > gmax (100 and
30, where gmax must win), a LIMIT write that moves no code, and a write
of the code a chain already holds, whose gain event must show in the
beats after a 9 dB step and must make no strobe. A write meets a backoff
of its chain in one edge, as chain 2 backs off at every edge of a clip
burst that covers every edge at which the write can arrive. At the end of
the run the bench places a write in the edge of a window update of chain
0 from a reference write's edge, and the code must take the written value
in that edge. The run was seen to fail on the RTL of release 1.0 and on a
copy in which the write of the held code made no gain event, and to pass
on the patched RTL.

On the RTL of release 1.0 the run fails at the first write below gmin::

   ERROR edge 26336 (ring slot 5869): gain change to f003614 expected by edge 26335 did not happen
   ERROR edge 26336 (ring slot 5869): gain_code f003605, expected f003614
   ERROR edge 26565 (ring slot 5919): read 009 from edge 26463 = 78006c05, expected 78006c14 (mask ffffffff)

With no gain event for the write of the held code, chain 1's beats after
the step differ::

   ERROR edge 34478 (ring slot 7678): beat occupancy 1010 rssi 00001300 subchannel 3, expected 1010 00000000 3
   ERROR edge 34479 (ring slot 7678): beat occupancy 1010 rssi 54617979 subchannel 4, expected 1010 54616d79 4

Eight hand-made mutants of the limit and its priority (gmin winning, gmax
for every low code, gmin tested first, the strobe from the raw code, no
upper limit, no lower limit, the update winning over the write, the write
winning over the backoff) each failed the run. The other runs' vectors do
not change.

Of the sign-off draw, one mutant lands in the new limit (bit 3 of the
crossed-limits choice inverted) and is caught. The survivors are the five
of release 1.0, none in the new logic. A second draw (``--seed 2``), which
is not the sign-off draw, left a hold-off counter bit of
``agc_gain_ctrl`` alive, and the ``registers`` run now ends a hold-off of
every chain exactly at its last edge, which catches it. That draw still
reaches only 25 of 30 over all modules, with survivors in
``agc_round_sat``, ``agc_dl_mem``, ``agc_acc_mem``, ``agc_reset_sync``,
``agc_power_acc`` and ``agc_decision``, outside the change. They are not
answered here.

7 Hold at FF on scan_in[3]
==========================

The path from ``scan_in[3]`` through ``rebuffer6114`` to the SI pin of
``u_fft3.product1_low[10]`` is the same in both layouts, and so is its
capture clock. The SDCs count every input delay from
``at_mean_arrival clk_core``, which in each corner's timing run takes as
reference pin the register whose clock arrival, midway between early and
late, is nearest the mean of the 10,607 clk_core registers. At FF and at
TT four registers lie within 1 fs of that mean. The new and rerouted nets
of the edit run beside the gated clocks of ``u_regs.u_cg_ctrl``,
``u_regs.u_cg_limit``, ``u_regs.u_cg_mask`` and ``u_acc0.u_cg_value``,
whose wiring is unchanged, and raise their capacitance by up to 0.37 fF.
This delays 300 registers by up to 0.38 ps at FF and moves the mean by
0.42 fs at FF and 0.64 fs at TT, which is enough to change the nearest
register at every corner. The new reference registers have the same
midpoint to within 1 fs but a wider spread between early and late arrival.
Every clk_core input path therefore starts 0.295 ps earlier for hold at
FF, and 1.44 ps later for setup and 1.44 ps earlier for hold at TT. The
clk_ring ports keep their reference and their slack, and at SS the change
stays under 0.02 ps. The flow's own timing starts the input at 129.3 ps in
both layouts.

The path's figures in sign-off's timing are given below (ps). The FF
figures are the same in the func and shift modes, and the func setup path
from ``sts_ready`` to ``u_sts.sts_rssi[24]`` at TT is added for
comparison.

.. table:: scan_in[3] to u_fft3.product1_low[10], sign-off timing

   ================================== ========================= ===========================
   Figure                             Release 1.0               Release 1.1 (ECO)
   ================================== ========================= ===========================
   reference register, FF             u_fft0.delay3_re[1][17]   u_coef.g_word[36].shadow[2]
   its arrival, midpoint / early, FF  140.510 / 130.0           140.511 / 129.7
   mean clock arrival, FF             140.5102                  140.5106
   port, rebuffer6114, SI wire, FF    7.1 / 23.8 / 6.6          7.1 / 23.8 / 6.6
   data arrival, FF                   167.5                     167.2
   clock arrival at capture CLK, FF   147.6                     147.6
   required time, FF                  160.4                     160.4
   hold slack, FF                     +7.112                    +6.817
   reference register, TT             u_rot0.product_re[7]      u_trk2.power[1]
   its arrival, midpoint / late, TT   178.120 / 191.0           178.121 / 192.5
   sts_ready setup slack, TT          +203.325                  +201.881
   ================================== ========================= ===========================

The worst hold path of release 1.0 (``u_fft3.out_im[8]`` to
``u_fft2.out_re[3]``) stays at +7.050 ps in both, so the ECO's worst hold
at FF is the port path above.

The nets were compared in sign-off's own extraction, which is one SPEF
for all corners. The data nets and the seven nets of the capture clock,
from ``clk_core`` to ``clknet_leaf_1__011288_``, have equal total and
coupling capacitance and resistance in both. In both DEFs their wiring is
equal, and so are their neighbours within 0.5 um on the same or an
adjacent layer (10 nets for ``scan_in[3]`` and 248 for ``net6114``), none
of them rerouted or added. The nearest ECO wire lies 34 um from
``net6114`` and 8.5 um from ``clknet_0_clk_core``, the net after the root
buffer. Of the 769 clock nets, 20 differ in capacitance and none in wiring
or resistance. The four largest are listed below (fF).

.. table:: Clock nets whose extraction differs

   ================== =================== ================ ===================
   Net                Driver              Total, 1.0 / 1.1 Coupling, 1.0 / 1.1
   ================== =================== ================ ===================
   ``_011362_``       u_regs.u_cg_ctrl    3.616 / 3.983    1.384 / 1.785
   ``_011146_``       u_regs.u_cg_limit   4.589 / 4.835    1.087 / 1.317
   ``_011361_``       u_regs.u_cg_mask    2.814 / 3.039    0.851 / 1.101
   ``_011242_``       u_acc0.u_cg_value   8.371 / 8.524    1.623 / 1.802
   ================== =================== ================ ===================

The other 16 differ by less than 0.05 fF. Most of the added coupling is
to nets of the new cells (``eco_limit.w1_y``, ``eco_limit.w3_y``,
``eco_limit.crossed_y``) and to rerouted nets (``net902``, ``_000062_``).
The change is a property of the reference choice, and any edit near a
clock net can move the port figures by as much again.

The figures come from two runs of the slack check, one after the other,
on the built layouts::

   signoff run signoff/duitama_agc.toml --only slack --out build/h_hold/base -j 4
   signoff run signoff/duitama_agc_gain_limit.toml --only slack --out build/h_hold/eco -j 4

Both ended with the slack check passed and hold_slack_ns 0.00705 and
0.006817. The paths were read from ``timing/func/FF/hold.rpt`` and
``timing/func/TT/setup.rpt``, the reference and register arrivals from
the ``reference`` and ``sink`` lines of ``sta.tsv``, and the nets from
``parasitics/FF.spef`` of each folder and from the two ``10_eco.def``.

8 Not checked
=============

The window-update case rests on the bench's own placement of the write,
since the specification leaves the crossing's latency free. The vectors
of the patched model were regenerated once outside the build and found
equal to the patch; the build applies them and does not regenerate them.
