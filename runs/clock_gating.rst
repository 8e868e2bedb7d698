.. ----------------------------------------------------------------------
.. clock_gating.rst    Runs of release 1.4, clock gates in the RTL
.. ----------------------------------------------------------------------

=====================================
Clock gates in the RTL, release 1.4
=====================================

1 Design
========

Release 1.4 is release 1.1's RTL with 56 clock gates added by
``eco/clock_gating/rtl.patch``: 13 on the macro clock pins and 43 on
register groups of the free clock (specification section 13). It is
built with ``make GRADE=gated`` (``grades/gated.mk``) on release 1.1's
die, pins and macro places, with the low-power build's measures, and its
stages time each input of a gate alone. Power figures are from the
sign-off's power check at TT on the workload at 889 ps, in mW.

2 Starting point
================

Run warm_1 was one ``make signoff`` of commit ``eb7a192`` on this machine
with an empty build folder, to have releases 1.0 to 1.3 and their sign-off
runs at hand. It gave SIGNOFF PASS for ``duitama_agc.toml``,
``duitama_agc_gain_limit.toml`` and ``duitama_agc_1250.toml`` and SIGNOFF
OPEN for ``duitama_agc_lp.toml`` on its listed goal, with the figures of
runs power_11 and lp_record. Its view checks failed on two layouts,
because ``flow/setup.tcl`` and ``flow/cts.tcl`` were edited while it ran
and a view target started the stages again, which left the GDS older
than the DEF. The run is not a verdict. ``make power-proposals`` on its
run of release 1.1 gave every figure of specification section 12.4 again
(21.210 mW of idle macro edges, 0.801 mW realistic for the free-running
registers) and the table of register groups from which the gates were
chosen.

3 Trial through the clock tree
==============================

The clock tree stage puts each macro gate and a ``BUFx12`` leaf beside
the pin and connects the gate one stage above the register leaf nearest
to the pin. Run cg_trial took the build to the tree and read the figures
that the plan asks for before the rest of the layout (``make GRADE=gated
gate-figures FIGURE_DB=build/gated/flow/7_cts.odb``), with wires
estimated from the placement::

   macro                        pin    arrival_ps   slew_ps   vs_mean hold_ff_ps
   u_acc0.u_mem.u_macro         wclk       247.9      29.7     -21.1       14.3
   u_acc1.u_mem.u_macro         wclk       263.6      29.8      -5.4       14.1
   u_buf_e0.u_macro             wclk       275.5      30.0       6.6       21.4
   u_buf_o0.u_macro             rclk       241.8      27.9     -27.1       32.7
   u_sts.u_log.u_macro          clk        288.9      48.1      20.0       14.4
   FIGURE new_gated_latest_ps 294.2
   FIGURE register_latest_ps 304.1
   FIGURE read_data_setup_ss_ps 29.2
   FIGURE macro_gate_enable_setup_ss_ps 251.2

The 13 gated pins arrive at 242 to 289 ps against a register mean of
269 ps, the 697 newly gated registers by 294 ps, and the block's latest
sink at 304 ps, within 350 ps. The slew is 28 to 30 ps on the twelve
register-file pins and 48 ps on the log RAM, whose gate stands further
from its leaf. FF hold into the macros after the tree's repair is
+14.1 ps, setup at SS of the read data into the lane multipliers +29.2
ps and of the gate enables +251 ps. The tree's repair added 2,021 hold
buffers at FF, against 1,843 in release 1.3. Nothing missed, so the tree
and the gates' drive stayed as they are.

4 Layout
========

Run cg_flow took the build through routing, the ECO stage and the
recovery stage (``build/gated/flow/11_recover``). The ECO stage found no
endpoint under its 16 ps margin (setup +17.5 ps, hold at FF +6.4 ps), and
the recovery stage swapped 12,162 cells, took 2,685 down in size and
removed 1,263 buffers, down to +10.0 ps of setup at SS and +5.5 ps of
hold at FF. The path-class report of the final layout with its
extraction, with each gate input timed alone as in the stages, reads::

   class            worst_ps failing     tns_ps  worst path
   macro_gate          > 200       0        0.0  -
   port_in               7.0       0        0.0  sts_ready -> u_sts.sts_occupancy[10]
   filter_lane          10.0       0        0.0  u_buf_o0.read_data[21] -> u_lane0.part_high[1][16]
   power_acc            10.0       0        0.0  u_acc1.sum_smooth[0] -> u_acc1.write_data[36]
   status               10.9       0        0.0  u_reset_core.released -> u_sts.g_prefetch[3].u_gate.u_icg/ENA

The enables of the 13 macro gates keep more than 200 ps, since they come
from registers one stage away. The gate figures of the final layout
(``make GRADE=gated gate-figures`` with its SPEF) are 272.8 ps at the
latest gated pin, 279.1 ps at the latest newly gated register, FF hold
into the macros +5.6 ps and read-data setup at SS +10.0 ps. Before the
gate figures took the build's timer setting, the same script read the
read-data setup as +2.4 ps, because the layout tool then timed the
inputs that carry one signal as switching together.

5 Timing as sign-off times
==========================

The low-power build's stages of release 1.3 timed the inputs of a gate
that carry one signal as switching together, and its one-corner
path-class report read -3.1 ps at two accumulator endpoints where its
recovery stage ended at +10.0 ps. Run lp_classes read the routed layout
of release 1.3 both ways::

   joint inputs      power_acc   -3.1   u_acc1.low_im[1] -> u_acc1.power_term[19]
   each input alone  power_acc  +10.3

The setting explains the whole gap, and every other class moved by under
7 ps. Why the recovery stage's two-corner session did not show the joint
timing on these paths was not traced inside the layout tool. Release 1.4's
stages time each input alone (``LAYOUT_TIMER`` in ``grades/gated.mk``),
and its recovery stage and the one-corner report agree at +10.0 ps.

6 Sign-off
==========

Run cg_signoff1 (``make GRADE=gated signoff-base``) passed 29 checks and
failed the record, which had no figures of this configuration yet, and
every goal passed. Its project checks stopped at the four-state reset's
bad case, whose patch of release 1.1 does not apply to the gated RTL,
where the gain code's reset moved. The build now names its own case
(``tests/cases/reset_lost_gain_code_gated.patch``), which fails as it
should. Run cg_record repeated the sign-off with ``--record``::

   SIGNOFF PASS duitama_agc_gated: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check passed and failed on its bad input (scan shift,
four-state reset, utilization 52.3%, insertion 286 ps, SLVT 0%, clock
flavour with 294 gates and 622 tree cells all LVT, lockstep 12 of 12 runs
in both simulations, gated clocks in 1,390 shift cycles, gate figures,
view checks and comparison).

The worst hold at FF, +3.8 ps in sign-off, is the write data of
``u_acc1``'s register file, from ``u_acc1.write_data[21]``, behind the
register gate ``u_acc1.u_cg_write``, to ``wdata_in[21]``. The macro's
write clock arrives 23.7 ps after the data registers' clock at FF, through
``u_cg_wclk`` and its leaf, against a library hold time of 50 ps, and the
tree's hold repair stopped at its margin of 4 ps. The next four endpoints
are the same macro's data and the log RAM's write data (+4.1 to +4.7 ps),
then the ring node's registers at +12.7 ps.

7 Power
=======

The power of releases 1.1, 1.3 and 1.4 by class is compared below
(``make power-breakdown`` on runs power_11, lp_record and cg_record, mW).
The macros' table figures exclude the 17.50 mW that sign-off adds for them
as a fixed figure.

.. table:: Power by class, TT, workload (mW)

   ================================= ======= ======= ======= =============
   Class                             1.1     1.3     1.4     1.4 - 1.3
   ================================= ======= ======= ======= =============
   Tree buffers                      4.812   3.799   3.654   -0.145
   Clock gates                       0.633   0.702   0.791   +0.089
   Register clock pins (estimate)    5.582   5.513   4.632   -0.881
   Registers without clock pins      3.748   3.798   3.680   -0.118
   Logic cells                       9.235   8.931   8.866   -0.065
   Repair buffers                    1.495   1.043   1.340   +0.297
   Hold buffers                      0.357   0.221   0.131   -0.090
   Port buffers                      0.062   0.073   0.075   +0.002
   Standard cells                    25.925  24.079  23.169  -0.910
   Macros, table                     40.335  40.341  19.127  -21.214
   Total, sign-off                   83.760  81.920  59.795  -22.125
   ================================= ======= ======= ======= =============

Each macro's measured saving equals the estimate of specification section
12.4.1 within 0.01 mW: 2.463 mW for each accumulator file (2.462
expected), 3.373 to 3.387 mW for each delay-line buffer (3.377 to 3.383)
and 2.764 mW for the log RAM (2.765), 21.208 mW in all. The 13 gates and
their leaves draw 0.144 mW, against 0.228 mW for the seven macro leaves of
release 1.3. The 43 register gates took 0.881 mW from the register clock
pins for about 0.07 mW of their own, against 0.758 mW expected net of the
gates (specification section 13.2). Two of them do not pay: measured in
this run, ``u_dlc.u_cg_index`` saves 0.7 uW net and ``u_dlc.u_cg_branch``
loses 0.4 uW, since the repair made it an ``ICGx5p33DC``. The repair
buffers rose by 0.30 mW, the only class that grew by more than the gates.

8 Not done
==========

A sequential equivalence proof of release 1.1's and release 1.4's RTL was
not attempted; the lockstep comparison stands for it. Sign-off's mutant
draw on the new RTL caught 27 of 30 and 18 of 20 in control logic, and
five survived. Mutant 5 (``u_acc0.low_re[1]`` stuck at 0) is the bit that
the invariant ``square_bit1`` holds at zero. Three were written into
copies of the RTL and run through ``make lockstep-runs``, and the
comparison with release 1.1 caught each (runs mutant14, mutant29 and
mutant96): mutant 14, every clock gate held open, at the first edge of
every run; mutant 29, the gate of one ``u_dec`` RSSI register held open on
power levels, at edge 786 of the workload; and mutant 96, a bit of the
``event_last`` count inverted, at edge 798,803 of ``settle``. Sign-off's
mutant check runs only the locked bench, so they stay survivors there.
Mutant 103 (an FFT delay register) was not tried and has no better test
yet. Two register gates stay although they do not pay (section 7).
