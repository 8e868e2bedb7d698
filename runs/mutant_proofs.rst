.. ----------------------------------------------------------------------
.. mutant_proofs.rst    Equivalence proofs of surviving RTL mutants
.. ----------------------------------------------------------------------

=========================================
Mutant proofs: surviving mutants and RTL
=========================================

1 Method
========

Several mutants that survive the sign-off's mutant check are argued to
change no port in any legal use. Each patch of ``tests/cases/mutants`` is
applied to a copy of ``rtl/`` under ``build/``, and the equivalence checker
compares the mutated module with the original one. A patch changes every
instance of its module, so it is a superset of the single-instance mutant.
The equivalence checker reads no RTL as the candidate, so the mutated copy
is synthesized and its netlist is proved against the original RTL. Where
the self-check of synthesis only simulated some registers, an equal verdict
was proved a second time, netlist against the mutated RTL.

Every proof starts both designs from the same reset, with registers free
(not paired one to one), scan inputs held at 0, macros compared at their
pins and kit cells read from the ASAP7 Liberty views. A module is proved
at each set of parameters with which the design instantiates it, so
``agc_power_acc`` (``LANE`` 0 and 1) and ``agc_round_sat`` (two widths)
take two proofs each. The steps below are taken in order, and a step is
taken only where the one before it proved nothing.

.. list-table:: Proof steps
   :header-rows: 1

   * - Step
     - Scope
     - Reset
     - Wall budget
   * - 1
     - mutated module at its own pins
     - ``rst`` for 1 cycle, then 2
     - 300 s
   * - 2
     - module behind ``agc_reset_sync``, which drives its ``rst``
     - ``rst_n`` for 1 cycle, then 2
     - 300 s
   * - 3
     - whole design, ``duitama_agc``
     - both reset pins for one tick of each clock
     - 600 s

Step 2 models the only legal source of ``rst``. The synchronizer holds
every domain reset for at least two clock edges, while at the module's own
pin ``rst`` is a free input after the first reset. Each proof ran on 4
threads, two proofs at a time. ``round_tie_up`` changes outputs and serves
as the negative control. The run was made on commit 42cf5f9 with:

.. code-block:: sh

   make mutant-proofs

It took 49 minutes, of which the whole-design proofs took 40.
``build/mutant_proofs/summary.csv`` holds every proof, and each proof's
folder holds its job, log and report.

2 Results
=========

The verdicts are listed below. Equal means proved equal, not equal means a
counterexample was found, and no answer means that the budget ran out.
The first differing output is the checker's, with the frame in which it
differs.

.. list-table:: Verdicts by patch, scope and reset length
   :header-rows: 1
   :widths: 22 22 14 7 10 7 24

   * - Patch
     - Module
     - Scope
     - Reset cycles
     - Verdict
     - Time (s)
     - First difference
   * - ``acc_square_bit1``
     - ``agc_power_acc`` (LANE=0)
     - module
     - 1
     - equal
     - 3
     -
   * - ``acc_square_bit1``
     - ``agc_power_acc`` (LANE=1)
     - module
     - 1
     - equal
     - 3
     -
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=0)
     - module
     - 1
     - not equal
     - 6
     - ``u_mem.u_macro.wen_in``, frame 68
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=0)
     - module
     - 2
     - not equal
     - 5
     - ``u_mem.u_macro.wen_in``, frame 70
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=1)
     - module
     - 1
     - not equal
     - 6
     - ``u_mem.u_macro.wen_in``, frame 68
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=1)
     - module
     - 2
     - not equal
     - 5
     - ``u_mem.u_macro.wen_in``, frame 70
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=0)
     - behind synchronizer
     - 1
     - not equal
     - 5
     - ``u_module.u_mem.u_macro.wen_in``, frame 72
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=0)
     - behind synchronizer
     - 2
     - not equal
     - 5
     - ``u_module.u_mem.u_macro.wen_in``, frame 74
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=1)
     - behind synchronizer
     - 1
     - not equal
     - 5
     - ``u_module.u_mem.u_macro.wen_in``, frame 72
   * - ``acc_sweep_write_enable``
     - ``agc_power_acc`` (LANE=1)
     - behind synchronizer
     - 2
     - not equal
     - 5
     - ``u_module.u_mem.u_macro.wen_in``, frame 74
   * - ``acc_sweep_write_enable``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 590
     -
   * - ``acc_write_enable_pin``
     - ``agc_acc_mem``
     - module
     - 1
     - not equal
     - 1
     - ``u_macro.wen_in``, frame 1
   * - ``acc_write_enable_pin``
     - ``agc_acc_mem``
     - module
     - 2
     - not equal
     - 1
     - ``u_macro.wen_in``, frame 1
   * - ``acc_write_enable_pin``
     - ``agc_acc_mem``
     - behind synchronizer
     - 1
     - not equal
     - 0
     - ``u_module.u_macro.wen_in``, frame 1
   * - ``acc_write_enable_pin``
     - ``agc_acc_mem``
     - behind synchronizer
     - 2
     - not equal
     - 0
     - ``u_module.u_macro.wen_in``, frame 1
   * - ``acc_write_enable_pin``
     - ``duitama_agc``
     - design
     - 1
     - not equal
     - 29
     - register file ``wen_in``, frame 1
   * - ``decide_first_frame_load``
     - ``agc_decision``
     - module
     - 1
     - not equal
     - 3
     - ``update_first_frame[14]``, frame 4
   * - ``decide_first_frame_load``
     - ``agc_decision``
     - module
     - 2
     - not equal
     - 3
     - ``update_first_frame[10]``, frame 6
   * - ``decide_first_frame_load``
     - ``agc_decision``
     - behind synchronizer
     - 1
     - not equal
     - 4
     - ``update_first_frame[10]``, frame 8
   * - ``decide_first_frame_load``
     - ``agc_decision``
     - behind synchronizer
     - 2
     - not equal
     - 3
     - ``update_first_frame[13]``, frame 10
   * - ``decide_first_frame_load``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 592
     -
   * - ``dl_data_gate_open``
     - ``agc_dl_mem``
     - module
     - 1
     - not equal
     - 1
     - ``read_data[10]``, frame 4
   * - ``dl_data_gate_open``
     - ``agc_dl_mem``
     - module
     - 2
     - not equal
     - 1
     - ``read_data[0]``, frame 6
   * - ``dl_data_gate_open``
     - ``agc_dl_mem``
     - behind synchronizer
     - 1
     - not equal
     - 1
     - ``read_data[11]``, frame 8
   * - ``dl_data_gate_open``
     - ``agc_dl_mem``
     - behind synchronizer
     - 2
     - not equal
     - 1
     - ``read_data[0]``, frame 10
   * - ``dl_data_gate_open``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 592
     -
   * - ``fft_shift_in_reset``
     - ``agc_fft16``
     - module
     - 1
     - not equal
     - 6
     - ``out_im[10]``, frame 30
   * - ``fft_shift_in_reset``
     - ``agc_fft16``
     - module
     - 2
     - not equal
     - 6
     - ``out_im[10]``, frame 46
   * - ``fft_shift_in_reset``
     - ``agc_fft16``
     - behind synchronizer
     - 1
     - no answer
     - 210
     -
   * - ``fft_shift_in_reset``
     - ``agc_fft16``
     - behind synchronizer
     - 2
     - no answer
     - 274
     -
   * - ``fft_shift_in_reset``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 592
     -
   * - ``reset_bypass_select``
     - ``agc_reset_sync``
     - module
     - 1
     - equal
     - 0
     -
   * - ``round_tie_up``
     - ``agc_round_sat`` (31/11)
     - module
     - none
     - not equal
     - 1
     - ``result[0]``, frame 1
   * - ``round_tie_up``
     - ``agc_round_sat`` (34/15)
     - module
     - none
     - not equal
     - 1
     - ``result[0]``, frame 1
   * - ``round_tie_up``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 592
     -
   * - ``rssi_gate_power``
     - ``agc_decision``
     - module
     - 1
     - not equal
     - 7
     - ``log_write_data[0]``, frame 187
   * - ``rssi_gate_power``
     - ``agc_decision``
     - module
     - 2
     - not equal
     - 9
     - ``log_write_data[0]``, frame 187
   * - ``rssi_gate_power``
     - ``agc_decision``
     - behind synchronizer
     - 1
     - not equal
     - 8
     - ``log_write_data[0]``, frame 193
   * - ``rssi_gate_power``
     - ``agc_decision``
     - behind synchronizer
     - 2
     - not equal
     - 9
     - ``log_write_data[0]``, frame 193
   * - ``rssi_gate_power``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 592
     -
   * - ``trail_step_bit5``
     - ``agc_gain_ctrl``
     - module
     - 1
     - not equal
     - 5
     - ``event_frame[21]``, frame 6
   * - ``trail_step_bit5``
     - ``agc_gain_ctrl``
     - module
     - 2
     - not equal
     - 4
     - ``event_frame[21]``, frame 8
   * - ``trail_step_bit5``
     - ``agc_gain_ctrl``
     - behind synchronizer
     - 1
     - not equal
     - 7
     - ``event_frame[21]``, frame 10
   * - ``trail_step_bit5``
     - ``agc_gain_ctrl``
     - behind synchronizer
     - 2
     - not equal
     - 5
     - ``event_frame[21]``, frame 12
   * - ``trail_step_bit5``
     - ``duitama_agc``
     - design
     - 1
     - no answer
     - 592
     -

3 Findings
==========

The negative control came out not equal at both parameter sets, at
``result[0]`` in the first frame. At the whole design it gave no answer in
600 s, so a whole-design no answer says nothing either way.

``acc_square_bit1`` proved equal at both lanes. Bit 1 of a square is
always 0, so the mask changes nothing. The self-check of synthesis left
some register steps unproved, so the netlist was also proved equal to the
mutated RTL.

``reset_bypass_select`` proved equal with ``scan_mode`` held at 0. A trial
with ``scan_mode`` free also proved equal, because ``rst_n`` clears
``released`` at once, so both mux forms give ``~rst_n`` in test mode. The
checker judges no glitch there.

``fft_shift_in_reset`` differs at the module's pins whatever the reset
length. After a 1-cycle reset the 17 bits of ``delay1_re[4]`` hold their
power-up value, which reaches ``out_im[10]`` in frame 30. After a 2-cycle
reset they are set, but the counterexample then asserts ``rst`` again for
a single clock edge, five edges after the reset, and ``delay1_re[4]`` loads ``delay1_re[3]`` in
place of 0 (``out_im[10]``, frame 46). No such reset reaches the module in
the design. Behind the synchronizer the proof gave no answer, after 210 s
with a 1-cycle reset and 274 s with a 2-cycle one, because no relation
between the registers was found. The whole design gave no answer either.
The mutant therefore stays unproved.

The six mutants that rest on invariants of their environment differ at
the module's pins and behind the synchronizer alike. At the whole design,
``acc_write_enable_pin`` differs at the register file's write enable pin in
the first frame. The checker compares macros at their pins, so it cannot
prove a mutant that only writes words that are never read, and the
argument for this mutant rests on the macro's contents. The other five
gave no answer in 600 s, with nearly every compare point still open.

4 Cases added during the run
============================

Nineteen patches reached ``tests/cases/mutants`` on the main branch
(commit f9888bf) while the run above was in progress, with the RTL
unchanged. They were run with the target's script and environment on a
copy of that folder, with ``--no-design`` and ``--only`` naming the 19
patches and the control. The run took 8 minutes, and the control again
came out not equal.

The last verdict of each case is listed below. Four cases proved equal at
module level. ``acc1_window_first_every_cycle`` needed a 2-cycle reset at
``LANE`` 1, where the 1-cycle proof gave no answer in 273 s.
``square_bit1_set`` forces bit 1 of the low partial square to 1, and the
proof, repeated against the mutated RTL, finds that no port of
``agc_power_acc`` sees it. The other fifteen differ at the module's pins
and behind the synchronizer alike. Their whole-design proofs were not
run, because each takes the full 600 s and the first set gave no answer in
all but one case.

.. list-table:: Last verdict of each case added on main, by parameter set
   :header-rows: 1
   :widths: 30 26 20 8 10 6

   * - Patch
     - Module
     - Scope
     - Reset cycles
     - Verdict
     - Time (s)
   * - ``acc1_window_first_every_cycle``
     - ``agc_power_acc`` (LANE=0)
     - module
     - 1
     - equal
     - 3
   * - ``acc1_window_first_every_cycle``
     - ``agc_power_acc`` (LANE=1)
     - module
     - 2
     - equal
     - 125
   * - ``acc_window_first_frame_number``
     - ``agc_power_acc`` (LANE=0)
     - behind synchronizer
     - 2
     - not equal
     - 6
   * - ``acc_window_first_frame_number``
     - ``agc_power_acc`` (LANE=1)
     - behind synchronizer
     - 2
     - not equal
     - 5
   * - ``acc_write_sweep_only``
     - ``agc_power_acc`` (LANE=0)
     - behind synchronizer
     - 2
     - not equal
     - 9
   * - ``acc_write_sweep_only``
     - ``agc_power_acc`` (LANE=1)
     - behind synchronizer
     - 2
     - not equal
     - 7
   * - ``decide_first_frame_at_last``
     - ``agc_decision``
     - behind synchronizer
     - 2
     - not equal
     - 5
   * - ``decision_running_held``
     - ``agc_decision``
     - behind synchronizer
     - 2
     - not equal
     - 12
   * - ``dl_coef_odd_unwritten``
     - ``agc_delay_ctrl``
     - behind synchronizer
     - 2
     - not equal
     - 1
   * - ``dl_data_load_early``
     - ``agc_dl_mem``
     - behind synchronizer
     - 2
     - not equal
     - 1
   * - ``gain_event_frame_reset``
     - ``agc_gain_ctrl``
     - behind synchronizer
     - 2
     - not equal
     - 7
   * - ``gain_holdoff_limit_minus_one``
     - ``agc_gain_ctrl``
     - module
     - 1
     - equal
     - 2
   * - ``gain_trail_span_short``
     - ``agc_gain_ctrl``
     - behind synchronizer
     - 2
     - not equal
     - 7
   * - ``gain_trailed_clean_test``
     - ``agc_gain_ctrl``
     - behind synchronizer
     - 2
     - not equal
     - 6
   * - ``gain_trailed_stuck_chain1``
     - ``agc_gain_ctrl``
     - behind synchronizer
     - 2
     - not equal
     - 10
   * - ``power_tag_subch``
     - ``agc_decision``
     - module
     - 1
     - equal
     - 25
   * - ``reset_sync_clear``
     - ``agc_reset_sync``
     - module
     - 2
     - not equal
     - 1
   * - ``reset_sync_toggle``
     - ``agc_reset_sync``
     - module
     - 2
     - not equal
     - 1
   * - ``rot_out_clock_inverted``
     - ``agc_rotator``
     - behind synchronizer
     - 2
     - not equal
     - 5
   * - ``rot_output_load_stretched``
     - ``agc_rotator``
     - behind synchronizer
     - 2
     - not equal
     - 6
   * - ``rot_tag_real_late``
     - ``agc_rotator``
     - behind synchronizer
     - 2
     - not equal
     - 4
   * - ``square_bit1_set``
     - ``agc_power_acc`` (LANE=0)
     - module
     - 1
     - equal
     - 38
   * - ``square_bit1_set``
     - ``agc_power_acc`` (LANE=1)
     - module
     - 1
     - equal
     - 36

5 Not checked
=============

The whole-design proofs say nothing about the six environment mutants
and ``fft_shift_in_reset``, so those remain argued, not proved. The
fifteen open cases of section 4 had no whole-design proof. No proof
judges glitches or clock crossings (two clocks, control rule off). The
module proofs take the design's parameters only, so a mutant is not
proved for other tap counts.
