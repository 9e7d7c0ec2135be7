Verification
============

The macro is verified by a self-checking testbench that compares every image
magnitude, shift and status field with the reference model bit for bit. The
model (``model/afu_model.py``) computes each case once, through
``tests/make_cases.py``, and writes it to ``tests/cases``. The testbench reads
the case, plays its profiles into the west pins among noise and other traffic,
and checks the ports in every cycle. The row is verified by the same
testbench built around ``afu_row``, with runs of its own for all four
instances at once.

Testbenches
-----------

``tb/afu_tb.sv`` drives the stream, the register port and the image sink of
one ``afu`` at the falling clock edges. In every cycle it checks that the east
stream repeats the west stream two cycles later, that ``res_valid`` and
``res_data`` hold until a transfer, and that the register handshake keeps its
four phases. A run is chosen with ``+test=NAME``:

===============  ==========================  ===============================================
run              cases                       what it adds
===============  ==========================  ===============================================
``workload``     workload                    sustained dwell with register polling, figures
                                             for alignment and dwell time
``full_scale``   full_scale, shift_limits,   saturating corrections and butterflies, absent
                 ties                        pulses over an earlier dwell, the lag order of
                                             every tie
``profiles``     short_profiles, no_eod,     short and empty profiles, a stray ``wi_eod``,
                 overrun, far_gate,          35 profiles without ``wi_eod``, overruns, a
                 odd_tail, single_sample     gate start above 3072, two pulses that end on
                                             one sample, a dwell of one sample
``long_dwell``   long_dwell, control_b,      EXTRA with stalls in the read-out, ARM among
                 drop_waiting                the gate samples of pulse 1, ARM while pulse 2
                                             and then pulse 3 waits for the correlator
``control``      control_a to control_d      register map, ARM and CLEAR_DONE in every
                                             phase of a dwell, access in test mode
``stream``       midstream, control_a        ARM inside a dwell, a stalled read-out, a
                                             held ARM
``reset_port``   midstream                   register-port resets in every cycle of reads
                                             and writes, with the request lowered and held
``reset_core``   midstream, control_a        core resets in every cycle of a transfer, in
                                             capture and in read-out
``reset_both``   midstream, control_c        both resets in every cycle of a transfer and
                                             from random states of a dwell
===============  ==========================  ===============================================

ARM while a pulse waits for the correlator needs a pulse that claims its
envelope half while the pulse before it is still correlated. A pulse of 128
gate bins arrives in 128 cycles but is correlated in about 404 (three cycles a
bin), so the run sends drop_waiting's profiles of 128 samples at gate 0 with
pulse 1 and 2 back to back. Pulse 2 finds half 0 free, because pulse 0 had 900
cycles to finish, and its job waits about 270 cycles. It is live for its 128
gate samples, and ARM is written 50 cycles after its first one, so it lands
about 60 cycles in. The dropped pulse is absent, pulse 1 keeps its shift and
the block is armed again. A second dwell does the same for pulse 3 behind
pulse 2 (half 1).

Built with ``AFU_ROW_BENCH``, the testbench instantiates ``afu_row`` and the
stream latency is eight cycles. This build is the row's bench in
``design.json``. A macro run drives the south ports of the instance given by
``+instance=N``, while the other three keep ``res_ready`` high, put noise on
their register lines and must offer no magnitude. The nine macro runs rotate
over the four instances. The mutant check flattens the row, so a mutant lands
in one instance and is met by the macro runs on that instance and by the
row's own runs. These (``+test=row_NAME``, in ``tb/afu_row_runs.svh``) drive
every instance from a host and an image sink of its own:

===================  ===============================================================
run                  what it checks
===================  ===============================================================
``row_stream``       the row's east stream is its west stream eight cycles later,
                     through core resets of 100 ns and 300 ns, a register-port reset
                     and both, while instances 1 and 3 capture and process
``row_registers``    ID and reset values on every port, GATE and FRACTION written one
                     port at a time and on all ports at once, ARM during capture in
                     every instance, a request held through a register-port reset on
                     every port (RP_STATUS.ABORTED), access in test mode
``row_workload``     the workload dwell in every instance with different image sinks,
                     then shift_limits, ties, far_gate, overrun (profiles back to back)
                     and midstream (five idle cycles after each gate sample) in every
                     instance
===================  ===============================================================

The row's bench has these twelve runs, the most that sign-off allows:

============================  ========
run                           instance
============================  ========
``workload``, ``control``,    0
``reset_both``
``full_scale``, ``stream``    1
``profiles``, ``reset_port``  2
``long_dwell``,               3
``reset_core``
``row_stream``,               all
``row_registers``,
``row_workload``
============================  ========

``row_workload`` gives the row's activity for power (``[power]`` in
``signoff/afu_row.toml``) and its FIGURE lines, from instance 0, which takes
every magnitude when it is offered. The bench check of
``signoff run signoff/afu_row.toml --only lock,design,bench,coverage,mutants -j 4``
gives 11.2 s of simulation for the twelve runs (``rtl_simulation_s``), of which
``row_workload`` takes 2.8 s. The same check of ``signoff/afu.toml`` gives
2.6 s for the macro's nine runs.

Cases
-----

``python3 tests/make_cases.py`` writes every case. A case holds the register
settings and the expected status, PRESENT and shifts (``setup.hex``), the
profile lengths (``lengths.hex``), the gate samples (``gate.hex``) and the
expected image (``image.hex``). The generator stops if a case loses the
property that it is there for.

==============  =====  ========  ===================================================
case            gate   profiles  property
==============  =====  ========  ===================================================
workload        100    32        six scatterers with range migration and phase errors
long_dwell      100    38        the workload and six more profiles
no_eod          100    35        the workload without ``wi_eod``
full_scale      40     32        full-scale returns that saturate
shift_limits    0      13        spikes at lags -8 and +8 and some ties
ties            0      32        every lag but +8 wins a tie, and pulse 0 has the
                                 envelope 0x57FF so that every row of a
                                 correlation product is used
short_profiles  300    8         counts 128, 127, 50, 0, 0, 128, 128 and 0
far_gate        3162   6         GATE bits 11 and 10 set, a pulse that ends between
                                 sample 1024 and the gate, a count of 77 cut by the
                                 next ``wi_sop``, a dwell that ends at count 51, and
                                 a first-pass phasor whose cosine saturates
odd_tail        0      3         pulse 1 cut at count 77 by a last profile of one
                                 sample with ``wi_eod``
single_sample   0      1         a dwell that ends at its first sample
overrun         0      8         profiles of 130 samples back to back
control_a to d  20 to  3 to 6    small dwells for the control and reset runs
                390
midstream       64     4         small dwell started inside other traffic
drop_waiting    0      4         profiles of 128 samples, sent back to back so that
                                 a pulse waits for the correlator (no image)
==============  =====  ========  ===================================================

Coverage
--------

We measure line and branch coverage with the coverage check of the sign-off
command, over all runs of a level's benches. Each arm of an ``if`` and of a
``?:`` and each case item is a branch, and a module's instances count once.
The bar is 90% of lines and 90% of branches at each level. Neither
configuration has an extra bench, so a release judges the same runs.

============  =====================================  ==================  ==================
level         command                                lines               branches
============  =====================================  ==================  ==================
``afu``       ``signoff run signoff/afu.toml``       99.82% (1107/1109)  98.94% (654/661)
              ``--only lock,design,bench,``
              ``coverage,mutants -j 4``
``afu_row``   the same for ``signoff/afu_row.toml``  99.82% (1107/1109)  99.24% (656/661)
============  =====================================  ==================  ==================

``make coverage-afu`` and ``make coverage-row`` run
``signoff run signoff/afu.toml --only coverage`` and the same for
``signoff/afu_row.toml``, with the reports in ``build/signoff/afu.coverage``
and ``build/signoff/afu_row.coverage``. They take about one and two minutes at
two threads. ``make coverage-eco`` does the same for release 1.1's patched
RTL and bench (``signoff/afu_eco.toml``). ``CI_COVERAGE`` names the targets
that CI runs: ``coverage-eco`` and ``coverage-row``. Release 1.0's RTL and
bench are frozen, so CI runs its bench without coverage or mutants
(``make function-afu``), and judges both on release 1.1 (``make
function-eco``).

Exclusions
~~~~~~~~~~

The coverage tables of both configurations leave out three places that no
input can reach:

==================  =======================================  =========================================
module              point                                    reason
==================  =======================================  =========================================
``afu_capture``     ``default:`` of the state case           the dwell controller never leaves its six
                                                             state codes after reset
``afu_correlator``  ``default:`` of the state case           the correlator never leaves its five state
                                                             codes after reset
``afu_align``       saturation of the age at a record        a job's age restarts at its end, and the
                                                             job is recorded within one correlation
==================  =======================================  =========================================

The text of the last one also matches the other arm of its ``?:``, which is
reached, so two points are left out for it.

Points not reached
~~~~~~~~~~~~~~~~~~

=========================================  ==============================================
point                                      why
=========================================  ==============================================
``afu_focus``, the three waits of          with two lanes a slot issues in every cycle of
``if (issue)`` in the product, correction  these states, and the waits serve one lane,
and FFT states                             which no bench can select
``afu_focus``, ``default:`` of the         state codes 14 and 15 are never entered, but
state case                                 an exclusion of this text would also leave out
                                           a reached case item
``afu_cordic``, the idle arm under its     the gated clock runs only with ``start`` or
gated clock                                ``busy_q`` outside scan shift
``afu_align``, saturated age (``afu``      needs 65,532 cycles without a job end on one
only)                                      half, which the row's runs reach, and no port
                                           shows the age then
=========================================  ==============================================

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the benches must catch 85% and 70% of them.

======================  =====================================================  ========  ========
level                   command                                                all       control
======================  =====================================================  ========  ========
``afu``                 ``signoff run signoff/afu.toml --only lock,design,``   29 of 30  20 of 20
                        ``bench,coverage,mutants -j 4``
``afu_row``             the same for ``signoff/afu_row.toml``                  28 of 30  19 of 20
======================  =====================================================  ========  ========

The row's former bench of three runs alone caught the same 28 and 19 of the
default draw. On the draw of ``--only design,mutants --seed 2`` it caught 25
of 30, below the bar, and 16 of 20, so the macro's runs were brought into the
row's bench. With them that draw gives 26 of 30 and 17 of 20. Its survivors were
not answered with new tests, and two of them look like weaknesses of the
bench rather than changes that no port shows: the inverted ``phase != 3'd0``
of the correlator's issue in one instance, and bit 25 of ``u_ref``'s data
stuck at 0 in one instance.

The mutants of the default draw that still survive change nothing that a
port shows, and each stands in ``signoff/pending`` with its reason:

- ``afu``: a fix-up read of a word outside the pulse. Such words come last in
  a sweep and are written as zeros without their read data.
- ``afu_row``: bank 2's address held at another value while the bank is idle.
  The SRAM is not enabled then.
- ``afu_row``: ``afu_focus.ref_req_q`` without its reset. Both clocks run
  during a reset, so the flop is low one edge into it.
- ``afu_row``: an inverted bit of the remaining count of the energy stream
  reader. The extra words lie past word 63, make no request and are dropped at
  the next start.

What is not verified
--------------------

- ``LANES`` = 1 in sign-off. No bench may override a parameter, so sign-off
  simulates two lanes only, and its coverage and mutants say nothing of the
  one-lane paths of ``afu_focus``, ``afu_correlator`` and ``afu_lane``. The
  own check ``make sim-one-lane`` builds the release 1.1 bench on a one-lane
  ``afu`` (a generated copy of the bench, whose one change is ``LANES`` = 1
  on the instance) and runs sign-off's twelve runs. In run r13, eleven pass.
  The workload run fails: its register poller began a STATUS read in the
  cycle after the last magnitude was taken, before the run told it to stop,
  and the read returned DONE, which the poller takes for DONE ahead of the
  last magnitude. DONE rose after the last magnitude, so the miss is the
  bench's: the poller stops only between reads. The run read the image with
  no mismatch, ALIGN_CYCLES 561 and a dwell time of 47,842 cycles, within
  the one-lane limits of 1,120 and 56,000. One-lane coverage is not
  measured.
- Gate-level simulation and the scan shift simulation are not part of these
  runs.

Release 1.1
-----------

Release 1.1 adds SKIPPED at 0x1C and reads version 2 in ID. The frozen
testbench stays as it is, and ``eco/tb.patch`` turns it into the release 1.1
testbench (``tb/afu_tb.sv`` and ``tb/afu_row_runs.svh``). It needs no new
case: the dwells of 64 profiles are the workload's 32 profiles sent twice, and
the other new runs use single_sample and ties.

Reference
~~~~~~~~~

The testbench keeps a reference of the count in every run, from what it
drives and reads:

- It counts every valid ``wi_sop`` that it drives.
- The first ``wi_sop`` of a dwell that it pushes for capture is marked as a
  capture start. ARM is always written well ahead of that boundary, so the
  schedule decides which ``wi_sop`` starts the capture.
- At a capture start the reference becomes the count since the previous
  start, less the PULSES and EXTRA of that dwell, saturated at 255. PULSES
  and EXTRA are read from STATUS once the dwell can number no more profiles.
  A capture start without such a read fails the run.
- The core reset restarts the count and sets the reference to zero. A
  ``wi_sop`` driven in the first eight cycles after ``rst_n`` rises (fourteen
  in the row) widens the reference to a range, because the release
  synchronizers decide whether the block sees it.

SKIPPED is compared with the reference after every capture start in every
run, together with the other case registers at the end of each dwell and at
the places below. It must read zero wherever the testbench checks registers
after a core reset, and [31:8] must read zero in every comparison. The ID check
expects version 2.

Runs
~~~~

The nine runs keep their names and gain these checks:

=================  ==============================================================
run                added for release 1.1
=================  ==============================================================
every run          SKIPPED after each dwell, ID version 2
``long_dwell``     SKIPPED after ARM in the gate of pulse 1 and after each ARM
                   while a pulse waits for the correlator
``control``        0x1C in the register map after reset, SKIPPED zero in test mode
``reset_port``     three lost profiles, then a register-port reset before the
                   dwell; SKIPPED at its start and after the reset sweeps
``reset_core``     SKIPPED after the sweeps in traffic, after a core reset in
                   capture, and after a core reset in read-out that cleared a
                   running count, with two lost dwells before the next capture
``reset_both``     SKIPPED at the start of each dwell after both resets from a
                   random state, and two lost dwells before the last dwell
=================  ==============================================================

Three runs are new, so the macro's bench has twelve:

====================  ===========================================================
run                   what it checks
====================  ===========================================================
``skipped_waiting``   the workload's profiles as dwells of 64, 560 cycles apart,
                      with ARM written while the first is processed; the block
                      waits armed through the whole second dwell, and the third
                      reads SKIPPED 64; every address read while SKIPPED is 64
``skipped_arm``       four trials in which ARM reaches the capture unit on
                      ``wi_sop`` 5, 11, 17 and 23 of a burst of one-sample
                      profiles (PULSES gives the place); each trial's dwell reads
                      the loss of the trial before, that ``wi_sop`` included
``skipped_limits``    300 lost profiles read 255; 40 profiles right behind a
                      dwell of one sample are counted during its alignment and
                      processing; a dwell without ``wi_eod`` runs 262 profiles
                      past pulse 31, EXTRA stops at 255 and the last 7 are lost
====================  ===========================================================

The row's bench already has twelve runs, so it takes none of the new ones. Its
macro runs carry the checks above. ``row_registers`` and ``row_stream`` read
SKIPPED zero after each reset (instances 1 and 3, which capture in
``row_stream``, only after core resets), and ``row_workload`` compares SKIPPED
in every instance after each dwell.

Results
~~~~~~~

Each run was timed alone, built by ``tb/Makefile`` (Verilator at four
threads), on the frozen RTL with ``eco/rtl.patch`` applied. The frozen
testbench's nine runs took 3.0 s on the frozen RTL in the same way.

===================  ========  ======================  ===========================
run                  time (s)  frozen RTL              RTL with ``eco/rtl.patch``
===================  ========  ======================  ===========================
``workload``         0.21      fails (2)               passes
``full_scale``       0.51      fails (3)               passes
``profiles``         0.97      fails (7)               passes
``long_dwell``       0.25      fails (3)               passes
``control``          0.29      fails (2)               passes
``stream``           0.53      fails (3)               passes
``reset_port``       0.19      fails (3)               passes
``reset_core``       0.45      fails (3)               passes
``reset_both``       0.29      fails (3)               passes
``skipped_waiting``  0.46      fails (6)               passes
``skipped_arm``      0.16      fails (7)               passes
``skipped_limits``   0.44      fails (6)               passes
total                4.8
===================  ========  ======================  ===========================

On the frozen RTL every run fails at ID (version 1) and wherever SKIPPED
should read above zero, since 0x1C reads zero there. The row's twelve runs
pass on the patched RTL and fail on the frozen one in the same way.

The sign-off check of release 1.1 (``--only bench,coverage,mutants -j 4``)
passed, with the three new runs added to the run list of the release 1.1
design file:

====================  ================================================
figure                value
====================  ================================================
``rtl_simulation_s``  4.97 s for the twelve runs
lines                 99.82%
branches              98.95%
mutants               29 of 30 over all modules, 20 of 20 in control
====================  ================================================

Its one survivor is the fix-up read of a word outside the pulse in
``afu_align``, which release 1.0 lists as well. No mutant of that draw lies in
the new count or its read path, so we also changed the patched RTL by hand,
in the build folder only, and ran the twelve runs on each change, those
without their reset also from a start of all ones. Each change was caught:

=====================================================  ===============================
change                                                 failing runs
=====================================================  ===============================
the ``wi_sop`` that meets ARM in capture not counted   ``skipped_arm``
counted outside the CAPTURE state, running count       all twelve
read as SKIPPED
running count read instead of its copy                 all twelve
running count not cleared at a capture start           eight runs
every ``wi_sop`` counted, pulse numbers ignored        eight runs
every cycle counted                                    all twelve
an increment of three                                  all twelve
no saturation, or saturation at 127 or 254             ``skipped_limits``
EXTRA's limit of 255 ignored                           ``skipped_limits``
running count without its reset                        ``reset_core``, ``reset_both``,
                                                       and eleven runs from all ones
SKIPPED without its reset                              ``reset_both``, and ``control``
                                                       and ``reset_core`` from all ones
SKIPPED decoded at 0x9C or 0x3C                        all twelve
bit 8 of the SKIPPED read set                          all twelve
version 3 in ID                                        all twelve
=====================================================  ===============================

Not verified, or verified only in part, for release 1.1:

- Only the default draw of mutants was run.
- Gate-level runs: sign-off's gatesim check runs the patched bench's twelve
  runs on the resynthesized netlist and on the ECO's final netlist, each
  from the seeds seed1, seed2, seed3 and ones (run r11: 24 of 24 items
  pass). No other gate-level run was made.
- In the macro's runs at the default seed the reference was never wider than
  one value, so no run checks in which cycle after the release of ``rst_n``
  the count starts.
- ARM on a ``wi_sop`` is tried in CAPTURE alone. ARM in the cycle of a capture
  start, and ARM in alignment on a ``wi_sop``, are not tried.
- Every dwell without ``wi_eod`` gets one before DONE, so EXTRA counting on
  after DONE is not tried.
