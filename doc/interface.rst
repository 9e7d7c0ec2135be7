Palatka-AFU interface
=====================

This is what the host, the neighbouring instances and the test equipment see
of one ``afu``. The function behind it is in the Palatka-AFU specification.

Ports
-----

=====================  ===  =====  ===========  ===================================
port                   dir  width  clock        function
=====================  ===  =====  ===========  ===================================
``clk``                in   1                   core clock, 120 MHz
``rst_n``              in   1      async        core reset, active low
``reg_clk``            in   1                   register-port clock, 40 MHz
``reg_rst_n``          in   1      async        register-port reset, active low
``wi_i``               in   16     ``clk``      profile sample, I (west edge)
``wi_q``               in   16     ``clk``      profile sample, Q
``wi_valid``           in   1      ``clk``      sample valid
``wi_sop``             in   1      ``clk``      first sample of a profile
``wi_eod``             in   1      ``clk``      last sample of a dwell
``eo_i``               out  16     ``clk``      ``wi_i`` two cycles later (east edge)
``eo_q``               out  16     ``clk``      ``wi_q`` two cycles later
``eo_valid``           out  1      ``clk``      ``wi_valid`` two cycles later
``eo_sop``             out  1      ``clk``      ``wi_sop`` two cycles later
``eo_eod``             out  1      ``clk``      ``wi_eod`` two cycles later
``res_data``           out  16     ``clk``      image magnitude
``res_valid``          out  1      ``clk``      ``res_data`` is valid
``res_ready``          in   1      ``clk``      the sink accepts ``res_data``
``rp_req``             in   1      ``reg_clk``  register request
``rp_write``           in   1      ``reg_clk``  1 for a write
``rp_addr``            in   8      ``reg_clk``  byte address of a 32-bit register
``rp_wdata``           in   32     ``reg_clk``  write data
``rp_ack``             out  1      ``reg_clk``  acknowledge
``rp_rdata``           out  32     ``reg_clk``  read data, valid while ``rp_ack``
``rp_done``            out  1      ``reg_clk``  STATUS.DONE, synchronized
``test_mode``          in   1      static       test mode
``scan_en``            in   1      ``clk``      scan shift enable
``scan_in``            in   8      ``clk``      scan chain inputs
``scan_out``           out  8      ``clk``      scan chain outputs
=====================  ===  =====  ===========  ===================================

The 35 ``wi_`` pins on the west edge and the 35 ``eo_`` pins on the east edge
are on Metal3 at identical y and in the same order, so that the east pins of
one instance touch the west pins of the next. All other pins are on the south
edge. In functional mode ``test_mode`` and ``scan_en`` are low.

Profile stream
~~~~~~~~~~~~~~

Every ``eo_`` output equals its ``wi_`` input two ``clk`` cycles earlier,
whatever the block is doing, except that ``eo_valid``, ``eo_sop`` and
``eo_eod`` are low while the core is in reset. The core leaves reset through
a two-flop synchronizer, so after ``rst_n`` rises these outputs stay low for
three ``clk`` edges and follow the input from the fourth. In test mode the
reset synchronizer is passed, and they follow the input from the second
edge. The stream has no backpressure.

Image stream
~~~~~~~~~~~~

A magnitude is transferred in each cycle in which ``res_valid`` and
``res_ready`` are both high. Once raised, ``res_valid`` stays high and
``res_data`` stays unchanged until the transfer. ``res_ready`` may be low for
any time, and the block then waits. The 4096 magnitudes of a dwell leave in
the order that the specification gives (range bin, then Doppler bin).

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host drives ``rp_write``, ``rp_addr`` and ``rp_wdata`` and raises
   ``rp_req``. It holds them until ``rp_ack`` is high.
2. The block executes the access once and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid while ``rp_ack`` is high.
3. The host lowers ``rp_req``.
4. The block lowers ``rp_ack``. The host may raise ``rp_req`` again in the
   next cycle.

An access takes about 10 ``reg_clk`` cycles, since the request and the
acknowledge each cross two synchronizers. ``rp_done`` is STATUS.DONE,
synchronized to ``reg_clk``.

Registers
~~~~~~~~~

Reads have no side effect, and a write of the same value twice has the same
effect as one. Unlisted addresses read as zero and ignore writes. Unlisted
bits read as zero and ignore writes.

=======  ============  ====  =====================================================
address  name          type  fields
=======  ============  ====  =====================================================
0x00     ID            RO    [31:16] 0x4146, [15:8] version (1 in release 1.0, 2
                             in release 1.1), [7:0] LANES
0x04     CTRL          W     [0] ARM: 1 arms the block. [1] CLEAR_DONE: 1 clears
                             DONE. Writing 0 has no effect. Reads as zero.
0x08     GATE          RW    [11:0] gate start G, reset 0
0x0C     FRACTION      RW    [7:0] energy fraction F, reset 0
0x10     STATUS        RO    see below
0x14     ALIGN_CYCLES  RO    [15:0] longest alignment time of the current or last
                             dwell, in ``clk`` cycles
0x18     PRESENT       RO    [31:0] bit p is set when the capture of pulse p
                             ends, unless the pulse overran
0x1C     SKIPPED       RO    [7:0] profiles lost before the current or last
                             dwell, saturating at 255, reset 0 (release 1.1)
0x20     SHIFT0        RO    byte j: shift of pulse j, signed (-8 to +8)
0x24     SHIFT1        RO    pulses 4 to 7
...      ...                 ...
0x3C     SHIFT7        RO    pulses 28 to 31
0xFC     RP_STATUS     RW1C  [0] ABORTED: a request held through a register-port
                             reset was answered without being executed, and
                             ``rp_rdata`` of that answer is undefined. Writing
                             1 clears it.
=======  ============  ====  =====================================================

Every register but ID reads zero after the reset of its domain.

SHIFTn holds the shifts of pulses 4n to 4n + 3, pulse 4n in bits [7:0]. An
absent pulse reads 0. RP_STATUS lives in the front end and is reset by
``reg_rst_n``. Every other register lives in the core and is reset by
``rst_n``.

Release 1.1 adds SKIPPED and reads version 2 in ID. Release 1.0 reads
version 1 and has no SKIPPED, so 0x1C reads zero there like any unlisted
address. Software tells the two apart by the version.

STATUS:

=======  ===========  =========================================================
bits     name         meaning
=======  ===========  =========================================================
[0]      DONE         a dwell has been processed and read out; cleared only by
                      CLEAR_DONE or the core reset
[1]      ARMED        armed, waiting for a dwell boundary
[2]      CAPTURE      a dwell is being captured or aligned
[3]      PROCESS      a dwell is being processed or read out
[4]      ARM_HELD     an ARM written during processing waits for the end
[5]      SHORT        a profile of the current or last dwell ended before its
                      last gate bin
[6]      OVERRUN      a profile of the current or last dwell was not captured
                      because its envelope half was busy
[15:8]   DWELLS       completed dwells, modulo 256
[21:16]  PULSES       pulses of the current or last dwell (0 to 32), counted
                      at the pulse's ``wi_sop``
[31:24]  EXTRA        profiles beyond the 32nd, up to and including the one
                      with ``wi_eod``, saturating
=======  ===========  =========================================================

SHORT, OVERRUN, PULSES, EXTRA, ALIGN_CYCLES, PRESENT and the shifts are
cleared when a dwell's capture starts. ARM during capture drops the pulse
whose capture has not ended (it is not present and has no shift), while the
alignment jobs already in flight still record their shifts and ALIGN_CYCLES.

Skipped profiles
~~~~~~~~~~~~~~~~

In release 1.1 the core keeps a running count of the profiles that pass
through without being captured or counted in EXTRA. Every valid ``wi_sop``
adds one to it unless it gets a pulse number or EXTRA counts it, and the
count stops at 255. A ``wi_sop`` gets a pulse number when it starts a
capture (pulse 0) or opens the next pulse of the capture in progress. When
a capture starts, the running count is copied into SKIPPED and cleared,
and the ``wi_sop`` that starts it is not counted. SKIPPED therefore holds
the profiles lost between the start of the previous capture (or the core
reset) and the start of the current or last one, and keeps that value
during the whole dwell and after it.

EXTRA counts a valid ``wi_sop`` in any state when all of these hold:

- EXTRA is below 255.
- An earlier ``wi_sop`` opened pulse 31 and did not carry ``wi_eod``.
- No ``wi_eod`` has come since, before this cycle. A ``wi_sop`` that
  carries ``wi_eod`` is still counted.
- No ARM has reached the capture unit during capture or alignment since,
  before this cycle.

A dwell that reaches pulse 31 without ``wi_eod`` thus goes on counting in
EXTRA while it is aligned and processed, and after DONE, until the next
``wi_eod``. Those profiles are not counted in SKIPPED.

The host can check SKIPPED from its own counts. With S the number of valid
``wi_sop`` from one capture start (inclusive) to the next (exclusive), and
PULSES and EXTRA as they read just before the next start, that start copies
min(255, S - PULSES - EXTRA). Neither PULSES nor EXTRA changes after the
``wi_eod`` that precedes a start, so a read between the two, where the gap
leaves time for one, returns the values that the start uses. For the first
start after the core reset, S counts from the reset, and PULSES and EXTRA
are 0.

As an example, take dwells of 64 profiles, 560 cycles apart, with ARM
written during each processing. Pulses 0 to 31 are captured, profiles 32 to
63 are counted in EXTRA, and the next dwell passes while the block
processes and then waits armed for its end. Every other dwell is captured,
and from the second capture on SKIPPED reads 64.

Where requests meet
-------------------

=======================================  =====================================
case                                     outcome
=======================================  =====================================
GATE or FRACTION written during a dwell  applies to the next dwell; the
                                         running one keeps the values latched
                                         at its first ``wi_sop``
ARM while idle                           armed; capture starts at the first
                                         ``wi_sop`` after a ``wi_eod`` (or
                                         after the core reset)
ARM while armed                          no change
ARM during capture or alignment          capture stops, the jobs in flight
                                         finish, the dwell is discarded, and
                                         the block is armed again
ARM during processing or read-out        ARM_HELD; armed when the dwell is
                                         done
ARM and CLEAR_DONE in one write          DONE is cleared, then the ARM acts
                                         as above
dwell done with DONE already set         DONE stays set, DWELLS increments
STATUS, SHIFTn, PRESENT or ALIGN_CYCLES  the value at the time of the read;
read while they change                   each register is read in one cycle,
                                         so its fields are consistent
register-port reset during a transfer    ``rp_ack`` low; the core finishes the
                                         access at most once; see the
                                         specification's reset rules
core reset during a transfer             an access that the core had executed
                                         may still be acknowledged with its
                                         data up to two ``reg_clk`` cycles
                                         into the reset; one whose acknowledge
                                         was not yet seen waits until the core
                                         is out of reset and is executed again
                                         on the reset state
dwell done and CLEAR_DONE in one cycle   DONE stays set
``res_ready`` low during read-out        the read-out waits; processing of
                                         the next dwell cannot start earlier
profiles of a later dwell during          pass through, not captured, not
processing                               counted in EXTRA; counted for
                                         SKIPPED in release 1.1
=======================================  =====================================

In release 1.1 the running count and SKIPPED meet other events as follows.
In every state, a ``wi_sop`` that EXTRA counts is not counted for SKIPPED.

=======================================  =====================================
case                                     outcome
=======================================  =====================================
``wi_sop`` that starts a capture         not counted; SKIPPED takes the
                                         running count as it stood before
                                         this ``wi_sop``, and the running
                                         count restarts from 0
``wi_sop`` at a running count of 255     the count stays at 255
SKIPPED read in the cycle of the copy    the value before the copy, which is
                                         made in the ``clk`` cycle in which
                                         a capture starts; a read in any
                                         later cycle returns the new value
``wi_sop`` in the cycle of an ARM        by the state of the capture unit
                                         when the ARM reaches it, as in the
                                         table below
core reset (``rst_n``)                   the running count and SKIPPED are
                                         cleared; around the reset a
                                         ``wi_sop`` reaches the count
                                         exactly when the stream passes it
                                         to ``eo_sop``
register-port reset (``reg_rst_n``)      the running count and SKIPPED keep
                                         their values and go on counting
=======================================  =====================================

ARM reaches the capture unit in the ``clk`` cycle after the core executes
the write to CTRL. The capture unit is then in one of six states, which the
host sees through STATUS. A ``wi_sop`` in that cycle is treated as follows.

=======  =======================  ============================================
state    STATUS                   the ``wi_sop``
=======  =======================  ============================================
IDLE     ARMED, CAPTURE and       is counted. It cannot start a capture even
         PROCESS low              at a dwell boundary. Unless it carries
                                  ``wi_eod`` it clears the boundary flag, so
                                  the capture waits for the next ``wi_eod``.
ARMED    ARMED                    starts the capture at a dwell boundary and
                                  is then not counted, else is counted. The
                                  ARM has no effect.
CAPTURE  CAPTURE, pulses being    gets no pulse number and is counted, and
         captured                 the dwell is discarded. Once pulse 31 has
                                  been opened, EXTRA counts it instead.
ALIGN    CAPTURE, capture over,   is counted, and the dwell is discarded.
         jobs in flight           When the dwell reached pulse 31 without
                                  ``wi_eod``, EXTRA counts it instead.
ABORT    CAPTURE, after an ARM    is counted. The ARM has no further effect.
         during capture or
         alignment
PROCESS  PROCESS                  is counted. When the dwell reached pulse 31
                                  without ``wi_eod``, EXTRA counts it
                                  instead. The ARM is held (ARM_HELD).
=======  =======================  ============================================

Resets
------

Both resets are asynchronous, active low, and must be held for at least
100 ns (4 ``reg_clk`` periods) with both clocks running. The host lowers
``rp_req`` during a register-port reset. A request raised after
``reg_rst_n`` rises is executed once, as soon as both domains are out of
reset.

Scan
----

In ``shift`` mode (``test_mode`` and ``scan_en`` high) every flop shifts on
``clk`` from ``scan_in[c]`` to ``scan_out[c]`` on chain c. The chain order
and lengths are in the scan chain description that the flow writes.
