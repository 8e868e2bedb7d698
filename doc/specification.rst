.. ----------------------------------------------------------------------
.. specification.rst    Duitama-AGC block specification
.. ----------------------------------------------------------------------

=================================
Duitama-AGC block specification
=================================

1 Design
========

Duitama-AGC measures the received power of every 20 MHz subchannel of a
320 MHz Wi-Fi 7 channel on four receive chains, decides which subchannels
are occupied, and sets the four RF gains. Samples enter on the west edge,
pass through four wideband power trackers, an odd-stacked polyphase filter
bank and four 16-point FFTs, and their bin powers are summed per subchannel
over a measurement window. When a window closes, the decision unit converts
the smoothed powers to dB, builds the occupancy map, updates the gains and
queues one status beat per subchannel for the east edge. A register ring
node on its own clock loads coefficients and settings from the north edge.

The block is one flat level, ``duitama_agc``, in ASAP7. It has two
parameters.

.. table:: Parameters

   ========= ======= ===================================================
   Name      Default Meaning
   ========= ======= ===================================================
   TAPS      5       taps per polyphase branch (4 to 6)
   NODE_ID   1       ring node number (1 to 15)
   ========= ======= ===================================================

The frame engine spends C = ceil(TAPS / 2) cycles on each branch, so a
frame takes 16 C cycles (48 at TAPS = 5 and 6). Each chain delivers one
frame of 16 samples, so the block sustains one sample every C cycles and
chain, which is 375 Msps at TAPS = 5 against 320 Msps in service.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other.

.. table:: Clocks

   ========== ========= ================================================
   Clock      Period    Logic
   ========== ========= ================================================
   clk_core   0.889 ns  every unit except the ring node, all macros
   clk_ring   4.0 ns    ring node and the ring half of the handshake
   ========== ========= ================================================

2.2 Modes
---------

The block has two modes, set by ``scan_en`` and ``scan_mode``.

.. table:: Modes

   ======= ========== =========== =========================================
   Mode    scan_en    scan_mode   Clocks
   ======= ========== =========== =========================================
   func    0          0           both at their periods
   shift   1          1           both at 10 ns (100 MHz)
   ======= ========== =========== =========================================

Every flip-flop except the reset synchronizers is a scan flip-flop on one
of nine chains (eight on ``clk_core``, one on ``clk_ring``). The chains are
inserted after synthesis. The RTL declares ``scan_in`` and ``scan_out`` and
drives ``scan_out`` low.

2.3 Resets
----------

``rst_core_n`` and ``rst_ring_n`` are asserted low and may be asserted at
any time. Each is synchronized into its own clock by two flip-flops with
asynchronous assertion and synchronous release. Clocks run during reset,
and a reset is held for at least 8 cycles of its own clock. With
``scan_mode`` high the synchronizer is bypassed and the pin drives the
domain's reset directly.

All other flip-flops have a synchronous reset taken from the domain's
synchronized reset (the ASAP7 scan flip-flops have no reset pin), with
three exceptions that section 5.13 explains: the core's ``req``
synchronizer, the ring side's request payload, and the core's response
registers. Every
clock gate is forced open while its domain's synchronized reset is
asserted, so gated registers take their reset values.

A reset of one domain leaves the other running. The behaviour at the ports
while one domain is in reset is given below.

.. table:: Behaviour while one domain is in reset

   =================== ========================================================
   Domain in reset     Behaviour at the ports
   =================== ========================================================
   clk_core            samples are ignored; ``sts_valid`` and ``gain_strobe``
                       are low; ``gain_code`` holds 64 on every chain; the ring
                       node answers every request with the error response
                       CORE_RESET without waiting for the core. From revision
                       3, ``gain_strobe`` is high once after the reset, from
                       core edge 3 (section 5.9)
   clk_ring            ``ring_out`` carries idle bytes (0x80); ``ring_in`` is
                       ignored; the core side keeps running
   =================== ========================================================

After each ``clk_core`` reset the block clears both power accumulator macros
(section 5.7) before the first bin can arrive, and every delay-line slot
reads as zero until it is written again (section 5.3). The RSSI log needs
no clearing, because the status stream reads a log word only after it is
written. A LOG_DATA read of a word not written since power-up returns an
undefined value.

The handshake against either reset is given in section 5.13.

3 Ports
=======

Chain c occupies bits ``[12c+11:12c]`` of ``smp_i`` and ``smp_q``, bit c of
``smp_ovl``, bits ``[7c+6:7c]`` of ``gain_code`` and bits ``[8c+7:8c]`` of
``sts_rssi``. The ports are listed below.

.. table:: Ports

   =============== ===== ===== ========== ======= ====================================
   Port            Dir   Bits  Clock      Edge    Function
   =============== ===== ===== ========== ======= ====================================
   clk_core        in    1                south   core clock
   rst_core_n      in    1     async      south   core reset, low
   clk_ring        in    1                north   ring clock
   rst_ring_n      in    1     async      north   ring reset, low
   smp_valid       in    1     clk_core   west    sample valid, all four chains
   smp_i           in    48    clk_core   west    in-phase samples, two's complement
   smp_q           in    48    clk_core   west    quadrature samples, two's complement
   smp_ovl         in    4     clk_core   west    ADC overload flag per chain
   gain_code       out   28    clk_core   east    gain code per chain, 0.5 dB a step
   gain_strobe     out   1     clk_core   east    high for one cycle when a code changes
   sts_valid       out   1     clk_core   east    status beat valid
   sts_ready       in    1     clk_core   east    status beat ready
   sts_occupancy   out   16    clk_core   east    occupancy map, bit k for subchannel k
   sts_rssi        out   32    clk_core   east    RSSI of subchannel sts_subch per chain
   sts_subch       out   4     clk_core   east    subchannel index of the beat
   ring_in         in    8     clk_ring   north   ring bytes in
   ring_out        out   8     clk_ring   north   ring bytes out
   scan_en         in    1     both       south   scan shift enable
   scan_mode       in    1     both       south   test mode, bypasses reset synchronizers
   scan_in         in    9     both       south   scan chain inputs
   scan_out        out   9     both       south   scan chain outputs
   =============== ===== ===== ========== ======= ====================================

Every output comes from a flip-flop, and every input goes straight into a
flip-flop, except ``sts_ready``, which drives the load enable of the status
output registers directly (section 5.10).

4 Arithmetic
============

Samples are 12-bit two's complement. Coefficients are Q1.15. Two operations
are used wherever a value is narrowed.

* rhe(a, s): a divided by 2^s, rounded to the nearest integer, with ties
  going to the even integer (round half to even). rhe(a, 0) = a.
* satN(a): a limited to the range of an N-bit two's complement number,
  -2^(N-1) to 2^(N-1) - 1.

Complex products round the real and imaginary parts separately. Shifts
written ``>>`` on unsigned values floor. ``>>>`` on signed values is an
arithmetic shift that floors toward minus infinity.

5 Units
=======

The units are described in data-flow order. Cycle numbers count rising
edges of ``clk_core``. A sample driven on the pins before edge n is captured
by the input band at edge n, and is called "captured at n".

5.1 Input band
--------------

All 101 sample bits are registered at the pins every cycle. While the core
is in reset the captured ``smp_valid`` is forced low.

5.2 Power tracker and clip guard
--------------------------------

Each chain has a leaky integrator of the instantaneous power e = I^2 + Q^2
(24 bits, unsigned). Its state p is 24 bits, reset to 0. For every valid
sample

    p' = p - (p >> k) + (e >> k)

with k the TRACK.shift setting (0 to 15). Both shifts floor. Both shifts
of a sample use the k in force at edge n + 1. The term
e >> k is registered one stage ahead, so the loop holds one shift select,
one three-input add, the enable and the clip override.

A sample clips its chain when ``smp_valid`` is high and the chain's
``smp_ovl`` bit is set, or ``abs(I) >= T``, or ``abs(Q) >= T``, with T the
TRACK.threshold setting (12 bits, unsigned, with ``abs(-2048)`` taken as
2048). A clip forces p to full scale (0xFFFFFF) in place of the update and
raises the chain's clip flag for one cycle. The registers of the tracker
path are loaded at the edges below.

.. table:: Tracker timing for a sample captured at n

   ========= ===================================================
   Edge      Registered
   ========= ===================================================
   n         sample in the input band
   n + 1     e, valid and clip flag in the tracker
   n + 2     e >> k, valid and clip in the loop stage; clip flag in the
             mid-die relay register
   n + 3     p updated (or forced to full scale); gain code backed off
             (section 5.9)
   ========= ===================================================

The clip flag therefore reaches ``gain_code`` four cycles after the sample
reached the pins (limit 7). The PWR registers read p.

5.3 Delay lines and frame schedule
----------------------------------

Valid samples are grouped into frames of 16, counted from reset. Each chain
pair shares two ``fakeregfile_64x64`` buffers: chains 0 and 1 use
``u_buf_e0`` (even frames) and ``u_buf_o0`` (odd frames), chains 2 and 3
use ``u_buf_e1`` and ``u_buf_o1``. A word holds one sample of both chains
of the pair, laid out as below.

.. table:: Delay-line word

   ========= ================================
   Bits      Field
   ========= ================================
   [11:0]    Q of the pair's first chain
   [23:12]   I of the pair's first chain
   [35:24]   Q of the pair's second chain
   [47:36]   I of the pair's second chain
   [63:48]   0
   ========= ================================

Accepted frames are numbered g = 0, 1, 2 ... from reset (a dropped frame
takes no number). Frame g goes to the buffer of parity g mod 2, at word
address 16 ((g >> 1) mod 4) + n for its sample n (0 to 15). Each buffer
thus holds four frames of its parity, so eight frames fit: the six that a
frame at TAPS = 6 reads, the frame being written and one spare. A written
flag for each of the eight slots is cleared by reset and set by the first
write into the slot. A tap read from a slot whose flag is clear reads zero.

Sample n of an accepted frame captured at edge m is written at edge m + 1.
The frame is complete at the edge that writes its sample 15. The write
frame count G (16 bits, wrapping) is the number of complete accepted
frames.

**Engine slots.** The engine works in slots of 16 C cycles, one for each
branch b = 0 to 15 in turn, C cycles a branch. In cycle j of branch b it
reads one word from each buffer of each pair: taps t = 2j and t = 2j + 1 of
frame f, that is frames f - 2j and f - 2j - 1, word 15 - b of each. Taps at
or beyond TAPS are not read and count as zero. A real slot starts at the
first edge S at which frame f is complete at an earlier edge and the
previous slot has ended. Its reads are issued at edges S to S + 16 C - 1.
A slot ends at the edge of its last read, S + 16 C - 1.
When a real slot ends and no frame is complete, the engine runs one bubble
slot of zeros, which pushes the last frame's bins out of the FFTs, and then
stops. A frame that becomes complete during a bubble slot starts when that
slot ends.

**Overrun.** When the first sample of a new frame is captured at edge m,
the frame is accepted if g - D <= 2, where g is the number it would take
and D is the number of real slots that ended at or before edge m.
Otherwise all 16 samples of the frame are dropped (the trackers still see
them) and STATUS.overrun is set. A dropped frame would have overwritten
history that the engine still needed.

5.4 Polyphase filter
--------------------

The prototype h[i], i = 0 to 16 TAPS - 1, is symmetric,
h[i] = h[16 TAPS - 1 - i], so only h[0] to h[8 TAPS - 1] are stored. Tap t
of branch b uses h[16 t + b]. For frame f, branch b and each of I and Q,

    a_b = sum over t of (-1)^t h[16 t + b] x(f - t, 15 - b)

    v_b = sat16(rhe(a_b, 11))

where x(g, n) is sample n of frame g, or zero for an unwritten slot. The
sum is exact (31 bits). The sign (-1)^t and the rotation of section 5.5
make the bank odd-stacked, so the subchannel centres fall at odd
multiples of 10 MHz.

Both lanes use the same two coefficients in each cycle (taps 2j and
2j + 1 of branch b). Coefficients come from the active bank (section 5.11).
A commit copies the shadow bank into the active bank at the end of the
current real slot, or in the cycle after the commit reaches the core when
no real slot is running, so no frame mixes two coefficient sets. A frame
whose slot starts at the edge of the copy uses either set, whole. The reset
value of both banks is the default prototype of table 5.4, a windowed sinc
generated by ``scripts/gen_tables.py``.

.. table:: Default prototype

   ========== ==============================================================
   Property   Value
   ========== ==============================================================
   Length     L = 16 TAPS, symmetric
   Shape      sinc((i - (L - 1) / 2) / 16), cutoff at 1/32 of the sample rate
   Window     Kaiser, beta 5.0
   Gain       DC gain scaled to exactly 1, then h[i] = round(32768 h), ties
              to even
   ========== ==============================================================

5.5 Branch rotator
------------------

Each branch output is rotated by e^(j pi b / 16):

    r_b = sat16(rhe(v_b R_b, 15))

with R_b = (round(32768 cos(pi b / 16)), round(32768 sin(pi b / 16))) as a
17-bit complex constant, so R_0 = (32768, 0) and R_8 = (0, 32768). One
rotator serves both chains of a lane.

5.6 FFT
-------

Each chain has a 16-point radix-2^2 single-path delay feedback FFT that
takes one input for each filter output, r_0 to r_15 in order, and advances
only on filter outputs (bubble outputs included). Its result is defined
exactly as follows, with W = e^(-j 2 pi / 16), n = n3 + 4 n2 and
k = k1 + 4 k2 (all indices 0 to 3):

    t(n3, k1) = sum over n2 of r(n3 + 4 n2) (-j)^(n2 k1)              exact

    u(n3, k1) = rhe(t(n3, k1) C(n3 k1), 15)

    X(k1 + 4 k2) = sum over n3 of u(n3, k1) (-j)^(n3 k2)             exact

    y_q = sat16(X_q)

C(m) = (round(32768 cos(2 pi m / 16)), -round(32768 sin(2 pi m / 16))) is a
17-bit complex constant. Bins leave in bit-reversed order of q. Bin q
belongs to subchannel k = (8 - q) mod 16, whose centre lies at
(k - 7.5) x 20 MHz from the channel centre.

5.7 Power accumulator
---------------------

Each lane has one ``fakeregfile_32x46`` (``u_acc0`` for chains 0 and 1,
``u_acc1`` for chains 2 and 3). The second chain's bin is taken one cycle
after the first, so a macro sees at most one read-modify-write a cycle.
Each word holds the fields below.

.. table:: Accumulator word (address 16 x chain-in-pair + k)

   ========= =====================================================
   Bits      Field
   ========= =====================================================
   [29:0]    S, energy sum of the open window (unsigned)
   [45:30]   s, smoothed power (unsigned)
   ========= =====================================================

For each bin the power is P = re^2 + im^2 (up to 2^31) and the summed term
is P >> 12, at most 2^19. A window of 2^w frames (w = 2 to 10) therefore
sums to at most 2^29 and never overflows. Powers below 2^12, bins under
about 64 LSB (54 dB below a full-scale tone of 32752 LSB), add nothing,
and M16 saturates about 6 dB below such a tone.

Frames are counted at the accumulator in the order they arrive, with the
same numbers g as at the delay line. The settings w, smoothing shift a,
margin, target and mask are latched at the first bin of the first frame of
each window and hold for the whole window and its decision. A window
starts at frame 0 after reset and at the frame after the last frame of the
previous window.

At the last frame of a window each word gets M = (S + (P >> 12)) >> w,
M16 = min(M, 65535), and

* a clean window of a chain with a pending reseed: s = M16, and the reseed
  is no longer pending;
* any other clean window: s = s + ((M16 - s) >>> a), 17-bit signed;
* a window that is not clean: s unchanged.

The word is written back with S = 0 and the new s, and s goes to the
decision unit. Whether a window is clean for a chain is decided at the
first bin of its last frame (section 5.9). An event at that edge may or
may not make the window unclean, and leaves a reseed pending. A reseed
becomes pending for a
chain at reset and at every gain event of that chain.

After each core reset a sweep writes zero into all 32 words of both macros,
one word a cycle, before the first bin can arrive (the first bin needs at
least 16 samples and one slot).

5.8 Decision
------------

The decision unit converts each new s to an 8-bit RSSI in 0.25 dB steps
with one converter that takes one value a cycle:

    q(v) = 0 for v = 0, else ((256 e + L(m)) x 3083 + 32768) >> 16

where e is the position of the leading one of v, m is the eight bits that
follow it (zeros fill below bit 0), and L(m) = floor(256 log2(1 + m / 256)
+ 0.5) is a 256-entry table. For 16-bit s, q is at most 193. The same
converter gives a 9-bit wideband level q(p) for the 24-bit tracker state.

Once the 64 values of a window (four chains, 16 subchannels) are in:

1. For each chain c, max_c is the largest RSSI over subchannels whose MASK
   bit is clear.
2. A chain votes when max_c >= margin. A chain below that has no
   subchannel that stands out from the floor, and would otherwise mark
   every subchannel occupied.
3. Subchannel k is occupied when its MASK bit is clear and, for any voting
   chain c, rssi(c, k) + margin >= max_c. The one occupancy map serves the
   status stream and every chain's gain.
4. For each chain, the level L_c is the largest rssi(c, k) over occupied
   subchannels, or max_c when no subchannel is occupied. With MASK all
   ones no gain is updated.
5. The window update of chain c is computed as in section 5.9.

The RSSI word of subchannel k holds rssi(c, k) in bits ``[8c+7:8c]``.

5.9 Gain control
----------------

Each chain has a 7-bit gain code (0.5 dB a step), reset to 64.

**Clip backoff.** A clip flag that reaches gain control (edge n + 2 for a
sample captured at n) while the chain's CTRL.clip_enable bit is set and
its hold-off is not running lowers the code by CLIP.backoff, limited at
LIMIT.gmin, at edge n + 3 (a code already at or below gmin is left as it
is), and loads the hold-off counter with
CLIP.holdoff. The counter falls by one each cycle. While it is above zero,
further clips of that chain do not back it off.

**Gain events.** Every clip flag (during hold-off too), every backoff,
every window update that changes a code, and every GAIN write is a gain
event of its chain. At each event gain control records E_c, the write
frame count G as it reaches gain control (G as it stood after edge t - 2,
for an event at edge t). E_c is
0 after reset, and it trails G by at most 16384: whenever G - E_c, modulo
2^16, would exceed 16384, E_c advances with G. A frame f of chain c is
clean when f - E_c, taken modulo
2^16 as a number from 0 to 65535, is at least TAPS and below 32768: its
samples and its filter history all came after the last event. A window is
clean when its first frame is clean.

**Window update.** At the application edge of a window (section 7), for
every chain c whose CTRL.agc_enable bit is set and whose window is still
clean when judged with the current E_c:

    delta = (target - L_c) >>> 1
    if delta > 0: delta = min(delta, headroom_c)
    if hold-off running: delta = min(delta, 0)
    code' = min(max(code + delta, gmin), gmax)

with headroom_c = (wbceil - q(p_c)) >>> 1 when wbceil > q(p_c), else 0, and
p_c the tracker state and wbceil taken at the edges of section 7. A code that does
not change makes no event. A window that is not clean leaves the code alone
and waits for the next clean one, so a chain is held after every gain
change and every clip until a window has been measured wholly at the new
gain, filter history included.

**Writes.** A GAIN write loads one chain's code, and the rule depends on
the release.

* Release 1.0: the write loads the written code directly, with no limits.
* Release 1.1 and later: the write loads
  min(max(written code, gmin), gmax), with gmin and gmax the LIMIT fields
  as they stand when the write acts, so gmax wins when gmin > gmax, as in
  the window update. Software that needs a code outside that range widens
  LIMIT first.

The RF front end's gain table is calibrated only from LIMIT.gmin to
LIMIT.gmax, and in release 1.0 the GAIN write was the one path that could
put a code outside LIMIT on the gain pins. In both releases the write is a
gain event of its chain and is answered OK. A write that loads the code the
chain already holds changes nothing on ``gain_code``, but it is still a
gain event. Up to release 1.5 such a write raises no ``gain_strobe``, and
from release 1.5.1 it does (section 15). A LIMIT write moves no code
that is already set. A GAIN read returns the code the chain holds, which
from release 1.1 is the limited one.

**Same cycle.** For one chain in one edge, a backoff wins over a GAIN
write, which wins over a window update. The losers are discarded, but the
write is still acknowledged OK. Different chains are independent.

``gain_code`` and ``gain_strobe`` are registered together. Up to release
1.5, ``gain_strobe`` is high for the one cycle after every edge at which
any code changed. From release 1.5.1 it is also high after every edge at
which a GAIN write was taken, whether or not the write won against a
backoff (section 15).

A core reset loads 64 into every code without a strobe. From revision 3
(releases 1.5.2 and 2.0, section 17), ``gain_strobe`` is also high for the
one cycle after core edge 3, the first edge out of reset and the first at
which a sample is taken (core edge 1 is the first edge after
``rst_core_n`` rises, section 5.13). ``gain_code`` then shows 64 on every
chain, since no code can move before edge 6 (a backoff of an overloaded
sample taken at edge 3) and the core takes no request in the first 31
cycles, so the RF front end holds what gain control holds before any
code is computed from it. Up to revision 2 no strobe follows a core
reset, and the front end keeps the codes it held before the reset. With
``scan_mode`` high the pin drives the reset directly (section 2.3), and
the strobe follows core edge 1.

5.10 RSSI log and status stream
-------------------------------

The log ``fakeram7_256x32`` (``u_log``) is a queue of 16 windows of 16
words: word 16 w + k holds the RSSI word of subchannel k of the window in
queue slot w. The occupancy map of each queued window is held in flip-flops
beside the log.

A window is logged if, at its first log write, fewer than 16 windows are
queued (a window stays queued until its last beat is accepted, so a window
whose beats have started going out is never overwritten). Otherwise it is
not logged, its decision still sets the gains, and STATUS.log_drop is set.
A window whose last beat is accepted at the edge of another window's first
log write still counts as queued. Logged windows take slots 0 to 15 in
turn from reset. A window that is not logged takes none.

A logged window is queued when its map is known. The stream sends the
queued windows in order, 16 beats each, subchannel 0 first:
``sts_occupancy`` is the window's map, ``sts_rssi`` its RSSI word of
subchannel ``sts_subch``. A beat is accepted at an edge where ``sts_valid``
and ``sts_ready`` are both high. The output registers load the next beat at
every edge where ``sts_valid`` is low or ``sts_ready`` is high, so the
stream runs one beat a cycle with ``sts_ready`` held high, and no beat is
lost or repeated however ``sts_ready`` changes.

The log has one port. In each cycle a decision write wins, then a ring
read (LOG_DATA), then a status read. A read of a word in the cycle it is
written is never issued, because the write wins the port.

5.11 Register map
-----------------

Registers are 32 bits, in the ``clk_core`` domain, at 14-bit word
addresses. Unlisted bits read zero. An access to an unlisted address, or a
write to a read-only register, is answered with the error response
ADDRESS and changes nothing. The registers are listed below.

.. table:: Registers

   ========== ============ ===== =========================================================
   Address    Name         Type  Fields (reset value)
   ========== ============ ===== =========================================================
   0x000      ID           RO    0x44414701, from release 1.5.1 0x44414702, from
                                 releases 1.5.2 and 2.0 0x44414703; [3:0] is the
                                 revision of the function, set by the revision cells
                                 from release 1.5 (sections 14.1, 15 and 17)
   0x001      CTRL         RW    [3:0] agc_enable (0xF), [7:4] clip_enable (0xF)
   0x002      STATUS       W1C   [0] overrun, [1] log_drop (write 1 to clear);
                                 [2] commit_pending, [12:8] queued windows (read only).
                                 A flag set at the edge of a clearing write stays set.
   0x003      COMMIT       WO    [0] 1 requests a coefficient commit; reads 0
   0x004      TRACK        RW    [3:0] shift k (4), [27:16] threshold T (2047)
   0x005      CLIP         RW    [6:0] backoff (12), [31:16] holdoff cycles (512)
   0x006      WINDOW       RW    [3:0] w (4; written values below 2 are stored as 2 and
                                 above 10 as 10), [10:8] smoothing a (2), [23:16] margin
                                 in 0.25 dB (80), [31:24] target in 0.25 dB (120)
   0x007      LIMIT        RW    [6:0] gmin (0), [14:8] gmax (127), [24:16] wbceil (252).
                                 From release 1.1, gmin and gmax also limit GAIN writes.
                                 A write moves no code already set.
   0x008      MASK         RW    [15:0] subchannels excluded from the decision (0)
   0x009      GAIN         RW    read: code of chain c in [8c+6:8c]; write: [6:0] code,
                                 [9:8] chain. Release 1.0 loads the written code, and
                                 release 1.1 and later load it limited to LIMIT
                                 (section 5.9).
   0x00A      LOG_ADDR     RW    [7:0] log word address (0)
   0x00B      LOG_DATA     RO    log word at LOG_ADDR
   0x00C-00F  PWR0-PWR3    RO    [23:0] tracker state p of chain 0 to 3
   0x040+i    COEF_SHADOW  RW    [15:0] h[i] of the shadow bank, i < 8 TAPS
   0x080+i    COEF_ACTIVE  RO    [15:0] h[i] of the active bank, i < 8 TAPS
   ========== ============ ===== =========================================================

A COEF_SHADOW write that arrives while a commit is pending waits until the
copy is done. A LOG_DATA read waits for the log port. Every other access
completes in the cycle after the core takes it.

5.12 Ring node
--------------

The ring carries bytes. A byte with bit 7 set is a control byte: 0x80 is
idle, and any other is a header {1, type[2:0], node[3:0]}. A byte with bit
7 clear is a payload byte of seven bits. Every packet is a header and seven
payload bytes, in the order below.

.. table:: Packet bytes

   ====== ===================================
   Byte   Content
   ====== ===================================
   0      header
   1      address [13:7]
   2      address [6:0]
   3      data [31:28] in bits [3:0]
   4      data [27:21]
   5      data [20:14]
   6      data [13:7]
   7      data [6:0]
   ====== ===================================

The type field of a header takes the values below.

.. table:: Packet types

   ====== ============== ===================================================
   Type   Name           Meaning
   ====== ============== ===================================================
   0      idle           any 1000_xxxx byte; carries nothing
   1      WRITE          write request
   2      READ           read request (data bytes 0)
   4      OK             response; data is the read data, 0 for a write
   5      ADDRESS        response; unlisted address or write to read-only;
                         data 0
   6      CORE_RESET     response; the core was in reset; data 0
   3, 7   reserved       forwarded like any other node's packet
   ====== ============== ===================================================

The node forwards every byte that is not part of a request to NODE_ID,
unchanged: a byte sampled at one ``clk_ring`` edge is on ``ring_out`` after
the next edge. Bytes sampled just after a ring reset are ignored, as
section 5.13 gives. A WRITE or READ header with its
own node number, and the seven payload bytes after it, are replaced by idle
bytes. A control byte that arrives before the seventh payload byte cuts the
packet short: the partial packet is discarded and the control byte is
handled as usual, so a header starts a new packet.

The ring allows one outstanding request, and the node holds one. When a
request is complete the node passes it to the core (section 5.13), or
answers CORE_RESET at once if the core is in reset. The response is a
packet with the node's number, the request's address and the response
type, sent on the next eight output bytes in place of the bytes that
arrive meanwhile. The node holds a request until the last byte of its
response is on ``ring_out``. A request that completes while the node still
holds one is discarded.

5.13 Register handshake
-----------------------

A request crosses from ``clk_ring`` to ``clk_core`` by a four-phase
handshake. The ring side holds the address, write flag and write data
stable while it raises ``req``, and the core holds the read data and
response type stable while it raises ``ack``. ``req``, ``ack`` and the
synchronized core reset state each cross through a two-stage synchronizer.

* The ring side raises ``req`` only while its synchronized ``ack`` is low
  and its synchronized core reset state is deasserted. It lowers ``req``
  when it sees ``ack`` high, and then sends the response.
* The core side captures address, write flag and data in its own registers
  in the cycle it first sees ``req`` high, performs the access, and raises
  ``ack``. It lowers ``ack`` when it sees ``req`` low.
* The core's ``req`` synchronizer has no reset. After each core reset the
  core takes a request only after it has seen ``req`` low, so a request
  raised before the reset is never executed after it.
* The core reset state sent to the ring side stays asserted for 31
  ``clk_core`` cycles after the core's synchronized reset is released, and
  the core takes no request in that time. Without this guard a request
  raised in the last nanosecond of a short core reset, before the ring side
  could see the reset, was seen low by the core, taken, and applied while
  the ring answered CORE_RESET.
* The core's response registers (read data and response type) have no
  reset, so a response that the ring side collects just after a core reset
  is the access's own.
* If the core enters reset while ``req`` is high, the ring side sees the
  core reset state, lowers ``req`` and answers CORE_RESET, or OK when the
  core finished the access before the reset. The access was either applied
  before the reset, and then cleared by it, or not applied. A GAIN write
  finished in the cycle before the reset then has no effect.
* If the ring side resets while ``req`` is high, the core completes the
  access with its captured copy, so the access is applied or not applied
  but never applied with other data. The ring side leaves reset with
  ``req`` low and raises no request until ``ack`` is low.

**First request after a reset.** Edges are counted at the flip-flops'
clock pins. Core edge 1 is the first ``clk_core`` edge after ``rst_core_n``
rises, and ring edge 1 the first ``clk_ring`` edge after ``rst_ring_n``
rises. After a core reset a request counts from ring edge r, the one that
samples its last payload byte. The node decides at r + 1 on the core reset
state that its synchronizer sampled at r - 1. That state falls at core
edge 34, or at 35 when the release meets core edge 1 in the reset
synchronizer, and reaches the ring node within one more ``clk_core``
period, the delay allowed on the crossing. A ring edge from core edge 34
to core edge 36 may therefore sample either value, and the answer follows
the table below.

.. table:: First request after a core reset

   ========================== ============== ==================================
   Ring edge r - 1            Response       Access
   ========================== ============== ==================================
   before core edge 34        CORE_RESET     not applied
   from core edge 34 to 36    either         applied only when answered OK
   after core edge 36         OK or ADDRESS  applied to the state after reset
   ========================== ============== ==================================

After a ring reset a request counts from the ring edge that samples its
header. The ring side ignores the bytes sampled at ring edges 1 and 2, and
also the one at ring edge 3 when the release meets ring edge 1 in the reset
synchronizer. The core is not reset, so a request that the node takes is
answered as usual. The outcome is given in the table below.

.. table:: First request after a ring reset

   ====================== ======================================================
   Header sampled at      Outcome
   ====================== ======================================================
   ring edge 1 or 2       ignored with no response; its payload bytes are
                          forwarded as stray bytes
   ring edge 3            ignored or taken
   ring edge 4 or later   taken and answered
   ====================== ======================================================

Both tables hold with ``scan_mode`` low.

6 Memories
==========

The seven macros are the kit's, clocked by ``clk_core``, each behind its
own wrapper. The project's behavioral models follow the macros' Liberty and
LEF pins. Only typical timing views exist, so macro timing carries a 10%
derate and its figures are estimates. Read data appears 218 ps after the
clock edge, so every read is registered before any logic. The macros are
listed below.

.. table:: Memories

   ========= =================== =============== ==============================================
   Instances Macro               Size (um)       Use
   ========= =================== =============== ==============================================
   4         fakeregfile_64x64   8.36 x 28.0     delay lines (u_buf_e0, u_buf_o0, u_buf_e1, u_buf_o1)
   2         fakeregfile_32x46   6.08 x 16.8     power accumulators (u_acc0, u_acc1)
   1         fakeram7_256x32     8.36 x 42.0     RSSI log (u_log)
   ========= =================== =============== ==============================================

The register files have a write port (``wclk``, ``wen_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``) and a read port (``rclk``, ``ren_in``,
``raddr_in``, ``rdata_out``). A read returns the word as it was before any
write at the same edge. The delay lines never read a word in the cycle it
is written (a frame is read only once complete), and the accumulators never
read and write one word in one cycle (the same word recurs once a frame).
Assertions in the wrappers check both. The single-port log (``clk``,
``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) reads or writes
in one cycle, never both.

7 Latencies
===========

The reference model reproduces the following edges exactly. They are
given for a sample captured at edge n, and for a window whose last frame
starts its real slot at edge S, with C cycles a branch.

.. table:: Latencies

   =========================================== =====================
   Event                                       Edge
   =========================================== =====================
   sample written, frame count G updated        n + 1
   clip flag in the tracker, relay, backoff     n + 1, n + 2, n + 3
   first bin of a frame at the accumulator      S + 16 C + 17
   first log write; logged or dropped decided   S + 16 C + 92
   tracker state p captured for the headroom    S + 16 C + 100
   LIMIT.wbceil taken for the headroom          S + 16 C + 108
   window update applied, window queued         S + 16 C + 109
   first beat of the window in sts registers    queued + 5, when the
                                                log port is free
   =========================================== =====================

At TAPS = 5 the update is applied 157 edges after the last frame's slot
starts, well inside the shortest window of four frames.

8 Floorplan, clocking and power
===============================

8.1 Outline
-----------

The core is a rectangle 1.5 times as wide as it is tall, sized so that the
routed cells, taps and macros fill 54% of it. The routed layout of the
frozen RTL (run signoff_pass) holds 10,523.3 um2 of cells and taps and
1,491.7 um2 of macros, so

    core area = (10,523.3 + 1,491.7) / 0.54 = 22,250 um2

which gives a core of 451 rows by 3,383 sites, 182.682 x 121.770 um
(22,245.2 um2), on the placement grid, and with the 1.08 um margin a die of
184.842 x 123.930 um (22,907.5 um2). The outline is fixed at RTL freeze.
The first outline, 187.542 x 125.010 um, came from the scan netlist with
15% growth for repair and the clock tree. The routed layout grew 8.4%, so
that outline was 5% too large and is replaced by this one.

8.2 Regions and pins
--------------------

The core is split into two lanes, chains 0 and 1 in the north half and
chains 2 and 3 in the south half, mirrored about the horizontal midline.
Data flows west to east in both. The regions are cut by the cell area of
their units at the target density, as listed below.

.. table:: Regions, west to east

   =============== ===============================================================
   x (um)          Content
   =============== ===============================================================
   0 to 15         input band, trackers, delay-line control, with the logic
                   feeding their registers
   15 to 81.0      filter band: even buffers at the west, odd buffers at the
                   east of each lane, lane multipliers and rotators between
   81.0 to 138.7   FFTs, coefficient bank on the midline, register file and
                   ring node
   138.7 to 154.4  power accumulator macro of each lane and its logic
   154.4 to east   decision, gain control, status stream, output registers,
                   RSSI log macro on the midline against the east edge
   =============== ===============================================================

Samples enter on the west edge, gain and status leave on the east edge, and
the ring ports, ``clk_ring`` and ``rst_ring_n`` are on the north edge.
``clk_core``, ``rst_core_n`` and the test ports are on the south edge. The
east pins keep 5 um clear of the RSSI log, which closes M1 to M4 up to the
edge over its 42 um. Macro channels are at least 15 um wide or closed,
because rows under 14 um beside a macro get no taps. The log's channel to
the east edge is closed, so that no wire of the output band crosses the
macro. The register file and ring node are left free and settle well below
the north edge. Held to the north edge on the first outline, they pulled
the coefficient bank off the midline and cost 96.8 ps of total negative
slack, while the ring ports have 1.8 ns to spare.

8.3 Clocking
------------

``clk_core`` enters at the south edge and drives one tree to every
register, clock gate and macro, and ``clk_ring`` has its own tree. The tree
buffers are LVT cells, because an RVT tree on this outline comes to about
380 ps against the insertion limit of 350 ps at SS. Every clock gate is an
``ICGx2`` LVT cell up to detailed placement. The timing repair that
follows the tree may resize a gate to any size and to RVT, and in the
final layout of release 1.0 it left 13 of the 238 gates RVT (seven
``ICGx8DC``, three ``ICGx6p67DC``, two ``ICGx5p33DC`` and one ``ICGx2``).
The count is taken from the final netlist as follows.

::

   grep -oE "^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+" build/flow/10_eco.v | sort | uniq -c

Setup is met at SS, 0.63 V, 100 C with 25 ps uncertainty on ``clk_core``
and 100 ps on ``clk_ring``, hold at SS and FF with 8 ps, and 5% derates on
cells and wires (10% on the macros). SLVT cells are at most 25% of all
cells. The block is one flat level, so there is no hierarchy to time flat
across levels.

8.4 Power
---------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid has
rails on M1 and M2, straps on M5 (0.216 um wide, 2.7 um pitch), M6
(2.7 um) and M7 (10.8 um, halved over the filter band), five 2 um straps
on M8 and M9 under each bump site, and a 2 um VDD strap on M8 and M9
midway between every two sites. Each macro's M4 supply pins are crossed by
at least two M5 straps. Power enters at the chip's bump array on M9, one
site per rail every 50 um in both directions, the VDD sites offset 25 um
from the VSS sites, each a 16 um pad. The static drop must stay within 3%
of 0.7 V on each rail at TT with 3 mW per 64x64, 2 mW per 32x46 and
1.5 mW for the 256x32 macro.

9 Size
======

The first synthesis counted 62,874, 62,229 and 63,328 cells at TAPS = 4, 5
and 6, about 25% above the planned 50,000. TAPS = 5 comes nearest, so it is
the default, and the planned size is corrected to about 62,000 cells. The
tap count moves the size by under 2%: each tap adds 256 coefficient
registers, and at TAPS = 4 the shorter frame needs deeper value queues in
the decision unit.

10 RTL freeze
=============

The RTL is frozen at commit ``8ec6f31`` with TAPS = 5. The outline of
section 8.1 is derived from that RTL. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One change followed, at commit ``effc527``: each reset
synchronizer builds its scan bypass from an ``INVx1`` and an ``AOI22x1``
of the kit, because synthesis mapped the written mux with a consensus term
that passed the reset pin in the functional mode, and the floorplan stage
had rebuilt that cell (review finding V1, run record "Reset bypass"). The
change leaves the function as it was, and the synthesized area with it
(10,353.0 against 10,352.4 um2).

Release 1.1 adds one functional change, the limit on GAIN writes of
section 5.9 (review finding V8), as an ECO on the layout of release 1.0.
The RTL of release 1.0 stays as it is, and the build applies the change as
a patch to a copy.

11 1.25 GHz grade
=================

11.1 Targets
------------

The 1.25 GHz grade is release 1.1's function, bit-exact and with the same
port behaviour, with ``clk_core`` at 800 ps. It is implemented again from
synthesis on the outline, pin edges, macro places and grid of section 8,
and every other target of the specification holds. Its limits differ from
those of the 1.125 GHz grade as listed below.

.. table:: Limits of the 1.25 GHz grade

   ============================== ============================ ==========================
   Item                           1.125 GHz grade              1.25 GHz grade
   ============================== ============================ ==========================
   ``clk_core`` period            889 ps                       800 ps
   Uncertainty, setup / hold      25 / 8 ps                    25 / 8 ps
   Sample and status inputs       355 ps                       355 ps
   Gain outputs                   445 ps                       445 ps
   Status outputs                 355 ps                       355 ps
   Scan ports in ``func``         267 ps (30%)                 240 ps (30%)
   Bounds of one period           889 ps                       800 ps
   Macro power, 64x64 / 32x46 /   3.0 / 2.0 / 1.5 mW           3.34 / 2.23 / 1.67 mW
   256x32
   ============================== ============================ ==========================

The port delays are those of the neighbours and of the wires across the
chip, so they do not scale with the period. A port path therefore has 89
ps less than in the 1.125 GHz grade. The crossings with ``clk_ring`` and
the reset inputs keep their bound of one ``clk_core`` period. The
constraints of the grade are ``constraints/1250/func.sdc`` and
``constraints/1250/shift.sdc``, with the structure of the 1.125 GHz
grade's. The grade's settings stand in ``grades/1250.mk``, and the same
flow scripts build both grades (``make GRADE=1250``).

11.2 Path classes at 800 ps
---------------------------

The netlist of release 1.1, synthesized for 889 ps, was placed with the
grade's constraints and taken through the grade's clock tree stage with
RVT and LVT cells only (run g1250_base). The worst setup slack of each
path class at SS is listed below, at placement with ideal clocks and
after the tree with propagated clocks.

.. table:: Path classes of the 1.1 netlist at 800 ps, SS (ps)

   ================================ ========= ========== ======================
   Class                            Placed    After tree Closed by
   ================================ ========= ========== ======================
   Coefficient broadcast            -15.6     -50.4      synthesis at 800 ps
   Rotator multiply                 -9.3      -50.4      synthesis at 800 ps
   Gain control                     -0.3      -35.7      synthesis at 800 ps
   FFT stages                       -7.9      -27.2      synthesis at 800 ps
   Power accumulator                -6.7      -18.9      synthesis at 800 ps
   Filter lanes                     +8.1      -12.1      synthesis at 800 ps
   Tracker loop                     -7.9      -11.0      synthesis at 800 ps
   Decision                         +3.4      -1.9       synthesis at 800 ps
   Status input ``sts_ready``       +3.9      +19.4      layout
   Gain and status outputs          +92.8     +16.6      layout
   Macro reads and writes           > 200     > 200      nothing needed
   Ring crossing                    > 200     > 200      nothing needed
   ================================ ========= ========== ======================

The coefficient broadcast runs from ``u_coef`` to ``u_lane0.part_high``,
the rotator multiply from ``u_rot.in_cos`` and ``in_sin`` to the product
registers, the gain control's worst path from a hold-off counter to
``event_last``, and the tracker loop from ``u_band`` to
``u_trk.energy``. ``make path-classes`` sorts the paths of a stage into
these classes (``scripts/path_classes.tcl``).

Every internal class misses after the tree, by up to 50 ps, because the
1.1 netlist was shaped for 889 ps and the repairs cannot give back a whole
arithmetic cone. The port classes keep their slack, because their
registers stand in the edge bands next to the pins. Synthesis at 800 ps
with the same flavours (RVT and LVT) gives 64,830 cells and 10,604.7 um2,
3.0% more cells and 2.3% more area than the 1.1 netlist (62,933 cells,
10,367.4 um2), and every class then meets at placement (worst +15.1 ps,
the rotator). No class needs an RTL change. The figures of each stage of
the grade's runs are in the run record "1.25 GHz grade".

11.3 Flavour policy
-------------------

Synthesis maps to RVT and LVT, as in the 1.125 GHz grade, and the repair
after global placement keeps to the same two. The repairs from the clock
tree on (after the tree, after global routing and the routed ECO stage)
may also take SLVT for a data cell on a path that misses. Clock gates and
tree buffers are never SLVT (section 11.4). SLVT stays out of the early
stages because a placement trial with SLVT in that repair reached the
same slack (+15.7 against +15.1 ps) with 661 more SLVT cells in the end,
and synthesis with SLVT allowed made 21% of its cells SLVT at no gain at
placement.

The share is held under 25% of the cells by the repairs' own reach: they
change cells only on paths under their margin of about 1% of the period.
``make GRADE=1250 check-slvt`` counts the share on the routed layout and
fails above 25%. In the final layout (run g1250_record) 7,855 of the
71,556 standard cells (11.0%) are SLVT, 23,003 LVT and 40,698 RVT. The
leakage at TT is 1.024 mW against 0.940 mW for release 1.1 (+9%).

11.4 Clock tree
---------------

The tree buffers (``BUFx12``) and the 238 clock gates are LVT, as in the
1.125 GHz grade. Once the tree is built, every cell that drives a clock
net is kept from the repairs (dont-touch), and clock gates of other
flavours are out of every repair's choice, so that no repair can resize
one into RVT or SLVT (review finding V6). The flow counts the clock gates
and tree cells of the final layout by query (``scripts/check_clock_flavour.tcl``)
and stops ahead of the GDS on any cell that is not LVT.

The insertion delay of ``clk_core`` is at most 350 ps at SS, as in the
1.125 GHz grade, since the decimators and the receiver are built to it.
The tree is built with the skew bound of 30 ps, which holds the port
registers within the sign-off's port skew limit of 40 ps (5% of the
period). The period leaves no room for a wider bound: the worst internal
class has under 20 ps after the tree. No useful skew is used. The grade's
tree comes to 308 ps latest and 277 ps mean at SS, with 34.0 ps of clock
skew in sign-off's timing.

11.5 Floorplan and utilization
------------------------------

The die, pin edges, macros and grid are those of section 8. The
coefficient bank stays on the midline 50 to 100 um east of the lane
multipliers that it feeds. The broadcast misses by 15.6 ps at placement
with the 1.1 netlist, but with the netlist synthesized at 800 ps it
meets with +19.2 ps in the routed layout's own extraction, so a move is
not needed, and it would take the bank away from the FFTs and the
register file that it also serves.

The utilization of the routed layout is reported against 54%. The grade
needs more cell area than the 1.125 GHz grade: synthesis at 800 ps adds
2.3% (237.3 um2) to the cells, which on release 1.1's routed cell area of
10,583.8 um2 is 242 um2, or 1.1 points of the core of 22,245.2 um2. The
grade's own utilization check therefore holds the band 54.1% to 56.1%,
the 1.125 GHz band of 53.0% to 55.0% moved up by that growth. The routed
layout of the grade fills 55.1%.

12 Power
========

12.1 Power of release 1.1
-------------------------

Release 1.1 draws 83.76 mW at TT in the functional mode on the bench's
workload run (test=workload), as run power_11 of the sign-off's power
check measured it on commit ``0794a73``'s layout of release 1.1, which is
unchanged from commit ``657b365``. The timer takes the activity of every
pin from a simulation of the routed netlist without cell delays, so glitch
power is left out. The macros account for 57.83 mW of the total: 40.33 mW
from their Liberty views and 17.50 mW that the sign-off adds as their own
power (3 mW per 64x64, 2 mW per 32x46 and 1.5 mW for the 256x32 macro, as
section 8.4 gives them). The 69,581 standard cells draw 25.92 mW, and the
low-power build of release 1.3 is measured against that figure.

``make power-breakdown`` sorts the run's per-instance table by class and
by unit (``scripts/power_breakdown.py``), and its class totals add up to
the table's total within 0.1%. The table does not separate the power of a
register's clock pin from the rest of the flop. That share is estimated
for each register from the clock pin's internal energy in the kit's TT
Liberty at a slew of 20 ps, the mean at the register clock pins of the
routed layout at TT. Each power group of the pin is weighted by the
probability of its state condition, as the timer weighs it, and the sum is
multiplied by the pin's toggle rate. For the 1,298 registers whose data
never toggles in the workload, the whole internal power of the flop is
that of its clock pin, and the estimate comes within 0.4% of the table at
any slew from 15 to 40 ps.

The power of release 1.1 by class is listed below (run power_11, mW).

.. table:: Power of release 1.1 by class, TT, workload (run power_11)

   =================================== ======== ======== ========= ======= =======
   Class                               Cells    Internal Switching Leakage Total
   =================================== ======== ======== ========= ======= =======
   Clock tree buffers                  529      1.99     2.82      0.00    4.81
   Clock gates                         238      0.40     0.23      0.00    0.63
   Register clock pins (estimate)      10,765   5.58     --        --      5.58
   Registers without their clock pins  10,765   2.53     1.22      0.01    3.75
   Logic cells                         51,259   4.18     5.03      0.02    9.23
   Repair buffers                      3,694    0.21     1.28      0.00    1.50
   Hold buffers                        2,883    0.21     0.15      0.00    0.36
   Port buffers                        213      0.02     0.04      0.00    0.06
   Standard cells                      69,581   15.11    10.77     0.04    25.92
   Macros, Liberty views               7        39.40    0.03      0.90    40.33
   Macros, sign-off's own power        7        --       --        --      17.50
   Total                                                                   83.76
   =================================== ======== ======== ========= ======= =======

The clock network, which is the tree buffers, the clock gates and the
register clock pins, takes 11.03 mW, 42.5% of the standard-cell power.
The registers without their clock pins take 14.5%, and the logic cells
with the repair, hold and port buffers 11.15 mW, 43.0%. The 332,819
fillers and taps draw no power.

The leakage of release 1.1 by flavour is listed below (run power_11, uW).
No cell is SLVT.

.. table:: Leakage of release 1.1 by flavour, TT (run power_11)

   ============ ======== ========
   Flavour      Cells    Leakage
   ============ ======== ========
   RVT          41,960   5.8
   LVT          27,621   32.2
   Macros       7        902.3
   Total        69,588   940.3
   ============ ======== ========

Each cell is counted in the top-level unit of its instance name. A cell
that synthesis or the layout tool left without such a name takes the unit
that most of its loads belong to in the routed netlist, a load without a
name counting with the unit found for it, and the 180 cells whose loads
reach no unit take the unit of their drivers. A tree buffer belongs to a
unit when every register, clock gate and macro that it drives is in that
unit. The 144 tree buffers that serve several units, the upper levels of
both trees and 96 leaf buffers, are listed as the shared clock tree. The
clock column holds the unit's clock gates, its tree buffers and its
register clock pins (estimate), and the registers column the rest of its
flops.

The standard-cell power of release 1.1 by unit is listed below, largest
first, with the Liberty power of each unit's macros beside it (run
power_11, mW).

.. table:: Power of release 1.1 by unit, TT, workload (run power_11)

   ==================== ======== ====== ========= ============= ========= ======
   Unit                 Cells    Clock  Registers Combinational Standard  Macros
                                                                cells
   ==================== ======== ====== ========= ============= ========= ======
   ``u_lane1``          6,032    0.622  0.357     1.889         2.868     --
   ``u_lane0``          6,035    0.605  0.361     1.895         2.861     --
   shared clock tree    144      2.093  --        --            2.093     --
   ``u_fft0``           5,490    0.653  0.388     0.745         1.787     --
   ``u_fft2``           5,514    0.650  0.383     0.744         1.777     --
   ``u_fft1``           5,450    0.640  0.383     0.747         1.770     --
   ``u_fft3``           5,555    0.625  0.387     0.754         1.766     --
   ``u_rot0``           4,149    0.435  0.244     0.957         1.637     --
   ``u_rot1``           4,024    0.428  0.273     0.925         1.626     --
   ``u_dec``            4,964    1.008  0.049     0.166         1.223     --
   ``u_acc0``           3,134    0.558  0.124     0.427         1.110     6.200
   ``u_acc1``           3,040    0.557  0.120     0.415         1.092     6.200
   ``u_coef``           3,862    0.440  0.231     0.260         0.931     --
   ``u_band``           480      0.168  0.106     0.120         0.394     --
   ``u_sts``            1,678    0.346  0.006     0.009         0.361     3.155
   ``u_buf_e0``         306      0.118  0.050     0.121         0.290     6.193
   ``u_trk3``           1,015    0.066  0.024     0.180         0.270     --
   ``u_trk0``           1,032    0.062  0.028     0.180         0.270     --
   ``u_trk1``           1,044    0.054  0.025     0.189         0.268     --
   ``u_buf_e1``         278      0.120  0.048     0.099         0.266     6.193
   ``u_gain``           2,281    0.258  0.001     0.003         0.262     --
   ``u_trk2``           1,024    0.054  0.025     0.183         0.261     --
   ``u_buf_o0``         266      0.124  0.052     0.062         0.238     6.198
   ``u_buf_o1``         258      0.123  0.046     0.042         0.211     6.196
   ``u_dlc``            319      0.111  0.036     0.028         0.176     --
   ``u_regs``           1,646    0.067  0.000     0.007         0.075     --
   ``u_ring``           423      0.035  0.000     0.000         0.035     --
   ``u_clip_relay``     8        0.006  0.000     0.000         0.006     --
   ``u_reset_core``     14       0.003  0.000     0.000         0.003     --
   ``u_reset_ring``     10       0.001  0.000     0.000         0.001     --
   ``eco_limit``        113      0.000  0.000     0.000         0.000     --
   Total                69,588   11.028 3.748     11.149        25.925    40.335
   ==================== ======== ====== ========= ============= ========= ======

The two filter lanes, the four FFTs and the two rotators draw 16.09 mW,
62% of the standard-cell power, and more than half of it in their
combinational logic. The
decision unit, the gain control and the status stream spend most of
theirs on clock, because their registers change rarely in the workload.

A clock gate passes its clock in the share of cycles given by the toggle
rate of its output over that of the clock port. The clock gating of
release 1.1 by unit is listed below (run power_11). The pass share of a
unit is the mean over its gates, each weighted by the registers behind
it. A free-running register takes ``clk_core`` through no gate, and its
clock pin power is the estimate above. The clock activity is the mean
toggle rate of the unit's register clock pins over that of their clock
port. The three gates of ``u_ring`` and the registers of ``u_reset_ring``
are on ``clk_ring``.

.. table:: Clock gating of release 1.1 by unit, workload (run power_11)

   ================= ========= ===== ========= ===== ============ ========== ============ ========
   Unit              Registers Gates Gated     Pass  Free-running Free-      Free-running Clock
                                     registers share registers,   running    registers,   activity
                                                     ``clk_core`` clock pins ``clk_ring``
                                                                  (mW)
   ================= ========= ===== ========= ===== ============ ========== ============ ========
   ``u_dec``         1,439     85    1,024     0.008 415          0.544      0            0.294
   ``u_coef``        1,407     41    1,280     0.003 127          0.206      0            0.093
   ``u_fft0``        946       9     938       0.345 8            0.011      0            0.350
   ``u_fft2``        946       9     938       0.345 8            0.011      0            0.350
   ``u_fft1``        923       9     916       0.346 7            0.009      0            0.351
   ``u_fft3``        923       9     916       0.346 7            0.009      0            0.351
   ``u_sts``         592       21    416       0.007 176          0.235      0            0.302
   ``u_acc0``        422       6     325       0.561 97           0.127      0            0.662
   ``u_acc1``        406       6     325       0.561 81           0.106      0            0.649
   ``u_lane0``       386       3     370       0.782 16           0.021      0            0.791
   ``u_lane1``       386       3     370       0.782 16           0.021      0            0.791
   ``u_rot0``        351       5     336       0.511 15           0.019      0            0.532
   ``u_rot1``        351       5     336       0.511 15           0.019      0            0.532
   ``u_regs``        214       8     189       0.003 25           0.035      0            0.119
   ``u_gain``        190       0     0         --    190          0.258      0            1.000
   ``u_ring``        156       3     124       0.007 0            --         32           0.211
   ``u_band``        103       0     0         --    103          0.151      0            1.000
   ``u_dlc``         84        0     0         --    84           0.111      0            1.000
   ``u_trk0``        84        3     80        0.299 4            0.005      0            0.333
   ``u_trk1``        84        3     80        0.299 4            0.005      0            0.333
   ``u_trk2``        84        3     80        0.299 4            0.005      0            0.333
   ``u_trk3``        84        3     80        0.299 4            0.005      0            0.333
   ``u_buf_e0``      49        1     48        0.739 1            0.001      0            0.744
   ``u_buf_e1``      49        1     48        0.739 1            0.001      0            0.744
   ``u_buf_o0``      49        1     48        0.737 1            0.001      0            0.742
   ``u_buf_o1``      49        1     48        0.737 1            0.001      0            0.742
   ``u_clip_relay``  4         0     0         --    4            0.006      0            1.000
   ``u_reset_core``  2         0     0         --    2            0.003      0            1.000
   ``u_reset_ring``  2         0     0         --    0            --         2            1.000
   Total             10,765    238   9,315     0.303 1,416        1.928      34           0.397
   ================= ========= ===== ========= ===== ============ ========== ============ ========

The gates of the decision unit, the coefficient bank, the status stream,
the register file and the ring node pass the clock in under 1% of the
cycles, so the registers behind them cost little. The 1,416 free-running
registers take 1.93 mW at their clock pins, 7.4% of the standard-cell
power, besides the tree buffers that feed them. Most of them are in the
decision unit (415), the gain control (190), the status stream (176), the
coefficient bank (127), the input band (103), the two power accumulators
(178) and the delay-line control (84).

12.2 Measures and their expected savings
----------------------------------------

The build of release 1.3 takes release 1.1's function from the patched
copy of the GAIN limit ECO and implements it again from synthesis, with
the 1.125 GHz constraints as they are, on the outline, pins, macro places
and grid of section 8. Its settings stand in ``grades/lp.mk`` and the same
flow scripts build it (``make GRADE=lp``). Each measure below is a setting
of one stage, and each expected saving is derived from the breakdown of
section 12.1 before the build was run.

.. table:: Measures of release 1.3 and their expected savings at TT

   ============================== ======================================= ============
   Measure                        Basis in release 1.1 (run power_11)     Expected
   ============================== ======================================= ============
   Tree of four buffer sizes,     529 ``BUFx12`` draw 1.99 mW internal;   1.0 mW
   sink clusters of 32 within     a ``BUFx4f`` takes 0.34 of a
   60 um                          ``BUFx12``'s energy an edge
   Clock gates in the middle of   gated nets draw 0.23 mW switching       0.05 mW
   their registers
   Synthesis at the highest       6.8% fewer cells and 2.6% less area     0.3 mW
   mapping effort                 in synthesis; logic draws 9.23 mW
   Placement packed at 40 points  logic and repair buffers switch         0.4 mW
   over the cells' share          6.31 mW, about half of it wire
   Flavor recovery, LVT to RVT    27,621 LVT cells; an RVT twin takes     0.2 mW
                                  about 4% less energy an edge
   Size recovery                  705 registers above ``x1`` draw         0.4 mW
                                  1.62 mW; 4,160 larger logic cells
   Buffer recovery                3,694 repair buffers draw 1.50 mW,      0.15 mW
                                  0.21 mW of it internal
   Total                                                                  2.5 mW
   ============================== ======================================= ============

The expected total is 9.6% of the standard-cell power of release 1.1, at
the edge of the goal of section 12.3. The clock network holds 42.5% of
that power, and 5.58 mW of it is in the register clock pins, which no
measure of the implementation reaches without clock gates in the RTL
(section 12.4).

The tree buffers and clock gates stay LVT through every repair, because an
RVT tree comes to about 380 ps (section 8.3). As in the 1.25 GHz grade,
each cell that drives a clock net is kept from the repairs once the tree
is built, RVT clock gates are out of every repair's choice, and
``scripts/check_clock_flavour.tcl`` stops the flow on a clock cell of
another flavor. Each macro's leaf buffer is a ``BUFx12`` whatever the
leaves use, because a small leaf buffer on a macro's clock pins put that
pin 364 ps late in a first tree.

The recovery stage (``flow/recover_power.tcl``) runs on the routed layout
after the ECO stage. It finds its cells by query, changes them in batches
ordered by the setup slack through each cell, and times the layout on
extracted wires at SS and FF after each batch, with the constraints'
uncertainty and 5% OCV. A batch that takes setup at SS under the floor,
or hold at SS or FF under its floor, is taken back and tried again in
halves. Flavor swaps keep the cell's footprint, so they need no routing.
Smaller cells keep their origin, and the nets whose pins moved and those
of removed buffers are routed again before the final extraction.

The setup floor is 10 ps in the flow's own extraction at SS. On the three
signed-off layouts the flow read setup 6.5 to 9.1 ps below the sign-off
(release 1.0: +19.7 against +28.8 ps; 1.25 GHz grade: +17.5 against
+24.0 ps), so a floor of 10 ps leaves about 16 ps at sign-off. That covers
the change of up to 7 ps that routing the changed nets again has brought
on ECOs of this kit. The hold floor is 4 ps at SS and FF, the margin of
the flow's hold repair, or the slack that the layout already has where
that is lower.

12.3 Targets of release 1.3
---------------------------

Release 1.3 is release 1.1's function, bit-exact, at 1.125 GHz, built to
drop in for release 1.1. Every limit of the 1.125 GHz grade holds, and so
do the die (184.842 x 123.930 um), the pin positions and the macro places
of release 1.1. Its own goals stand in ``signoff/duitama_agc_lp.toml``,
each measured by the sign-off's power check at TT on the workload at
889 ps and bounded by the figure of release 1.1 from the same check (run
power_11).

.. table:: Goals of release 1.3 (release 1.1 figures from run power_11)

   ============================== =============== ================= ===========
   Figure                         Release 1.1     Bound             Kind
   ============================== =============== ================= ===========
   Standard-cell power, total     25.925 mW       at most 23.332 mW 90%, target
   less macro power
   Clock power                    5.446 mW        at most 5.554 mW  +2%, bound
   Leakage power                  0.940 mW        at most 0.959 mW  +2%, bound
   ============================== =============== ================= ===========

Clock power and leakage are reported beside release 1.1's and are no
targets. Neither may rise by more than 2%. Fewer flavor swaps to LVT
would lower the leakage, and the smaller tree the clock power, so neither
bound is expected to bind.

The utilization is reported against 54%. Synthesis at the highest mapping
effort saves 2.63% of the cell area (272.9 of 10,367.4 um2), which on
release 1.1's routed cell area of 10,583.8 um2 is 278.6 um2, or 1.25
points of the core of 22,245.2 um2. The build's own utilization check
holds the band 51.8% to 53.8%, the 1.125 GHz band of 53.0% to 55.0% moved
down by that saving, and the outline stays as it is.

12.4 RTL proposals
------------------

The low-power build of release 1.3 keeps the RTL of release 1.1. The power
that only an RTL change could recover was measured on the same run as
section 12.1 (run power_11, TT, workload) and is listed here as proposals
for a later release. None of them has been implemented or simulated, so
every figure below is a measurement of release 1.1's activity and not of a
changed design.

``make power-proposals`` computes every figure from the run's table of
instances, its activity, the routed netlist and the kit's TT Liberty views
(``scripts/power_proposals.py``), and ``make power-proposals-case`` shows
it fail on a table that lacks a column and on an activity line that lacks
its probability. The activity comes from a simulation without cell delays.
A register output therefore changes at most once per clock edge and a
logic net at most once per cycle, and a static probability is the share of
cycles in which the signal is high. Every bound below rests on these two
properties. Glitch power is not in the run and is not in any figure.

The proposals are summarized below. The macro figure is given against the
total of 83.76 mW, the others against the 25.92 mW of the standard cells.
The upper bound is the most that the activity allows. The realistic figure
takes only what the data guarantees, less the cost of the new clock gates
at 2.66 uW each (the mean of the 238 gates of release 1.1).

.. table:: RTL proposals, TT, workload (run power_11)

   ================================= ================== =========== ================ ================
   Change                            Units              Method      Upper bound      Realistic
   ================================= ================== =========== ================ ================
   Gate each macro clock pin with    ``u_acc0/1``,      enable      21.21 mW         21.18 mW
   its enable                        ``u_buf_*``,       probability (25.3% of total) (25.3% of total)
                                     ``u_sts``
   Clock gates on the free-running   ``u_dec``,         output      2.87 mW          1.28 mW
   registers, with their leaf tree   ``u_gain``,        toggles     (11.1%)          (4.9%)
                                     ``u_sts``,
                                     ``u_acc0/1``,
                                     ``u_dlc``
   Finer enables inside the gated    datapath units     output      1.80 mW          0.06 mW
   register groups                                      toggles     (6.9%)           (0.2%)
   Operand isolation of the          ``u_lane0/1``,     net toggles 5.94 mW          about 0
   multipliers                       ``u_rot0/1``,      and pass    (22.9%)
                                     ``u_fft0..3``      shares
   Common gate ahead of the gates    ``u_dec``,         pass share  0.17 mW          not estimated
   that pass under 10% of cycles     ``u_coef``, others             (0.7%)
   ================================= ================== =========== ================ ================

The macro proposal outweighs the rest together by a factor of four. The
free-running registers are the only standard-cell proposal with a firm
figure above 1%, and most of that figure needs no new enable.

12.4.1 Macro clocks on cycles without an access
...............................................

The Liberty view of each macro charges 1.345 pJ on every edge of each
clock pin, with no condition on the enables, so every macro clock pin
draws 3.03 mW at the workload's 2.25e9 toggles per second. The pins are
``rclk`` and ``wclk`` on the register files and ``clk`` on the log RAM,
and all seven macros take ``clk_core`` through no gate. The macro models
neither read nor write on an edge with the enable low (``ren_in``,
``wen_in``, ``ce_in``), and their outputs hold between reads, so a clock
gate per pin driven by that enable keeps the function. The clock pins come
to 39.34 mW of the macros' 40.33 mW in the Liberty views. The rest is
leakage and the input pins.

The share of cycles with an access and the power that such a gate would
save are listed below for each clock pin (run power_11).

.. table:: Macro clock pins on cycles without an access, TT (run power_11)

   ============================= ======== ============ ========== =========
   Macro                         Pin      Access share Clock pin  Saving
                                                       (mW)       (mW)
   ============================= ======== ============ ========== =========
   ``u_acc0.u_mem``, ``u_acc1``  ``rclk`` 0.592        3.026      1.234
   (each)                        ``wclk`` 0.594        3.026      1.228
   ``u_buf_e0``, ``u_buf_e1``    ``rclk`` 0.736        3.026      0.799
   (each)                        ``wclk`` 0.148        3.026      2.578
   ``u_buf_o0``, ``u_buf_o1``    ``rclk`` 0.734        3.026      0.805
   (each)                        ``wclk`` 0.148        3.026      2.578
   ``u_sts.u_log``               ``clk``  0.086        3.026      2.765
   Total, 13 pins                                      39.34      21.21
   ============================= ======== ============ ========== =========

The delay-line write clocks and the log RAM give 13.08 mW of the 21.21 mW,
because those macros are written on 15% and accessed on 9% of the cycles.
The 13 gates add 0.035 mW. The sign-off's own macro power of 17.50 mW is a
fixed figure per macro and does not change with gating. The saving is as
large as it is because the kit's placeholder views charge an idle edge
like an access. A compiled memory with its own clock gating would show
much less, so the figure must be measured again on whatever view replaces
them. Each gate puts its enable on a path to the gate's latch within the
same cycle, which has not been timed.

12.4.2 Registers clocked without a change
.........................................

A register needs its clock edge only when its output changes. For each
register the share of its own clock edges at which the output changes is
the output's toggle rate over its clock edge rate, exact in this run. The
clock pin power on the other edges is the bound for an enable per bit.
One enable per RTL word must open whenever any bit changes. It saves at
most the clock power times one less the share of the most active bit, and
at least the clock power times one less the sum of the bits' shares. The
realistic figure takes the least saving of each word of four bits or more,
less one gate.

The figures for the 1,416 registers on ``clk_core`` through no gate are
listed below by unit (run power_11, mW). The tree column holds the leaf
buffers whose every sink is such a register, in the ratio of the
realistic figure to the clock pin power.

.. table:: Free-running registers by unit, TT (run power_11, mW)

   ================== ========= ========== ============ ============ ========== ==========
   Unit               Registers Clock pins Per bit      Per word,    Realistic  Tree,
                                           (upper)      least                   realistic
   ================== ========= ========== ============ ============ ========== ==========
   ``u_dec``          415       0.544      0.533        0.424        0.304      0.035
   ``u_gain``         190       0.258      0.257        0.256        0.200      --
   ``u_sts``          176       0.235      0.233        0.190        0.127      --
   ``u_acc0``         97        0.127      0.122        0.119        0.074      --
   ``u_acc1``         81        0.106      0.101        0.098        0.055      0.013
   ``u_dlc``          84        0.111      0.094        0.066        0.025      --
   ``u_regs``         25        0.035      0.035        0.035        0.012      --
   ``u_coef``         127       0.206      0.110        0.020        0.000      0.000
   ``u_band``         103       0.151      0.108        0.003        0.000      0.000
   Shared tree        --        --         --           --           --         0.434
   Other units        118       0.155      0.104        0.096        0.003      --
   Total              1,416     1.928      1.697        1.306        0.801      0.482
   ================== ========= ========== ============ ============ ========== ==========

The tree buffers whose every sink is a free-running register draw 1.17 mW
in all, 1.04 mW of it in buffers shared by several units. With the 1.70 mW
of the clock pins this gives the upper bound of 2.87 mW in the summary.

Of the realistic 0.80 mW, 0.70 mW lies in 107 register groups (780 bits)
that already have an enable in the RTL, which synthesis kept as a
multiplexer in front of each flop. An RTL clock gate on that enable is all
they need. The largest are ``u_dec.wideband``, ``update_delta``,
``chain_level``, ``chain_max``, ``decide_mask``, ``window_mask`` and
``window_map``, ``u_gain.g_chain[*].holdoff_count`` and ``event_last``,
``u_sts.mem_wdata``, ``sts_rssi`` and ``sts_occupancy``, and the frame and
window counters of ``u_acc0/1`` and ``u_dlc``. They change on at most 2%
of their edges. The other 0.10 mW needs a new enable, chiefly
``u_sts.read_data`` and ``u_dec.u_log2.input_value`` (0.03 mW and 0.01 mW
realistic). The coefficient pipeline of ``u_coef`` (``mid_coef_*``,
``lane*_coef_*``) and the band registers of ``u_band`` change on 29% to
57% of the edges, and no firm saving is found there.

The 9,349 registers behind a clock gate or on ``clk_ring`` draw 3.65 mW
in their clock pins, and 1.80 mW of it falls on edges at which the word's
most active bit does not change. The sum of the bits' shares exceeds one in nearly every word
(sample and product data), so the run cannot show an edge at which a whole
word stands still. Only 0.06 mW is certain, and finer enables in these
groups are not proposed.

12.4.3 Multipliers on results that are not captured
...................................................

A logic cell toggles at most once a cycle in this run, and a toggle is lost
when the next toggle comes before a capture edge of the registers that its
value reaches. For each cell the registers reached through logic were
traced in the routed netlist. The cells that reach a register clocked
every cycle, a macro, a port or a gate enable were left out. For the rest,
the capture edges are those that the registers' gates pass. The lost share
of a cell's dynamic power is at least its toggle share less the sum of
its gates' pass shares, over its toggle share. It is at most the share of
cycles without a capture edge over its toggle share, capped at one. The
estimate with toggles independent of the capture edges lies between the
two.

The bounds for the datapath units are listed below (run power_11, mW).

.. table:: Logic on results that are not captured, TT (run power_11, mW)

   ==================== ======= =============== ===== =========== =====
   Units                Dynamic Product gate    Least Independent Most
                                pass share
   ==================== ======= =============== ===== =========== =====
   ``u_lane0/1``        3.776   0.894           0.010 0.435       1.210
   ``u_rot0/1``         1.878   0.597           0.000 0.735       1.827
   ``u_fft0..3``        2.984   0.597           0.004 1.598       2.904
   Together             8.638                   0.014 2.768       5.941
   All units            11.061                  0.093 3.513       7.273
   ==================== ======= =============== ===== =========== =====

95% of the gated logic power is in cells that toggle on fewer cycles than
their registers capture, so the least figure is near zero everywhere. The
RTL shows that the real figure is near zero too. In the rotators the
operand registers load on ``filt_valid | operand_a`` and the product
registers one cycle later on ``operand_a | operand_b``. In the FFTs the
multiplier operands load on ``s1_valid`` and ``s1_valid | s2_valid`` and
the products one cycle later on ``s2_valid | product_a_valid``. Every
operand change is therefore captured. In the filter lanes the coefficient
pipeline of ``u_coef`` runs on the free clock, but ``lane0_valid`` and
``lane1_valid`` change on 0.01% of the cycles, so the 10.6% of cycles
without a product capture lie in a few long stretches and not between
samples. Operand isolation is not proposed for this workload. It could
still cut glitch power, which this run does not hold. The one firm
figure is 0.06 mW in the logic ahead of ``u_dec``'s snapshot registers,
which capture on 0.6% of cycles while their inputs toggle on 14%.

12.4.4 Clock gates that seldom pass
...................................

Of the 238 clock gates, 160 pass the clock on fewer than 10% of the cycles
and draw 0.17 mW, mostly in their clock pins on every cycle. The 85 gates
of ``u_dec`` pass 0.8% and the 41 of ``u_coef`` 0.3% of the cycles,
averaged over the registers behind them.
A common gate ahead of each unit's gates, open whenever one of them is
enabled, could save most of the 0.17 mW. This figure is an upper bound
and was not refined.

12.5 Results of release 1.3
---------------------------

The build of release 1.3 draws 81.92 mW at TT on the workload, of which
24.079 mW in the standard cells, against 83.76 and 25.925 mW for release
1.1 (run lp_record of the sign-off's power check, against run power_11).
The standard cells save 1.846 mW, 7.1%, and the goal of 90% is missed
by 0.747 mW. Clock power falls from 5.446 to 4.501 mW (-17.4%) and
leakage from 0.940 to 0.927 mW (-1.4%), so neither bound binds.

The power of both releases by class is compared below (``make
power-breakdown`` on runs power_11 and lp_record, mW).

.. table:: Power by class, release 1.1 against release 1.3 (TT, workload)

   ================================= ======= ======= ======= ======= =======
   Class                             Cells   Cells   1.1     1.3     Change
                                     1.1     1.3
   ================================= ======= ======= ======= ======= =======
   Clock tree buffers                529     539     4.812   3.799   -1.013
   Clock gates                       238     238     0.633   0.702   +0.069
   Register clock pins (estimate)    10,765  10,765  5.582   5.513   -0.069
   Registers without clock pins      10,765  10,765  3.748   3.798   +0.050
   Logic cells                       51,259  47,638  9.235   8.931   -0.304
   Repair buffers                    3,694   2,529   1.495   1.043   -0.452
   Hold buffers                      2,883   2,103   0.357   0.221   -0.136
   Port buffers                      213     212     0.062   0.073   +0.011
   Standard cells                    69,581  64,024  25.925  24.079  -1.846
   ================================= ======= ======= ======= ======= =======

The measures are set against their expected savings of section 12.2
below. The tree gave what was expected. The packed placement and the
synthesis at the highest effort gave less than half, and the recovery
stage about three quarters.

.. table:: Expected and measured savings of release 1.3 (mW)

   ==================================== ========= ==========================
   Measure                              Expected  Measured (class)
   ==================================== ========= ==========================
   Tree of four buffer sizes, clusters  1.0       1.013 (tree buffers)
   Clock gates beside their registers   0.05      -0.069 (clock gates)
   Synthesis effort, packed placement   0.7       0.304 (logic cells)
   Flavor, size and buffer recovery     0.75      0.588 (repair and hold
                                                  buffers), registers
                                                  -0.050 and logic in the
                                                  row above
   Total                                2.5       1.846
   ==================================== ========= ==========================

By unit, the shared clock tree saves 0.60 mW, the two filter lanes
0.42 mW, the four FFTs 0.29 mW and the two rotators 0.26 mW. The decision
unit and the status stream draw 0.03 and 0.05 mW more, in their clock
gates and the tree below them. What is left is out of reach of the
implementation. The register clock pins draw 5.51 mW, 22.9% of the
standard cells, and change only with clock gates in the RTL (section
12.4). The combinational cells draw 10.27 mW, 7.97 mW of it in the
filter lanes, rotators and FFTs, whose operands change on nearly every
cycle that their results are captured. The tree buffers' switching power (2.72 of
their 3.80 mW) is the charge of the register clock pins and the tree's
wires.

13 Release 1.4: clock gates in the RTL
=======================================

Release 1.4 adds clock gates to release 1.1's RTL, on the 13 macro clock
pins and on 43 register groups of the free clock, and is built with the
low-power build's flow on release 1.1's die, pins and macro places. Every
port sees the values and cycles of release 1.1, so the block drops in for
releases 1.1 and 1.3. The change is the patch ``eco/clock_gating/rtl.patch``,
which make applies after the GAIN limit patches to a copy in
``build/clock_gating/src`` (``make clock-gating-source``), and the build
is ``make GRADE=gated``. The RTL of the checkout and release 1.1's patch
stay as they are.

13.1 Macro clock gates
----------------------

Each macro clock pin has its own gate inside its memory wrapper. The gate
is enabled by the net on the macro's own enable pin for that port, after
every multiplexer, so the accumulators' clear sweep after a core reset
opens the write gate through the write enable. A macro gate has no reset
term and takes ``scan_en`` as its test enable, so in ``shift`` the macros
are clocked on every edge as in release 1.1. The gates are listed below
with the share of workload cycles on which each passes the clock and the
saving expected from section 12.4.1 (run power_11).

.. table:: Macro clock gates of release 1.4

   ============================ ====== ============== ===== ===============
   Gate                         Pin    Enable         Pass  Expected saving
                                                      share (mW)
   ============================ ====== ============== ===== ===============
   ``u_buf_e0/e1.u_cg_wclk``    wclk   write_enable   0.148 2.578 each
   ``u_buf_e0/e1.u_cg_rclk``    rclk   read_enable    0.736 0.799 each
   ``u_buf_o0/o1.u_cg_wclk``    wclk   write_enable   0.148 2.578 each
   ``u_buf_o0/o1.u_cg_rclk``    rclk   read_enable    0.734 0.805 each
   ``u_acc0/1.u_mem.u_cg_wclk`` wclk   write_enable   0.594 1.228 each
   ``u_acc0/1.u_mem.u_cg_rclk`` rclk   read_enable    0.592 1.234 each
   ``u_sts.u_log.u_cg_clk``     clk    ce             0.086 2.765
   Total, 13 gates                                          21.21
   ============================ ====== ============== ===== ===============

In the layout each gate drives its pin through a ``BUFx12`` leaf, the
size of the leaf that clocks an ungated macro, and the gate and the leaf
stand beside the pin. The clock tree stage takes each gate off the clock
before the tree is built and connects it afterwards to the net that
drives the parent of the register leaf nearest to the pin, so that the
gate and its leaf make the same two stages as a register leaf and its
parent (``flow/cts.tcl``).

13.2 Register clock gates
-------------------------

A register group on the free clock gets a gate on its load enable where
it holds four bits or more that change on under about half of their
edges, and where an enable is in the RTL or the same cycle's logic gives
it exactly. The enable is the OR of every condition under which the group
loads in release 1.1, and the reset term is the unit's synchronous reset,
so that reset values load (review finding R4). The 43 gates are listed
below with the registers behind them and the saving expected from section
12.4.2, which is the least saving of the group's words, less 2.66 uW for
the gate (run power_11, uW).

.. table:: Register clock gates of release 1.4 (expected saving, run power_11)

   ================================== ============================================ ==== ===== ========
   Gate                               Registers                                    Bits Pass  Expected
                                                                                        share (uW)
   ================================== ============================================ ==== ===== ========
   ``u_acc0/1.u_cg_frame``            ``frame_number``, ``window_position``,       50   0.022 61.7 each
                                      ``window_w``, ``window_a``,
                                      ``window_first``, ``frame_last``
   ``u_acc0.u_cg_close``              ``close_*``, ``acc_window_first_frame``      27   0.006 32.3
   ``u_acc1.u_cg_close``              ``close_*``                                  11   0.006 11.3
   ``u_acc0/1.u_cg_sweep``            ``sweep_active``, ``sweep_address``          6    0.005 5.5 each
   ``u_acc0/1.u_cg_bin_b``            ``subch_b``, ``last_b``                      5    0.299 1.4 each
   ``u_dec.u_cg_delta``               ``update_delta``, ``window_map``             48   0.006 59.6
   ``u_dec.u_cg_wideband``            ``wideband``                                 36   0.014 42.7
   ``u_dec.u_cg_decide``              ``decide_margin``, ``decide_target``,        32   0.006 40.8
                                      ``decide_mask``
   ``u_dec.u_cg_window``              ``window_margin``, ``window_target``,        32   0.006 40.6
                                      ``window_mask``
   ``u_dec.u_cg_level``               ``chain_level``                              32   0.011 36.5
   ``u_dec.u_cg_max``                 ``chain_max``                                32   0.027 36.3
   ``u_dec.u_cg_first_frame``         ``decide_first_frame``                       16   0.090 18.5
   ``u_dec.u_cg_map``                 ``map``                                      16   0.046 14.3
   ``u_dec.g_queue[*].u_cg_pointer``  ``write_ptr``, ``read_ptr``, ``count``       13   0.134 11.6 each
   ``u_dec.u_cg_phase``               ``phase``, ``running``                       8    0.251 3.4
   ``u_dec.u_cg_votes``               ``votes``                                    4    0.006 2.6
   ``u_gain.g_chain[*].u_cg_holdoff`` ``holdoff_count``                            16   0.003 20.0 each
   ``u_gain.g_chain[*].u_cg_event``   ``event_last``                               16   0.004 18.6 each
   ``u_sts.u_cg_wdata``               ``mem_wdata``                                32   0.046 27.1
   ``u_sts.u_cg_pop``                 ``prefetch_read_ptr``, ``out_word``,         11   0.046 10.8
                                      ``out_slot``
   ``u_sts.u_cg_read``                ``read_slot``, ``read_word``                 8    0.046 7.2
   ``u_sts.u_cg_address``             ``mem_addr``                                 8    0.090 5.9
   ``u_sts.u_cg_queued``              ``queued``                                   5    0.009 4.1
   ``u_sts.u_cg_windows``             ``read_windows``                             5    0.009 4.1
   ``u_sts.u_cg_tail``                ``tail_slot``                                4    0.006 2.3
   ``u_dlc.u_cg_count``               ``frames_written``                           16   0.022 17.4
   ``u_dlc.u_cg_written``             ``slot_written``                             8    0.299 8.1
   ``u_dlc.u_cg_slot``                ``read_valid``, ``read_real``,               5    0.127 3.7
                                      ``read_frame``
   ``u_dlc.u_cg_start``               ``write_block``, ``frame_accepted``,         4    0.168 2.4
                                      ``frame_parity``
   ``u_dlc.u_cg_index``               ``write_index``                              4    0.299 -0.5
   ``u_dlc.u_cg_branch``              ``read_branch``                              4    0.406 -0.4
   ``u_regs.u_cg_log_addr``           ``log_read_addr``                            8    0.003 8.2
   ``u_regs.u_cg_hold``               ``reset_hold``                               5    0.005 4.1
   Total, 43 gates                                                                 697        758
   ================================== ============================================ ==== ===== ========

Two gates do not meet the rule by this estimate. ``u_dlc.u_cg_index`` and
``u_dlc.u_cg_branch`` sit on words of four bits that change on 30% and
41% of their edges, and their least saving lies just under a gate's power
(their most, 3.5 and 3.0 uW, just over it). Measured in release 1.4, the
index gate saves 0.7 uW net and the branch gate loses 0.4 uW, since the
repair gave it an ``ICGx5p33DC`` (section 13.6). Both stay in release 1.4
and are listed as open.

The groups that stay on the free clock are listed below with their
reason (719 bits in all).

.. table:: Free-clock registers of release 1.4

   ======================== ================================================ ==============================
   Unit                     Registers                                        Reason
   ======================== ================================================ ==============================
   ``u_band``               ``band_i``, ``band_q``, ``band_ovl`` and the     change on 29% to 57% of edges,
                            write flags (103 bits)                           no enable
   ``u_coef``               ``mid_coef_*``, ``lane*_coef_*`` (127 bits)      change on 29% to 57% of edges
   ``u_trk0..3``,           ``clip_flag``, valid bits, ``clip_mid``,         clip to backoff path, which
   ``u_clip_relay``,        ``g_chain[*].code``, ``gain_strobe``             keeps its 4 cycles and its
   ``u_gain``                                                                registers
   ``u_gain``               ``frames_relay`` (16 bits)                       an exact enable needs a new
                                                                             register
   ``u_dec``                ``u_log2`` pipeline (93 bits), ``sweep_word``,   no enable, and a valid as
                            ``sweep_subch``                                  enable would change their
                                                                             values on idle cycles
   ``u_sts``                ``sts_rssi``, ``sts_occupancy``, ``sts_subch``,  the load enable
                            ``sts_valid``, ``sts_last`` (54 bits)            ``~sts_valid | sts_ready`` is
                                                                             high on every edge without
                                                                             back-pressure
   ``u_sts``                ``read_data`` (32 bits)                          no enable, and the tag valid
                                                                             misses the first edge after
                                                                             a core reset
   ``u_dlc``                read and coefficient addresses (24 bits)         no enable, and they follow
                                                                             the read cycle
   every unit               single bits, two- and three-bit words, valid     narrower than four bits
                            chains, reset synchronizers
   ======================== ================================================ ==============================

13.3 Function and checks
------------------------

Every port sees exactly the values and cycles of release 1.1, so the
locked testbench, its vectors and its model run unchanged on release
1.4's RTL and netlists. Three checks of the project's own cover the gates
themselves, because a gate that opens more often than it must changes no
port.

* ``make clock-gating-lockstep`` runs release 1.1's RTL, under prefixed
  module names, beside release 1.4's on every run of the locked bench.
  Every register bit of both clocks (10,677 on ``clk_core``, 158 on
  ``clk_ring``, listed from release 1.1's RTL by synthesis), the 380 read
  data bits of the seven macros and every output are compared on every
  cycle, once from a zero start and once in four states. The runs hold a
  core reset and a ring reset alone in traffic, each with a macro access
  one edge after it ends, and status back-pressure (``registers``,
  ``backpressure`` and ``settle``). A sequential equivalence proof of the
  two RTLs was not attempted.
* In the same runs each of the 13 macro clock pins is held, on every
  ``clk_core`` edge with ``scan_en`` low, reset included once the enable
  is known, to rise exactly when its enable pin is high. On the workload
  the gated edges of each pin are counted and printed.
* ``make clock-gating-scan`` shifts the stitched netlist for as many
  cycles as the longest chain takes and more, and every clock gate found
  in the netlist must pass the clock on every shift cycle. Each of 16
  loads ends in a capture cycle with ``scan_en`` low and ``scan_mode``
  high, in which a gate must pass the clock exactly when its enable is
  high. Two loads leave every flop at 0 and at 1 and the others are
  random, and every gate must be seen with its enable low in at least
  one capture cycle, so that a test enable on ``scan_mode`` cannot pass.

Each has a bad case that must fail (``make clock-gating-lockstep-case``
and ``clock-gating-scan-case``): delay-line write gates enabled by the
chain pair's sample valid, which only the gate assertion sees, the gate of
``u_dec``'s window settings on the window close instead of the window
start, which only the comparison sees, and two netlists with the test
enable of one gate tied low and on ``scan_mode``. The four-state reset
check runs on release 1.4's RTL and final netlist, with its bad case
patched into that RTL, and sign-off proves the final netlist equal to
that RTL.

13.4 Clock tree and timing
--------------------------

The gate's latch takes the clock one gate delay before the pins behind
it, so the enables of the 13 macro gates are a path class of their own
(``macro_gate``) in the path-class report. ``make gate-figures`` gives
the insertion and slew of the 13 gated pins, the insertion of the
registers behind the 43 new register gates, FF hold into the macros and
SS setup of the read data into the lane multipliers and of the macro gate
enables, and fails on an insertion over 350 ps or a negative slack. Its
bad case is the layout with the log RAM's clock pin moved off its gate.
The insertion check counts every macro clock pin, gated or not.

The layout stages of this build time each input of a gate alone, as
sign-off and the timing-view sessions do (``LAYOUT_TIMER``). Release 1.3's
stages timed inputs that carry one signal as switching together, and its
one-corner path-class report read -3.1 ps at two accumulator endpoints
(``u_acc1.low_im`` to ``u_acc1.power_term``) against +10.0 ps in the
recovery stage. The same report with each input alone reads +10.3 ps
there, so the setting is the whole gap. The two-corner session of the
recovery stage did not show the joint timing on these paths, and why was
not traced inside the layout tool.

13.5 Targets
------------

The goals of release 1.4 stand in ``signoff/duitama_agc_gated.toml``,
measured by the sign-off's power check at TT on the workload at 889 ps.

.. table:: Goals of release 1.4

   ============================== ================= =============================================
   Figure                         Bound             Derivation
   ============================== ================= =============================================
   Macro power                    at most 37.685 mW release 1.1's 57.835 mW less 95% of the
                                                    21.21 mW that exact gating saves (run power_11)
   Standard-cell power            at most 23.332 mW 90% of release 1.1's 25.925 mW
   Total power                    at most 61.017 mW the sum of the two bounds above
   Clock power                    at most 4.591 mW  release 1.3's 4.501 mW plus 2% (run lp_record)
   Leakage power                  at most 0.940 mW  release 1.1's figure (run power_11)
   ============================== ================= =============================================

The macro figures rest on placeholder views that charge an idle edge like
an access, so the macro saving is an estimate and must be measured again
on any view that replaces them. Every limit of the 1.125 GHz grade holds.
The utilization is reported against 54%. Synthesis of release 1.4 gives
10,121.7 um2 of cells against 10,094.5 um2 for release 1.3 (+0.27%),
which on release 1.1's routed cell area of 10,583.8 um2 is 28.5 um2, or
0.13 points of the core, so the build's band is release 1.3's band of
51.8% to 53.8% moved up by 0.1 points, 51.9% to 53.9%.

13.6 Results of release 1.4
---------------------------

Release 1.4 draws 59.80 mW at TT on the workload, against 83.76 mW for
release 1.1 and 81.92 mW for release 1.3 (run cg_record of the sign-off's
power check, against runs power_11 and lp_record). Every goal is met, as
listed below.

.. table:: Goals of release 1.4 against the result (run cg_record, mW)

   ============================== ========== ======= ======= =======
   Figure                         Bound      1.1     1.3     1.4
   ============================== ========== ======= ======= =======
   Macro power                    37.685     57.835  57.841  36.627
   Standard-cell power            23.332     25.925  24.079  23.169
   Total power                    61.017     83.760  81.920  59.795
   Clock power                    4.591      5.446   4.501   4.445
   Leakage power                  0.940      0.940   0.927   0.927
   ============================== ========== ======= ======= =======

The 13 macro gates saved 21.208 mW in the macros' table figures, the
estimate of section 12.4.1 within 0.01 mW at each macro, and the gated
edges of each pin on the workload equal the access shares of that
section. The register gates took 0.881 mW from the register clock pins
for about 0.07 mW of their own, and the tree drew 0.145 mW less than in
release 1.3. The repair buffers drew 0.297 mW more. The standard cells
save 2.756 mW against release 1.1 (10.6%) and 0.910 mW against release
1.3. The run record "Clock gates in the RTL, release 1.4" gives the
breakdown by class and every run.

14 Release 1.5: spare and revision cells
========================================

Release 1.5 is release 1.4 with spare-cell clusters over the standard-cell
area and a metal-programmable revision field in the ``ID`` register, so
that a change of function found after tape-out can be made in the metal
layers alone and read back by software. Its function, die, pins, macro
places, flow and power goals are those of release 1.4, and every port sees
the values and cycles of release 1.4. The revision cells are the patch
``eco/spare_cells/rtl.patch``, which make applies after release 1.4's
patches to a copy in ``build/spare_cells/src`` (``make
spare-cells-source``). The spare cells are placed by the layout flow, and
the build is ``make GRADE=spare``.

14.1 Revision cells
-------------------

The low four bits of ``ID`` are the metal revision. Each bit is driven by
its own net from one cell of a pair of kit tie cells in the register file,
``u_regs.g_revision[i].u_high`` (``TIEHIx1``) and
``u_regs.g_revision[i].u_low`` (``TIELOx1``), and the other cell of the
pair is left unloaded. A metal change moves a bit by moving its net to
the other cell of the pair. Release 1.5 reads ``0x44414701``, as every
release before it.

.. table:: Revision cells of release 1.5

   ===== ====================== =================================
   Bit   Loaded cell            Unloaded cell
   ===== ====================== =================================
   0     ``u_high`` (1)         ``u_low``
   1     ``u_low`` (0)          ``u_high``
   2     ``u_low`` (0)          ``u_high``
   3     ``u_low`` (0)          ``u_high``
   ===== ====================== =================================

Synthesis keeps all eight cells with ``dont_touch``, and the read logic of
``ID`` takes each bit from its cell's net as a signal. Without the keep,
synthesis removed the four unloaded cells. The layout flow places the
unloaded cell of each pair against the right edge of the loaded one,
fixes both, and keeps them through repair and recovery. A trial edit of
the final netlist that moves bit 0 to its ``u_low`` and changes nothing
else reads ``0x44414700`` in gate-level simulation (``make GRADE=spare
revision-trial``). The trial fails on a netlist whose bit 0 loads are tied
to a constant with both cells in place, where the edit changes nothing.

14.2 Spare cells
----------------

Spare cells stand in 117 clusters on a grid of 13 columns and 9 rows, one
cluster at the middle of each tile of the core, a pitch of 14.05 um by
13.53 um. A cluster whose point falls in a macro halo is moved to the
nearest place outside it (13 clusters, by 2.9 to 7.3 um), and a cluster
in the input or output band joins that band's region. Each cluster holds
the LVT cells listed below, named ``spare_<column>_<row>_<cell>`` with
columns counted from the west edge and rows from the south edge.

.. table:: Contents of a spare cluster

   ============= ============ ======= ==========================================
   Cell          Kit cell     Count   Names
   ============= ============ ======= ==========================================
   NAND2         ``NAND2x1``  2       ``nand2_0``, ``nand2_1``
   NOR2          ``NOR2x1``   2       ``nor2_0``, ``nor2_1``
   Inverter      ``INVx1``,   2       ``inv_0``, ``inv_1``
                 ``INVx2``
   AOI21, OAI21  ``x1``       2       ``aoi21``, ``oai21``
   AOI22, OAI22  ``x1``       2       ``aoi22``, ``oai22``
   XOR2          ``XOR2x1``   1       ``xor2``
   Buffer        ``BUFx4``    1       ``buf``
   Scan flop     ``SDFHx1``   1       ``flop``
   Tie cells     ``TIEHIx1``, 2       ``tiehi``, ``tielo``
                 ``TIELOx1``
   ============= ============ ======= ==========================================

Every spare input is on the cluster's own low net
(``spare_<column>_<row>_low``), the flop's clock, data, scan input and
scan enable included, and every spare output is open, so the tie-high
cell is free for an ECO. The flop is therefore no sink of the clock tree,
draws no clock power and stands outside the scan chains. An ECO that uses
it joins its clock to a ``clk_core`` leaf and its scan enable to
``scan_en`` and splices it into the nearest chain, so that the block stays
full scan.

Every spare carries ``dont_touch``, the flop included. The plan kept the
flop free of it because the tree builder stops on a ``dont_touch`` flop,
but with its clock pin tied low the flop is no sink and the tree was built
without a stop, while the setup repair after placement swapped a free
flop to RVT. Each stage after the insertion also counts the clusters,
their flavour and their ties, and stops on any change.

The 117 clusters hold 1,755 cells and 199.6 um2 (0.90 points of the
core), and leak 1.69 uW at TT on the workload (run spare_record). The
farthest standard-cell row site lies 8.64 um from the nearest cell of a
complete cluster. ``make GRADE=spare check-spares`` checks the final layout:
every cluster present with its full contents and masters, inputs on its
own tie nets, outputs open, the flop's four inputs low, no spare on a
clock net or in a scan chain, and the reach within 12 um. It fails on the
layout with cluster ``spare_6_4`` removed (reach 12.05 um) and on the
layout with one spare input left floating.

14.3 Layout and timing
----------------------

A metal-only fix can neither add nor resize a cell, so the control units
keep room for one. The ECO stage repairs every endpoint of ``u_gain``,
``u_dec``, ``u_regs``, ``u_ring`` and ``u_sts`` up to 50 ps of setup at
SS, and the recovery stage stops at 50 ps on them, against 16 ps and
10 ps elsewhere. An endpoint that enters the recovery below 50 ps keeps
its slack. The worst setup of each control unit at SS is listed below
from the path-class report of the final layout.

.. table:: Worst setup at SS of the control units (run spare_flow)

   ============ ============ =============================================
   Unit         Release 1.5  Release 1.4
   ============ ============ =============================================
   ``u_gain``   38.9 ps      10.0 ps
   ``u_dec``    50.1 ps      10.2 ps
   ``u_regs``   50.4 ps      10.2 ps
   ``u_ring``   over 200 ps  over 200 ps
   ``u_sts``    47.5 ps      7.0 ps
   ============ ============ =============================================

Four endpoints of ``u_gain`` stay below 50 ps: the enables of the three
chain clock gates (38.9 to 41.3 ps) and ``event_clean_held`` (46.2 ps).
The repair did not lift them. The ``u_sts`` figure is the ``sts_ready``
input port path, where 11 endpoints stay under 50 ps. The ``gain_strobe``
register, where the change of release 1.5.1 lands, keeps 56.1 ps at SS
with sign-off's extraction (run spare_record), and the gain code registers
60.3 ps or more.

14.4 Targets
------------

The goals of release 1.5 are release 1.4's, unchanged, in
``signoff/duitama_agc_spare.toml`` (section 13.5). Every limit of the
1.125 GHz grade holds. The committed abstract, timing models and
base-layer digests are checked against the rebuilt layout by sign-off.
The digests cover every GDS layer up to and including ``M1`` (wells, fins,
gates, diffusion contacts, ``V0``, ``M1``, the implant and flavour
layers and the cell boundaries), so a clean checkout proves that it
rebuilds the base layers that were released. The utilization is reported
against 54%, and the build's band is release 1.4's moved up by the
199.6 um2 of the spares (0.90 points), 52.8% to 54.8%. The eight revision
cells add 0.35 um2.

14.5 Results of release 1.5
---------------------------

Release 1.5 draws 59.81 mW at TT on the workload, against 59.80 mW for
release 1.4 (run spare_record of the sign-off's power check, against run
cg_record), and meets every goal, as listed below.

.. table:: Goals of release 1.5 against the result (run spare_record, mW)

   ============================== ========== ======= =======
   Figure                         Bound      1.4     1.5
   ============================== ========== ======= =======
   Macro power                    37.685     36.627  36.625
   Standard-cell power            23.332     23.169  23.183
   Total power                    61.017     59.795  59.808
   Clock power                    4.591      4.445   4.432
   Leakage power                  0.940      0.927   0.929
   ============================== ========== ======= =======

The standard cells draw 0.014 mW more than in release 1.4, of which
1.7 uW is the spares' leakage. A recovery of the same ECO result without
the 50 ps stop drew 0.27 mW less at the stage's own power report with
release 1.4's activity, which is the cost of the control units' margin
on that measure. The abstract equals release 1.1's in pins, size and
obstructions, so release 1.5 drops in for releases 1.1, 1.3 and 1.4.

15 Release 1.5.1: strobe on every GAIN write, in metal
======================================================

Release 1.5.1 changes one rule of the gain port and the metal revision,
and is made on release 1.5's routed layout by changing connections in
the metal layers alone. No cell is added, removed, resized or moved, so
the base layers of release 1.5 are kept and only the masks listed in
section 15.4 change. The abstract is that of release 1.5.

15.1 Function
-------------

The RF controller applies the four gain codes only on ``gain_strobe``.
After a reset of the RF front end, software writes each chain's code
again, but up to release 1.5 a GAIN write that loads the code the chain
already holds raises no strobe, so the front end stays at its reset gain.
From release 1.5.1, ``gain_strobe`` is high for the one cycle after every
edge at which any code changed or a GAIN write was taken, whether or not
the write won against a backoff (section 5.9). The strobe register's
reset still wins, so a write taken at an edge inside a core reset raises
no strobe. Revision 3 (releases 1.5.2 and 2.0) also raises the strobe
once after every core reset, from core edge 3 (sections 5.9 and 17).
The codes, the gain events, the clip latency and the frame are those of
release 1.5. ``ID`` reads ``0x44414702``: revision bit 0 now
comes from its ``u_low`` cell and bit 1 from its ``u_high`` cell.

The change is three patches under ``eco/gain_strobe`` (RTL, model and
bench), applied after release 1.5's patches to a copy in
``build/gain_strobe/src`` (``make gain-strobe-source``). The RTL patch
ORs the registered GAIN write pulse (``u_regs.gain_force_valid``) into
the next state of ``gain_strobe`` and moves ``ID`` to revision 2. The
bench patch adds writes of the held code on every chain, a write that
loses to a backoff at gmin, a write at an edge where other chains back
off, and a write at the first edge of a core reset, which must raise no
strobe. Two GAIN writes cannot act at one edge, because the ring node
holds one request at a time, so the case of writes to two chains in one
cycle is covered by a write among other chains' backoffs.

.. table:: Bench results of release 1.5.1

   ============================================ ======================================
   Run                                          Result
   ============================================ ======================================
   Patched bench on the RTL (12 runs)           12 passed (``make gain-strobe-bench``)
   Locked bench without the bench patch         fails on the strobe of a held-code
                                                write and on ``ID``, nothing else
                                                (``make gain-strobe-bench-case``)
   Sign-off bench on the RTL                    16 of 16 items (run gs_record)
   Line and branch coverage                     1,389 of 1,389 lines, 577 of 577
                                                branches
   Mutants drawn on the RTL                     27 of 30, 18 of 20 in control logic
   Gate-level runs, synthesis and final         24 of 24, from three seeds and ones
   ============================================ ======================================

The five survivors (5, 14, 29, 96 and 103) are those of release 1.5 and
none lies in the new strobe term (run gs_record).

15.2 Change to the netlist
--------------------------

The strobe register's data comes from the AOI21 ``_111759_``, which
computes NOT((A1 AND A2) OR reset), where A1 and A2 together say that no
code changed. The inverted write pulse, ``QN`` of
``u_regs.gain_force_valid`` (net ``_010484_``), is ANDed into A1 by a
spare NAND2 and a spare INVx2, so the strobe rises on a write and the
reset still wins. A1 is taken because it had the more setup slack at SS
(51.9 ps against 50.4 ps on A2). The ECO script picks the cluster with a
free NAND2 and INVx2 that needs the least wire: the distance from the
NAND2 to the driver of A1's net plus the distance from the INVx2 to the
AOI21. Cluster ``spare_11_4`` needs 15.0 um (the next, ``spare_11_5``,
21.9 um). The INVx2 drives the long wire to the AOI21.

.. table:: Spares used by release 1.5.1

   ====================== ============= ===================== ========================================
   Spare                  Kit cell      Place (um)            Connection
   ====================== ============= ===================== ========================================
   ``spare_11_4_nand2_0`` ``NAND2x1``   (160.272, 62.100)     A from ``_010484_``, B from ``_053764_``
   ``spare_11_4_inv_1``   ``INVx2``     (162.486, 62.100)     A from the NAND2, Y to ``_111759_/A1``
   ====================== ============= ===================== ========================================

Revision bits 0 and 1 each load two pins of an AO32 read gate of ``ID``.
Those pins move from ``u_high`` to ``u_low`` of bit 0 (gate ``_103360_``)
and from ``u_low`` to ``u_high`` of bit 1 (gate ``_103362_``), and the
cells they leave stay in place, unloaded. Nine nets change their pins.

.. table:: Nets of release 1.5.1 whose pins change

   ========================== ==================================================
   Net                        Change
   ========================== ==================================================
   ``_053764_``               leaves ``_111759_/A1`` for the NAND2's B
   ``_010484_``               gains the NAND2's A
   ``eco_strobe_nand_y``      new, NAND2 to INVx2
   ``eco_strobe_inv_y``       new, INVx2 to ``_111759_/A1``
   ``spare_11_4_low``         loses the inputs of the two spares
   ``_020175_``, ``_022987_`` bit 0 loads move from ``u_high`` to ``u_low``
   ``_020176_``, ``_022081_`` bit 1 loads move from ``u_low`` to ``u_high``
   ========================== ==================================================

15.3 Layout of the change
-------------------------

The ECO runs on release 1.5's final database once its base-layer digests
equal the committed ones (``make GRADE=spare eco-gain-strobe``). It edits
the connections, then writes every other net (70,289) as special wiring
with its wires and vias as they were, so the router sees only the nine
changed nets, and routes them on ``M2`` to ``M7``. Their wiring is
encoded back into the edited database, which writes the same DEF as the
routed nets spliced into the edited layout. The router drew 38 um of wire
and 114 vias, with no violation, and no net outside the nine moved.

The router draws no ``M1`` wire, but the pins it reconnects are on
``M1``, and each is reached through a V1 via whose lower enclosure lies
on ``M1``. Sign-off counts those enclosures as changes of ``M1`` (9 via
changes and nothing else, run gs_frozen1), so ``M1`` is not among the
held layers. ``V7``, ``M8``, ``V8`` and ``M9`` carry only the supply grid
and are held unchanged.

15.4 Targets
------------

Release 1.5.1 is signed off with ``signoff/duitama_agc_gain_strobe.toml``,
which includes the locked limits, carries release 1.4's five power goals
and holds the base with sign-off's frozen check against release 1.5's
final layout: base layers, clock tree, pins, pin order and outline kept,
and ``V7`` to ``M9`` unchanged. A goal bounds ``nets_rerouted`` by the
nine changed nets. Every limit of the 1.125 GHz grade holds at every
corner in both modes with no new or resized cell. No spare flop is used,
so the scan chains and their lengths are release 1.5's.

15.5 Results of release 1.5.1
-----------------------------

Release 1.5.1 is signed off with every check passed (run gs_record):
``nets_rerouted`` is 9, no cell is added, removed, resized or moved, the
base layers, clock tree, pins, pin order, outline and ``V7`` to ``M9``
are unchanged, and sign-off proves the final netlist equal to the
synthesis of release 1.5.1's RTL (10,778 registers) and to the RTL. The
block's timing is that of release 1.5 at its worst endpoints, and the
changed endpoints keep their margins, as listed below from the sign-off
timing of both layouts (runs spare_record and gs_record, in ps).

.. table:: Slack of the endpoints that the change reaches, release 1.5 to 1.5.1 (ps)

   ================================== ====== =============== =============== ===============
   Endpoint                           Check  SS              TT              FF
   ================================== ====== =============== =============== ===============
   ``u_gain.gain_strobe`` D, func     setup  56.1 to 22.2    305.6 to 288.6  437.2 to 430.6
   ``u_gain.gain_strobe`` D, both     hold   121.8 to 104.2  84.0 to 65.5    60.0 to 43.1
   ``u_gain.gain_strobe`` D, shift    setup  9092 to 9058    9342 to 9325    9473 to 9467
   ``u_regs.cfg_holdoff[2]`` SI       setup  704.2 to 676.7  758.2 to 741.3  790.5 to 778.9
   (the write pulse's scan neighbour) hold   78.8 to 97.8    47.2 to 60.3    29.2 to 39.0
   Block, func                        setup  13.8 to 13.8    170.7 to 170.7  240.4 to 240.4
   Block, both modes                  hold   26.3 to 26.3    15.2 to 15.2    4.0 to 4.0
   Block, shift                       setup  661.6 to 661.6  742.7 to 742.7  787.9 to 787.9
   ================================== ====== =============== =============== ===============

Every setup slack is positive at every corner, so the total negative slack
is 0 in both releases. Other endpoints move by at most 2.7 ps (the
``gain_code[25]`` output at SS, 79.0 to 76.3 ps), through the coupling of
the new wires. The endpoints behind the write pulse's other loads (the
gain codes and gain events) lose at most 0.6 ps of setup, keeping 72 ps
or more at SS, and gain up to 5.9 ps of hold.
With the layout tool's own extraction, the strobe's setup at SS is
14.0 ps (run eco_stage). Power at TT on the workload is that of release
1.5 to the third decimal: 59.808 mW in all, 23.183 mW in the standard
cells, 36.625 mW in the macros, 4.432 mW of clock and 0.929 mW of
leakage, so every goal of section 13.5 is met.

The comparison of the two GDS files, layer by layer on the flattened top
cell, finds changes on ``M2`` to ``M7`` and ``V1`` to ``V6`` alone, 12
masks, and no change of any cell instance (``make GRADE=spare
gds-masks``). ``M1`` is unchanged as a mask, since the lower enclosures
of the new V1 vias lie inside the cells' pins, and so are every base
layer and the supply layers from ``V7`` up.

.. table:: Shapes found in one GDS alone, per changed mask

   ====== ========== ============ ====== ========== ============
   Mask   Only 1.5   Only 1.5.1   Mask   Only 1.5   Only 1.5.1
   ====== ========== ============ ====== ========== ============
   M2     11         12           V1     13         15
   M3     7          16           V2     15         18
   M4     1          13           V3     3          15
   M5     0          9            V4     0          10
   M6     0          5            V5     0          8
   M7     0          1            V6     0          2
   ====== ========== ============ ====== ========== ============

The abstract equals release 1.5's but for its comment line, and the
timing models differ from release 1.5's by at most 0.13 ps on the port
figures of ``make compare-views`` (the clock-to-output times of
``gain_strobe``, ``gain_code`` and ``sts_valid``, 0.05 to 0.13 ps later).
The digests of the layers below ``M1`` equal release 1.5's, and that of
``M1`` counts two more shapes, the V1 enclosures.

16 Release 2.0: the square outline
==================================

Release 2.0 lays revision 3 of the function out again for a second chip,
which takes the block into a square slot at the corner of its receive
area. The decimators lie to the south, the baseband receiver and the RF
controller to the east, the register ring to the north, and the clock and
test distribution to the west. The RTL is revision 3's patched copy in
``build/reset_strobe/src`` (section 17) with no change, so every port
sees the values and cycles of release 1.5.2 and ``ID`` reads
``0x44414703``. The outline,
pin edges, macro places, feed points, spare grid and base-layer digests
are the release's own, so that it can take a metal-only change as release
1.5 does. Its abstract and pin map are new, and it drops in for no
release 1.x (Duitama-AGC integration notes, section 18).

In this section, band and region coordinates are in um from the core's
south-west corner, and macro places and pin centres in um from the die's
origin, which lies 1.08 um further out on both axes.

16.1 Outline and die
--------------------

The core is a square of release 1.1's core area (section 8.1,
182.682 x 121.770 um, 22,245.2 um2), so

    side = sqrt(22,245.2 um2) = 149.15 um

which gives 2,762 sites (149.148 um) by 552 rows (149.040 um) on the
placement grid, 22,228.9 um2. Width and height differ by 0.108 um, within
one row (0.270 um) plus one site (0.054 um), as the outline check
requires. With the 1.08 um margin the die is 151.308 x 151.200 um
(22,877.8 um2), within the 22,950 um2 of the locked limits. The core is
0.07% smaller than release 1.1's, and the 121 spare clusters of section
16.6 take four more than release 1.5's 117, which together move the
utilization by 0.03 points. The build therefore keeps release 1.5's band
of 52.8% to 54.8% (section 14.4).

16.2 Bands and macros
---------------------

Data flows from south to north and turns east at the top. Lane 0 (chains
0 and 1) takes the west half of the core and lane 1 (chains 2 and 3) the
east half, mirrored about the vertical midline. Each band is as tall as
its units' cells and macros need at the target density over the full
width, using the areas by which section 8.2 cut the regions of the
1.5:1 core:

    height = area / (0.54 x 149.148 um)

and is then raised where a macro or a channel needs it. The bands are
listed below from south to north.

.. table:: Bands of the square core

   ========================= =============== =============================== ========== ========== ==========
   Band                      y (um)          Units                           Area (um2) By area    Height
                                                                                        (um)       (um)
   ========================= =============== =============================== ========== ========== ==========
   input band, trackers      0 to 15.12      ``u_band``, ``u_trk*``,         614.9      7.6        15.12
                                             ``u_dlc``
   filter band               15.12 to 71.0   ``u_buf_*``, ``u_lane*``,       4,373.0    54.3       55.88
                                             ``u_rot*``, ``u_coef``
   FFTs, register file,      71.0 to 115.0   ``u_fft*``, ``u_regs``,         3,501.1    43.5       44.0
   ring node                                 ``u_ring``
   accumulators              115.0 to 128.0  ``u_acc*``                      970.8      12.1       13.0
   decision, gain, status    128.0 to 149.04 ``u_dec``, ``u_gain``,          1,737.6    21.6       21.04
                                             ``u_sts``, ``u_clip_relay``
   ========================= =============== =============================== ========== ========== ==========

The input band is raised to 56 rows, so that the buffers above it leave a
15 um channel whose rows get taps (section 8.2). The filter band is
raised to hold each lane's two 28 um buffers stacked, 56.16 um in whole
rows, and the odd buffers' tops stand at y = 71.2 um, at its north edge.
The accumulators (16.8 um tall) straddle from their band into the top
band, and the RSSI log (42 um) stands in the FFT and accumulator bands
with its top at the top band's south edge.

The kit's macros have every signal pin on one long side, the west side in
``R0``, and cannot be turned by 90 degrees. Each buffer therefore stands
with its 28 um side along y against its lane's outer edge and faces the
lane's multipliers across x. The accumulators stand back to back on the
vertical midline, each facing its lane's logic, with the decision unit
north of them. The macro places are listed below.

.. table:: Macro places of release 2.0 (die coordinates)

   ============================ ===================== ============= ====== ===================== =====
   Instance                     Macro                 Size (um)     Orient Lower-left (um)       Pins
   ============================ ===================== ============= ====== ===================== =====
   ``u_buf_e0.u_macro``         ``fakeregfile_64x64`` 8.36 x 28     MY     (1.080, 16.224)       east
   ``u_buf_o0.u_macro``         ``fakeregfile_64x64`` 8.36 x 28     MY     (1.080, 44.304)       east
   ``u_buf_e1.u_macro``         ``fakeregfile_64x64`` 8.36 x 28     R0     (141.858, 16.224)     west
   ``u_buf_o1.u_macro``         ``fakeregfile_64x64`` 8.36 x 28     R0     (141.858, 44.304)     west
   ``u_acc0.u_mem.u_macro``     ``fakeregfile_32x46`` 6.08 x 16.8   R0     (69.552, 115.872)     west
   ``u_acc1.u_mem.u_macro``     ``fakeregfile_32x46`` 6.08 x 16.8   MY     (75.654, 115.872)     east
   ``u_sts.u_log.u_macro``      ``fakeram7_256x32``   8.36 x 42     MY     (116.856, 86.976)     east
   ============================ ===================== ============= ====== ===================== =====

The log stands 25 um in from the east edge of the core, with its pins
facing east into the 25 um strip of the gain and status registers. It
closes M1 to M4 over its 42 um, so standing clear of the edge keeps the
east pins clear of it, and with its top at the top band the decision
unit's wires to the strip pass north of it (section 16.5). The
coefficient bank, the register file and the ring node are left free to
place, as on release 1.1, because held to the north edge they drew the
coefficient bank off its midline (section 8.2). Placement keeps the bank
on the vertical midline between the two multiplier arrays. Macro channels are at least
15 um wide or closed, as in section 8.2.

Each edge band holds its units' registers and the logic of their input
cones, as listed below. The decision unit is left free to place: held to
the top band over the core's width, it spread thin along the band, and
the layout drew 23.649 mW of standard-cell power against the goal of
23.332 mW (run signoff_square1). Free, it stands between the accumulators
and the gain and status strip, and global placement's wire length fell
from 262,653 to 245,204 um.

.. table:: Edge bands of release 2.0

   ============== ==================================== ==================== ==================
   Band           Units                                x (um)               y (um)
   ============== ==================================== ==================== ==================
   input band     ``u_band``, ``u_trk*``, ``u_dlc``    0 to 149.148         0 to 15.12
   output band    ``u_gain``, ``u_sts``                124.148 to 149.148   71.0 to 149.04
   ============== ==================================== ==================== ==================

The supply grid keeps the rules of section 8.4. The M7 straps run north
to south and cannot end at the filter band, which now spans the core's
width, so their second set, which halves the pitch to 5.4 um, is laid
over the whole core width.

16.3 Pins
---------

The pins move by interface to the neighbours of the new chip. As in
section 8.2 they lie on M4 on the west and east edges and on M5 on the
south and north edges, at least two tracks apart and at least 5 um from
each corner. The layout tool places each group inside a span that the
plan derives from the core. Each chain's sample bits take a quarter of
the core width (37.29 um) less 2 um at each end, chains 0 and 1 in the
west half, and ``smp_valid`` lies within 1 um of the midline. The gain
and status pins run from 5 um above the odd buffers' tops (y = 72.30 um)
to 5 um below the die's north corner (y = 146.20 um), and status takes
the lower part in proportion to its 54 pins against the 29 of gain:

    split = 77.30 + (146.20 - 77.30) x 54 / 83 = 122.13 um

The ring ports lie within 20 um of the middle of the north edge. The core
clock and reset take the 4 um above 77.30 um on the west edge, near its
middle, and the scan ports the rest of the edge above them. Every pin
stands at least 5 um clear of every macro, which the outline check holds
(``make GRADE=square check-floorplan``). The spans and the pin centres of
the routed layout of revision 3 (``build/square/flow/11_recover.def``)
are listed below in die coordinates.

.. table:: Pin map of release 2.0 (die coordinates, um)

   ============ ================================ ===== ================== ====================
   Interface    Ports                            Edge  Span               Pin centres
   ============ ================================ ===== ================== ====================
   Samples      chain 0: ``smp_i[11:0]``,        south x 3.08 to 36.37    x 34.044 to 36.348
                ``smp_q[11:0]``, ``smp_ovl[0]``
   Samples      chain 1: ``smp_i[23:12]``,       south x 40.37 to 73.65   x 71.004 to 73.308
                ``smp_q[23:12]``, ``smp_ovl[1]``
   Samples      ``smp_valid``                    south x 74.65 to 76.65   x 76.572
   Samples      chain 2: ``smp_i[35:24]``,       south x 77.65 to 110.94  x 108.636 to 110.940
                ``smp_q[35:24]``, ``smp_ovl[2]``
   Samples      chain 3: ``smp_i[47:36]``,       south x 114.94 to 148.23 x 132.348 to 134.652
                ``smp_q[47:36]``, ``smp_ovl[3]``
   Status       ``sts_rssi``, ``sts_ready``,     east  y 77.30 to 122.13  y 77.340 to 122.076
                ``sts_valid``, ``sts_subch``,
                ``sts_occupancy``
   Gain         ``gain_code``, ``gain_strobe``   east  y 122.13 to 146.20 y 122.172 to 124.860
   Ring         ``ring_in``, ``ring_out``,       north x 55.65 to 95.65   x 93.948 to 95.580
                ``clk_ring``, ``rst_ring_n``
   Clock, reset ``clk_core``, ``rst_core_n``     west  y 77.30 to 81.30   y 78.684 and 81.276
   Scan         ``scan_in``, ``scan_out``,       west  y 81.30 to 146.20  y 81.372 to 146.076
                ``scan_en``, ``scan_mode``
   ============ ================================ ===== ================== ====================

The port budgets (samples 355 ps, gain 445 ps, status 355 ps, ring
1.8 ns) hold unchanged, because the neighbours' delays and the wires to
them are the same on the new chip. The sample, gain and status port
registers keep to their edge bands, and ``sts_ready`` still drives the
load enable of the status output registers. ``clk_core`` enters on the
west edge, and its insertion delay must stay within 350 ps at SS with the
LVT tree of section 8.3 (284 ps latest on the routed layout of revision 3,
section 17.3).

16.4 Supply feed points and drop
--------------------------------

The new chip's bump array keeps release 1.1's pitch and its registration
to the block's die origin (section 8.4). There is one site per rail every
50 um on both axes, the VSS sites at 25 um from the origin and the VDD
sites 25 um further. Each site is a 16 um pad over five 2 um straps of
its net on M9 and five on M8, at a 3.5 um step. A feed point lies where
an M9 strap of the pad's net crosses an M8 strap of it, both wholly under
the pad and inside the core. The sites on the square die give the points
listed below.

.. table:: Feed points of the square die

   ====== ============================ ======= =======
   Rail   Site centres, x and y (um)   Sites   Points
   ====== ============================ ======= =======
   VSS    25, 75, 125                  9       225
   VDD    50, 100, 150                 9       144
   ====== ============================ ======= =======

Every VSS pad lies over the core and gives 25 points. The core ends at
150.228 um in x and 150.120 um in y, so under a pad centred at 150 um
only the straps at 143.0 and 146.5 um lie wholly inside it. The four VDD
sites at 50 and 100 um give 25 points each, the four with one axis at
150 um give 10 each, and the corner site gives 4, which is 144 in all.

The flow's drop script writes the points, and ``make GRADE=square ir-drop
IR_STAGE=2_power feed-points`` commits them to
``signoff/duitama_agc.feed_square.toml``. Releases 1.0 to 1.5.1 keep their
points in ``signoff/duitama_agc.feed_wide.toml``, moved unchanged out of
the common sign-off settings, because included files cannot override one
another. The static drop on the floorplan database of the square, with
the macro powers of section 8.4 and no cells yet placed, is 0.85% on VDD
and 0.78% on VSS against the 3% limit (``make GRADE=square ir-drop
IR_STAGE=2_power``).

16.5 Floorplan trial and choice
-------------------------------

The place of the RSSI log was chosen by a trial of three floorplans on
release 1.5.1's synthesis and the square outline, each to be taken to
global routing and timed at SS after the clock tree with the
global-routing wires (run record "Floorplan of the square outline"). The
buffers, accumulators, pin spans and edge bands were those of sections
16.2 and 16.3, except that trial B had an input band of 15.0 um and an
output strip of 28 um, and that all three held the decision unit in the
top band, which the layout later left free (section 16.2). The figures
are listed below.

.. table:: Floorplan trial of release 2.0 (run floorplan_square)

   ================================== ================== ================== ==================
   Figure                             A (north_east)     B (north_west)     C (east)
   ================================== ================== ================== ==================
   Log, lower-left (um)               (116.856, 108.000) (21.060, 108.000)  (116.856, 86.976)
   Log, orientation and pins          R0, west           MY, east           MY, east
   Last stage                         global routing     clock tree         global routing
   Congestion report, violations      210                not routed         10
   Gcell edges over capacity          98, by 99 tracks   not routed         1, by 1 track
   Setup at SS (ps)                   +9.8               not reached        +6.8
   Hold at SS / FF (ps)               +17.8 / +5.6       not reached        +24.4 / +8.1
   Coefficient bank to lanes (ps)     +9.9               not reached        +15.9
   ``clk_core`` insertion, max (ps)   293.3              361.3              289.1
   ================================== ================== ================== ==================

In A the log stood against the north edge, 25 um in from the east edge.
The decision unit's wires to the gain and status strip crossed it, where
the macro closes M1 to M4 and only M6 runs east to west. All 210
violations of the congestion report were horizontal and lay over the log
(x = 110 to 130 um, y = 110 to 150 um of the die). In
B the log stood in the north-west corner, 20 um in from the west edge.
Its clock gate was placed by the status unit 100 um east of it, which
took the log's clock pin to 361.3 ps against the limit of 350 ps, and the
log address from the status unit missed setup by 38.3 ps in repair. C
is taken, for routability, since the timing of A and C is within a few ps
at global routing. The endpoints of C's control units under 50 ps
(``u_gain`` 30, ``u_dec`` 9, ``u_sts`` 14) are lifted by the 50 ps unit
margin of the ECO and recovery stages (section 14.3). The placements of A
and C are drawn in ``doc/layout_square_trial_north_east.png`` and
``doc/layout_square_trial_east.png``, with the cells coloured by unit.

16.6 Spare grid and revision
----------------------------

The spare clusters of section 14.2 stand on a grid of 11 columns and 11
rows anchored at the core edges, a pitch of 13.56 x 13.55 um. The 121
clusters hold 1,815 cells and 206.4 um2. Fourteen clusters whose points
fell in a macro halo are moved off it, by 1.45 to 5.21 um. At global
routing the farthest standard-cell row site lies 9.92 um from the middle
of a complete cluster, within the 12 um of the spare check. The four
revision pairs stand side by side.

``ID`` reads ``0x44414703``, as in release 1.5.2, because a revision
number names one function on every base (Duitama-AGC interface
behaviour, section 2). Bits 0 and 1 come from their ``u_high`` cells. A
later metal change on either base takes the next free number, 4. The
revision trial (``make GRADE=square revision-trial``) expects
``0x44414703`` from the final netlist and ``0x44414702`` with bit 0
moved to its other tie cell, and its bad case, with bit 0 taken off its
tie cells onto a constant, must fail. The lockstep comparison of releases
1.4 and 1.5 does not run on release 2.0, because its RTL is revision 3's
copy, whose strobe and ``ID`` differ from release 1.4's by design.

16.7 Build and sign-off
-----------------------

Release 2.0 is built by ``make GRADE=square`` with the settings of
release 1.5 (section 14): LVT clock gates and tree, a 50 ps setup margin
at SS on the control units in the ECO and recovery stages, the spare and
revision cells, and the power recovery as the last stage. The outline,
macro places, pin spans, edge bands and the extent of the second M7
straps stand in ``flow/plan_square.tcl``, which the build names as its
plan. The build names no earlier abstract for its pin positions.

The configuration ``signoff/duitama_agc_square.toml`` includes the
locked limits, the common settings and the square's feed points, takes
revision 3's RTL copy as its design, and carries release 1.4's five
power goals unchanged (section 13.5). Every limit of the 1.125 GHz grade
must hold, and sign-off proves the final netlist equal to revision
3's RTL. The abstract and the SS, TT and FF timing models under
``views/square`` and the base-layer digests
``views/square/base_layers.txt`` are compared with those of the rebuilt
layout under ``[[rebuilt]]``. The project's checks of release 1.5 run on
it, apart from the lockstep comparison, with the outline check reading
the square and its pin edges.

The flow settings of releases 1.0 to 1.5.1 are unchanged.
``flow/plan_wide.tcl`` holds exactly their former outline, macro places,
pin spans and edge bands and is the default plan, and release 1.5's
global placement DEF and netlist were rebuilt byte-identical after the
move (run plan_check). The results of release 2.0's sign-off will be
given in the release notes.

17 Revision 3: strobe after a core reset
========================================

Revision 3 of the function adds the strobe that follows a core reset
(section 5.9). It is made in the metal layers of release 1.5.1 as release
1.5.2, and laid out on the square outline as release 2.0 (section 16).

17.1 Function
-------------

The RF controller applies the four codes only on ``gain_strobe``, and a
core reset alone sets every code to 64 without one. Up to revision 2 the
front end therefore kept the codes it held before the reset, and every
backoff and window update after it moved the front end from a code that
gain control did not hold. A chain at code 20 before the reset was moved
to 52 by the first backoff, +16 dB where the overload called for -6 dB.
From revision 3, ``gain_strobe`` is high for the one cycle after core
edge 3 of every core reset, power-up included, with 64 on every chain.
The clip latency, the frame, the gain events and every other port cycle
are those of release 1.5.1, and ``ID`` reads ``0x44414703``.

The change is three patches under ``eco/reset_strobe`` (RTL, model and
bench), applied after release 1.5.1's patches to a copy in
``build/reset_strobe/src`` (``make reset-strobe-source``). The register
file's core reset counter (``u_regs.reset_hold``, section 5.13) is loaded
with all ones in reset and counts down after it, so it reads all ones in
reset and in the first cycle after it alone. The RTL patch ORs that
decode into the next state of the strobe register, whose reset still
wins, so the strobe rises at the first edge out of reset. No register is
added, which lets release 1.5.2 make the change from spare gates.

17.2 Release 1.5.2: the change in metal
---------------------------------------

Release 1.5.2 is made on release 1.5.1's routed layout by changing
connections in the metal layers alone, with four more spare cells. No
cell is added, removed, resized or moved, so the base layers of release
1.5 are kept, and the abstract is that of release 1.5.1.

In release 1.5.1's netlist the A1 input of the strobe's AOI21
``_111759_`` is driven by the spare INVx2 from the spare NAND2 of
``_053764_`` (no code changed) and the write pulse's ``QN``
(``_010484_``). Revision 3 enters on the NAND2's write-pulse input,
whose setup slack at SS is hundreds of ps, so the strobe's slow input
keeps its cells and wires. That input now takes the write pulse's ``QN`` AND NOT
Z, with Z = ``reset_hold == 5'b11111``. Bits 0 and 1 of the counter come
from the existing NOR2 ``_084905_`` of the counter's ``QN`` outputs (net
``_033089_``), and four spares make the rest, as listed below.

.. table:: Spares used by release 1.5.2

   ====================== ============= ===================== ===============================================
   Spare                  Kit cell      Place (um)            Connection
   ====================== ============= ===================== ===============================================
   ``spare_10_5_nor2_0``  ``NOR2x1``    (147.636, 75.600)     ``QN`` of bits 2 and 3 (``_010163_``,
                                                              ``_010164_``), bits 2 and 3 both high
   ``spare_10_5_nand2_1`` ``NAND2x1``   (147.312, 75.600)     ``_033089_`` and the NOR2, bits 0 to 3 not all
                                                              high
   ``spare_10_4_oai21``   ``OAI21x1``   (149.148, 62.640)     A1 the NAND2, A2 ``QN`` of bit 4
                                                              (``_010165_``), B ``_010484_``: NOT(write
                                                              pulse's ``QN`` AND NOT Z)
   ``spare_10_4_inv_0``   ``INVx1``     (148.230, 62.370)     to the A input of ``spare_11_4_nand2_0``
   ====================== ============= ===================== ===============================================

The revision moves to 3 by moving the A2 and A3 pins of the read gate
``_103360_`` of bit 0 back from ``u_low`` to ``u_high``. Thirteen nets
change their pins: ``_010163_``, ``_010164_``, ``_010165_``,
``_010484_``, ``_020175_``, ``_022987_``, ``_033089_``,
``spare_10_4_low``, ``spare_10_5_low`` and the four new nets
``eco_reset_pair_y``, ``eco_reset_four_y``, ``eco_reset_gate_y`` and
``eco_reset_inv_y``. The ECO runs on release 1.5.1's final database once
its base-layer digests equal the committed ones (``make GRADE=spare
eco-reset-strobe``), in the steps of section 15.3, and the router drew
108 um of wire and 231 vias on ``M2`` to ``M7`` with no violation.

Release 1.5.2 is signed off with ``signoff/duitama_agc_reset_strobe.toml``,
which holds release 1.5.1's base with sign-off's frozen check (base
layers, clock tree, pins, pin order, outline, and ``V7`` to ``M9``
unchanged), bounds ``nets_rerouted`` by the 13 changed nets and carries
release 1.4's five power goals. Sign-off proves the final netlist equal
to the synthesis of revision 3's RTL with release 1.5's settings.

Release 1.5.2 is signed off with every check passed (run
rs_metal_record): ``nets_rerouted`` is 13, no cell is added, removed,
resized or moved, and the frozen layers are unchanged. The block's
timing is that of release 1.5.1 at its worst endpoints (setup +13.8 ps
and hold +4.0 ps, the latter at FF), and power at TT on the workload is
59.808 mW, of which 23.183 mW in the standard cells. In the layout
tool's timing the strobe's setup at SS moves from 14.0 to 16.7 ps and
its hold at FF from 43.9 to 58.6 ps, and every path through the new nets
keeps 495 ps or more of setup at SS.

17.3 Release 2.0
----------------

Release 2.0 takes revision 3's RTL copy unchanged (section 16). Its
layout releases the edge bands before the clock tree, so that tree
buffers and later repairs may stand among the registers of a band (the
run record "Revision 3, strobe after a core reset", section 2).
