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
which the chip feeds from its bump array on M9. The figures of these notes
come from the whole sign-off run of release 1.0 (run whole_2, at commit
``fc59f2a``, recorded in ``runs/signoff.csv`` and ``runs/signoff_2.rst``)
unless another run is named.

.. table:: Size of the routed block (run whole_2)

   ======================== =====================
   Figure                   Value
   ======================== =====================
   Die                      184.842 x 123.930 um
   Core                     182.682 x 121.770 um
   Logic cells              62,277
   Placed instances         69,469
   Utilization              54.2%
   ======================== =====================

The outline of a later build is the one in its abstract LEF, and the view
check of section 2 holds the LEF to that layout's die.

2 Hand-off views
================

``make views`` copies the final layout (``10_eco.odb``, ``.def``, ``.v``
and the GDS from ``build/flow``) to ``build/views/input`` as it stands, and
builds every view from that copy, so a later layout run cannot change a
view while it is being written. Each timing corner is written in a session
of its own, with only that corner's libraries loaded. The abstract and the
three timing models are also committed in ``views/`` (``make
views-abstracts``), each with a first line saying that it is generated,
and every whole sign-off run holds them equal to the views just built. The
views are listed below.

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
   ``lib/duitama_agc_SS.lib``     timing model at SS (``PVT_0P63V_100C``)
   ``lib/duitama_agc_TT.lib``     timing model at TT (``PVT_0P7V_25C``)
   ``lib/duitama_agc_FF.lib``     timing model at FF (``PVT_0P77V_0C``)
   ``spef/duitama_agc_SS.spef``   parasitics for SS, extracted with the kit's rules
   ``spef/duitama_agc_TT.spef``   parasitics for TT
   ``spef/duitama_agc_FF.spef``   parasitics for FF
   ``sdc/func.sdc``               functional constraints, with their reasons, as the
                                  parent reads them
   ``sdc/shift.sdc``              scan shift constraints, likewise
   ============================== =========================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same wires. The timing models are written from the functional constraints
without their ``set_driving_cell`` lines, so that the chip's own driver is
counted once, at the chip. They carry the block's clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (section 3), so
the chip's tree can be balanced on them. Their setup and hold arcs include
the 5% derates of the constraints, but their clock-to-output arcs do not,
so the chip must apply the cell derates of 1.05 (late) and 0.95 (early) to
the models, as the comparison below does. The models time the functional
mode, with ``scan_en`` and ``scan_mode`` held at 0, and the shift mode has
no model.

Each mode's SDC is the project's own constraint file with its comments and
reasons, in which every port budget names one register clock pin
(``-reference_pin``), the one nearest the mean clock arrival, so the files
source no other script. They name leaf pins of the flat netlist, so they
serve timing of the netlist with its SPEF, not of the model.

``make check-views`` checks the views against the layout and constraints
they came from, in one session for each mode, 284 items a mode. The
netlist must link and hold the same cells as the routed DEF; the abstract
must have the die's size, every port as a pin on its planned edge with the
layer and shapes of the routed DEF, VDD and VSS as the M9 straps, and M1 to
M7 closed over the die; each model must carry its corner's conditions,
every port in its direction and width, the clock-tree arcs and exactly the
planned arcs of each interface, with every delay ordered SS above TT above
FF. Each SDC must read back with its clocks, budgets and exceptions.
``make check-views-case`` passes only when that check fails on an abstract
without ``sts_ready``, on an FF model that carries the SS delays, and on an
SS model without the ``sts_ready`` setup arc. ``make compare-views`` times
setup, hold and clock-to-output of nine ports of every interface from each
model and from the layout with its SPEF, corner by corner, and passes a
figure when the model is at most 1 ps optimistic and 5 ps pessimistic
(run record "Views 1", section 4). It fails on an FF model that carries
the SS delays. All 54 figures passed on the final layout (run whole_2).

3 Clocks
========

The block has two clocks, asynchronous to each other. Each drives its own
tree inside the block from its port. The table gives the mean arrival of
the rising edge at the block's registers, which is where the port budgets
count from (section 5).

.. table:: Clocks and their mean arrival at the registers (run whole_2)

   ========== ===== ========== ======== ======== ========
   Clock      Edge  Period     SS       TT       FF
   ========== ===== ========== ======== ======== ========
   clk_core   south 0.889 ns   245.1 ps 178.1 ps 140.5 ps
   clk_ring   north 4.0 ns     159.0 ps 115.3 ps 90.9 ps
   ========== ===== ========== ======== ======== ========

The limit on the latest ``clk_core`` arrival at any register or macro
clock pin is 350 ps at SS, the figure that the decimators and the receiver
are built to. The latest arrival on the routed layout is 320 ps and the
mean 277 ps (``make check-insertion``, run whole_2). Sign-off measured a
clock skew of 26.2 ps, the port registers within 14.7 ps of the mean, and
a clock slew of 35.1 ps at TT. The timing models give the clock tree as
below, at the rising edge with a sharp input. The parent must balance its
tree against the latency that the models give.

.. table:: Clock-tree arcs of the timing models (ps)

   ========== =============== =============== ===============
   Clock      SS min / max    TT min / max    FF min / max
   ========== =============== =============== ===============
   clk_core   193.1 / 254.7   145.4 / 189.2   117.8 / 153.3
   clk_ring   125.8 / 134.0   95.1 / 101.1    77.4 / 82.9
   ========== =============== =============== ===============

The tree buffers are LVT cells (``BUFx12``). Every clock gate is an
``ICGx2`` LVT cell up to detailed placement, and the timing repair after
the tree may resize a gate to any size and to RVT. In the final layout of
release 1.0 it left 13 of the 238 gates RVT, counted by the query given in
the specification, section 8.3. The gates are listed below by cell.

.. table:: Clock gates of the final layout by cell (release 1.0)

   ============== ===== =====
   Cell           LVT   RVT
   ============== ===== =====
   ICGx2          2     1
   ICGx3          2     0
   ICGx4          8     0
   ICGx4DC        1     0
   ICGx5          1     0
   ICGx5p33DC     19    2
   ICGx6p67DC     17    3
   ICGx8DC        175   7
   All            225   13
   ============== ===== =====

An RVT gate is slower than an LVT gate and slows more from FF to SS, so two
registers behind gates of different flavours see their clocks move apart
from corner to corner. The worst setup path at SS, from
``u_rot1.in_cos[10]`` to ``u_rot1.re_high[24]`` with +28.8 ps (run
whole_2), launches behind the RVT gate ``u_rot1.u_cg_operand`` and captures
behind the LVT gate ``u_rot1.u_cg_product``. The block's figures at SS, TT
and FF time every gate as it stands, with all flavours at the same corner,
so they hold at the kit's corners. A chip that times the block with RVT and
LVT cells at different corners, or with a variation between flavours of its
own, should time this path from the netlist and SPEF, because it keeps only
28.8 ps of setup slack at SS in the block's own timing.

4 Resets
========

Each clock has its own reset input, asserted low, which may be asserted at
any time. The behaviour of each domain in reset is given in the
Duitama-AGC block specification, section 2.3. The timing of each reset is
given below.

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
the chip may release a reset at any phase of the clock.

A reset of one domain leaves the other running. After ``rst_core_n``
rises, the ring node answers a register request with CORE_RESET when the
ring edge before the one that takes its last byte comes before core edge
34 of the release, and executes it when that edge comes after core edge
36. After ``rst_ring_n`` rises, a request whose header is sampled by ring
edge 2 is ignored, and one from ring edge 4 on is taken. The exact rule,
with the edges between in which the answer is free, is given in the
Duitama-AGC interface behaviour, section 4.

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
hold margin of the whole block is +7.1 ps at FF (run whole_2). Flat timing
at a chip can read hold inside a block a few ps worse than the block
alone, so the chip should confirm it with the netlist and SPEF.

Every output comes from a flip-flop and every input goes straight into
one, except ``sts_ready``, which drives the load enable of the status
output registers (specification, section 3). Bits of chains 0 and 1 sit in
the north half of their edge and those of chains 2 and 3 in the south
half.

6 Pins and power
================

Signal pins lie on the die edge, on M4 on the west and east edges and on
M5 on the north and south edges, at least two tracks apart and at least
5 um from each corner. Their exact positions are those of the abstract
LEF. Their edges are given below. The RSSI log macro stands against the
east edge of the core over y = 40.8 to 82.8 um, so the east pins keep 5 um
clear of that span.

The abstract closes M1 to M9 over the whole die, apart from the pins, so
the parent routes no wire across the block and places nothing inside it.
The block needs no keep-out beyond its die, and the 1.08 um margin
between die and core holds no cell.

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

The block's grid has rails on M1 and M2, straps on M5 and M6 every
2.7 um, M7 straps every 10.8 um (5.4 um over the filter band), and on M8
and M9 five 2 um straps of each net under every bump site, with a VDD
strap midway between two sites. The supply pins VDD and VSS are the M9
straps, which run the height of the die in groups under every column of
their net's bump sites. The abstract LEF gives their shapes. The grid expects the chip's bump
array above it, as listed below. The feed points that sign-off uses, where
the M9 straps under each pad cross the M8 straps, are listed in
``signoff/duitama_agc.feed_wide.toml`` under ``[power]``, which every
sign-off configuration of releases 1.0 to 1.5.1 includes.

.. table:: Bump array expected over the block

   ================== ==================================================================
   Item               Value
   ================== ==================================================================
   Pitch              one site per rail every 50 um in x and in y
   VSS sites          at (25 + 50 i, 25 + 50 j) um from the block's origin
   VDD sites          at (50 + 50 i, 50 + 50 j) um, 25 um from the VSS sites on both axes
   Pad                16 um square on M9, centred on the site
   Sites over the die 8 for VSS and 6 for VDD, counted where the site's
                      centre lies over the core
   ================== ==================================================================

The block must therefore be placed with its origin on the chip's bump
grid, with a VSS site 25 um up and right of it.

The static drop within the block is limited to 3% of 0.7 V per rail at TT
with the workload's activity, from the bump pads down to the cells
(specification, section 8.4). This is the block's share only: its own drop
adds to the chip's drop from the supply to the pads, so the chip must
budget its grid and bumps to leave the block this share. In run whole_2
the block drew 83.8 mW at TT with the workload, 57.8 mW of it counted in
the macros, and its own drop was 2.26% on VDD (15.8 mV, at ``u_buf_e1``)
and 2.33% on VSS (16.3 mV, at ``u_acc0``). The macro figure adds the
specification's macro power to what the macros' Liberty views already
draw, so it is above the 17.5 mW that the specification assumes. With the
specification's figure alone and the same cell power, the flow's own drop
analysis gives 1.17% on VDD and 1.10% on VSS (run ir_54, ``make ir-drop
IR_STAGE=10_eco`` with the sign-off power table).

7 Scan
======

Every flip-flop except the four of the reset synchronizers is on one of
nine scan chains. Each chain stays in one clock domain. Shift runs at
100 MHz on both clocks with ``scan_en`` and ``scan_mode`` high and both
resets held high, and the tester has 3 ns of the 10 ns period on each
side. ``scan_mode`` bypasses the reset synchronizers, so in test mode each
reset pin drives its domain's reset directly. The chains are listed below.

.. table:: Scan chains

   ============== ========== ======= =========
   Chains         Clock      Length  Output
   ============== ========== ======= =========
   0, 2, 5        clk_core   1,325   inverted
   1, 3, 4, 6, 7  clk_core   1,326   true
   8              clk_ring   156     true
   ============== ========== ======= =========

The lengths are those that the stitch printed for the final layout (the
stage log of global placement), and the scan shift check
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
slot therefore costs a frame of slack. A stream at exactly one sample
every C cycles (375 Msps at TAPS = 6) keeps up from idle. One that has
lost a frame to a bubble slot never wins it back. At 320 Msps the engine
is faster than the stream and wins a lost frame back.
The overrun rule is given in the specification, section 5.3.

10 Macro timing
===============

The seven SRAM macros have typical Liberty views only. Their timing at SS
and FF is the typical view with a 10% derate, so every figure in these
notes that involves a macro path, and the macros' part of the timing
models, are estimates.

11 Not checked
==============

The views have not been read into a chip-level design, and the timing
models were compared with the layout's own timing at nine ports, not at
every port. No timing was run with RVT and LVT cells at different corners
(section 3). The timer warned that the models leave out the exceptions
named with ``-to`` (the clock-domain crossing bounds), which lie inside the
block. No capture mode of scan is constrained or checked. The macro figures
are estimates, as section 10 says, and the static drop of the block stands
over its share, as section 6 says.

12 Release 1.1
==============

Release 1.1 changes one register rule and nothing at the pins. A GAIN
write loads its code held to LIMIT, min(max(written code, gmin), gmax),
where release 1.0 loaded the written code (specification 5.9 and 5.11).
The ports, their timing budgets, the reset rule, the scan chains and the
pins' shapes and positions are those of release 1.0. Software that set a
code outside LIMIT by a GAIN write must widen LIMIT first.

The layout of release 1.1 is the one of release 1.0 with 113 cells added
in free sites between the register file and the gain control, one
inverter removed and 161 nets routed again. No cell moved, and the clock
tree, including the 13 RVT clock gates of section 3, is unchanged. The
views of release 1.1 stand in ``views/gain_limit/``. Their LEF equals the
one of release 1.0 apart from its header line, and their timing models
lie within 1% or 0.5 ps of those of release 1.0 at TT and FF, while the SS
model differs in one table group. The figures of sections 3 and 6 hold for
release 1.1 with one exception: hold at FF inside the block has 6.8 ps of
margin, against 7.1 ps (run whole_3).

13 Release 1.2
==============

Release 1.2 is a 1.25 GHz grade of release 1.1: the same function, ports,
pins, outline, reset rule, scan chains and register map, with
``clk_core`` at 800 ps. The 1.125 GHz views of releases 1.0 and 1.1 stay
as they are, and the grade's views stand in ``views/1250/``. What differs
for the chip is given below, from run whole_4.

The clocks arrive at the block's registers as listed below, at the mean
that the port budgets count from. The latest ``clk_core`` arrival is
308 ps and the mean 277 ps at SS (``make GRADE=1250 check-insertion``),
within the limit of 350 ps. Sign-off measured a clock skew of 34.0 ps,
the port registers within 16.4 ps of the mean, and a clock slew of
41.9 ps at TT.

.. table:: Clocks of the 1.25 GHz grade and their mean arrival

   ========== ===== ========== ======== ======== ========
   Clock      Edge  Period     SS       TT       FF
   ========== ===== ========== ======== ======== ========
   clk_core   south 0.800 ns   242.5 ps 176.4 ps 139.8 ps
   clk_ring   north 4.0 ns     120.9 ps 86.8 ps  68.2 ps
   ========== ===== ========== ======== ======== ========

The timing models give the clock tree as below, at the rising edge with a
sharp input.

.. table:: Clock-tree arcs of the grade's timing models (ps)

   ========== =============== =============== ===============
   Clock      SS min / max    TT min / max    FF min / max
   ========== =============== =============== ===============
   clk_core   190.4 / 240.4   141.3 / 181.7   114.1 / 148.5
   clk_ring   87.5 / 98.0     66.4 / 73.8     54.4 / 60.7
   ========== =============== =============== ===============

The port budgets of section 5 hold unchanged: inputs may arrive up to
355 ps after the clock, the gain outputs must be captured 445 ps before
the next edge and the status outputs 355 ps before it. At 800 ps this
leaves the block 89 ps less on every port path than the 1.125 GHz grade.
In the flow's timing of the routed layout the ``sts_ready`` input keeps
28.1 ps and the outputs 53.0 ps of setup slack at SS. The models' arcs at
a few ports are listed below.

.. table:: Port arcs of the grade's timing models (ps)

   ================ ================ ============== ============== ==============
   Port             Arc              SS             TT             FF
   ================ ================ ============== ============== ==============
   ``smp_i[0]``     setup / hold     -24.3 / 97.5   -35.4 / 87.1   -38.5 / 80.1
   ``sts_ready``    setup / hold     134.5 / 145.4  96.1 / 106.9   80.5 / 83.8
   ``gain_code[0]`` clock to output  417.1          300.1          233.9
   ``gain_strobe``  clock to output  420.2          300.0          230.8
   ``sts_rssi[0]``  clock to output  504.9          348.9          262.2
   ``ring_out[0]``  clock to output  289.6          198.8          148.3
   ================ ================ ============== ============== ==============

Power at TT with the workload at 800 ps is 93.55 mW, of which 64.2 mW are
the macros' stated power (an estimate), 5.6 mW the clock tree and
1.024 mW leakage. Release 1.1 draws 83.76 mW with 0.940 mW of leakage.
The static drop is 2.53% on VDD and 2.58% on VSS with the same bumps. The
grade's standard cells are 57% RVT, 32% LVT and 11% SLVT (7,855 of
71,556), and every clock gate and tree buffer is LVT. A chip that times
flavours at different corners should take the SLVT cells into account, as
section 3 says for the clock gates of release 1.1.

Hold at FF inside the block has 6.2 ps of margin, and setup at SS 24.0 ps.
The views are those of section 2, built from the grade's layout by
``make GRADE=1250 views``.

14 Release 1.3
==============

Release 1.3 is release 1.1's function at 1.125 GHz, built again for less
power: the same ports, pins, outline, macro places, grid, reset rule,
scan chains, register map and port budgets. Its abstract equals release
1.1's but for its comment line, so it drops in for release 1.1 without a
change to the chip's floorplan or routing. Its views stand in
``views/lp/``, built by ``make GRADE=lp views``. What differs for the chip
is given below, from run lp_record.

The block draws 81.92 mW at TT with the workload, against 83.76 mW for
release 1.1: 24.08 mW in the standard cells (25.93 mW), 4.50 mW in the
clock (5.45 mW) and 0.927 mW leakage (0.940 mW). The macros' stated power
of 57.8 mW is unchanged and is an estimate. The static drop is 2.14% on
VDD and 2.32% on VSS with the same bumps. The standard cells are 77% RVT
and 23% LVT (49,576 and 14,448), against 60% and 40%, with no SLVT, and
every clock gate and tree buffer is LVT.

The clocks arrive at the block's registers at the mean that the port
budgets count from as listed below. The latest ``clk_core`` arrival is
299 ps and the mean 273 ps at SS (``make GRADE=lp check-insertion``),
within the limit of 350 ps. Sign-off measured a clock skew of 30.7 ps,
the port registers within 14.3 ps of the mean, and a clock slew of
38.5 ps at TT.

.. table:: Mean clock arrival of release 1.3 (release 1.1 in parentheses)

   ========== ===== ================= ================= =================
   Clock      Edge  SS                TT                FF
   ========== ===== ================= ================= =================
   clk_core   south 240.1 (245.1) ps  172.4 (178.1) ps  134.4 (140.5) ps
   clk_ring   north 139.6 (159.0) ps  99.5 (115.3) ps   77.3 (90.9) ps
   ========== ===== ================= ================= =================

The port budgets of section 5 hold unchanged. The timing models' arcs
differ from release 1.1's as listed below, each at the sharpest input
slew and the smallest load of its table (ps): the clock tree's min and
max arcs, setup and hold of the inputs, and clock to output. The tree of smaller
buffers is faster, and the recovery slowed the port paths within their
budgets, so a chip that timed release 1.1 by its models must time release
1.3 again. The gain outputs leave 50 ps later at SS, and ``sts_ready``
must arrive 68 ps earlier, both within the budgets of section 5, which
sign-off timed.

.. table:: Arcs of the timing models, release 1.1 against release 1.3 (ps)

   ======================== ================ =============== =============== ===============
   Arc                      Release          SS              TT              FF
   ======================== ================ =============== =============== ===============
   ``clk_core`` tree        1.1              193.1 / 268.9   145.3 / 196.8   117.8 / 157.6
   ``clk_core`` tree        1.3              183.5 / 237.6   136.5 / 176.6   109.3 / 143.7
   ``smp_i[0]``             1.1              -82.0 / 147.5   -71.3 / 120.0   -63.4 / 102.9
   ``smp_i[0]``             1.3              -70.7 / 140.9   -61.1 / 112.2   -52.3 / 95.0
   ``sts_ready``            1.1              182.7 / 137.2   122.4 / 109.9   93.3 / 94.7
   ``sts_ready``            1.3              250.7 / 88.6    165.0 / 73.5    121.5 / 64.9
   ``gain_code[0]``         1.1              440.9           313.6           240.2
   ``gain_code[0]``         1.3              491.0           343.1           259.6
   ``gain_strobe``          1.1              404.8           284.2           215.9
   ``gain_strobe``          1.3              388.1           271.2           204.3
   ``sts_rssi[0]``          1.1              484.9           337.8           255.4
   ``sts_rssi[0]``          1.3              522.0           357.6           265.6
   ``ring_out[0]``          1.1              325.9           226.0           169.4
   ``ring_out[0]``          1.3              286.0           194.6           143.2
   ======================== ================ =============== =============== ===============

The models agree with the layout's own timing within 0.3 ps at every
port and corner (``make GRADE=lp compare-views``, 54 of 54 figures). The
first models of release 1.3 were written with the layout tool's timer
taking the inputs of a gate that carry one signal as switching together,
which sign-off does not do. They gave ``sts_ready`` 5.46 ps more hold at SS
than the layout has, and a minimum period at SS of 892.1 ps where the
models of this release give 879.6 ps. The views of every release are now
written with each input of a gate timed alone. Written so, the committed
models of releases 1.0, 1.1 and 1.2 move by at most 0.62 ps, within the
1% that sign-off allows between a committed and a rebuilt view, so they
stay as released.

Hold at FF inside the block has 3.6 ps of margin, against 6.8 ps in
release 1.1, and setup at SS 15.0 ps. A chip that adds its own hold
margin for the block's flops should allow for the smaller figure.

15 Release 1.4
==============

Release 1.4 is release 1.1's function with clock gates inside the block:
the same ports, pins, outline, macro places, grid, reset rule, scan
chains, register map and port budgets. Every port sees the values and
cycles of release 1.1, so a chip needs no change to its logic or tests.
Its abstract equals release 1.1's but for its comment line, so it drops
in for releases 1.1 and 1.3 without a change to the chip's floorplan or
routing. Its views stand in ``views/gated/``, built by ``make GRADE=gated
views``. What differs for the chip is given below, from run cg_record.

The macro clocks are now gated inside the block: each macro clock pin is
clocked only on the cycles on which the macro reads or writes, and in
the shift mode, with ``scan_en`` high, on every edge as before. The block
draws 59.80 mW at TT with the workload, against 83.76 mW for release 1.1
and 81.92 mW for release 1.3: 23.17 mW in the standard cells, 36.63 mW in
the macros, 4.445 mW in the clock and 0.927 mW leakage. The power in the
Liberty views is therefore lower, and a chip's power budget should take
these figures. The macro figures rest on placeholder views that charge
an idle edge like an access, so they are estimates, and the saving must be
measured again with the real memories. The static drop is 1.50% on VDD and
1.66% on VSS with the same bumps.

The latest ``clk_core`` arrival is 286 ps and the latest gated macro pin
273 ps at SS, within the limit of 350 ps. Sign-off measured a clock skew
of 49.2 ps, the port registers within 27.8 ps of the mean, and a clock
slew of 32.2 ps. The mean arrivals that the port budgets count from are
236.9 ps at SS, 170.2 ps at TT and 133.2 ps at FF on ``clk_core``, and
160.2, 115.4 and 90.5 ps on ``clk_ring``. The port budgets of section 5
hold unchanged. The timing models' arcs differ from release 1.1's as
listed below (ps, as in section 14), so a chip that timed release 1.1 by
its models must time release 1.4 again.

.. table:: Arcs of the timing models, release 1.1 against release 1.4 (ps)

   ======================== ================ =============== =============== ===============
   Arc                      Release          SS              TT              FF
   ======================== ================ =============== =============== ===============
   ``clk_core`` tree        1.1              193.1 / 268.9   145.3 / 196.8   117.8 / 157.6
   ``clk_core`` tree        1.4              180.2 / 257.7   132.5 / 189.5   105.6 / 152.7
   ``smp_i[0]``             1.1              -82.0 / 147.5   -71.3 / 120.0   -63.4 / 102.9
   ``smp_i[0]``             1.4              -45.9 / 123.8   -47.7 / 103.5   -46.1 / 90.7
   ``sts_ready``            1.1              182.7 / 137.2   122.4 / 109.9   93.3 / 94.7
   ``sts_ready``            1.4              248.8 / 102.6   166.4 / 81.1    123.9 / 69.8
   ``gain_code[0]``         1.1              440.9           313.6           240.2
   ``gain_code[0]``         1.4              427.0           300.1           228.4
   ``gain_strobe``          1.1              404.8           284.2           215.9
   ``gain_strobe``          1.4              424.4           292.8           218.4
   ``sts_rssi[0]``          1.1              484.9           337.8           255.4
   ``sts_rssi[0]``          1.4              483.7           332.8           248.1
   ``ring_out[0]``          1.1              325.9           226.0           169.4
   ``ring_out[0]``          1.4              328.8           227.1           169.4
   ======================== ================ =============== =============== ===============

Hold at FF inside the block has 3.8 ps of margin, against 6.8 ps in
release 1.1, and setup at SS 11.2 ps. A chip that adds its own hold
margin for the block's flops should allow for the smaller figure.

16 Release 1.5
==============

Release 1.5 is release 1.4's function with spare-cell clusters and a
metal revision field: the same ports, pins, outline, macro places, grid,
reset rule, scan chains, register map and port budgets. Every port sees
the values and cycles of release 1.4. Its abstract equals release 1.1's
but for its comment line, so it drops in for releases 1.1, 1.3 and 1.4
without a change to the chip's floorplan or routing. Its views stand in
``views/spare/``, built by ``make GRADE=spare views``, beside the
digests of its base layers (``views/spare/base_layers.txt``). What
differs for the chip is given below, from run spare_record.

``ID`` bits 3 to 0 are now the metal revision, 1 in release 1.5, set by
tie cells that a metal-only change can move (interface notes, section
2). Software that checks the block's identity should compare bits 31 to
4 alone, and read the revision from bits 3 to 0. A later metal-only
release of the block keeps bits 31 to 4 and every base layer, and changes
only the metal masks that its release notes list.

The block carries 117 clusters of 15 spare cells (1,755 cells,
199.6 um2) on a 13 by 9 grid, each with its inputs tied low and its
outputs open, under ``dont_touch``. They leak 1.7 uW at TT and are on no
clock or scan net, so they change neither the power budget nor the scan
chains. The block draws 59.81 mW at TT with the workload (23.18 mW in the
standard cells, 36.63 mW in the macros, 4.43 mW of clock, 0.93 mW of
leakage), within 0.02 mW of release 1.4. The static drop is within 3%
per rail with the same bumps.

The latest ``clk_core`` arrival is 284 ps at SS and the latest gated
macro pin 250 ps, within the limit of 350 ps. Hold at FF inside the
block has 4.0 ps of margin and setup at SS 13.8 ps. The timing models
differ from release 1.4's as listed below (model figures at SS, TT and
FF in ps, from ``make GRADE=spare compare-views``, each within 0.6 ps of
the layout's own timing), so a chip that timed release 1.4 by its models
must time release 1.5 again.

.. table:: Model figures, release 1.4 against release 1.5 (ps)

   ================ =============== ====== ====== ====== ====== ====== ======
   Port             Figure          1.4 SS 1.5 SS 1.4 TT 1.5 TT 1.4 FF 1.5 FF
   ================ =============== ====== ====== ====== ====== ====== ======
   ``smp_i[0]``     setup           -45.9  -54.2  -47.7  -54.2  -46.1  -50.2
   ``smp_i[0]``     hold            123.8  134.3  103.5  111.7  90.7   95.9
   ``sts_ready``    setup           248.8  216.1  166.4  144.1  123.9  107.2
   ``sts_ready``    hold            102.6  107.4  81.1   82.7   69.8   70.0
   ``gain_strobe``  clock to output 482.4  465.3  330.9  320.4  245.6  239.1
   ``gain_code[0]`` clock to output 485.1  443.1  338.6  310.9  256.2  236.8
   ``sts_rssi[0]``  clock to output 526.9  571.4  361.8  389.1  269.2  288.2
   ``ring_in[0]``   setup           2.2    37.5   -10.2  14.5   -16.1  5.0
   ``ring_in[0]``   hold            61.8   25.0   54.5   27.2   47.2   26.5
   ``ring_out[0]``  clock to output 364.4  356.8  250.5  242.5  186.2  178.6
   ================ =============== ====== ====== ====== ====== ====== ======

17 Release 1.5.1
================

Release 1.5.1 is release 1.5 changed in the metal layers alone. Its
ports, pins, outline, macro places, grid, scan chains, register map and
port budgets are those of release 1.5, and its abstract
(``views/gain_strobe/duitama_agc.lef``) equals release 1.5's but for its
comment line, so it drops in for releases 1.1, 1.3, 1.4 and 1.5 without a
change to the chip's floorplan or routing. Its masks differ from release
1.5's on ``V1`` to ``M7`` alone (release notes, section 12.3). What
changes for the chip is given below, from run gs_record.

The RF controller sees ``gain_strobe`` after every GAIN write, also one
that loads the code the chain already holds and one that loses to a
backoff at the same edge, besides every edge at which a code changed
(interface notes, section 1.2). A controller that applies the codes on
the strobe needs no change, and one that counted strobes as code changes
must now take a strobe with unchanged codes as a request to apply them
again. ``gain_code`` and its timing are unchanged.

Software reads revision 2 in ``ID`` bits 3 to 0 (``0x44414702``). To
resynchronise the RF front end after resetting it, software writes each
chain's GAIN register with the code that it reads back, and from
revision 2 each write raises the strobe. On a block with revision 1 such
a write raises none, and software must move the code away and back.

Power at TT on the workload is that of release 1.5, 59.81 mW, and the
static drop, insertion delay and clock skew are unchanged. The timing
models (``views/gain_strobe``) were built again, and their port figures
differ from release 1.5's by at most 0.13 ps (``gain_strobe``,
``gain_code`` and ``sts_valid`` clock to output, 0.05 to 0.13 ps later at
SS), so a chip that timed release 1.5 by its models keeps its margins to
that amount.

18 Release 2.0
==============

Release 2.0 is revision 3 of the function on a square die, for a chip
that takes the block into a square slot at the corner of its receive
area. Its ports, register map, reset rule and port budgets are those of
release 1.5.2, and every port sees the values and cycles of release 1.5.2
(section 19). ``ID`` reads ``0x44414703`` (Duitama-AGC interface
behaviour, section 2).
The nine scan chains keep their ports and domains but are stitched anew
by placement. The abstract, die and pin map are new, so release 2.0 drops
in for no release 1.x, and a chip must place and route to it afresh. Its
size is given below (Duitama-AGC block specification, section 16.1).

.. table:: Size of release 2.0

   ======================== ===================================
   Figure                   Value
   ======================== ===================================
   Die                      151.308 x 151.200 um (22,877.8 um2)
   Core                     149.148 x 149.040 um (22,228.9 um2)
   Margin, die to core      1.08 um on every side
   ======================== ===================================

The samples now enter on the south edge, the gain and status ports leave
from the northern half of the east edge, the ring ports stay on the north
edge, and the core clock, reset and test ports move to the west edge. The
pins lie on M4 on the west and east edges and on M5 on the south and
north edges, at least two tracks apart, at least 5 um from each corner
and at least 5 um clear of every macro. The RSSI log stands 25 um in from
the east edge, so no east pin lies beside it. The abstract closes M1 to
M9 over the whole die apart from the pins, as for release 1.x, and its
pin shapes are the exact positions. The pin centres of the routed layout
are listed below by edge, in um from the block's die origin.

.. table:: Pin map of release 2.0 (um from the die origin)

   ====== ===== ========================================================= ======================
   Edge   Layer Ports                                                     Pin centres
   ====== ===== ========================================================= ======================
   south  M5    chain 0: ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_ovl[0]`` x 34.044 to 36.348
   south  M5    chain 1: ``smp_i[23:12]``, ``smp_q[23:12]``,              x 71.004 to 73.308
                ``smp_ovl[1]``
   south  M5    ``smp_valid``                                             x 76.572
   south  M5    chain 2: ``smp_i[35:24]``, ``smp_q[35:24]``,              x 108.636 to 110.940
                ``smp_ovl[2]``
   south  M5    chain 3: ``smp_i[47:36]``, ``smp_q[47:36]``,              x 132.348 to 134.652
                ``smp_ovl[3]``
   east   M4    ``sts_rssi``                                              y 77.340 to 93.180
   east   M4    ``sts_valid``                                             y 120.060
   east   M4    ``sts_subch``                                             y 120.156 to 120.444
   east   M4    ``sts_ready``                                             y 120.540
   east   M4    ``sts_occupancy``                                         y 120.636 to 122.076
   east   M4    ``gain_code``                                             y 122.172 to 124.764
   east   M4    ``gain_strobe``                                           y 124.860
   north  M5    ``rst_ring_n``                                            x 93.948
   north  M5    ``ring_out``                                              x 94.044 to 94.812
   north  M5    ``clk_ring``                                              x 94.428
   north  M5    ``ring_in``                                               x 94.908 to 95.580
   west   M4    ``clk_core``                                              y 78.684
   west   M4    ``rst_core_n``                                            y 81.276
   west   M4    ``scan_out``                                              y 81.372 to 82.332
   west   M4    ``scan_in``                                               y 81.948 to 146.076
   west   M4    ``scan_mode``                                             y 84.636
   west   M4    ``scan_en``                                               y 132.540
   ====== ===== ========================================================= ======================

Where the ranges of two ports overlap, their pins are interleaved, and
the abstract gives each bit's place. The port budgets of section 5 hold unchanged. The east-edge pins
of the gain and status ports no longer split by lane, so the rule of
section 5 on the halves of the edges applies to the sample pins alone,
whose chains 0 and 1 lie in the west half of the south edge and chains 2
and 3 in the east half.

The chip's bump array keeps release 1.1's pitch and its registration to
the block's die origin, as listed below. The block must be placed with
its origin on the bump grid, with a VSS site 25 um up and right of it.

.. table:: Bump array expected over release 2.0

   ================== ==================================================================
   Item               Value
   ================== ==================================================================
   Pitch              one site per rail every 50 um in x and in y
   VSS sites          at (25 + 50 i, 25 + 50 j) um from the block's origin
   VDD sites          at (50 + 50 i, 50 + 50 j) um, 25 um from the VSS sites on both axes
   Pad                16 um square on M9, centred on the site
   Sites over the die 9 for VSS, at 25, 75 and 125 um on both axes, and 9 for VDD, at
                      50, 100 and 150 um, of which the five with an axis at 150 um lie
                      only partly over the core
   ================== ==================================================================

The feed points that sign-off uses on this die stand in
``signoff/duitama_agc.feed_square.toml`` under ``[power]``: 225 for VSS
and 144 for VDD, each where an M9 strap of the pad's net crosses an M8
strap of it under the pad and inside the core. The drop limit of section
6 applies unchanged. With the specification's macro powers and no cells
placed, the floorplan's analysis gave 0.85% on VDD and 0.78% on VSS.

The views of release 2.0 are built by ``make GRADE=square views`` as in
section 2, and those listed below are committed in ``views/square/``
(``make GRADE=square views-abstracts``).

.. table:: Committed views of release 2.0

   ====================================== =============================================================
   File                                   Content
   ====================================== =============================================================
   ``views/square/duitama_agc.lef``       abstract: die of 151.308 x 151.200 um, the pins above, VDD
                                          and VSS on M9, obstructions over the whole die
   ``views/square/duitama_agc_SS.lib``    timing model at SS (``PVT_0P63V_100C``)
   ``views/square/duitama_agc_TT.lib``    timing model at TT (``PVT_0P7V_25C``)
   ``views/square/duitama_agc_FF.lib``    timing model at FF (``PVT_0P77V_0C``)
   ``views/square/base_layers.txt``       digests of the GDS layers up to ``M1``, against which a later
                                          metal-only change of release 2.0 is held
   ====================================== =============================================================

The figures of release 2.0's timing and power, the mean clock arrivals
that its port budgets count from, the timing models' arcs and the static
drop with the workload follow in the release notes with its sign-off.

19 Release 1.5.2
================

Release 1.5.2 is release 1.5.1 changed in the metal layers alone. Its
ports, pins, outline, macro places, grid, scan chains, register map and
port budgets are those of release 1.5.1, and its abstract
(``views/reset_strobe/duitama_agc.lef``) equals release 1.5.1's but for
its comment line, so it drops in for releases 1.1, 1.3, 1.4, 1.5 and
1.5.1 without a change to the chip's floorplan or routing. Its masks
differ from release 1.5.1's on ``V1`` to ``M7`` alone (release notes,
section 14.3). What changes for the chip is given below, from run
rs_metal_record.

The RF controller sees one more ``gain_strobe`` after every core reset,
in the cycle after core edge 3, with 64 on every chain (interface notes,
section 1.2). A controller that applies the codes on the strobe needs no
change, and then holds what gain control holds after a reset of
``rst_core_n`` alone. Up to revision 2, software that resets the core
alone must reset the RF front end's codes to 64 itself, and cannot do so
before an overload arrives. Release 2.0 carries the same function.

Software reads revision 3 in ``ID`` bits 3 to 0 (``0x44414703``). Power
at TT on the workload is that of release 1.5.1, 59.81 mW, and the static
drop, insertion delay and clock skew are unchanged.
