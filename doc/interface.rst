.. ----------------------------------------------------------------------
.. interface.rst    Port and register behaviour of duitama_agc
.. ----------------------------------------------------------------------

===============================
Duitama-AGC interface behaviour
===============================

1 Ports
=======

The block sits between the receive decimators and the baseband receiver.
All sample, gain and status ports are synchronous to ``clk_core`` and all
ring ports to ``clk_ring``. Widths, bit positions and port budgets are
given in the Duitama-AGC block specification, section 3, and the
arithmetic behind every value in its section 5.

Release 1.4 adds clock gates inside the block (specification section
13) and changes no port. Every port sees the same values on the same
cycles as in release 1.1, for every input sequence, in both modes, and
everything below holds for it unchanged.

Release 1.5 adds spare cells and a metal revision (specification section
14) and changes no port either. Its ports see the values and cycles of
release 1.4.

Release 1.5.1 is a metal revision of release 1.5 (specification section
15). It changes the rule of ``gain_strobe`` (section 1.2) and reads
revision 2 in ``ID`` (section 2), and nothing else.

Revision 3 of the function adds one strobe after each core reset
(section 1.2). Release 1.5.2 makes it in the metal layers of release
1.5.1, and release 2.0 lays it out on a square outline (specification
sections 16 and 17). Both read revision 3, and their ports see the values
and cycles of release 1.5.1 at every other edge.

1.1 Samples
-----------

A sample of all four chains is taken at every ``clk_core`` edge at which
``smp_valid`` is high. There is no backpressure. Sixteen valid samples make
a frame. The block processes one frame of every chain each 16 C cycles
(48 at TAPS = 6), so a mean rate of one valid every three cycles is
sustained indefinitely, and bursts at one valid a cycle are absorbed up to
the overrun rule of specification 5.3. A frame that would overwrite
history still needed is dropped whole, and STATUS.overrun is set. Samples
are ignored while the core is in reset.

1.2 Gain
--------

``gain_code`` holds the four codes at all times. ``gain_strobe`` is high
for exactly one cycle after each edge at which at least one code changed,
from release 1.5.1 also after each edge at which a GAIN write was taken,
and from revision 3 also after core edge 3 of each core reset. The codes
on ``gain_code`` in that cycle are the ones to apply. A sample with
its ``smp_ovl`` bit set, or above the over-range threshold, driven before
edge n changes that chain's code at edge n + 3, so it is seen on the pins
four cycles after the sample was on the pins.

Software sets a chain's code with a GAIN write, which the two releases
treat as follows.

* Release 1.0: the written code is loaded as it is.
* Release 1.1 and later: the written code is limited to LIMIT.gmin and
  LIMIT.gmax as they stand when the write acts, with gmax winning when
  gmin > gmax, so no write puts a code outside LIMIT on ``gain_code``.
  Software that needs a code outside that range widens LIMIT first.

In both releases the write is answered OK and is a gain event of its
chain, which holds the chain's window updates until a clean window
(specification 5.9). A LIMIT write moves no code already set, and a GAIN
read returns the codes as held. The ports and the timing of ``gain_code``
and ``gain_strobe`` are the same in every release.

The strobe of a GAIN write and of a core reset depends on the revision,
as listed below. Core edge 1 is the first ``clk_core`` edge after
``rst_core_n`` rises.

.. table:: ``gain_strobe`` after a GAIN write or a core reset

   ==================================== ============== ============== ==============
   Event                                Revision 1     Revision 2     Revision 3
                                        (1.0 to 1.5)   (1.5.1)        (1.5.2, 2.0)
   ==================================== ============== ============== ==============
   GAIN write that moves the code       strobe         strobe         strobe
   GAIN write of the code already held  no strobe      strobe         strobe
   GAIN write that loses to a backoff   only if the    strobe         strobe
   at the same edge                     backoff moves
                                        a code
   GAIN write taken at an edge inside   no strobe      no strobe      no strobe
   a core reset
   Core reset, while it lasts           no strobe      no strobe      no strobe
   Leaving a core reset                 no strobe      no strobe      strobe after
                                                                      core edge 3,
                                                                      64 on every
                                                                      chain
   ==================================== ============== ============== ==============

From release 1.5.1, software can bring the RF front end back in line
after resetting it by writing each chain's code again, and each write
raises the strobe whether or not the code moves. From revision 3 the
front end takes the reset codes after every core reset, before the
earliest backoff (core edge 6), so it holds what gain control computes
from. Up to revision 2 a core reset alone leaves the front end at the
codes it held before, and a backoff then moves it from those codes.
Software that must know which behaviour it has reads the revision in
``ID``.

1.3 Status
----------

``sts_valid``, ``sts_occupancy``, ``sts_rssi`` and ``sts_subch`` form one
valid/ready stream. A beat is transferred at each edge where ``sts_valid``
and ``sts_ready`` are both high. While ``sts_valid`` is high and
``sts_ready`` is low the beat is held unchanged. ``sts_ready`` may change
in any cycle, and may be high while ``sts_valid`` is low. Each logged
window gives 16 beats in subchannel order 0 to 15, all carrying that
window's occupancy map. Windows are delivered in the order they closed.
Up to 16 windows are held. A window that closes while 16 are held is lost
whole, and STATUS.log_drop is set.

1.4 Ring
--------

``ring_in`` and ``ring_out`` carry one byte per ``clk_ring`` cycle in the
packet format of specification 5.12. ``ring_out`` repeats each byte of a
foreign packet, and each idle byte, two cycles after it arrived on
``ring_in``. The block's own requests are taken off the ring, and their
responses inserted in place of the next eight bytes when ready.

2 Register accesses
===================

A WRITE or READ to the block's node number is answered by exactly one
response packet, OK, ADDRESS or CORE_RESET, unless a ring reset cuts it or
comes just before it (section 4). The ring may carry only one
outstanding request. A second request that arrives before the first is
answered is discarded without a response. Register fields and reset values
are in specification 5.11.

``ID`` (address ``0x000``) identifies the block and the function it
carries. Software should compare bits 31 to 4 with ``0x4441470`` to find
the block, and read bits 3 to 0 as its revision.

.. table:: Fields of ID

   ======= ============== ==========================================================
   Bits    Field          Value
   ======= ============== ==========================================================
   31:4    block          ``0x4441470`` in every release
   3:0     revision       the function that the block carries, from the table
                          of revisions below
   ======= ============== ==========================================================

In releases 1.0 to 1.4 the revision is a constant of the RTL. From
release 1.5 each bit comes from its own tie cell, so a metal-only change
moves it without a new base layer. A revision number names one function
on every base, and the revisions are listed below.

.. table:: Revisions of ID

   ======== ============== ================== ========== ==================================================
   Revision ID             Base               Releases   Function
   ======== ============== ================== ========== ==================================================
   1        ``0x44414701`` 1.5:1 die of       1.0 to 1.5 ``gain_strobe`` only after an edge at which a code
                           releases 1.0 to               changed (section 1.2), and GAIN writes limited to
                           1.5                           LIMIT from release 1.1
   2        ``0x44414702`` 1.5:1 die of       1.5.1      ``gain_strobe`` also after every GAIN write
                           releases 1.0 to               (section 1.2), made in the metal layers of
                           1.5                           release 1.5
   3        ``0x44414703`` 1.5:1 die of       1.5.2      ``gain_strobe`` also after each core reset
                           releases 1.0 to               (section 1.2), made in the metal layers of
                           1.5                           release 1.5.1
   3        ``0x44414703`` square die of      2.0        the function of release 1.5.2, on its own base
                           release 2.0
   ======== ============== ================== ========== ==================================================

A later metal-only change of function on either base takes the next free
number, 4 (``0x44414704``), and its release notes describe it.

3 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is
given in the table below, or the order is stated to be free.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests
     - Outcome
   * - RSSI log port
     - decision write, status read, LOG_DATA read in one cycle
     - The write is performed; then the LOG_DATA read; the status read
       waits. A LOG_DATA read of a word being written returns the new
       word, because the read waits for the write.
   * - Gain code of one chain
     - clip backoff, GAIN write and window update at one edge
     - Backoff is applied; the write and the update are discarded. The
       write is still answered OK. Between a GAIN write and a window
       update, the write is applied (limited to LIMIT from release 1.1).
   * - Gain code of one chain
     - LIMIT write, then GAIN write
     - The LIMIT write moves no code. Release 1.0 loads the written code.
       Release 1.1 and later limit it by the new gmin and gmax.
   * - Gain code of one chain
     - window update of a window that is not clean under the latest gain
       event
     - Not applied. The chain waits for the next clean window.
   * - Gain codes of different chains
     - any, at one edge
     - Independent; one ``gain_strobe`` pulse. From release 1.5.1 a
       GAIN write to one chain at an edge where other chains back off
       also gives that one pulse.
   * - Coefficient shadow bank
     - COEF_SHADOW write while a commit is pending
     - The write waits until the copy is done, then lands in the shadow
       bank; it never reaches the active bank of the pending commit.
   * - Coefficient active bank
     - COMMIT while a real slot runs
     - The copy is made at the end of that slot; the frame in the slot
       uses the old set and the next frame the new set.
   * - Coefficient active bank
     - COMMIT while the engine is idle or in a bubble slot
     - The copy is made in the next cycle.
   * - Window settings
     - WINDOW, MASK write in mid-window
     - The open window keeps the settings latched at its first bin; the
       next window uses the new ones. Which window is the first to use a
       write that arrives within a few cycles of a window start is free.
   * - Accumulator word
     - bins of the lane's two chains in one cycle
     - The second chain's bin is taken one cycle later; the two chains use
       different words, and a word is never read and written in one cycle.
   * - Accumulator word
     - last frame of a window
     - The sum is replaced by zero and the smoothed value updated in the
       same write, so no bin is lost between windows.
   * - Delay-line word
     - sample write and engine read of one word
     - Cannot meet: a frame is read only once it is complete, and a frame
       that would overwrite a slot still being read is dropped.
   * - Register handshake
     - request in flight when the core resets
     - Answered CORE_RESET, or OK when the core finished the access before
       the reset. A GAIN write finished in the cycle before the reset then
       has no effect. The access was applied before the reset, and then
       cleared by it, or not applied; it is never applied after.
   * - Register handshake
     - request in flight when the ring resets
     - The core completes the access with its own copy of address and data,
       so it is applied or not, never with other data. No response is
       sent.

4 First request after a reset
=============================

A reset of either domain decides how the next request is answered, and the
rule below holds with ``scan_mode`` low. Core edge 1 is the first
``clk_core`` edge after ``rst_core_n`` rises, and ring edge 1 the first
``clk_ring`` edge after ``rst_ring_n`` rises, both at the flip-flops' clock
pins. After a core reset the answer depends on ring edge r - 1, where r is
the ring edge that samples the request's last payload byte on ``ring_in``.
Core edges 34 to 36 form a band in which the synchronizers leave the
answer free, as given in the table below.

.. table:: First request after a core reset

   ========================== ============== ==================================
   Ring edge r - 1            Response       Access
   ========================== ============== ==================================
   before core edge 34        CORE_RESET     not applied
   from core edge 34 to 36    either         applied only when answered OK
   after core edge 36         OK or ADDRESS  applied to the state after reset
   ========================== ============== ==================================

After a ring reset the outcome depends on the ring edge that samples the
request's header, as given in the table below. The core keeps its state
through a ring reset, so a request that is taken sees no reset values.

.. table:: First request after a ring reset

   ====================== ======================================================
   Header sampled at      Outcome
   ====================== ======================================================
   ring edge 1 or 2       ignored with no response; its payload bytes pass as
                          stray bytes
   ring edge 3            ignored or taken
   ring edge 4 or later   taken and answered
   ====================== ======================================================
