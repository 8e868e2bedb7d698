.. ----------------------------------------------------------------------
.. reset_bypass.rst    Reset pins cut at the synchronizer bypass
.. ----------------------------------------------------------------------

========================================
Reset bypass: case analysis on scan_mode
========================================

1 Design
========

Each reset synchronizer drives its domain's reset through a bypass mux,
``rst = scan_mode ? ~rst_n : ~released``. The functional constraints hold
``scan_mode`` at 0, so ``rst_core_n`` and ``rst_ring_n`` should reach only
the clear pins of their two synchronizer flops, as the comments on the
reset exceptions state.

2 Cause
=======

In the flat netlist ``rst_core_n`` reached 10,796 register data pins in
the functional mode, and only the 889 ps max-delay exception timed those
paths. Synthesis builds the bypass as a hazard-free mux, with the consensus
term of its two data inputs, and merges it into the synchronous reset
logic of the flops:

.. code-block:: text

   AOI222xp33  A1 scan_mode  A2 rst_n
               B1 ~scan_mode B2 released
               C1 rst_n      C2 released

The term C passes ``rst_n`` whatever the select, so case analysis cannot
cut it. Keeping the synchronizer as a module with its ports was tried
first. The mux stayed one cell, but synthesis built the same consensus
form inside it (``OA222x2``), and the pin still reached every flop. No
synthesis setting tried (area goal, rebuilt choices, unknown handling,
barred 222 cells) dropped the term.

3 Fix
=====

Synthesis keeps ``agc_reset_sync`` as a module with its ports and writes
the netlist flat, so the mux stays one cell at the synchronizer. The
floorplan stage then takes the consensus term off that cell (``OA222x2``
becomes ``OA22x2`` with the two select terms), which leaves the function
unchanged, and ``check_reset_reach`` stops the flow if either reset pin
still reaches a register, macro or port beyond its synchronizer. The check
was seen to fail on the netlist before the fix (``rst_core_n reaches
u_fft2.u_im_tie$_SDFF_PP0_/D`` and 10,795 more). The reset paths and the
placement are compared below.

.. list-table:: Reset paths and placement, before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Data pins that ``rst_core_n`` reaches
     - 10,796
     - 0
   * - Data pins that ``rst_ring_n`` reaches
     - 66
     - 0
   * - Cells after synthesis
     - 62,229
     - 62,786
   * - Cell area after synthesis (um2)
     - 10,318.6
     - 10,352.4
   * - WNS after detailed placement, ideal clocks (ps)
     - +10.7
     - -45.6

The 557 new cells are the reset gates of the flops, which synthesis had
folded into the consensus logic before. The slack after detailed placement
came from one register-file read path (``u_trk2.power`` to
``u_regs.core_rdata``) whose repair buffers legalization moved; the repair
after the clock tree closed it (+8.5 ps).

4 Not checked
=============

``make equiv``, which proves the netlist of global placement (with the
changed mux) equal to the RTL, was not run on this netlist. The RTL would
be cleaner with the bypass mux as a kit cell instance inside the
synchronizer wrapper, which synthesis keeps as written. That change
belongs to the RTL.

5 Kit cells in the wrapper
==========================

The floorplan stage's rebuild of the mux meant that the netlist that
synthesis wrote was not the one that was laid out, and a change of mapping
would have broken the stage. The bypass is now built in the synchronizer
wrapper from an ``INVx1`` and an ``AOI22x1`` (RVT), which synthesis keeps
as written, and the floorplan stage only checks the reach of each reset
pin.

The first synthesis of that RTL still kept the synchronizer's border. The
kept border gave its ``rst`` output an arrival budgeted from the ``rst_n``
input, since case analysis on ``scan_mode`` did not cross into the kept
module, so every synchronous reset path looked 236 ps late. Synthesis then
relaxed the whole clock (its estimate 300 ps short, against 130 ps before),
and the layout after detailed placement missed by 97.1 ps in the FFTs'
rounding logic. Flat synthesis lets case analysis cut the ``A2`` arc of
the ``AOI22x1``, and the estimate came to 2 ps short. Both syntheses are
compared below.

.. list-table:: Reset bypass by kit cells, on the 54% outline
   :header-rows: 1

   * - Figure
     - Border kept
     - Flat
   * - Cells after synthesis
     - 60,886
     - 62,475
   * - Synthesis estimate against 889 ps (ps short)
     - 300
     - 2
   * - WNS / TNS after detailed placement, ideal clocks (ps)
     - -97.1 / -33,994
     - +17.1 / 0
   * - Data pins that ``rst_core_n`` or ``rst_ring_n`` reaches
     - 0
     - 0

Sign-off's crossings, equiv and rtl checks pass on the routed layout of the
flat netlist (run outline_54, ``signoff run --only`` with those checks and
the timing and layout groups).
