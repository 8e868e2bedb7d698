.. ----------------------------------------------------------------------
.. bench_renewal.rst    Mutant draws and coverage of the renewed bench
.. ----------------------------------------------------------------------

==============================
Testbench renewal after 1.2
==============================

1 Starting point
================

The bench of release 1.2 caught 27 of 30 mutants over all modules and 18
of 20 in control logic in the sign-off draw, with five survivors that
stood on written arguments alone. Two more draws were run with it before
any change, with ``signoff run CONFIG --only bench,mutants --seed N`` on
commit 50a45fe:

.. code-block:: text

   draws/base_s3  FAIL  mutants  1 of 2 items passed, 186 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   draws/gl_s3    FAIL  mutants  1 of 2 items passed, 184 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   draws/base_s2  FAIL  mutants  1 of 2 items passed, 131 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The ``--seed 3`` draw left mutants 2, 7, 13, 14 and 26 over all modules
and 90, 94 and 107 in control logic on both configurations. The
``--seed 2`` draw on release 1.0 left the six survivors of run
gain_limit_seed2 and also mutant 105, which the ECO's ``registers`` run
catches. Coverage stood at 99.05% of lines (1,353 of 1,366) and 97.57% of
branches (562 of 576) on release 1.0, with 14 items left.

2 Changes
=========

Each new test is a phase appended to an existing run, so every vector
file only gains lines. The ``clip`` run checks the hold-off length on
every chain. The ``coef`` run sends commits that reach the core on a
slot's first read at every ring phase, with two coefficient sets that
differ in h[0], h[1] and h[16], and keeps MASK through its reads. The
``tones`` run loads coefficient sets that make exact rounding ties at all
eight filter outputs and saturate the filter, rotator and FFT outputs. The
``settle`` run holds back a +1 step in a hold-off, caps steps by the
wideband level, updates under gmin above gmax, and lets every chain trail
G by 16,384 frames before an update.

The mutants that change no port are answered by the invariant check
(Duitama-AGC project checks, section 8) and by the equivalence attempts
of run mutant_proofs.

3 Results
=========

The draws were run again on commit 0794a73, whose bench and vectors are
those of this update, with
``signoff run CONFIG -j 6 --only bench,coverage,mutants`` for the
sign-off draw and ``--only bench,mutants --seed N`` for the others. The
figures before and after are given below. Release 1.0 and the ECO's copy
gave the same verdicts after the change.

.. table:: Mutants caught, over all modules and in control logic

   ================ ================================ ================================
   Draw             Bench of release 1.2             This bench (renewal runs)
   ================ ================================ ================================
   sign-off         27 of 30, 18 of 20               27 of 30, 18 of 20
   ``--seed 2``     25 of 30; 18 of 20 on release    26 of 30, 19 of 20
                    1.0 and 19 of 20 on the copy
   ``--seed 3``     25 of 30, 17 of 20               27 of 30, 18 of 20
   ================ ================================ ================================

.. table:: Coverage and time

   ============================== ========================== ==========================
   Figure                         Bench of release 1.2       This bench
   ============================== ========================== ==========================
   lines, release 1.0             1,353 of 1,366 (99.05%)    1,365 of 1,365 (100%)
   branches, release 1.0          562 of 576 (97.57%)        575 of 575 (100%)
   lines, branches, ECO copy      13 items left              1,371 and 580, all
   all runs, simulation           2.7 s                      8.3 to 10.5 s
   mutants check                  186 to 208 s               215 to 297 s
   ============================== ========================== ==========================

The one excluded point is the default arm of the FFT's twiddle table,
whose index takes only the seven listed values. The simulation time is
the figure rtl_simulation_s of the six renewal runs, made while other
builds shared the machine. The trailing phase of ``settle`` takes 6.5 s
of it on an idle machine and up to 10.9 s under that load. The mutants caught by the new phases
are listed in the bench notes, section 5, with the run that catches each,
and the mutants.csv of each renewal run names that run.

4 What did not go as planned
============================

Mutant 2 of the ``--seed 3`` draw survived the new +1 step in a hold-off.
The mutant check's netlist holds the constant of ``delta > 8'sd0`` as a
1-bit signed zero, so its bit 0 inverted reads as -1. The hold-off then
also holds back a delta of 0, which changes nothing. The patch
gain_holdoff_limit_minus_one writes that change, and the equivalence
checker proved it equal.

The first coefficient sets of the ``coef`` phase (h[0] and h[16] at
plus and minus 8000) saturated the RSSI, and 3 of 16 units could not tell
the bypass result from the active bank's. The sets were changed to -1000,
800 and 1200 before the phase was committed.

Until the trailing phase was added, the trailing invariants were never
judged and trail_step_bit5 kept them for that reason alone. With the
phase, it fails ``trail_distance`` in the ``settle`` run.

The generator needed 4.3 GB for the trailing phase until the other models
of the ensemble dropped their per-edge history. It now peaks at 1.1 GB,
and ``make model`` takes about 5 minutes.

The first ``make signoff`` of the renewed bench (run whole_5, commit
f9888bf) passed on release 1.0 and the ECO, but the 1.25 GHz grade's
coverage left the six bypass arms of ``agc_coef_bank`` open:

.. code-block:: text

   build/gain_limit/src/rtl/agc_coef_bank.sv:159  agc_coef_bank  cond_else  assign pick_even_bank = !bypass ? pick_even
   build/gain_limit/src/rtl/agc_coef_bank.sv:160  agc_coef_bank  cond_then  : coef_index_even[4] ? first_tap1 : first_tap0;

At 0.8 ns the ring period is exactly five core edges, and the 805-edge
step between commits is 161 ring periods, so every commit met the ring in
the same phase, with a latency of 53 edges against the 48 that the
series aims at. A probe of the commit request (a scratch build, not
committed) measured 51 to 55 edges at 0.8 ns, one value for each of the
five phases, and 46 to 50 at 0.889 ns. A second series of ten commits,
806 edges apart and 53 edges ahead of their frames' first reads, now
meets a first read twice at 0.8 ns, once for each frame parity, and a
copy with the bypass held off fails the run at both periods.

5 Not checked
=============

The saturation phase catches a lowered saturation limit only on chain 0.
At the FFT output it catches a missing positive saturation (a copy with
it removed fails ``tones`` on subchannels 3 and 4) but not a limit moved
up to 40000, because no FFT value of the phase lies between 32768 and
40000. A copy that updates to gmin alone when gmin is above gmax fails
``settle`` at edge 11864. The gate-level runs of ``settle`` take about 105 s on the
synthesized netlist and 352 s on the final one for each start, against 1
to 8 s before.
