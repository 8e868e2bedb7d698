.. ----------------------------------------------------------------------
.. eco_1.rst    First runs of the ECO stage on the routed layout
.. ----------------------------------------------------------------------

=====================================
ECO 1: repair on the routed layout
=====================================

1 Design
========

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs the routed
database ``9_final.odb`` in place and writes ``10_eco.odb``, ``.def`` and
``.v``. It extracts the layout with the kit's rules, reads the same SPEF
at the slow and the fast corner, and reads the functional constraints
after the wires with ``scan_en`` free, as the flow's repair does. An
endpoint under its margin (0 ps unless ``ECO_SETUP_MARGIN`` or
``ECO_HOLD_MARGIN`` is given) or a pin over a slew, capacitance or fanout
limit counts as a violation.

While violations are left, and for at most ``ECO_ROUNDS`` rounds (3), a
round removes the fillers, locks every placed cell, opens an incremental
global route and runs each repair that has something to do: the design
repair, setup repair at the setup margin, and hold repair at the hold
margin plus the flow's 4 ps. Resized cells are freed again, so that
legalization moves only new and resized cells. The wires of every net
with a new, resized or moved pin are destroyed, the global route is
closed, and the detailed route, fill and supply connection follow with
the flow's settings. The round then checks the rules and the wiring and
extracts again. The stage stops with an error on any rule marker, on a
net left without a wire, or where a round leaves more violations of any
kind than it found. A round that clears no violation ends the rounds.

2 Runs
======

The stage ran on a copy of the layout that passed sign-off, with eight
threads: once as it stands and twice with a margin, so that it had cells
to insert and route. A margin only steers this trial, and its layouts are
not for release. The figures of the runs are compared below, each as
before / after the stage, on the stage's own extraction.

.. list-table:: Stage figures (ps unless stated)
   :header-rows: 1

   * - Figure
     - No margin
     - Setup margin 20 ps
     - Hold margin 10 ps
   * - Setup WNS at SS
     - 12.2 / 12.2
     - 12.2 / 19.9
     - 12.2 / 12.1
   * - Hold WNS at SS
     - 18.8 / 18.8
     - 18.8 / 18.8
     - 18.8 / 34.9
   * - Hold WNS at FF
     - 7.5 / 7.5
     - 7.5 / 7.5
     - 7.5 / 12.9
   * - Endpoints under the margin
     - 0 / 0
     - 10 / 2
     - 23 / 0
   * - Pins over a slew, capacitance or fanout limit
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Rounds
     - 0
     - 2
     - 1
   * - Cells added, nets rerouted
     - 0, 0
     - 48, 108
     - 1,527, 3,572
   * - Rule markers after the route
     - none routed
     - 0
     - 0
   * - Cell area (um2)
     - 12,015 / 12,015
     - 12,015 / 12,019
     - 12,015 / 12,126
   * - Session wall time, peak memory
     - 9.7 s, 1.5 GB
     - 28.2 s, 2.2 GB
     - 20.9 s, 2.1 GB

With no margin nothing was changed, and ``10_eco.def`` is byte for byte
``9_final.def``. The setup trial buffered the paths to 10 endpoints and
brought 8 of them over 20 ps. Setup repair could not lift the last two,
so round 2 cleared nothing and ended the rounds. The hold trial aimed at
14 ps at 538 endpoints, and hold at FF rose from 7.5 to 12.9 ps with
setup unchanged. The detailed route took 1.7 s and 3.1 s of the first
rounds, and a whole round 8.3 to 11.4 s.

.. code-block:: text

   eco: before   hold_fast     23 under  10.0 ps, worst     7.5 ps, tns      0.0 ps
   eco: round 1 changed 1527 cells and 3572 nets
   eco: round 1  hold_fast      0 under  10.0 ps, worst    12.9 ps, tns      0.0 ps
   eco: round 1 took 11.4 s

``signoff run --only slack,electrical`` on the layout before the stage and
on each trial's ``10_eco.def`` passed every item of both checks, in four
to six minutes a run. The routing check (``--only routing``) found no
open, short or rule violation in either trial's layout. The sign-off
slacks are listed below.

.. list-table:: Sign-off slack, functional mode (ps)
   :header-rows: 1

   * - Figure
     - Before the stage
     - Setup margin 20 ps
     - Hold margin 10 ps
   * - Setup at SS
     - +16.9
     - +24.6
     - +16.9
   * - Hold at SS
     - +19.0
     - +19.0
     - +34.3
   * - Hold at FF
     - +7.3
     - +7.3
     - +12.7

The stage's own extraction reads hold within 0.6 ps of sign-off and setup
4.7 to 4.8 ps low, so its setup figures err on the safe side.

3 Findings
==========

In the first setup trial the hold repair ran in every round, and at the
flow's 4 ps margin it inserted 490 hold buffers at endpoints that met
hold, although only setup was under its margin. Each repair now runs
only where its own kind of violation is left.

In round 2 of the setup trial the setup repair kept no change but left
15 nets without wires. The stage then skipped the route because no cell
had changed, and the extraction of the written database refused it for
15 open nets. Every round now routes, a net without a wire counts as
changed, and the stage fails where a net is left without one.

A first gate on the summed shortfall stopped the setup trial when round 2
moved the worst endpoint by 0.1 ps. The gate now counts violations.

4 Not checked
=============

The fallback for a detailed route that stops on a pin without access
(``DRT-1231``), which destroys the wires of the neighbours of the changed
cells and routes again, never ran. Its own wiring check finds nets without any wire, not a net
whose wire misses a pin. The netlists of the trials were not proved
equal to the synthesized one, nor was the scan shift run on them.

5 On the 54% outline
====================

The GDS, pictures, views and sign-off now read the stage's output
(``10_eco``). On the routed layout of the 54% outline the stage found
nothing under its margins and ran no round, so ``10_eco.def`` equals
``9_final.def``. Its own extraction read the figures below, and sign-off
read hold at FF 4 ps better (run whole_1).

.. code-block:: text

   eco: before   setup_slow     0 under   0.0 ps, worst    19.7 ps, tns      0.0 ps
   eco: before   hold_slow      0 under   0.0 ps, worst    16.6 ps, tns      0.0 ps
   eco: before   hold_fast      0 under   0.0 ps, worst     3.0 ps, tns      0.0 ps
   eco: before   max_slew       0 over the limit
