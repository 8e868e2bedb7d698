.. ----------------------------------------------------------------------
.. ir_drop_1.rst    Static drop of the first placed grid
.. ----------------------------------------------------------------------

==============================
IR drop 1: top straps and band
==============================

1 Design
========

The static drop was solved on the placed database (``make ir-drop``) at the
typical corner with 0.7 V. Each macro takes the specification's power
(3 mW per 64x64, 2 mW per 32x46, 1.5 mW for the 256x32), and the cells
switch at the default activity of 0.1, which gives 43.3 mW in all. Each rail
is fed at its bump sites, one every 50 um on both axes with VSS at 25 um
from the die origin and VDD 25 um further, each a 16 um pad on M9. Over
this die VSS has 12 sites and VDD 6.

2 Cause
=======

The first grid put its three M8 and three M9 straps of each net under the
bump sites, starting from the first site in the core. VDD's first row of
sites lies at y = 50 um, so the south 45 um of the core had no M8 strap of
VDD. Its current came down 50 um on M7 alone, and the drop reached 3.17%
along the south edge, under the south buffers (``u_buf_e1``, ``u_buf_o1``)
and ``u_acc1``.

3 Fix
=====

Each top strap set now starts in the first period of the core, so the
straps of the sites beyond the south and west edges run through the core
as well. M7 also gets a second set of straps halfway between the first over
the filter band (x = 15 to 84.5 um), which carries the four buffers and
both multiplier arrays. The drop of each step is listed below.

.. list-table:: Worst static drop on the placed database
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - Straps from the first site in the core
     - 3.17
     - 1.64
   * - Straps in every period of the core
     - 2.13
     - 1.64
   * - and M7 doubled over the filter band
     - 1.84
     - 1.62
   * - the same grid, after the edge bands of placement 1
     - 1.98
     - 1.50

The feed points under the pads (three M9 straps crossing three M8 straps at
each site) stand in ``signoff/duitama_agc.toml`` as ``[power] sources``.

4 Not checked
=============

The workload's activity was not at hand, so cell power rests on the default
activity. The sign-off drop check, which reads the routed layout, was not
run.
