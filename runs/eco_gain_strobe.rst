.. ----------------------------------------------------------------------
.. eco_gain_strobe.rst    Run record of the metal-only ECO of release 1.5.1
.. ----------------------------------------------------------------------

=============================================
Metal-only ECO of release 1.5.1, first trial
=============================================

1 Change
========

The function of release 1.5.1 stands in ``eco/gain_strobe`` (RTL, model
and bench patches on release 1.5's copy, ``make gain-strobe-bench`` and
``gain-strobe-bench-case``). On release 1.5's final netlist the change is
two spare gates and four moved pins. The strobe flop's data is the AOI21
``_111759_`` (A1 ``_053764_``, A2 ``_063570_``, B the reset), and the
inverted GAIN write pulse (QN of ``u_regs.gain_force_valid``, net
``_010484_``) is ANDed into its A2 side by ``spare_11_5_nand2_0`` and
``spare_11_5_inv_0``, so the reset still wins. The A2 and A3 pins of the
AO32 read gates ``_103360_`` and ``_103362_`` move to the other tie cell
of revision bits 0 and 1. The edited netlist passes the patched bench in
Verilator from a zero start.

2 Trial on the routed layout
============================

``flow/eco_gain_strobe.tcl`` (steps edit, route, start, check) and
``scripts/eco_splice.py`` (hold, splice, compare) were run once from a
scratch make file on release 1.5's routed layout, into a scratch folder
(run eco_trial1). They are not yet part of the build. Cluster
``spare_11_5`` is the nearest complete cluster with a free NAND2 and
inverter, 5.62 um from the AOI21 (then ``spare_11_4`` at 11.02 um and
``spare_12_5`` at 14.85 um). The edit lifts ``dont_touch`` on the cells
and nets it reconnects and sets it again after. Every other net (70,289)
was written as special wiring with its wires, patches and vias as they
were, the router saw only the 9 changed nets, and their wiring was
spliced back into the edited DEF.

.. table:: Figures of the trial against release 1.5 (run eco_trial1)

   ========================================= ================ ================
   Figure                                    M1 allowed       M2 and above
   ========================================= ================ ================
   Nets rerouted (changed nets)              9 (9)            9 (9)
   Other nets or special nets changed        0                0
   Cells added / removed / moved             0 / 0 / 0        0 / 0 / 0
   Layers of new wires                       M1 to M6         M2 to M7
   Router DRC on the whole layout            0                0
   ``gain_strobe`` setup at SS (was 50.4)    2.7 ps           0.7 ps
   ``gain_strobe`` hold at SS / FF           105.6 / 43.1 ps  107.7 / 43.8 ps
   Block setup at SS / FF                    2.7 / 220.4 ps   0.7 / 220.4 ps
   Block hold at SS / FF                     26.8 / 4.6 ps    26.8 / 4.6 ps
   ========================================= ================ ================

The M1 wires are stubs of up to 0.053 um inside the pin shapes of the
spares and read gates. Without them ``_010484_`` detours to M7 and the
strobe loses another 2 ps. The timing is the flow's own on an extraction
of the spliced layout. The NAND2 and inverter take 19.3 and 21.1 ps at
SS on the worst path, from ``u_regs.cfg_backoff[1]``, and the strobe
becomes the block's worst setup endpoint at 2.7 ps.

3 Not done
==========

Sign-off, the equivalence proof of the edited netlist, the spare and
revision checks, antennas without M1, the GDS and its per-mask
comparison were not run. The spliced layout is read from DEF, which
keeps no ``dont_touch``, so the release stage must carry the wires into
a copy of the database. A choice of spares that keeps more than 2.7 ps
(for example the ``INVx2`` spare, or one gate in place of two) was not
tried.
