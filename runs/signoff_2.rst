.. ----------------------------------------------------------------------
.. signoff_2.rst    Whole sign-off runs on the 54% outline
.. ----------------------------------------------------------------------

==========================================
Sign-off 2: whole runs on the 54% outline
==========================================

1 Design
========

Two whole runs of ``make signoff`` were made on the 54% outline, each from
a clean clone of the repository with an empty build folder, and the
release bars followed in the second clone. ``make signoff`` rebuilds
synthesis, every layout stage, the ECO stage, the GDS, the pictures and
the views, runs the sign-off command, and then runs the project's own
checks, the view checks and every bad case.

.. table:: Runs

   ========== =========== ==================================================== ===========
   Run        Commit      Command                                              Time
   ========== =========== ==================================================== ===========
   whole_1    ``a3c357d`` ``make signoff SIGNOFF_ARGS=--record``                21 min
   whole_2    ``fc59f2a`` ``make signoff``                                     25.5 min
   release_1  ``fc59f2a`` ``signoff run signoff/duitama_agc.toml --release``   14 min
   ========== =========== ==================================================== ===========

2 Findings
==========

Run whole_1 passed 27 checks and failed ``rebuilt``, because the abstract
and the timing models were not yet committed in ``views/``. It wrote the
record, ``runs/signoff.csv``. The abstract and models were then written
from the same layout by ``make views-abstracts`` and committed, and
``make signoff`` was made to build the views before the sign-off command
and to run the view checks after it.

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/duitama_agc.lef
   SIGNOFF FAIL duitama_agc (not signed off): 27 passed; failed: rebuilt

Run whole_2 rebuilt the same layout (its final DEF equals that of
whole_1) and passed every check. The committed views equalled the ones
just built, and the figures equalled the record.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 712 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=48 bench_clip_cycles=4 synth_cells=62468
   die_area_um2=22907 core_area_um2=22245 cell_area_um2=10477 power_mw=83.759
   period_ns=0.889 setup_slack_ns=0.02878 hold_slack_ns=0.00705
   SIGNOFF PASS duitama_agc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The checks that do not apply are the lock (the clone has no locked copy
beside it), frozen (no ECO is asked against a frozen database), antenna
(the kit has no antenna rules), levels (the block is flat) and faults (no
project fault is listed). The project's own checks then passed on the
routed layout, and each failed on its bad input as it should:

.. code-block:: text

   PASS  utilization: 54.2% within 53.0% to 55.0%
   PASS  slvt: 0.0% within 25%
   PASS  insertion_delay: 320 ps within 350 ps
   284 passed, 0 failed                 (check-views, func)
   284 passed, 0 failed                 (check-views, shift)
   54 passed, 0 failed                  (compare-views)

Run release_1 then ran the sign-off command with the release bars on the
same build, with nothing in ``signoff/pending``, and passed every check
that applies, with the same figures:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 756 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS duitama_agc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

3 Figures
=========

The main figures of run whole_2 are given below against the first
outline's recorded run.

.. list-table:: Sign-off figures on the two outlines
   :header-rows: 1

   * - Figure
     - First outline (signoff_pass)
     - 54% outline (whole_2)
   * - Die area (um2)
     - 24,124.4
     - 22,907.5
   * - Utilization
     - 51.2%
     - 54.2%
   * - Setup WNS, func, SS / TT / FF (ps)
     - +16.9 / +178.9 / +256.7
     - +28.8 / +203.3 / +269.9
   * - Setup WNS, shift, SS (ps)
     - +681
     - +686.7
   * - Hold WNS, SS / TT / FF (ps)
     - +19.0 / +13.1 / +7.3
     - +18.7 / +11.3 / +7.1
   * - TNS, every corner and mode (ps)
     - 0
     - 0
   * - ``clk_core`` mean arrival at SS (ps)
     - 240.8
     - 245.1
   * - ``clk_core`` latest arrival at SS, own check (ps)
     - 318
     - 320
   * - Clock skew / port skew (ps)
     - 41.6 / 10.6
     - 26.2 / 14.7
   * - Static drop at TT, VDD / VSS
     - 2.33% / 2.27%
     - 2.26% / 2.33%
   * - Power at TT with the workload (mW)
     - 83.3
     - 83.8
   * - DRC violations, stock markers not judged
     - 0, 73,398
     - 0, 71,035
   * - LVS opens, shorts
     - 0, 0
     - 0, 0

4 Not checked
=============

The DRC deck ran on 50 of the die's 247 windows, as the command samples a
die of this size. The lock check could not run in a clone without the
locked copy beside it; CI runs it in the project's own checkout. The views
were not read into a chip-level design.
