.. ----------------------------------------------------------------------
.. design_review.rst    Design review findings and their cover
.. ----------------------------------------------------------------------

=====================
Design review record
=====================

1 Scope
=======

The architecture was reviewed independently against the statement of work
before design work began, for normal operation, for limits with errors and
mode changes, and for the budgets. A second reading of the
architecture added cases S1 to S5, and a review of the implemented design
at its first sign-off added V1 to V5. A review of release 1.0 added V6 to
V8, a review of release 1.1 added V9 and V10, and a review of the plan
of release 1.4 (clock gates in the RTL) added G1 to G5. A review of the
plan of releases 1.5 and 1.5.1 (spare cells and a metal-only ECO) added
the findings of section 3, and a review of the plan of release 2.0 (the
square outline) added those of section 4. Every finding was worked
through on a concrete case.

2 Findings
==========

The findings are listed below with their failing case, severity, the fix
taken into the specification, and the covering test or run. The last
column names the testbench run (``+test=NAME``), project check (``make
check-NAME``), flow run, query of the layout or sign-off configuration.

.. list-table:: Findings of the reviews
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With an even-stacked bank, bin k sits on a subchannel edge. A
       punctured subchannel shows as two bins about 3 dB down and never
       falls below the margin.
     - serious
     - Odd stacking: tap sign (-1)^t and a rotation of branch b by
       e^(j pi b / 16) before the FFT (specification 5.4, 5.5).
     - ``tones``: a tone at each subchannel centre lands in its own
       subchannel; a punctured subchannel reads below the margin.
   * - R2
     - A 30-bit window sum overflows at w = 10 when one bin saturates, so
       every subchannel above about -30 dBFS reads the same.
     - serious
     - Bin power is shifted right by 12 before summing, so 2^10 frames sum
       to at most 2^29; the floor is stated (specification 5.7).
     - ``windows``: full-scale and -30 dBFS subchannels at w = 10 against
       the model.
   * - R3
     - Macro contents are unknown after reset, so the accumulator adds onto
       X and ``gain_code`` goes X after the first window.
     - serious
     - Written flags on the eight delay-line slots, a clear sweep of both
       accumulator macros after each core reset, reseed on the first clean
       window (specification 2.3, 5.3, 5.7).
     - ``make check-reset``: four-state reset of the RTL and the routed
       netlist; ``core_reset``.
   * - R4
     - Clock gates closed during reset, so gated registers never took their
       reset values.
     - serious
     - Every clock gate wrapper is forced open while its domain's reset is
       asserted (specification 2.3).
     - ``make check-reset``; ``core_reset`` restores every
       reset value in mid-traffic.
   * - R5
     - After an 8-cycle core reset the core still saw the ring's request
       high and applied a write that the ring had answered with an error.
     - serious
     - The ring raises ``req`` only with ``ack`` low and the core out of
       reset; the core takes a request only after seeing ``req`` low since
       its reset (specification 5.13).
     - ``commit_reset``: 8-cycle core resets during ring writes to TRACK,
       COMMIT and GAIN; none is applied after the reset.
   * - R6
     - A registered ``sts_ready`` cannot carry a full-rate valid/ready
       stream, so beats are duplicated or lost.
     - serious
     - ``sts_ready`` drives the load enable of the status output registers
       directly (specification 3, 5.10).
     - ``backpressure``: ``sts_ready`` random every cycle; no beat lost or
       repeated.
   * - R7
     - A window update raised a gain during the hold-off that followed a
       clip between the window's close and its update.
     - serious
     - Every clip is a gain event, and a window is applied only if it is
       clean under the latest event (specification 5.9).
     - ``settle``: clip between a window close and its update.
   * - R8
     - Region widths did not follow unit areas, so the filter band was 86
       to 98% full and the east 40 um about 24%.
     - serious
     - Regions cut by cell area at the target density; outline
       re-estimated at 165 x 110 um (specification 8).
     - Placement density map and the floorplan check in CI.
   * - R9
     - Static drop in the filter band came to about 3.4% with the four
       buffers and the multiplier arrays.
     - serious
     - Grid widened over the filter band, at least two M5 straps across
       each macro, drop analysed on the floorplan database.
     - Drop analysis on the placed and routed databases (run records
       "IR drop 1" and "IR drop 2"), and the sign-off ir check at 2.33% on
       VDD.
   * - R10
     - TAPS did not scale the multipliers; at TAPS = 4 the same 16
       multipliers finish a frame in 32 cycles.
     - serious
     - The scaling law is stated and TAPS is not the size lever; the
       shortest window is sized at the shortest frame (specification 1).
     - Synthesis at TAPS = 4, 5 and 6 with the cell counts in runs/.
   * - R11
     - An iterative log2 converter at five cycles a value needed 320 cycles
       for 64 values, over the shortest window.
     - minor
     - The converter takes one value a cycle (specification 5.8).
     - ``windows``: back-to-back windows at w = 2 and full rate.
   * - R12
     - Overwriting the oldest unread window could tear a window whose beats
       had started going out.
     - minor
     - The log is a 16-window queue; a window that finds it full is not
       logged and is counted (specification 5.10).
     - ``backpressure``: ``sts_ready`` low past 16 windows, then released
       in mid-window.
   * - R13
     - A commit with the engine idle waited for a frame boundary that never
       came, so later shadow writes leaked into the first frame.
     - minor
     - A commit copies at once when no real slot runs, and shadow writes
       wait while a commit is pending (specification 5.4, 5.11).
     - ``coef``: commit while idle, shadow writes, then traffic.
   * - R14
     - After a ring reset in mid-packet, payload bytes were taken as
       headers and zero idles inside a packet as data.
     - minor
     - Control bytes have bit 7 set, payload bytes carry seven bits, a
       truncated packet is discarded (specification 5.12).
     - ``ring_reset``: reset in mid-packet for this node and another.
   * - R15
     - An RVT clock tree on this outline comes to about 380 ps with the
       clock gates, over the 350 ps limit.
     - minor
     - The tree and the clock gates use LVT cells.
     - ``make check-insertion`` on the routed layout: 318 ps latest at SS.
   * - S1
     - With smoothing 1/4 and a chain 10 dB high, updates taken from
       smoothed values measured partly at the old gain lowered the gain by
       26.6 dB in three windows.
     - serious
     - After every gain event a chain is held until a window has been
       measured wholly at the new gain, filter history included, and its
       smoothing is reseeded from that window (specification 5.7, 5.9).
     - ``settle``: gain change, then the held windows and the reseed.
   * - S2
     - A commit of a new window length while samples paused mid-window
       changed w for bins already in the FFT.
     - serious
     - Window, smoothing, margin, target and mask settings are registers
       latched at the first bin of each window; only coefficients use the
       commit (specification 5.7, 5.11).
     - ``workload``: w = 2, 3 and 4 written in traffic.
   * - S3
     - The core's request synchronizer, reset to 0, showed a request raised
       before a short core reset as low, so the request ran afterwards.
     - serious
     - The request synchronizer has no reset (specification 5.13).
     - ``commit_reset``.
   * - S4
     - A ring reset reset the held address and data while the core still
       saw the request, so a waiting write could land with reset data at
       the reset address.
     - serious
     - The core captures address and data when it first sees the request;
       the ring-side payload registers have no reset (specification 5.13).
     - ``ring_reset``: ring resets while a request is held. A shadow write
       cannot wait on a commit in practice, because the next ring request
       arrives after the copy (specification 5.11).
   * - S5
     - Four chains had no stated rule for the one occupancy map.
     - serious
     - Each subchannel is compared with its own chain's strongest
       unmasked subchannel, and is occupied if any chain finds it so; the
       one map serves the status and every gain (specification 5.8).
     - ``tones``: one map from four chains, MASK with a blocker, and at a
       20 dB margin subchannel 5 faded by 25 dB on chain 0 and 22 dB on
       chain 2 but only 3 dB down on chain 1, which the map still marks
       occupied. Chain 3 stays below the margin and does not vote, and its
       gain follows the one map.
   * - V1
     - The floorplan stage found each reset synchronizer's ``scan_mode``
       mux by a pattern on the cell name, destroyed it and created a
       smaller twin, so the netlist that synthesis wrote was not the one
       laid out, and a change of mapping would have broken the stage.
     - minor
     - The bypass is built in the synchronizer wrapper from an ``INVx1``
       and an ``AOI22x1``, which synthesis keeps, and the floorplan stage
       only checks the reach of each reset pin (run record "Reset bypass",
       section 5).
     - Sign-off crossings, equiv and rtl on the routed layout of the plain
       flow (run outline_54); ``make check-reset``.
   * - V2
     - A mutants run left six survivors. A low bit of a twiddle product in
       the chain 0 FFT changed no status beat of any run, and the other
       five change no output in any legal use.
     - minor
     - A chain 0 pattern whose twiddle products round near their half-way
       point, with bins just above the accumulator floor; a written argument
       for each of the other five (Duitama-AGC testbench, section 5).
     - ``tones``: the two-frame pattern on chain 0.
   * - V3
     - The bench took either CORE_RESET or OK for the first request after a
       core reset, and the specification gave the window only as about 33
       ``clk_core`` and 3 ``clk_ring`` cycles. With the handshake's guard one
       cycle short, the ``core_reset``, ``ring_reset`` and ``commit_reset``
       runs still passed.
     - minor
     - The rule is stated in edges of each clock after the release, with the
       band that the synchronizers leave free (specification 5.13).
     - ``core_reset``: after 8-edge core resets a WRITE just before the band
       is refused and not applied, and a READ just after it returns the
       reset value. ``ring_reset``: headers at ring edges 2 and 4 after a
       release.
   * - V4
     - The README's DRC row gave 0 violations without saying that the deck
       runs on a sample of the die's windows and that the markers of the
       rules that stock blocks also break are not judged.
     - minor
     - The row gives the windows run and the count of markers not judged.
     - The whole sign-off run of the release, drc check.
   * - V5
     - The README's picture was a routed view in which the macros and the
       unit regions could not be told apart.
     - minor
     - The picture shows the floorplan: macros outlined and named, cells
       coloured by unit, pins by interface; the routed view stays in
       ``doc/layout_routed.png``.
     - ``make picture`` on the routed layout.
   * - V6
     - The specification gave the clock tree and the clock gates as LVT
       (section 8.3), but 13 of the 238 gates in the final netlist of
       release 1.0 are RVT (seven ``ICGx8DC``, three ``ICGx6p67DC``, two
       ``ICGx5p33DC`` and one ``ICGx2``). The repair after the clock tree
       may resize a gate to any flavour. The worst setup path at SS
       launches behind the RVT gate ``u_rot1.u_cg_operand`` and captures
       behind an LVT gate, so its two clocks track differently across
       corners.
     - minor
     - Documents corrected for releases 1.0 and 1.1 (specification 8.3,
       integration notes section 3, release note section 4). The scripts
       of release 1.0 are unchanged.
     - The query of the final netlist in specification 8.3, 13 RVT of 238
       in release 1.0. The run record "ECO gain_limit: GAIN writes held to
       LIMIT" gives the same count for release 1.1.
   * - V7
     - The release note said that a tag ``v1.0`` marks the release, but the
       repository holds no tag.
     - minor
     - Releases are named by commit in the release note and the README
       (release 1.0 is ``fc59f2a``).
     - ``git tag`` lists no tag, and the release note names the commit.
   * - V8
     - A GAIN write of release 1.0 loads its code with no limits, so it is
       the one path that can put a code outside LIMIT.gmin to LIMIT.gmax on
       ``gain_code``, where the RF front end's gain table is not
       calibrated.
     - serious
     - Functional ECO ``gain_limit`` for release 1.1. A GAIN write loads
       min(max(code, gmin), gmax), as the window update does
       (specification 5.9, 5.11). The RTL of release 1.0 stays as it is,
       and the build applies the patch to a copy.
     - The ``registers`` run of the ECO's patched testbench, and the ECO's
       sign-off configuration ``signoff/duitama_agc_gain_limit.toml``.
   * - V9
     - Hold at FF of release 1.1 read +6.82 ps against +7.05 ps in release
       1.0, on ``scan_in[3]`` to ``u_fft3.product1_low[10]``, a path whose
       nets the ECO did not reroute, and the cause was not given.
     - minor
     - Traced in the ECO's run record, section 7: the path and its clock
       are equal in both layouts. The ECO's wires beside four gated clock
       nets moved the mean clock arrival by under 1 fs, which changed
       the reference register that the input delays count from, and
       every ``clk_core`` input path moved by 0.295 ps at FF. Listed in
       the release note, section 6.5.
     - Sign-off slack runs on both layouts (``--only slack``), with the
       paths, references and parasitics compared.
   * - V10
     - A second mutant draw (``--seed 2``) on release 1.1's patched copy
       caught 25 of 30, with survivors in ``agc_round_sat``,
       ``agc_dl_mem``, ``agc_acc_mem``, ``agc_reset_sync``,
       ``agc_power_acc`` and ``agc_decision``, none in the ECO's change.
     - minor
     - Closed by the testbench update of release notes section 8. The
       ``tones`` run now makes exact rounding ties at every filter output
       and catches mutant 6. The other five change no port in any legal
       use, and each rests on an invariant that the project's invariant
       check asserts inside the RTL on every run (bench notes, section
       5). Mutant 22 is proved equivalent. For 19, 27 and 99 the
       equivalence checker found the module's own pins different and gave
       no answer on the whole design, and for 20 the whole design differs
       at the macro's write enable, which the checker compares as a pin.
     - Run gain_limit_seed2 (25 of 30, bench of release 1.2), and runs
       renewal_s2 and renewal_gl_s2 (26 of 30, 19 of 20 in control
       logic, on release 1.0 and the ECO's copy); ``make invariants``
       and ``make invariants-cases``; run mutant_proofs.
   * - G1
     - The macro clock pins set the insertion delay, and a weak leaf put a
       macro pin 364 ps late in a first tree. A gate in place of the
       ``BUFx12`` leaf gave no figure against the 350 ps limit, and an
       unbalanced gate delay would take FF hold at the macro pins below
       zero.
     - serious
     - Each gate drives its pin through a ``BUFx12`` leaf, both beside the
       pin, and hangs one stage above the nearest register leaf
       (specification 13.1). A trial through the clock tree gave the
       figures before the rest of the layout.
     - Trial (run cg_trial, ``make gate-figures`` after the tree): gated
       pins 242 to 289 ps against a register mean of 269 ps, slew 28 to
       48 ps, FF hold into the macros +14.1 ps, read-data setup at SS
       +29.2 ps. Final layout (run cg_record): pins by 272.8 ps, block
       latest 286 ps, FF hold into the macros +5.6 ps by the flow and
       +3.8 ps in sign-off. Insertion check counts the 13 pins.
   * - G2
     - A gate that opens more often than it must changes no port. A
       delay-line write gate on the chain pair's sample valid passes
       every port test and loses about 1.8 mW, and enable-stuck-open
       mutants in the wrappers would survive.
     - serious
     - Macro gates held both ways to their enable pins with gated edges
       counted, a cycle-by-cycle comparison of every register and macro
       read with release 1.1, and goals on macro and total power
       (specification 13.3, 13.5).
     - ``make clock-gating-lockstep``: 12 of 12 runs pass in both
       simulations, 11,215 bits a cycle, gated edges equal to the access
       shares. Its bad cases fail (write gate on sample valid, register
       gate on a wrong enable). Sign-off goals pass (run cg_record),
       mutants pass.
   * - G3
     - Release 1.1 already passed the clock and leakage goals, so a tree
       that gave back all of release 1.3's saving would still pass.
     - minor
     - Clock power bounded by release 1.3's 4.501 mW plus 2% and leakage
       by release 1.1's 0.940 mW (specification 13.5).
     - Sign-off power check: clock 4.445 mW, leakage 0.927 mW (run
       cg_record).
   * - G4
     - A gate on the read-modify-write stage's write valid stays closed
       through the clear sweep after a core reset, and the first window
       reports stale sums.
     - minor
     - Each macro gate is enabled by the net on the macro's own enable
       pin, after every multiplexer, and has no reset term.
     - ``core_reset`` run of the lockstep comparison with the gate
       assertion on: the first macro access one edge after the reset is
       the sweep's write, and every register and read matches release
       1.1.
   * - G5
     - The plan said every register group with an enable is gated and
       that all 1,416 free-running registers change on at most 2% of
       their edges, while 230 in ``u_coef`` and ``u_band`` change on 29%
       to 57%.
     - minor
     - The specification lists every group left on the free clock with
       its reason (specification 13.2).
     - Table of free-clock registers in specification 13.2. Two gates
       (``u_dlc.u_cg_index``, ``u_dlc.u_cg_branch``) fall just under the
       rule's estimate and stay open there.

3 Review of releases 1.5 and 1.5.1
==================================

The plan of release 1.5 (spare and revision cells) and of the metal-only
ECO of release 1.5.1 was read, not run, by a reviewer outside it, and its
findings are numbered S1 to S5 in their own series, apart from the
architecture's S1 to S5 above. They are listed below with the test or
run that covers each, release 1.5.1's runs included.

.. list-table:: Findings of the review of releases 1.5 and 1.5.1
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Test or run and result
   * - S1
     - The recovery stage takes every endpoint down to 10 ps of setup at
       SS, gain control included, while a spare gate and its detour cost
       about 30 to 40 ps at SS ahead of ``gain_strobe``. The ECO could
       not close by construction.
     - serious
     - The ECO stage repairs the endpoints of the control units up to
       50 ps and the recovery stops there (specification 14.3).
     - Path-class report of the final layout (run spare_flow):
       ``u_gain`` 38.9 ps, ``u_dec`` 50.1, ``u_regs`` 50.4, ``u_ring``
       over 200, ``u_sts`` 47.5 ps, against 7.0 to 10.2 ps in release
       1.4. Four ``u_gain`` endpoints stay under 50 ps. Power: 59.808
       against 59.795 mW (runs spare_record and cg_record); the stop costs
       0.27 mW at the stage's own report. Setup of the ECO's endpoint
       in 1.5.1 (run gs_record): ``gain_strobe`` 56.1 ps in release 1.5,
       22.2 ps after the NAND2, INVx2 and their wires at SS; the block's
       worst setup stays 13.8 ps.
   * - S2
     - The router also moves neighbouring nets and clock trunks, so an
       ECO can change every signal mask and shift clock arrival where FF
       hold has a few ps, and still pass ``[frozen]``.
     - serious
     - Every net whose pins do not change is held as special wiring
       while the changed nets are routed, ``clock_tree`` joins ``keep``,
       and a goal bounds ``nets_rerouted``.
     - Release 1.5.1 (run gs_record): the 70,289 other nets held as
       special wiring, ``nets_rerouted`` 9 against the goal of 9 listed
       nets, ``clock_tree`` kept (0 changes), the clock insertion of
       release 1.5 (284 ps latest, sign-off skew 41.2 ps) and FF hold of 4.0 ps
       unchanged. Per-mask comparison (release notes section 12.3): 12
       masks change, ``V1`` to ``M7``, no other layer and no cell
       instance. Its bad case, a rectangle added on ``M8``, fails.
   * - S3
     - A 15 um grid with halo points dropped leaves channels and core
       edges 14 to 20 um from a cluster.
     - serious
     - 13 columns and 9 rows anchored at the core edges, a point in a
       halo moved outside it (specification 14.2).
     - ``make GRADE=spare check-spares`` (run spare_flow): 117 complete
       clusters, reach 8.64 um. It fails with cluster ``spare_6_4``
       removed (reach 12.05 um) and with one spare input floating.
   * - S4
     - A plain spare flop used by an ECO sits on no scan chain, and the
       block ships below full scan with nothing reporting it.
     - serious
     - The spare flop is ``SDFHx1`` with clock, data, scan input and
       scan enable tied low, and an ECO that uses it joins ``scan_en``
       and a chain (specification 14.2).
     - ``make GRADE=spare check-spares``: every flop ``SDFHx1`` with
       its four inputs on the cluster's low net, on no clock net and in
       no chain. Release 1.5.1 uses no spare flop, and its spare check
       (two gates listed as used) finds all 117 flops still tied. Scan
       shift of release 1.5.1's final netlist (run gs_record's layout):
       9 chains, 10,761 flops, release 1.5's lengths, the pattern through
       each, and the cut-chain case fails.
   * - S5
     - An edit of a shared flow script that moves one cell of release 1.5
       leaves release 1.5.1 passing ``[frozen]`` against a base that was
       never released.
     - serious
     - Digests of release 1.5's GDS layers up to ``M1`` are committed as
       a view and compared by sign-off's ``[[rebuilt]]``
       (specification 14.4).
     - ``[[rebuilt]]`` of ``signoff/duitama_agc_spare.toml`` passes on
       the rebuilt layout and fails on the layout with one cell moved by
       one site (run spare_moved). Whole clean run: run whole_11. In
       release 1.5.1 the ECO stage starts only once the rebuilt release
       1.5 matches the committed digests, and
       ``signoff/duitama_agc_gain_strobe.toml`` compares them by
       ``[[rebuilt]]`` as well (run gs_record), beside its own digests,
       whose layers below ``M1`` equal release 1.5's. Whole clean run of
       seven configurations: run whole_12.

4 Review of release 2.0
=======================

The plan of release 2.0, which lays release 1.5.1's function out again on
a square outline with new pin edges, was read, not run, by a reviewer
outside it, against the plan, the locked limits, the flow and records of
release 1.5.1 and the kit's macro abstracts. Its findings are numbered Q1
to Q5 and are listed below with the test or run that covers each.

.. list-table:: Findings of the review of release 2.0
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Test or run and result
   * - Q1
     - The first floorplan gave the accumulator band 14 um and the top
       band 35 um, while an accumulator is 16.8 um tall and the RSSI log
       42 um, and the bands were not sized from area. With the log flush
       against the east edge at the top, it closed M1 to M4 over 47 um
       of the 99 um planned for the gain and status pins.
     - serious
     - Band heights come from area at the target density and are raised
       where a macro or channel needs it. The accumulators and the log
       straddle bands, and the log stands 25 um in from the east edge
       with its top at the top band (specification 16.2, 16.5).
     - Floorplan trial to global routing (run floorplan_square): A
       (log at the north edge) 210 congestion violations over the log,
       98 gcell edges over capacity, setup +9.8 ps; B (north-west
       corner) stopped at the tree, insertion 361.3 ps; C (chosen) 10
       violations, 1 edge over, setup +6.8 ps. ``make GRADE=square
       check-floorplan``: PASS, every pin at least 5 um clear of every
       macro.
   * - Q2
     - Release 1.5's settings take the pin positions from release 1.1's
       abstract, and the floorplan script fixed the core at 3,383 sites
       by 451 rows and the macro places. A square build on those
       settings puts the pins off a 151 um die, and editing the script
       for the square moves the older builds.
     - serious
     - The outline, macro places, pin spans and edge bands stand in a
       plan file for each outline, whose default holds the former values
       exactly. The square build names no earlier abstract
       (specification 16.7).
     - Run plan_check: release 1.5's global placement DEF and netlist
       rebuilt byte-identical after the move. Whole clean run of release
       2.0, every older configuration with its ``[[rebuilt]]`` views and
       digests equal to those committed: not run yet. Release 1.0's
       global placement also rebuilt byte-identical (``make
       check-floorplan`` on the default build).
   * - Q3
     - Every configuration included the common sign-off settings, whose
       M9 feed points belong to the 184.8 um die. On the square, VSS
       points lie off the die and none lies north of 107 um, and an
       included file cannot override another.
     - serious
     - The bump array keeps its pitch and registration to the die
       origin, and the feed points move into one file per outline,
       each older configuration keeping its points unchanged
       (specification 16.4).
     - ``signoff/duitama_agc.feed_square.toml`` (225 VSS and 144 VDD
       points) and ``signoff/duitama_agc.feed_wide.toml``. Floorplan
       drop of the square: 0.85% on VDD, 0.78% on VSS (``make
       GRADE=square ir-drop IR_STAGE=2_power``). Static drop per rail
       in sign-off (run square_record): 1.87% on VDD, 1.13% on VSS,
       PASS. The older configurations' drop in a whole clean run: not
       run yet.
   * - Q4
     - Release 1.5's revision trial expects ``0x44414701`` and
       ``0x44414700``, but the square carries release 1.5.1's RTL, which
       reads ``0x44414702`` with bit 0 already on its low tie cell, so
       the check fails or its edit changes nothing. Later metal changes
       on two bases could also both read ``0x44414703`` for different
       functions.
     - serious
     - A revision number names one function on every base, from one
       table in the interface behaviour (section 2). Release 2.0 now
       carries revision 3 and reads ``0x44414703``, as release 1.5.2
       does, and its trial expects ``0x44414702`` with bit 0 moved. The
       lockstep comparison of releases 1.4 and 1.5 does not run
       (specification 16.6).
     - Revision table of the interface behaviour, section 2. Revision
       trial of release 2.0 (``make GRADE=square revision-trial``) and
       its constant case on the routed netlist of revision 3: ``ID``
       reads ``0x44414703``, and ``0x44414702`` with bit 0 moved, PASS;
       the constant case fails on bit 0 as it should.
   * - Q5
     - The first floorplan held the register file and ring node below
       the north edge, at least 52 um from the coefficient bank that
       takes commits from the register file. The same hold on release
       1.0 pulled the bank off its midline and took setup at SS to
       -57.1 ps (run placement_1).
     - serious
     - The register file and the ring node are left free to place, as
       on release 1.1 (specification 16.2).
     - Path class coefficient bank to lanes at global routing (run
       floorplan_square): +15.9 ps in trial C, +9.9 ps in trial A, the
       bank on the midline in both.
