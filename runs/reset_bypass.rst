.. ----------------------------------------------------------------------
.. reset_bypass.rst    Reset pins cut at the synchronizer bypass
.. ----------------------------------------------------------------------

====================================
Reset bypass: case analysis on scan_mode
====================================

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
first: the mux stayed one cell, but synthesis built the same consensus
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
u_fft2.u_im_tie$_SDFF_PP0_/D`` and 10,795 more).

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
synchronizer wrapper, which synthesis keeps as written; that change
belongs to the RTL.
