.. ----------------------------------------------------------------------
.. verification_gated.rst    Survivors of release 1.4 and the gate check
.. ----------------------------------------------------------------------

=================================================
Release 1.4: mutant survivors and capture cycles
=================================================

1 Mutant 103
============

Sign-off's survivor 103 of release 1.4 holds the enable of the shift
``delay1_re[4] <= delay1_re[3]`` in ``u_fft0`` at 1, so that in reset
the register loads ``delay1_re[3]`` in place of 0. It is the survivor 103
of release 1.0's draw, whose patch ``fft_shift_in_reset`` stands in
``tests/cases/mutants``, because ``agc_fft16``, ``agc_clock_gate`` and
``agc_reset_sync`` are the same in releases 1.0, 1.1 and 1.4. Its 12 runs
of the locked bench were repeated with sign-off's mutant bench and
``+signoff_mutant=103``, and each ended in BENCH PASS.

No port can show it. The stage 1 gate is open in reset, and the
synchronizer holds every reset for at least two edges (invariant
``reset_length``). ``delay1_re[3]`` is 0 after the first edge, so
``delay1_re[4]`` is 0 after the second, and the design leaves every
reset in the state of the original. Only between the first and second
edges of a reset does the register differ, and nothing reads it there.

The lockstep comparison sees that edge. With the patch on release 1.4's
copy, the zero-start pass failed one run, a core reset in traffic, and
in four states the same run failed at its first edge, where the register
takes the unknown power-up value of ``delay1_re[3]``::

   FAIL  core_reset: clk_core edge 1478: u_fft0.delay1_re[4] is 00125, release 1.1 has 00000
   LOCKSTEP MISMATCH clk_core edge 1: u_fft0.delay1_re[4] is xxxxx, the reference has 00000

The unpatched copy passes all 12 runs in both passes (run cg_record).

The invariants had run only on the RTL of releases 1.0 and 1.1.
``make clock-gating-invariants`` now runs them on release 1.4's copy,
and CI runs it with the others. On that copy all 12 runs passed with
every invariant (``reset_length`` judged in 56 cycles,
``power_level_subch`` in 1,636). The kept patches ``fft_shift_in_reset``,
``rssi_gate_power`` and ``acc_square_bit1`` passed all 12 runs, and the
bad inputs ``reset_sync_toggle``, ``power_tag_subch`` and
``square_bit1_set`` failed on their invariants.

2 The other survivors in the lockstep comparison
================================================

Runs mutant14, mutant29 and mutant96 of the release record changed
every instance of the mutated line, while sign-off's mutants change one.
Each survivor was therefore written again into a copy of release 1.4's
RTL as sign-off draws it and run through ``make lockstep-runs`` (zero
start). The results are listed below.

.. table:: Sign-off survivors of release 1.4 in the lockstep comparison

   ===== ============================================== ================== ===========================================
   No.   Mutant as drawn                                Failed runs        First difference
   ===== ============================================== ================== ===========================================
   14    gate of ``u_buf_e1.u_cg_data`` held open        4 of 12            ``u_buf_e1.read_data``, ``clip`` edge 10,485
   29    ``~level_power`` at 1, chain 2, subchannel 13   0 of 12            none
   96    ``event_last`` bit 5 inverted, chain 1          1 of 12            ``event_last``, ``settle`` edge 798,803
   103   ``delay1_re[4]`` shifts in reset                1 of 12            ``delay1_re[4]``, ``core_reset`` edge 1,478
   ===== ============================================== ================== ===========================================

Survivor 29 changes no register at all, because a power level always
carries subchannel 0 (invariant ``power_level_subch``), so no simulation
can catch it. Release 1.0's patch ``rssi_gate_power`` opens all 64 gates,
and the lockstep comparison catches that form through subchannel 0.

3 The lockstep comparison as a second bench
===========================================

Sign-off takes ``[[extra_bench]]`` for its coverage and mutant checks.
A copy of ``signoff/duitama_agc_gated.toml`` with the lockstep bench
(the locked bench, release 1.1's renamed RTL, the register list and
``tests/lockstep.sv``) as a second bench was run with ``--only
design,bench``, then coverage, then mutants. The design and bench checks
passed and judged only the design's own bench, and coverage built the
second bench on the RTL and ran it without remark. The mutant check
builds every bench on a flat netlist of the mutated design, in which
``dut`` keeps only cell and macro instances, and it stopped::

   ERROR mutants      0 of 1 items passed, 53 s
           error run: the bench does not build: %Error: build/verif/checks/lockstep_reference/lockstep_registers.svh:28:26: Can't find definition of 'u_acc0' in dotted scope/variable: 'duitama_agc_tb.dut.u_acc0'

The register comparison and the macro gate assertions therefore cannot
run inside sign-off. A reduced bench that compares only the ports with
release 1.1 was built with sign-off's own command for the mutant bench
and run from its random start. It passed all 12 runs in 24.8 s (the
``settle`` run alone took 18.7 s), and the locked bench takes another
10 to 13 s of the 40 s allowed. With survivor 14, 29, 96 or 103 switched
on, each of its runs still passed, as the arguments for these mutants
predict, so the reduced bench adds nothing and is not proposed.

4 Capture cycle in the gate shift check
=======================================

The gate shift check held ``scan_en`` and ``scan_mode`` high throughout,
so a gate whose test enable was on ``scan_mode`` passed it. Each load of
the chains now ends in a capture cycle with ``scan_en`` low, where a gate
must pass the clock exactly when its enable was high before the edge.
Every chain passes through the inverting output of each flop, so loads
of constant data set alternate flops. Two such loads and two random
ones left 17 gates never seen closed. The check therefore writes, from the traced chains,
the scan data that leaves every flop at 0, and its complement. Four
loads, two of them random, then left the two slot gates of ``u_dlc``,
whose enable is low only with two flops at opposite values. With the two
computed loads and 14 random ones (16 in all), every gate is seen closed
in at least one capture cycle, the hold-off and event gates of
``u_gain`` only in the all-zeros load. The check runs on the grade's
final netlist in the grade's check folder, so that releases 1.4 and 1.5
can run side by side. The results on release 1.4's routed netlist are
compared below.

.. table:: Gate shift check before and after, release 1.4's routed netlist

   ========================================== ====================== ===========================================
   Netlist                                    Before                 After
   ========================================== ====================== ===========================================
   as routed                                  pass, 1,390 cycles     pass, 22,240 shift and 16 capture cycles
   test enable of one gate tied low           fails                  fails (not high in 11,476 shift cycles)
   test enable of one gate on ``scan_mode``   passes                 fails (clock passed in 9 of 9 closed cycles)
   ========================================== ====================== ===========================================

The check with its two cases takes about 30 s.

5 Not checked
=============

The reduced second bench was run outside sign-off, so sign-off's own
verdict on it is not known. The capture check judges a gate only where
its enable is known and low, and on another netlist a gate could again
go unseen, which the check reports as a failure rather than a pass.
Release 1.5's netlist did not exist yet, so ``GRADE=spare`` was not run.
No proof closes survivors 29 and 103, which rest on invariants, and
``fft_shift_in_reset`` is not yet a bad case of the lockstep comparison.
The four-state pass with that patch was run for ``core_reset`` alone.
