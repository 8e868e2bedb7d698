.. ----------------------------------------------------------------------
.. integration.rst    Integration notes for the chip team
.. ----------------------------------------------------------------------

=================================
Duitama-AGC integration notes
=================================

1 Design
========

Duitama-AGC is delivered as one hardened block, ``duitama_agc``, in ASAP7.
It takes the four chains' samples from the receive decimators on its west
edge, drives the RF gain codes and the status stream to the baseband
receiver from its east edge, and is configured over the register ring on
its north edge. Clock, reset and test ports enter from the south, except
the ring's own clock and reset, which enter from the north.

The block is flat, with about 62,000 cells and seven SRAM macros of the
kit, and routes its signals on M1 to M7. M8 and M9 carry its power grid,
which the chip feeds from its bump array on M9. The whole sign-off run on
the frozen layout, recorded in ``runs/signoff.csv``, measured the figures
below.

.. table:: Size of the routed block (recorded sign-off run)

   ======================== =====================
   Figure                   Value
   ======================== =====================
   Die                      189.70 x 127.17 um
   Core                     187.54 x 125.01 um
   Logic cells              62,477
   Placed instances         69,068
   Utilization              51.2%
   ======================== =====================

The outline of a later build is the one in its abstract LEF, and the view
check of section 2 holds the LEF to that layout's die.

2 Hand-off views
================

``make views`` copies the routed layout (``9_final.odb``, ``.def``, ``.v``
and the GDS from ``build/flow``) to ``build/views/input`` and builds every
view from that copy, so a later layout run cannot change a view while it is
being written. Each timing corner is written in a session of its own, with
only that corner's libraries loaded. The views are listed below.

.. table:: Views in ``build/views``

   ============================== =========================================================
   File                           Content
   ============================== =========================================================
   ``duitama_agc.gds``            layout, copied from the flow; the SRAM macros stay
                                  empty cells, because the kit's macros have no layout
   ``duitama_agc.lef``            abstract: size of the die, signal pins on their edges,
                                  VDD and VSS pins on M9, obstructions over the whole die
                                  on every layer that the block uses (M1 to M9)
   ``duitama_agc.v``              routed netlist without fill and tap cells, which have
                                  no logic and no timing view
   ``lib/duitama_agc_SS.lib``     timing model at SS 0.63 V 100 C
   ``lib/duitama_agc_TT.lib``     timing model at TT
   ``lib/duitama_agc_FF.lib``     timing model at FF
   ``spef/duitama_agc_SS.spef``   parasitics for SS, extracted with the kit's rules
   ``spef/duitama_agc_TT.spef``   parasitics for TT
   ``spef/duitama_agc_FF.spef``   parasitics for FF
   ``sdc/func.sdc``               functional constraints as the timer read them on the
                                  extracted layout
   ``sdc/shift.sdc``              scan shift constraints, likewise
   ============================== =========================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same wires. The timing models are written from the functional constraints
without their ``set_driving_cell`` lines, so that the chip's own driver is
counted once, at the chip. They carry the block's clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so the chip's
tree can be balanced on them. The 5% derates of the constraints (10% on
the macros) were in force when the models were written. The models time
the functional mode, with ``scan_en`` and ``scan_mode`` held at 0, and the
shift mode has no model.

In the written constraints every port budget names one register clock pin
(``-reference_pin``), the one nearest the mean clock arrival, so the files
need no helper script. They name leaf pins of the flat netlist, so they
serve timing of the netlist with its SPEF, not of the model.

``make check-views`` checks the views against the layout they came from.
The abstract's size must equal the die of the routed DEF, every port of
the netlist must be a LEF pin of the same direction on its planned edge,
VDD and VSS must be supply pins on M9, and M1 to M7 must be closed over the
die. Each timing model must read back in the timer with every port in its
direction, ``clk_core`` and ``clk_ring`` as clock pins, and an arc between
every sample, gain, status and ring port and its clock. The netlist must
link against the kit's cells and the macros' views. ``make
check-views-case`` runs the same check on an abstract without the
``sts_ready`` pin and passes only when the check fails there.

3 Clocks
========

The block has two clocks, asynchronous to each other. Each drives its own
tree inside the block from its port. The table gives the mean arrival of
the rising edge at the block's registers, which is where the port budgets
count from (section 5).

.. table:: Clocks and their mean arrival at the registers (recorded sign-off run)

   ========== ===== ========== ======== ======== ========
   Clock      Edge  Period     SS       TT       FF
   ========== ===== ========== ======== ======== ========
   clk_core   south 0.889 ns   240.8 ps 175.6 ps 139.4 ps
   clk_ring   north 4.0 ns     150.1 ps 108.8 ps 86.3 ps
   ========== ===== ========== ======== ======== ========

The limit on the latest ``clk_core`` arrival at any register or macro
clock pin is 350 ps at SS, the figure that the decimators and the receiver
are built to. The latest arrival on the routed layout is 318 ps and the
mean 272 ps (``make check-insertion``). In the recorded sign-off run the
clock skew was 41.6 ps, the port registers lay within 10.6 ps of the mean,
and the clock slew at TT was 40.2 ps.

4 Resets
========

Each clock has its own reset input, asserted low, which may be asserted at
any time. The behaviour of each domain in reset is given in the
Duitama-AGC block specification, section 2.3.

.. table:: Resets

   ============ ========== ==============================================================
   Reset        Domain     Timing
   ============ ========== ==============================================================
   rst_core_n   clk_core   asynchronous assertion; released through two flip-flops of
                           ``clk_core``; held low for at least 8 ``clk_core`` cycles
   rst_ring_n   clk_ring   asynchronous assertion; released through two flip-flops of
                           ``clk_ring``; held low for at least 8 ``clk_ring`` cycles
   ============ ========== ==============================================================

Both clocks must run while a reset is asserted. The wire from each reset
port to its synchronizer is bounded to 889 ps and has no hold check, so
the chip may release a reset at any phase of the clock. In
the recorded sign-off run the recovery slack at the synchronizers was at
least +688 ps at SS.

A reset of one domain leaves the other running. After ``rst_core_n``
rises, the ring node answers every register request with CORE_RESET for
about 33 ``clk_core`` cycles and 3 ``clk_ring`` cycles. Requests sent after
that are executed.

5 Ports
=======

Input and output budgets count from the mean arrival of the port's clock
at the block's registers (section 3), not from the clock port. The chip
must therefore see the block's clock as arriving that much after its
``clk_core`` or ``clk_ring`` pin, and balance its own launching and
capturing registers against it. Every input was timed with a
``BUFx4_ASAP7_75t_R`` driving it, and every output with the load below.

.. table:: Port budgets in the functional mode

   =============== ==================================== ========== ===== ======== ======== =====
   Interface       Ports                                Clock      Edge  Input    Output   Load
   =============== ==================================== ========== ===== ======== ======== =====
   Samples         ``smp_valid``, ``smp_i``, ``smp_q``, clk_core   west  355 ps
                   ``smp_ovl``
   Gain            ``gain_code``, ``gain_strobe``       clk_core   east           445 ps   10 fF
   Status          ``sts_valid``, ``sts_occupancy``,    clk_core   east           355 ps   5 fF
                   ``sts_rssi``, ``sts_subch``
   Status          ``sts_ready``                        clk_core   east  355 ps
   Ring            ``ring_in``, ``ring_out``            clk_ring   north 1.8 ns   1.8 ns   5 fF
   Scan            ``scan_in[7:0]``, ``scan_out[7:0]``  clk_core   south 267 ps   267 ps   5 fF
   Scan            ``scan_in[8]``, ``scan_out[8]``      clk_ring   south 1.2 ns   1.2 ns   5 fF
   =============== ==================================== ========== ===== ======== ======== =====

The budget is the largest external delay. The least is 0 on every port,
so the chip must hold each input until the block's mean clock arrival. The
hold margin of the whole block is +7.3 ps at FF in the recorded sign-off
run.

Every output comes from a flip-flop and every input goes straight into
one, except ``sts_ready``, which drives the load enable of the status
output registers (specification, section 3). Bits of chains 0 and 1 sit in
the north half of their edge and those of chains 2 and 3 in the south
half.

6 Pins and power
================

Signal pins lie on the die edge, on M4 on the west and east edges and on
M5 on the north and south edges. Their edges are given below.

.. table:: Pin edges

   ====== ==========================================================================
   Edge   Ports
   ====== ==========================================================================
   west   ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_ovl``
   east   ``gain_code``, ``gain_strobe``, ``sts_valid``, ``sts_ready``,
          ``sts_occupancy``, ``sts_rssi``, ``sts_subch``
   north  ``ring_in``, ``ring_out``, ``clk_ring``, ``rst_ring_n``
   south  ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
          ``scan_out``
   ====== ==========================================================================

The supply pins VDD and VSS are the block's M9 straps, which run the
height of the die in groups under every column of their net's bump sites.
The abstract LEF gives their shapes. The grid expects the chip's bump
array above it, as listed below. The feed points that sign-off uses, where
the M9 straps under each pad cross the M8 straps, are listed in
``signoff/duitama_agc.toml`` under ``[power]``.

.. table:: Bump array expected over the block

   ================== ==================================================================
   Item               Value
   ================== ==================================================================
   Pitch              one site per rail every 50 um in x and in y
   VSS sites          at (25 + 50 i, 25 + 50 j) um from the block's origin
   VDD sites          at (50 + 50 i, 50 + 50 j) um, 25 um from the VSS sites on both axes
   Pad                16 um square on M9, centred on the site
   Sites over the die 12 for VSS and 6 for VDD (``runs/ir_drop_1.rst``)
   ================== ==================================================================

The block must therefore be placed with its origin on the chip's bump
grid, with a VSS site 25 um up and right of it.

The static drop within the block is limited to 3% of 0.7 V per rail at TT
with the workload's activity, from the bump pads down to the cells
(specification, section 8.4). This is the block's share only: its own drop
adds to the chip's drop from the supply to the pads, so the chip must
budget its grid and bumps to leave the block this share. In the recorded
sign-off run the block drew 83.3 mW at TT with the workload, 57.8 mW of it
counted in the macros, and its own drop was 2.33% on VDD (16.3 mV) and
2.27% on VSS (``runs/ir_drop_2.rst``). The macro figure adds the
specification's macro power to what the macros' Liberty views already
draw, so it is above the 17.5 mW that the specification assumes; with the
specification's figure alone the drop is 1.09% on VDD and 0.76% on VSS.

7 Scan
======

Every flip-flop except the four of the reset synchronizers is on one of
nine scan chains. Each chain stays in one clock domain. Shift runs at
100 MHz on both clocks with ``scan_en`` and ``scan_mode`` high and both
resets held high, and the tester has 3 ns of the 10 ns period on each
side. ``scan_mode`` bypasses the reset synchronizers, so in test mode each
reset pin drives its domain's reset directly.

.. table:: Scan chains

   ============== ========== ======= =========
   Chains         Clock      Length  Output
   ============== ========== ======= =========
   0, 2, 5        clk_core   1,325   inverted
   1, 3, 4, 6, 7  clk_core   1,326   true
   8              clk_ring   156     true
   ============== ========== ======= =========

The lengths are those that the stitch printed for the layout of the views
(the stage log of global placement), and the scan shift check
(``make check-scan``) shifted a pattern through every chain with these
lengths. Each scan flip-flop passes on its inverted output, so a chain of
odd length inverts. In the functional mode the scan ports are idle, with
the budgets of section 5.

8 Register ring
===============

The block's ring node answers requests to its node number, set by the
parameter ``NODE_ID`` (1 to 15, default 1). The views are built with the
default, so a chip that needs another number must have the block
synthesized and laid out again with the parameter set. The packet format
and the register map are given in the specification, sections 5.11 and
5.12.

Bytes that are not part of a request to this node leave on ``ring_out``
two ``clk_ring`` cycles after they arrive. A request crosses to
``clk_core`` by a four-phase handshake (specification, section 5.13). Seen
from the ring, it reaches the core about 36 to 72 ``clk_core`` edges after
its header, the range over which the reference model checks the
testbench's results. The core completes the access in the next cycle,
except a LOG_DATA read, which waits for the log port, and a COEF_SHADOW
write during a pending commit, which waits for the copy. The response then
takes the place of the next eight bytes on ``ring_out``. The ring may hold
only one outstanding request.

9 Sample stream
===============

The block finishes one frame of 16 samples a chain every 48 ``clk_core``
cycles, which is 375 Msps against 320 Msps in service. When a frame slot
ends and no new frame is complete, the engine runs one bubble slot of 48
cycles, and a frame that completes during it waits for its end. A bubble
slot therefore costs a frame of slack. A stream at exactly 375 Msps never
wins that frame back, so it must start one frame ahead: the
first frame of a stream from idle is sent faster (the testbench sends it
at one sample a cycle), so that the next frame is always complete when a
slot ends. At 320 Msps the engine is faster than the stream and wins a
lost frame back. The overrun rule
is given in the specification, section 5.3.

10 Macro timing
===============

The seven SRAM macros have typical Liberty views only. Their timing at SS
and FF is the typical view with a 10% derate, so every figure in these
notes that involves a macro path, and the macros' part of the timing
models, are estimates.

11 Not checked
==============

The views have not been read into a chip-level design. The timing models
have not been compared with flat timing of the netlist and its SPEF, and
the timer warned that they leave out the exceptions named with ``-to``
(the clock-domain crossing bounds), which lie inside the block. The views
come from the layout that ``build/flow`` held when they were built, which
has had no whole sign-off run of its own. The figures of these notes come
from the runs named beside them, on earlier layouts of the same RTL. No
capture mode of scan is constrained or checked. The static drop of the
block stands over its share, as section 6 says.
