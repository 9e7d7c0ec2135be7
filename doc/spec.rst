Palatka-AFU specification
=========================

Palatka-AFU is the range-alignment and autofocus integrator of the ISAR
processor. One instance captures a 128-bin range gate of up to 32 pulses,
aligns the profiles in range, removes the residual phase error in four
autofocus passes, forms a 32-point Doppler spectrum for each range bin and
streams the image out. The profile stream passes through the instance
unchanged, so the chip abuts four instances in a row, one per tracked
vessel. The block is hardened on IHP SG13G2 at 120 MHz with six kit SRAMs
and is closed at the slow corner (1.08 V, 125 C), with hold also met at the
fast corner.

The ports, registers and the host protocol are in the interface document
(Palatka-AFU interface). This document gives the function bit by bit, the
control rules, the schedules, clocking, resets, test and the floorplan.
The reference model (``model/afu_model.py``) computes exactly what is
written here, and the testbench compares the RTL with it bit for bit.

Names
-----

===================  ===========  =============================================
item                 name         notes
===================  ===========  =============================================
macro                ``afu``      top module ``afu``, parameter ``LANES``
row                  ``afu_row``  four ``afu`` abutted west to east
core clock           ``clk``      120 MHz (8.333 ns)
register-port clock  ``reg_clk``  40 MHz (25 ns), asynchronous to ``clk``
functional mode      ``func``     ``test_mode`` = 0, ``scan_en`` = 0
scan shift mode      ``shift``    ``test_mode`` = 1, ``scan_en`` = 1, 25 MHz
===================  ===========  =============================================

``LANES`` is 2. The memory organization below feeds at most two lanes, so
the parameter accepts 1 and 2 only (see Lane count).

Data flow
---------

.. code-block:: text

   west pins -> afu_stream ---------------------------------------> east pins
                   |
                   v
               afu_capture --> history banks u_hist0..3 (raw samples)
                   |       --> u_env (envelopes), u_ref (reference)
                   v
               afu_align (correlator on the lane multipliers, energy, fix-up)
                   |
                   v
               afu_focus (bin mask, 4 autofocus passes, FFT) on afu_lane x2
                   |            and afu_cordic
                   v
               afu_image_out -------------------------------------> south pins

A dwell is captured, then processed. While it is processed, arriving
profiles pass through uncaptured.

Number formats
--------------

Every sample and every stored complex value is two 16-bit two's complement
fields, I (real) and Q (imaginary). All shifts to the right below are
arithmetic (they round towards minus infinity). Two narrowing operations
are used everywhere:

- ``sat16(x)`` clamps x to [-32768, 32767].
- ``rnd15(x) = (x + 16384) >> 15`` rounds a product of two Q15 values half
  up.

Magnitude and envelope
~~~~~~~~~~~~~~~~~~~~~~

For a complex value (I, Q) let ``a = |I|`` and ``b = |Q|`` (17 bits, since
\|-32768\| = 32768), ``hi = max(a, b)`` and ``lo = min(a, b)``.

- The image magnitude is ``hi + ((3 * lo) >> 3)``, an unsigned 16-bit
  value (at most 45,056).
- The envelope is ``(hi + ((3 * lo) >> 3)) >> 1``, an unsigned 15-bit value
  (at most 22,528). It is halved so that it stays positive in a signed
  16 x 16 multiplier.

Complex products
~~~~~~~~~~~~~~~~

Each lane has four 16 x 16 signed multipliers. It forms either product of
two complex values u and v:

- ``u * v``: ``I = sat16(rnd15(uI*vI - uQ*vQ))``,
  ``Q = sat16(rnd15(uI*vQ + uQ*vI))``
- ``u * conj(v)``: ``I = sat16(rnd15(uI*vI + uQ*vQ))``,
  ``Q = sat16(rnd15(uQ*vI - uI*vQ))``

The sums inside ``rnd15`` are exact (33 bits).

Capture
-------

Samples are counted from ``wi_sop``: the sample that carries ``wi_sop`` has
index 0, and only samples with ``wi_valid`` high count. ``wi_sop``,
``wi_eod``, ``wi_i`` and ``wi_q`` are meaningful only with ``wi_valid``
high. A profile ends at the sample that carries ``wi_eod`` (inclusive), or
just before the next ``wi_sop``. Samples after ``wi_eod`` and before the
next ``wi_sop`` belong to no profile. A sample with both ``wi_sop`` and
``wi_eod`` is a profile of one sample.

The gate start G (register GATE, 12 bits) selects samples G to G + 127 of
each profile as range bins 0 to 127. Bins that a profile does not deliver
because it ends early are zero, and the profile sets the status bit SHORT.
The number of bins delivered is the profile's count c (0 to 128). A profile
that ends before sample G is captured with c = 0: it is present, its bins
are zero, its shift is 0, and it sets SHORT. Only a captured pulse sets
SHORT.

Dwell boundaries
~~~~~~~~~~~~~~~~

The block tracks dwell boundaries at all times, also while it is idle or
processing. A boundary flag is set by the core reset and by every
``wi_eod``, and is cleared by every ``wi_sop``. A dwell is captured only
from a ``wi_sop`` that arrives while the flag is set, that is the first
profile after a ``wi_eod`` or the first after reset, and only when the block
is armed. Arming therefore never starts a capture in the middle of a dwell.

At the dwell's first ``wi_sop`` the block latches GATE and FRACTION. Writes
to them during a dwell apply to the next dwell.

Pulses
~~~~~~

Profiles of a dwell are numbered p = 0, 1, 2 and so on. Profile p is pulse p
for p < 32. The dwell ends with the profile that carries ``wi_eod`` or with
pulse 31, whichever comes first, and the number of pulses N is then that
profile's number plus one (at most 32). Profiles beyond the 32nd pass
through uncaptured and are counted in STATUS.EXTRA (saturating at 255), up
to and including the one that carries ``wi_eod``, also while the dwell is
processed. A ``wi_eod`` outside a capture only sets the boundary
flag. A pulse's capture ends at its last gate bin, at its ``wi_eod`` or at
the next ``wi_sop``, whichever comes first, and at its first gate sample
when it overruns.

A pulse is present when it was captured. Pulses N to 31 are absent, and so
is a pulse that overran (see below). Every absent pulse reads as zero in
the first autofocus pass, so a short dwell is processed with zero pulses,
whatever the banks held before.

Skipped profiles
~~~~~~~~~~~~~~~~

Release 1.1 counts the profiles that pass through uncaptured between two
dwells, so that the host knows how much of the scene it lost. A valid
``wi_sop`` is counted when it gets no pulse number (it neither starts a
capture nor opens a pulse of one) and EXTRA does not count it. The running
count saturates at 255. When a capture starts, the count is copied into
the register SKIPPED and cleared, and the ``wi_sop`` that starts it is not
counted. The count and its copy are 16 flops in ``afu_capture`` on the
ungated ``clk``, cleared by the core reset. Release 1.1 reads version 2 in
ID, and release 1.0 reads version 1 and has no count. The interface
document gives the exact rule for EXTRA and the cases in which a
``wi_sop`` meets an ARM or a reset.

History banks
~~~~~~~~~~~~~

Pulse p lies in bank ``b(p) = (p[1:0] + p[3:2] + p[4]) mod 4`` at word
address ``{p[4:2], k}`` (9 bits), where word k (0 to 63) holds bins 2k and
2k + 1. Bits [31:0] of the word hold the even bin and bits [63:32] the odd
bin, each as ``{I[15:0], Q[15:0]}``. With this skew pulses p and p + 1 lie
in different banks, and so do the two operands of every butterfly at
strides 16, 8, 4, 2 and 1.

==========  ===============
pulses      banks
==========  ===============
0 to 7      0 1 2 3 1 2 3 0
8 to 15     2 3 0 1 3 0 1 2
16 to 23    1 2 3 0 2 3 0 1
24 to 31    3 0 1 2 0 1 2 3
==========  ===============

Capture writes the raw samples of pulse p into bank b(p) as they arrive, a
word for every two bins. It writes nothing for bins the profile does not
deliver; the fix-up writes them as zeros.

Envelope and reference buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_env`` (256 x 32) holds two envelope halves, words 0 to 63 for even
pulses and 64 to 127 for odd pulses, two envelopes a word (bits [15:0] the
even bin). Words 128 to 159 hold the phasor table during autofocus.

``u_ref`` (256 x 32) holds the reference envelope in words 0 to 63 (two bins
a word, as in ``u_env``) and the dwell energy E[n] of bin n in word 64 + n
(bits [19:0]).

During the capture of pulse 0, each envelope pair is written to ``u_ref``
as well as to ``u_env``, so pulse 0 is the reference.

Overrun
~~~~~~~

An envelope half stays busy from the first gate sample of its pulse until
that pulse's energy accumulation and fix-up are complete. A profile whose
first gate sample finds its half (p mod 2) still busy is not captured. It
keeps its pulse number, is absent, and sets the sticky status bit OVERRUN.
At the stated profile spacing (560 cycles with two lanes) this does not
happen for any gate start. Below that spacing, which profiles overrun
depends on the schedule and is not specified. A capture starts only when
both envelope halves are free, so pulse 0 is always present.

Alignment
---------

Alignment is a job for each present pulse, started when the pulse's capture
ends. For pulse p, let e[m] be its envelope, with e[m] = 0 for m < 0 and for
m >= c (the pulse's count), and r[n] the reference (pulse 0's envelope,
zero beyond its count).

Correlation
~~~~~~~~~~~

For lags L = -8 to +8,

.. code-block:: text

   C(L) = sum over n = 0..127 of r[n] * e[n + L]

Each C(L) is exact in a 38-bit accumulator. The shift s of the pulse is the
lag of the largest C(L). Ties go to the lag nearest zero, and between two
lags equally near, to the negative one. In other words the lags are ranked
0, -1, +1, -2, +2, ..., -8, +8, and the first lag in that order with the
largest value wins. Pulse 0 has s = 0 and is not correlated. An absent pulse
has s = 0.

With s the aligned envelope is ``a[n] = e[n + s]``, so a profile displaced
towards later bins by d bins has shift +d.

Dwell energy
~~~~~~~~~~~~

``E[n] = a[n]`` for pulse 0, and ``E[n] = E[n] + a[n]`` for every later
present pulse (20 bits, never overflows at 32 pulses).

Fix-up
~~~~~~

The pulse's history words are rewritten with the same shift:
``h[n] := h[n + s]`` if ``0 <= n + s < c``, else 0, for n = 0 to 127. This
also writes the zeros of a short profile. Words are processed in ascending
order for s >= 0 and descending for s < 0, so that no word is overwritten
before it is read.

Processing
----------

Processing starts when the last pulse's alignment job, including its
energy accumulation and fix-up, is complete. In the steps below h_p[n] is
the history of pulse p, bin n.

Bin mask
~~~~~~~~

Let ``Emax`` be the largest E[n] and F the latched FRACTION (8 bits).
Bin n is selected when ``256 * E[n] >= F * Emax``. F = 0 selects every bin,
and the largest bin is always selected.

Autofocus pass
~~~~~~~~~~~~~~

Four passes are made. Each pass has two steps.

1. Products and angles. For p = 0 to 30,

   .. code-block:: text

      S_p = sum over selected n of  h_{p+1}[n] * conj(h_p[n])

   with each product rounded and saturated as in Complex products, and the
   sum exact (24 bits). The vectoring CORDIC gives the angle phi_p of S_p.
   The phase error is integrated: ``theta_0 = 0`` and
   ``theta_{p+1} = (theta_p + phi_p) mod 65536``. The rotating CORDIC
   gives the phasor ``w_p = (cos, sin)`` of the angle ``(-theta_p) mod
   65536``.

2. Correction. Every sample of every pulse is multiplied by its pulse's
   phasor: ``h_p[n] := h_p[n] * w_p``.

In the first pass, the reads of an absent pulse return zero in both steps,
so the correction writes its words back as zeros.

Angles are 16-bit binary angles: 65536 is a full turn, and 16384 is
+90 degrees.

CORDIC
~~~~~~

The CORDIC runs 16 iterations, one a cycle. Its angle table, in binary
angle units, is

.. code-block:: text

   ATAN[0..15] = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

Vectoring, for a vector (x, y) of 24-bit values, gives an angle z:

- If x = 0 and y = 0, the angle is 0.
- Otherwise, if x < 0, start with (-x, -y) and z = 32768, else with (x, y)
  and z = 0.
- For i = 0 to 15: if y >= 0, then ``x, y = x + (y >> i), y - (x >> i)``
  and ``z = z + ATAN[i]``, otherwise ``x, y = x - (y >> i), y + (x >> i)``
  and ``z = z - ATAN[i]``. Both new values use the old x and y.
- The angle is z mod 65536.

x and y need 26 bits inside.

Rotation, for a binary angle z (16 bits), gives a phasor:

- If z[15] differs from z[14] (the angle lies between 90 and 270 degrees),
  start with x = -19898 and z = z - 32768, else with x = 19898. In both
  cases y = 0, and z is then taken as a signed 16-bit value.
- For i = 0 to 15: if z >= 0, then ``x, y = x - (y >> i), y + (x >> i)``
  and ``z = z - ATAN[i]``, otherwise ``x, y = x + (y >> i), y - (x >> i)``
  and ``z = z + ATAN[i]``.
- The phasor is ``(sat16(x), sat16(y))``.

19898 is 32768 times the inverse CORDIC gain, rounded. x and y need 18 bits
inside, and z 18 bits.

FFT
~~~

A radix-2 decimation-in-frequency FFT of 32 points runs across the pulses of
every bin, in place in the history banks, with twiddles

.. code-block:: text

   t   W[t].I   W[t].Q       t   W[t].I   W[t].Q
   0   32767        0        8        0   -32768
   1   32138    -6393        9    -6393   -32138
   2   30274   -12540       10   -12540   -30274
   3   27246   -18205       11   -18205   -27246
   4   23170   -23170       12   -23170   -23170
   5   18205   -27246       13   -27246   -18205
   6   12540   -30274       14   -30274   -12540
   7    6393   -32138       15   -32138    -6393

which are ``exp(-j 2 pi t / 32)`` times 32768, rounded and saturated. For
stages s = 0 to 4 the stride is ``m = 16 >> s``. Each pulse p with
``p & m = 0`` is paired with ``q = p | m`` and twiddle
``t = (p & (m - 1)) << s``. With u = h_p[n] and v = h_q[n]:

.. code-block:: text

   h_p[n] := ( (uI + vI + 1) >> 1,  (uQ + vQ + 1) >> 1 )
   d      := ( sat16((uI - vI + 1) >> 1),  sat16((uQ - vQ + 1) >> 1) )
   h_q[n] := d * W[t]

So every stage scales by one half, rounds half up and saturates. After the
fifth stage, Doppler bin k of range bin n is held in pulse ``bitrev5(k)``.

Read-out
~~~~~~~~

The image is 4096 magnitudes in this order: range bin n = 0 to 127, and
within each, Doppler bin k = 0 to 31. Each is the image magnitude of
h_{bitrev5(k)}[n] after the FFT. They leave on ``res_data`` over
``res_valid``/``res_ready``. The dwell is done when the last magnitude is
accepted: DONE is set and the completed-dwell count increments.

Dwell control
-------------

=================  ==========================================================
event              outcome
=================  ==========================================================
ARM while idle     the block is armed and captures from the next dwell
                   boundary
ARM while armed    no change
ARM in capture     new profiles are no longer captured, the alignment jobs in
                   flight finish, the dwell is discarded (no processing, no
                   DONE), and the block is armed again
ARM in processing  held (STATUS.ARM_HELD) until the dwell is done, then the
                   block is armed
CLEAR_DONE         DONE is cleared; nothing else changes
dwell done         DONE is set, DWELLS increments, a held ARM takes effect
=================  ==========================================================

DONE is cleared only by CLEAR_DONE or the core reset, so a completion is
never hidden by an arm. DWELLS tells successive completions apart.

Schedules
---------

Alignment, for each pulse, with two lanes:

======================  ==================  ==================================
step                    cycles              memory traffic
======================  ==================  ==================================
capture                 128 samples         64 bank writes, 64 ENV writes
correlation             3 a bin, 384 + ~20  64 ENV reads, 64 REF reads
energy accumulation     2 a bin, ~260       64 ENV reads, 128 REF reads and
and fix-up              ~130                128 REF writes; 64 reads and 64
                                            writes of bank b(p)
======================  ==================  ==================================

The correlation runs 17 lags on the 4 x LANES lane multipliers: lags -8 to
-1, then 0 to 7, then +8, so three cycles a bin. A lent multiplier returns
its product three cycles after the operands, from a register in the lane, and
the correlator adds it to a lag accumulator in the next cycle. It starts at
the pulse's first gate sample and follows the capture through the count of
envelope words written, so a profile cut short by the next ``wi_sop`` holds
the correlator only for the bins that it delivered, three cycles a bin, and
the next pulse's correlation starts after them. The energy accumulation and
the fix-up of pulse p run during the correlation of pulse p + 1, which has
priority on ``u_ref``; together they take 324 to 390 cycles a pulse. A pulse
of count 0 claims its envelope half when its profile ends.

The alignment time of a pulse runs from the cycle in which the sample that
ends its capture is on the west pins to the cycle in which its shift is
recorded. The longest of a dwell is reported in ALIGN_CYCLES and must stay
within 560 cycles at two lanes at the stated profile spacing. For a pulse of
count 0 that had to wait for its envelope half, the time is counted from
when it takes the half, so it reads low by the wait; such a pulse has no
samples to align.

Processing, from the last aligned pulse, with two lanes:

===========================================  ================================
step                                          cycles (about)
===========================================  ================================
bin mask (two passes over E)                  270
products, per pass: 31 x 64 words, one word   2,000
of each pulse a cycle, CORDIC overlapped
correction, per pass: 32 x 64 words, two      2,070
pulses of different banks interleaved
four passes                                   16,300
FFT: 5 stages of 16 x 64 butterflies, two     5,200
pairs of complementary banks interleaved
read-out: 4096 magnitudes                     4,100
total                                         25,900
===========================================  ================================

Bank reads and writes of one step are interleaved so that a bank that is
read in one cycle is written in the next, with an odd read-to-write
latency. The correction never holds a pulse in flops.

The dwell time runs from the cycle in which the sample that ends the last
pulse's capture is on the west pins to the transfer of the last magnitude,
with ``res_ready`` high. At the stated profile spacing it must stay within
28,000 cycles at two lanes.

Lane count
~~~~~~~~~~

A bank access moves two samples, so a pulse pair gives two products a
cycle, and a butterfly pair needs four accesses. A third lane would stand
idle, so ``LANES`` is 1 or 2. With one lane the correlation takes five
cycles a bin and each processing step about twice as long. With one lane
the stated profile spacing is 1,120 cycles, ALIGN_CYCLES stays within 1,120
cycles and the dwell time within 56,000.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` (8.333 ns) clocks everything but the register-port front end,
which runs on ``reg_clk`` (25 ns). The two are asynchronous. The crossings
are the four-phase request and acknowledge levels, each through a two-flop
synchronizer (``afu_sync``), and held address, data and read data that are
stable while the level that qualifies them is seen.

Clock gates (``afu_clock_gate``) are placed on each lane, on the
correlator accumulators and reference window, the CORDIC, the focus and FFT
datapath, the capture datapath and the register file. The stream
registers, the synchronizers and the control state machines are not gated.

Insertion delay is 2.1 to 2.7 ns at every flop at the slow corner, with
skew within 0.6 ns, so that abutted instances agree. The SRAM clock pins
are fed about 0.8 ns ahead of their interface registers, because the SRAM
hold time at the slow corner (0.8 ns address, 1.05 ns data and mask) is
longer than a flop's clock to output.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port front
end. Each is asserted asynchronously and released through a two-flop
synchronizer (``afu_reset_sync``) in its own domain, and each domain sees a
synchronized copy of the other's reset state.

- While the core is in reset, ``eo_valid``, ``eo_sop``, ``eo_eod`` and
  ``res_valid`` are low, nothing is captured, and a register request waits
  unanswered until the core is out of reset. All core registers return to
  their reset values, and DONE is low.
- While the front end is in reset, ``rp_ack`` and ``rp_done`` are low. The
  core is not disturbed, and a transfer that it had started completes on its
  side.
- The host lowers ``rp_req`` during a register-port reset. A request raised
  after ``reg_rst_n`` rises, even at the first ``reg_clk`` edge, is new: it
  waits until both domains are out of reset and is executed once.
- A request that was high at every ``reg_clk`` edge of the reset was held
  through it. It is answered once with ``rp_ack`` and the sticky bit
  RP_STATUS.ABORTED, and is not executed again. Such an access may have
  taken effect once, never twice.
- The address, write data and read data holding registers are not reset.

Minimum reset lengths. Each reset is asserted asynchronously, so every
register of its own domain clears at once. The length is set by what the
other domain must see: its two-flop synchronizer of the reset state must
sample the reset low at least once, and the front end must sample
``rp_req`` at least once during its reset. Both resets must therefore be
held low for at least 4 ``reg_clk`` periods (100 ns, 12 ``clk`` periods),
which covers two synchronizer stages and a full ``reg_clk`` period of phase
uncertainty. Both clocks run during reset.

Test mode
~~~~~~~~~

With ``test_mode`` high, ``afu_clock_mux`` clocks the front end from
``clk``, and both reset synchronizers pass their pin straight through, so
the clocks and resets are controlled from the macro pins as the scan
lecture requires (Testability: Lecture 23, Design for Testability, section
"Scan design: design rules"). ``scan_en`` is the test enable of every clock
gate and the shift enable of every scan flop. Every flop is on one of eight
chains, balanced within one flop and stitched by placement, and no chain
ends on the first stage of a synchronizer. The scan ports stand in the RTL
with ``scan_out`` tied low until insertion.

Stream
------

``afu_stream`` registers the 35 west inputs in a row beside the west pins
and again in a row beside the east pins, so every ``eo_`` output equals
the ``wi_`` input two cycles earlier, in every instance. There is no other
flop on the crossing and no clock gate. The data bits are not reset.

Floorplan
---------

Size
~~~~

The plan put the block at about 32,000 cells. The first synthesis at
``LANES`` = 2 (run record r00) gave 43,617 cells and 4,963 flops, with
591,375 um2 of cell area, not counting 3,088 buffers that synthesis leaves
and the flow removes. Sign-off judges the synthesized count, buffers
included, against 48,000, 1.5 times the requirements' 32,000 cells.
Release 1.0 synthesizes 47,497 (run r09) and release 1.1 47,693 (run
r12). The lanes are most of the difference from the requirements' count:

==============================  ======  =======  =========
unit                            cells   flops    um2
==============================  ======  =======  =========
two lanes (``afu_lane``)        18,966  896      217,108
rest of ``afu_focus`` (CORDIC,  7,905   1,006    108,787
image output, sequencer)
``afu_align`` (correlator       11,067  1,781    167,308
6,476)
``afu_capture``                 1,892   319      28,722
six bank interfaces             2,644   734      51,180
register port, stream, other    1,143   227      18,270
==============================  ======  =======  =========

Each lane holds four 16 x 16 multipliers split into registered 16 x 8
partial products, so that the multiply meets 8.333 ns at the slow corner.
That pipeline costs about three times the plan's 1,300 cells a multiplier.

One lane would come nearer the requirements' 32,000 cells, at about 34,100
by the breakdown above, but ``LANES`` stays at 2 for two reasons:

- With one lane the correlation takes five cycles a bin, 640 cycles and
  about 20 of latency for a profile, so alignment no longer keeps pace with
  profiles 560 cycles apart.
- The outline would shrink little, because the SRAMs set half of it. Half
  the lanes' 217,108 um2 and the scan growth of their 448 flops take
  115,058 um2 of cells, or 205,000 um2 of core at 56%, which is 8% of the
  frozen core (4% on each side).

Outline
~~~~~~~

The core area is the synthesized cell area, plus the growth of the flops
when they become scan flops, plus the SRAM area of 699,387 um2, divided by
the starting utilization of 0.56, at an aspect ratio of 1.4 (width over
height). The floorplan script computes it from the netlist it reads. For
run r01 this gave

.. code-block:: text

   (596,001 + 72,707 + 699,387) / 0.56 = 2,443,026 um2
   core 1,852.32 x 1,323.00 um, die 1,867.68 x 1,338.12 um

Two banks side by side need a core at least 2 x 784.5 + 100 um = 1,669 um
wide, which 56% and 1.4 give from about 414,800 um2 of cells with scan.
The block is well above that, so the banks stand two a row:

- ``u_hist0`` (north-west) and ``u_hist1`` (north-east) flush with the north
  core edge in R0, pins facing south.
- ``u_hist2`` (south-west) and ``u_hist3`` (south-east) flush with the south
  edge in MX, pins facing north. The gap between the south pair (283 um in
  r01) holds the south pins.
- The middle band (940 um high in r01) holds the logic. The stream corridor
  runs at mid-height from the west pins to the east pins. ``u_env`` (R0)
  and ``u_ref`` (MX) sit in the west half of the band, above and below the
  corridor, pins facing it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8c7abfb. After it, an RTL change needs a reason
from a report, a review finding or a failing test. The outline is frozen
with it, as the floorplan script gives it for that netlist (run r04):

.. code-block:: text

   (609,823 + 76,495 + 699,387) / 0.56 = 2,474,474 um2
   core 1,862.88 x 1,330.56 um at (7.68, 7.56), die 1,878.24 x 1,345.68 um

=================================  =========
item                               value
=================================  =========
core aspect (width over height)    1.400
utilization at the floorplan       57.5%
utilization of the routed block    63.0%
=================================  =========

The floorplan utilization is above the 56% target because of tie cells.
Synthesis drives every constant input from 40 tie cells, and the flow's
floorplan step gives each tied pin a tie cell of its own. Of those, 4,300
hold high the reset pin of a flop that has no reset, since every flop of
the kit has one, and most of the rest tie SRAM inputs. The outline counts the 40, and the floorplan holds 5,562 tie cells
of 40,367 um2, which is 1.6% of the core (run r08, ``scripts/cell_breakdown.tcl``
on the floorplan's database). The synthesis buffers that the outline leaves
out are removed there, all but one of 2,958.

Signals use Metal2 to Metal5. The grid uses Metal1 rails, Metal5 straps
east to west that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
north to south, which are the block's supply pins. TopMetal2 belongs to the
chip. Over the SRAMs Metal1 to Metal4 are blocked.

The west and east pins are on Metal3 at identical y in the same order.
Clock, reset, scan, result and register-port pins are on the south edge.
The north edge has no pins.
