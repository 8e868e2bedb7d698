.. ----------------------------------------------------------------------
.. signoff_1.rst    Whole sign-off runs from placement to the record
.. ----------------------------------------------------------------------

=====================================
Sign-off 1: from placement to record
=====================================

1 Design
========

Four whole runs of ``signoff run signoff/duitama_agc.toml`` were made, each
alone on the machine with eight cores. The first read the placed design
before any tree or route, to find what would fail besides the missing
layout. The second read the first routed layout, the third the frozen
layout after the grid was widened, and the fourth repeated the third with
the record in place.

2 Findings
==========

The run on the placed design (``signoff_whole1``, 8 minutes) passed lock,
design, bench, coverage, gatesim, size, structure, equiv, rtl, placement,
grid, macros and goals. Besides the checks that need routed wires, three
failed:

.. code-block:: text

   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  crossings    fail unlisted/func: 83 crossings with no [[crossing]] entry
                      fail reset/rst_core_n: rst_core_n reaches u_acc0.u_cg_power.u_icg.ENA,
                      which is no flip-flop ... and 8966 more

The mutants were answered with sharper bench cases (a quiet chain beside
loud ones for the headroom cap, a long hold-off over clean windows), which
caught 26 of 30. The register handshake's synchronizers and held payloads
were listed under ``[[crossing]]``. The reset finding came from synthesis,
which builds each reset synchronizer's scan bypass as a mux with a
redundant consensus term that passes the reset pin whatever the select
(run record "Reset bypass").

The first routed run (``signoff_whole2``) passed slack at SS, TT and FF in
both modes, clocks, DRC and LVS, and failed on 84 ports without a buffer
and on static drop (5.29% on VDD, 3.57% on VSS). Port buffers went into
the tree stage, and the grid was widened in three steps (run record
"IR drop 2").

The run on the frozen layout (``signoff_final``) passed 28 checks and
failed only the record, because ``runs/signoff.csv`` had no figures yet.
The run wrote them with ``--record``.

.. code-block:: text

   figures: bench_frame_cycles=48 bench_clip_cycles=4 synth_cells=62779
   die_area_um2=24124 core_area_um2=23445 cell_area_um2=10415 power_mw=83.312
   period_ns=0.889 setup_slack_ns=0.016947 hold_slack_ns=0.007291
   SIGNOFF FAIL duitama_agc (not signed off): 28 passed; failed: record

The fourth run (``signoff_pass``), on the same layout with the record and
an empty pending list, passed every check:

.. code-block:: text

   SIGNOFF PASS duitama_agc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Figures
=========

The figures of the runs are compared below.

.. list-table:: Whole runs
   :header-rows: 1

   * - Figure
     - signoff_whole2
     - signoff_final
   * - Setup slack at SS, func (ps)
     - +25.5
     - +16.9
   * - Hold slack at FF (ps)
     - +3.6
     - +7.3
   * - Mean clk_core arrival at SS (ps)
     - 234.9
     - 240.8
   * - Static drop, VDD / VSS (%)
     - 5.29 / 3.57
     - 2.33 / 2.27
   * - Die (um)
     - 190.89 x 127.98
     - 189.70 x 127.17
   * - DRC violations, router markers
     - 0, 0
     - 0, 0

4 Not checked
=============

The DRC deck ran on 50 of the die's 247 windows, as the sign-off command
draws them; the other windows were not checked. The macros are black boxes
with typical-only timing views, so their timing and power are estimates.
