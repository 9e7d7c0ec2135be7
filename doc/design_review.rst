Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it, working concrete cases through it. A second reading of the plan
against the requirements added cases C1 to C4, and the plan of release 1.1
(the skipped-profile count, made as an ECO) was reviewed the same way, which
gave E1 to E3. Each row gives the failing
case, its severity, the fix now in the specification, and the testbench run
(``+test=NAME``) or flow run that covers it. A run that does not exist yet
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The envelope max + 3/8 min reaches 45,056 and reads as negative in a
       signed 16 x 16 multiplier (30,000 + j10,000 gives 33,750, read as
       -31,786), so the strongest returns pick a wrong lag.
     - high
     - The envelope is halved to 15 bits in the model and the RTL; lag
       accumulators are 38 bits. The image magnitude keeps 16 bits.
     - ``test=full_scale``: full-scale and near-full-scale scatterers, every
       shift checked against the model.
   * - R2
     - Writing corrected words back as soon as they are ready collides with
       the reads of the same single-port bank, and buffering a pulse needs
       4,096 flops.
     - high
     - The correction interleaves two pulses in different banks with an odd
       read-to-write latency, and the CORDIC fills a phasor table in
       ``u_env`` during the product step.
     - ``test=workload``: FIGURE dwell_cycles against the limit, and the
       image compared bit for bit.
   * - R3
     - A corrected sample or a butterfly output exceeds full scale
       (30,000 + j30,000 rotated by 45 degrees gives 42,426) and wraps.
     - medium
     - Every narrowing to 16 bits rounds half up and then saturates.
     - ``test=full_scale``: a case that saturates 50 corrections in the
       first pass and 6 butterflies in the first FFT stage.
   * - R4
     - A register-port reset during a transfer makes the core execute a
       write twice, and a core reset as the acknowledge rises returns
       cleared read data with a good acknowledge.
     - high
     - Each domain sees the other's reset state. A request held high
       through a register-port reset is answered once with RP_STATUS.ABORTED
       and not executed. Holding registers are not reset. Registers have no
       side effect on read and are idempotent on write.
     - ``test=reset_port``, ``test=reset_core``, ``test=reset_both``: each
       reset alone at 100 ns in every cycle of a read and of a write, both
       together, mid-traffic, from random start states, and an access in
       the first cycle after each reset.
   * - R5
     - A profile shorter than its gate, a lost ``wi_eod`` or a 38-profile
       dwell stops or delays processing until a core reset.
     - high
     - A profile ends at the next ``wi_sop`` or at ``wi_eod`` with missing
       bins zero (STATUS.SHORT); processing starts at the ``wi_eod``
       profile or the 32nd, whichever is first; later profiles are counted
       in STATUS.EXTRA.
     - ``test=profiles``: short and empty profiles, a stray ``wi_eod`` and a
       dwell without ``wi_eod``; ``test=long_dwell``: 38 profiles.
   * - R6
     - GATE, FRACTION or ARM written during a dwell corrupts it.
     - medium
     - GATE and FRACTION are latched at the dwell's first ``wi_sop``; ARM
       during processing is held, ARM during capture discards the dwell
       after the jobs in flight and arms again.
     - ``test=control``: writes in each phase of a dwell.
   * - R7
     - The missing pulses of a short dwell hold the previous dwell's data,
       or X after power-up.
     - medium
     - Absent pulses read as zero in the first autofocus pass, and its
       correction writes the zeros back.
     - ``test=full_scale``: a 13-pulse dwell after a full one, and ``make
       check-four-state``: a short dwell from an all-X power-up with no X on
       a control output or on a valid result.
   * - R8
     - A third lane cannot be fed from single-port banks that move two
       samples an access, and the nearest-size rule would choose it.
     - high
     - ``LANES`` is 1 or 2, and 2 is built. The planned size is corrected to
       the first synthesis with its breakdown; nothing is padded.
     - Run r00 (first synthesis); FIGURE lanes and align_cycles in
       ``test=workload``.
   * - R9
     - The outline is barely wide enough for two banks side by side and
       the south pin gap; at smaller cell areas they no longer fit.
     - high
     - The first synthesis decides between banks two a row and north-south
       strips by the width rule of the specification.
     - The floorplan check in CI, and run r01 (banks two a row, core
       1,852 um wide).
   * - R10
     - SRAM input hold at the slow corner (0.8 to 1.05 ns) exceeds a flop's
       clock to output, so every SRAM input misses hold with the SRAM clock
       level with its registers.
     - medium
     - The SRAM clock pins are fed about 0.8 ns ahead of their interface
       registers; hold cells for the rest in the bank interface strips.
     - ``make check-clock-tree`` and ``make check-clock-tree-final`` (lead
       0.6 to 1.0 ns), and sign-off's hold check (runs r02 to r04).
   * - R11
     - ``u_ref`` is busy 400 of about 404 correlation cycles with one bin a
       word.
     - medium
     - The reference is held two bins a word, so ``u_ref`` needs 328
       accesses a pulse.
     - FIGURE align_cycles in ``test=workload``.
   * - C1
     - Armed while dwells arrive back to back, the block starts capturing
       in the middle of a dwell and reports a short dwell as normal.
     - high
     - Dwell boundaries are tracked at all times; capture starts only at
       the first ``wi_sop`` after a ``wi_eod`` or after the core reset.
     - ``test=stream``: arming during continuous dwells.
   * - C2
     - A request raised in the first ``reg_clk`` cycle after a
       register-port reset is taken as held through the reset and dropped.
     - high
     - Only a request that was high at every edge of the reset is held; a
       request raised after ``reg_rst_n`` rises is new and executed once.
     - ``test=reset_port``: a request raised at the first ``reg_clk`` edge
       after ``reg_rst_n`` rises, and one held through the reset.
   * - C3
     - A profile cut short by an early ``wi_sop`` lets the next capture
       overwrite the envelope half that an energy accumulation still reads.
     - medium
     - An envelope half stays busy until its pulse's energy and fix-up are
       done; a profile that finds it busy is absent and sets
       STATUS.OVERRUN.
     - ``test=profiles``: a count-0 pulse that waits for its half, and eight
       back-to-back profiles of 130 samples in which pulses 2 and 3 must
       overrun.
   * - C4
     - The done flag has no clearing rule, so a held arm can hide a
       completion or a stale done can report the next dwell.
     - medium
     - DONE stays set until CLEAR_DONE; no arm changes it; STATUS.DWELLS
       counts completions.
     - ``test=control``: DONE, CLEAR_DONE and DWELLS around a held arm.
   * - E1
     - With 64-profile dwells 560 cycles apart and ARM during processing, the
       block waits armed for the next boundary while more profiles pass and
       are counted, and the next capture start clears the count, so the host
       reads 0 during that dwell and never sees the lost profiles.
     - high
     - A running count is copied into SKIPPED when a capture starts and then
       cleared, so SKIPPED reads the profiles lost before the current or last
       dwell (16 flops, two a scan chain).
     - ``test=skipped_waiting`` of the release 1.1 bench: dwells of 64
       profiles with ARM during processing, SKIPPED checked in the next dwell.
   * - E2
     - Each of the eight chains becomes two flops longer in every instance,
       so release 1.0's scan chain description and patterns shift every
       expected bit by two places, and the chip's DRC, LVS and ID check see
       new data.
     - medium
     - The ECO writes a new scan chain description and netlist with the
       views, and the integration notes list what the chip must take again.
     - ``make check-scan-shift-eco`` on the ECO's netlist with the new
       description, and the row's sign-off on the release 1.1 views.
   * - E3
     - ARM reaches the capture unit in the cycle of a ``wi_sop`` during
       capture. The profile gets no pulse number and is not captured, and a
       count by the CAPTURE state misses it; that rule also counts during
       ALIGN and ABORT, so it cannot be described by what the host sees.
     - low
     - The count takes every valid ``wi_sop`` that gets no pulse number and
       is not counted in EXTRA, and the interface describes it so.
     - ``test=skipped_arm`` of the release 1.1 bench: ARM on a ``wi_sop``
       during capture, SKIPPED checked in the following dwell.
