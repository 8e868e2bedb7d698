.. ----------------------------------------------------------------------
.. views_1.rst    Hand-off views, their check and the models' accuracy
.. ----------------------------------------------------------------------

==============================================
Views 1: hand-off views and their check
==============================================

1 Design
========

``make views`` builds the block's hand-off views from the final routed
layout (``FINAL``, ``10_eco`` once the ECO stage has run): the GDS, the
abstract LEF, the routed netlist, a Liberty model and the SPEF at SS, TT
and FF, and the constraints of the ``func`` and ``shift`` modes. Each
corner's model is written in a session of its own, with only that
corner's libraries loaded, from the functional constraints without
``set_driving_cell``. ``make check-views`` checks every view against the
layout it came from, ``make compare-views`` compares the models with the
layout's own timing, and ``make views-abstracts`` copies the checked
abstract and models to ``views/`` for committing.

This run took the routed layout of the recorded sign-off run (run record
"Sign-off 1", the same ``9_final.def`` and GDS) from a copy
outside ``build/flow``, while the layout is rebuilt on the new outline.
Every target was run with the same arguments, as below.

.. code-block:: text

   make TARGET VIEWS_DIR=build/h_views FLOW_DIR=/var/cache/duitama_v0/flow \
        FINAL=/var/cache/duitama_v0/flow/9_final

2 Changes
=========

The routed files were prerequisites of the views, so ``make views`` would
restart every layout stage older than its inputs. On the copy of the
layout, whose first four stages had been written again after the route,
``make -n views`` listed the whole flow from the floorplan to the
detailed route. The views now copy the final layout as it stands and
start no stage. Only a file that differs from its copy renews the copy
and the views after it, and a missing file or a GDS older than its DEF
stops the target.

The constraints were written by ``write_sdc`` as about 700 lines, one
port bit each, without the comments and reasons of ``constraints/``.
Each mode is now handed off as written there, with its ``source`` line
dropped and each port budget's reference register written out, for
example ``-clock clk_core -reference_pin [get_pins {u_gain.g_chain[3].event_last[11]$_SDFFE_PP0P_/CLK}]``.

The models carried no operating conditions, and their first line named
the writer's build, so a tool update alone would have changed the
committed files. Each model now holds the operating conditions of the
kit's library at its corner (``PVT_0P63V_100C``, ``PVT_0P7V_25C`` and
``PVT_0P77V_0C``), and the abstract and models start with a note that
names the make targets.

3 View check
============

The check runs in one session for each mode, because the timer holds one
mode's constraints at a time. Its items are listed below.

.. list-table:: Items of the view check
   :header-rows: 1

   * - View
     - Passes where
   * - Netlist
     - it links against the kit, has the 224 planned port bits, holds the
       same cells per master as the routed DEF (fill and taps aside), and
       its ports are the DEF's signal pins with the same directions
   * - Abstract
     - its size is the die, every port is a pin of its direction on its
       planned edge with the layer and shapes of the routed pin, no pin
       is extra, no signal pin lies above M7, VDD and VSS are supply pins
       with the DEF's M9 straps, and M1 to M7 are closed over the die
   * - Each model
     - its library is named for its corner, its nominal values and
       operating conditions are the kit's, every port bit is present
       with its direction, every bus has the netlist's bits, both clocks
       are clock pins with the delay of their tree, and each interface
       has exactly its planned arcs
   * - Models together
     - every clock-to-output and clock tree delay of SS lies above TT's,
       and every one of FF below it
   * - Constraints of a mode
     - they read back without a warning, the clocks sit at their ports
       with the periods of ``constraints/``, every port has a delay, a
       case value or a bound, and every budget and exception of
       ``constraints/`` is present, each exception under its reason
   * - Planned arcs
     - setup and hold of every sample, status and ring input and of the
       scan inputs to their own clock, clock-to-output of every gain,
       status, ring and scan output, setup of each reset (its recovery)
       to its clock, and none on ``scan_en`` and ``scan_mode``

Both sessions passed all 284 items. The check was then run on three bad
inputs with ``make check-views-case``, and each failed with only the
lines below.

.. code-block:: text

   abstract without sts_ready   FAIL  lef/pin/sts_ready: no such pin
   FF model with SS delays      FAIL  lib/duitama_agc_FF/order: 404 of 404 delays are not below
                                      the typical model's: clk_core min_clock_tree_path cell_rise
                                      190.97 against 142 at TT ...
   SS model without a setup arc FAIL  lib/duitama_agc_SS/arcs/status: sts_ready lacks setup clk_core

4 Models against the layout
===========================

``scripts/compare_views.tcl`` times nine ports of the samples, gain,
status and ring interfaces twice at each corner, in OpenROAD sessions.
Both sides take the handed-off functional constraints without
``set_driving_cell``, which are those that the models were written from
with the reference registers written out. On the layout side the routed
DEF is read with the corner's libraries and SPEF. On the model side the
abstract and the model stand alone in a cell of the same ports, with the
same clocks, loads and derates. From each worst path the script takes
setup and hold as the model counts them against the clock port, and the
clock-to-output from the clock port. The figures in ps are listed below
(``make compare-views``).

.. list-table:: Model (M) and layout (L) figures in ps
   :header-rows: 1

   * - Port
     - Figure
     - SS M
     - SS L
     - TT M
     - TT L
     - FF M
     - FF L
   * - smp_valid
     - setup
     - -26.00
     - -26.16
     - -33.69
     - -33.73
     - -33.99
     - -33.97
   * - smp_valid
     - hold
     - 135.45
     - 135.61
     - 110.92
     - 110.94
     - 96.67
     - 96.61
   * - smp_i[0]
     - setup
     - -65.43
     - -65.58
     - -61.94
     - -61.96
     - -55.63
     - -55.60
   * - smp_i[0]
     - hold
     - 133.70
     - 133.86
     - 111.47
     - 111.47
     - 96.13
     - 96.07
   * - gain_strobe
     - clock-to-output
     - 457.59
     - 457.19
     - 322.98
     - 322.73
     - 246.32
     - 246.34
   * - gain_strobe
     - early clock-to-output
     - 386.18
     - 386.35
     - 276.46
     - 276.60
     - 213.32
     - 213.38
   * - gain_code[0]
     - clock-to-output
     - 491.61
     - 491.24
     - 343.30
     - 343.02
     - 260.57
     - 260.36
   * - gain_code[0]
     - early clock-to-output
     - 402.24
     - 402.61
     - 288.02
     - 288.25
     - 222.89
     - 223.00
   * - sts_ready
     - setup
     - 216.98
     - 216.14
     - 144.56
     - 144.32
     - 104.89
     - 104.49
   * - sts_ready
     - hold
     - 119.87
     - 116.43
     - 95.84
     - 92.92
     - 81.85
     - 79.90
   * - sts_valid
     - clock-to-output
     - 518.01
     - 517.49
     - 357.85
     - 357.48
     - 268.73
     - 268.38
   * - sts_valid
     - early clock-to-output
     - 421.75
     - 422.15
     - 299.43
     - 299.57
     - 228.56
     - 228.69
   * - sts_rssi[0]
     - clock-to-output
     - 466.29
     - 465.94
     - 324.98
     - 324.43
     - 244.46
     - 244.21
   * - sts_rssi[0]
     - early clock-to-output
     - 397.59
     - 397.69
     - 277.71
     - 277.72
     - 209.81
     - 209.80
   * - ring_in[0]
     - setup
     - 6.54
     - 6.54
     - -5.41
     - -5.41
     - -12.24
     - -12.21
   * - ring_in[0]
     - hold
     - 59.18
     - 59.16
     - 52.55
     - 52.53
     - 45.80
     - 45.76
   * - ring_out[0]
     - clock-to-output
     - 338.02
     - 337.93
     - 233.69
     - 233.41
     - 174.45
     - 174.40
   * - ring_out[0]
     - early clock-to-output
     - 288.89
     - 288.92
     - 202.58
     - 202.57
     - 153.16
     - 153.16

All 54 figures agree within the script's bounds, which let the model be
at most 1 ps optimistic and at most 5 ps pessimistic. The largest
optimism is 0.16 ps (the hold of ``smp_valid`` and ``smp_i[0]`` at SS).
Every gap is under 1 ps except the hold of ``sts_ready``, where the model
asks 1.95 to 3.44 ps more than the layout needs. Its worst path in the
layout ends at ``u_sts.sts_valid``. The gap is pessimistic, and its cause
was not traced. ``make compare-views-case`` runs the FF comparison on a
model that carries the SS delays, and all 18 of its figures fail.

The models hold the derates of the constraints in their setup and hold,
but not in their clock-to-output arcs. In a first comparison without
derates on the model side, the SS clock-to-output of the model was 16 to
24 ps below the layout's (435.80 against 457.19 ps on ``gain_strobe``)
and the early one 15 to 22 ps above it. The chip must therefore apply the
block's late and early cell derates (1.05 and 0.95) to the model's arcs,
as the model side of the comparison now does.

5 Committed abstracts
=====================

``make views-abstracts`` runs the check and then copies the abstract and
the three models to ``views/``. The two ``[[rebuilt]]`` entries of
``signoff/duitama_agc.toml`` hold them to ``build/views``, so every whole
sign-off run compares them with the views last built there. The sign-off
command compares a LEF word for word, its comment lines included, so
``make views`` writes the note line into the built LEF as well. It reads
a Liberty file as groups and values, leaves out comments and dates, and
allows 1% or 0.5 ps.

``signoff run --only rebuilt`` on a copy of the configuration with
``built`` set to this run's folder passed 4 of 4 items. On the present
configuration it failed all four, because ``build/views`` still holds
views written by the earlier scripts, without the note and the
operating conditions.

6 Run times
===========

The targets ran one after another with four threads, while other layout
and sign-off runs shared the machine. Their times are listed below.

.. list-table:: Run times
   :header-rows: 1

   * - Target
     - Time (s)
     - Sessions
   * - ``make views``, from an empty folder
     - 52
     - six of the layout tool
   * - ``make views``, nothing changed
     - 0.5
     - none
   * - ``make check-views``
     - 62
     - two
   * - ``make check-views-case``
     - 113
     - three
   * - ``make compare-views``
     - 227
     - six, the three layout sessions about 70 s each
   * - ``make compare-views-case``
     - 1
     - one
   * - ``make views-abstracts``
     - 54
     - two, those of the check

7 Not checked
=============

The views come from the layout of the recorded sign-off run, not from the
final layout on the new outline, and ``views/`` must be renewed from that
layout with ``make views-abstracts``. Sign-off was not run whole. The
views have not been read into a chip-level design. Only the functional
mode is modelled, at nine ports, and the models' slew and load tables
were compared only at the constraints' loads with ideal input slews. The
SS, TT and FF SPEF files hold the same wires, from the kit's one set of
extraction rules. The GDS is a copy of the flow's and is not checked
here.
