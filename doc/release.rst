.. ----------------------------------------------------------------------
.. release.rst    Release note of Duitama-AGC 1.0
.. ----------------------------------------------------------------------

================================
Duitama-AGC release 1.0
================================

1 Release
=========

Release 1.0 of ``duitama_agc`` is the design at commit ``fc59f2a``. It was
built from one clean checkout of that commit by one ``make signoff`` (run
whole_2), which gave SIGNOFF PASS and passed every project check, and the
release bars of the sign-off command
(``signoff run signoff/duitama_agc.toml --release``, run release_1) then
passed on the same build with nothing open. The release is named by that
commit, and the repository holds no tag for it. This note and the records
of those runs (``runs/signoff_2.rst``) were added after that commit. The
commits between ``fc59f2a`` and this note changed only run records, the
README, the integration notes and this note, and no source, script or view
of the design.

2 Deliverables
==============

The hand-off views are built by ``make views`` from the final layout and
are listed below.

.. table:: Views of release 1.0

   ============================== ============================================ ==============
   View                           Content                                      Where
   ============================== ============================================ ==============
   GDS                            layout; the SRAM macros stay empty cells     built
   abstract LEF                   die, pins, M9 supply pins, obstructions      ``views/``
   Liberty at SS, TT and FF       timing model of the functional mode          ``views/``
   routed netlist                 without fill and tap cells                   built
   SPEF at SS, TT and FF          extraction with the kit's rules              built
   SDC of ``func`` and ``shift``  constraints with their reasons               built
   ============================== ============================================ ==============

``make check-views`` holds every view to the layout and constraints that
it came from, and fails on each of its three bad views. ``make
compare-views`` holds the timing models to the layout's own timing at nine
ports of every interface and three corners. Sign-off's rebuilt check holds
the committed abstract and models to the views of the run. The RTL, the
constraints, the reference model and the flow are in the repository.

3 Figures
=========

Each target of the specification is given below against the figure of
run whole_2.

.. table:: Targets and results

   ==================================== ====================== ==================================
   Target                               Limit                  Release 1.0
   ==================================== ====================== ==================================
   ``clk_core`` setup, SS / TT / FF     slack >= 0 at 889 ps   +28.8 / +203.3 / +269.9 ps
   Hold, SS / TT / FF, both modes       slack >= 0             +18.7 / +11.3 / +7.1 ps
   Shift setup at 100 MHz, SS           slack >= 0             +686.7 ps
   ``clk_core`` insertion delay, SS     350 ps                 320 ps latest, 277 ps mean
   Clock skew, SS                       none set               26.2 ps
   SLVT share                           25%                    0%
   Utilization                          54%                    54.2%
   Die area                             22,950 um2             22,907.5 um2
   Static IR drop, TT, VDD / VSS        3%                     2.26% / 2.33%
   DRC                                  stock block's classes  0 violations
   LVS                                  clean                  clean
   Cycles per frame                     48                     48
   Clip to backoff                      7 cycles               4 cycles
   ==================================== ====================== ==================================

The DRC deck ran on 50 of the die's 247 windows, as the sign-off command
samples a die of this size, and 71,035 markers of the 12 rules that stock
blocks also break were not judged.

4 Known limitations
===================

The following limitations apply to release 1.0:

* The SRAM macros are the kit's placeholders, with typical-only Liberty
  views and no layout. Every timing figure on a macro path, the macros'
  part of the timing models, and the power and drop figures are
  estimates.
* Sign-off adds the specification's 17.5 mW of macro power to the 40.3 mW
  that the macros' views already draw. The drop meets 3% with both.
* Hold at FF has 7.1 ps of margin. Flat timing at a chip can read hold
  inside a block a few ps worse.
* Five mutants of the sign-off sample survive. Each is argued equivalent
  in the testbench notes, section 5.
* The ring node's number is a parameter (default 1), fixed in these views.
* Of the 238 clock gates, 13 are RVT (seven ``ICGx8DC``, three
  ``ICGx6p67DC``, two ``ICGx5p33DC`` and one ``ICGx2``), although the
  block specification, section 8.3, said that every gate is LVT. Every
  gate is an ``ICGx2`` LVT cell up to detailed placement. The timing
  repair after the clock tree may resize a gate to any size and flavour,
  and these 13 came out RVT. The worst setup path at SS
  (``u_rot1.in_cos[10]`` to ``u_rot1.re_high[24]``, +28.8 ps) launches
  behind the RVT gate ``u_rot1.u_cg_operand`` and captures behind an LVT
  gate, so its two clocks track differently from corner to corner. The
  sign-off figures include the gates as they stand. The scripts of
  release 1.0 are unchanged, and the specification now gives the count.

5 Not checked
=============

The views have not been read into a chip-level design. The timing models
were compared with the layout at nine ports, not at every port, and cover
only the functional mode. No capture mode of scan is constrained or
checked. The DRC deck sampled the die, as section 3 says.
