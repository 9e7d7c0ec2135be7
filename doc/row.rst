Row of four macros
==================

``afu_row`` places four hardened ``afu`` macros side by side, west to east,
as ``u_afu0`` to ``u_afu3``, all in R0. Each macro's ``eo_`` pins lie on the
next macro's ``wi_`` pins, so the stream crosses every boundary by abutment
alone. Below the macros runs a strip of standard-cell rows with the row's
port buffers and its clock and reset trees, and a narrow strip at each end
holds the buffers of the stream ports. The row contains no other logic. It
is timed on the macro's Liberty views and built from its LEF abstract; the
GDS merges the macro's GDS and the SRAMs'.

``make row-final`` runs the flow (``flow/afu_row/config.mk``) into
``build/afu_row_layout``. The floorplan, pin, macro, strip and grid scripts
in ``flow/afu_row`` take every size from the macro's abstract and the
settings in the configuration. ``make row-feed-points`` writes the supply
feed points of both levels (see `Supply`_).

Outline
-------

The width is the four macros plus an end strip and a margin at each end, and
the height is the macro plus the south strip, a margin below it and a gap of
one Metal3 track above it:

.. code-block:: text

   width  = 2 x (3.84 + 15.36) + 4 x 1,878.24 = 7,551.36 um
   height = 3.78 + 10 x 3.78 + 0.42 + 1,345.68 = 1,387.68 um

==============================  ==============================================
item                            figure
==============================  ==============================================
die                             7,551.36 x 1,387.68 um (10.48 mm2)
core                            (3.84, 3.78) to (7,547.52, 1,387.68) um
macros                          lower-left corners at x = 19.20 + k x 1,878.24,
                                y = 42.00 um
south strip                     10 rows, 37.80 um, with 3.78 um below it
end strips                      15.36 um (32 sites) at each end
TopMetal1 strap pitch           75.285 um
==============================  ==============================================

The gap of 0.42 um keeps the top rail of the strip, which reaches 0.22 um
above its row, out of the macros' obstruction, and the macros stay on the
Metal3 track grid, so their stream pins stay on track.

The end strips carry the only TopMetal1 straps that run the full height, and
those join the strip's TopMetal2 straps to the straps over the macros. One
strap pattern must put a pair in the middle of both, so the distance between
their middles must be a whole number of strap pitches. The pitch is trimmed
from 75.6 um to fit: (4 x 1,878.24 + 15.36) / 100 = 75.283 um, or 75.285 um on
the manufacturing grid. pdngen cuts a strap that comes within about 3 um of a
macro, and the end strips are 32 sites wide so that each pair keeps more than
4 um from the macro beside it.

Pins
----

Every row pin lies on the layer of the macro pin that it serves.

===========================  ======  ==========================================
ports                        edge    place
===========================  ======  ==========================================
``wi_*`` (35)                west    y and layer (Metal3) of ``u_afu0``'s pins
``eo_*`` (35)                east    y and layer (Metal3) of ``u_afu3``'s pins
``iK_*`` (4 x 110)           south   right below the pin of ``u_afuK``
``clk``, ``rst_n``,          south   below the middle of the row, at each
``reg_clk``, ``reg_rst_n``,          pin's offset from the macro's centre
``test_mode``, ``scan_en``
===========================  ======  ==========================================

The stream pins keep the macros' heights, so a second row would abut this
one as the macros abut each other.

The router draws nothing for the stream nets between neighbours, because
their pins touch. After detailed routing each of them gets one wire along
its two pin shapes, which adds no metal but lets extraction find the net.

South strip
-----------

Every port has a buffer of its own (``sg13g2_buf_2``) in the strip, under
the macro pin that it serves, or in an end strip for the stream. The macro's
abstract carries no antenna data, so an ``sg13g2_antennanp`` stands beside
every macro input, in the strip's top row under the pin, and beside every
buffer that a macro output drives. The strip script places each cell on the
nearest free sites to its pin and fixes it, and no later step moves, sizes
or removes it.

Each shared port drives the four macros through a tree whose two halves are
mirror images: a root buffer at the port, a repeater and a branch buffer
each way, 934 um apart, and a leaf buffer under each macro pin. The trunk
buffers are ``sg13g2_buf_8`` and the leaves ``sg13g2_buf_4``. The clock trunks
are drawn 0.6 um wide and kept on Metal4 and Metal5, so that the router
cannot give the two halves different layers. The clock tree builder is
given only the port nets, so it builds nothing.

==========================================  =====
cells                                       count
==========================================  =====
port buffers                                510
tree buffers (6 trees of 9)                 54
antenna diodes                              534
total                                       1,098
==========================================  =====

The cells take 8,589 um2, 3% of the south strip. The strip is kept at ten
rows so that the vertical wires from the south pins to the macro pins have
room beside the cells.

Power grid
----------

- Metal1 rails in every row.
- TopMetal1 straps north to south, 2.2 um wide, in pairs at a pitch of
  75.285 um (Outline above). Over the macros they are cut, so they remain
  in the south strip and, over the full height, in the two end strips.
- TopMetal2 straps east to west over the whole row, 10 um wide, in pairs at
  a pitch of 100 um, the first pair centred on the south strip. They are the
  row's supply pins.
- A macro grid joins every TopMetal2 strap to each macro TopMetal1 supply
  strap that it crosses: 25 straps a net in each macro, 13 crossings each.

Supply
------

The static drop limit of 3% a rail is shared as 2% in ``afu`` and 1% in
``afu_row``, so each level is fed where the level above feeds it.

``afu`` is fed where the row's TopMetal2 straps cross its TopMetal1 supply
pins: 325 points a net, one every 100 um along each of its 25 straps.

Neither the requirements nor the specification give the chip's supply bumps
or pads. We assume a flip-chip area array, since a pad ring could feed a row
7.5 mm long only from its ends. The bumps are taken on a 200 um grid, a
usual pitch for solder bumps on a die of this size, with VDD and VSS
alternating along each bump row and from row to row. Bump rows lie over
every second TopMetal2 pair, so each bump joins the strap of its own net
beneath it. That gives 130 VDD and 129 VSS bumps over the row. A chip with
a coarser array or a pad ring must check the row's drop again with its own
feed points.

===========  =========  =============  ==========  =====  ====
level        power      feed points    worst drop  limit  run
===========  =========  =============  ==========  =====  ====
``afu``      60.3 mW    325 a net      0.103%      2%     r09
``afu_row``  241.7 mW   130 and 129    0.125%      1%     r09
===========  =========  =============  ==========  =====  ====

Both figures are static drops at the typical corner on the workload of the
macro's testbench. The row's figure counts each macro at the power of the
macro's own run (60.3 mW in run r06).

Timing
------

The row holds no register of its own. Its port budgets are the macro's
(4.2 ns on the stream, 3.3 ns on the image and scan ports, 11 ns on the
register port) and count, as the macro's do, from the mean clock arrival at
the macros' flops. ``constraints/afu_row_ports.tcl`` gives both SDC files
that reference:

- Timed flat (each macro by its netlist and SPEF), ``at_mean_arrival``
  finds the macros' flops.
- On the macro's views the flops are hidden. The budgets then count from a
  virtual clock (``clk_ports``, ``reg_clk_ports``) whose latency is the
  mean arrival at the four macros' clock pins plus the macro's own mean
  insertion delay at the corner of the session, which ``make views``
  writes beside each Liberty view (``afu_CORNER_latency.tcl``). Both terms
  are taken late for setup and early for hold (``set_clock_latency -max``
  and ``-min``), as the reference register's arrival is taken flat.
- Before the views exist (the early run in CI), the macro's clock pin
  clocks nothing and the virtual clock has no latency.

The ports of one clock that meet a macro pin timed against the other
(``scan_in[3]`` and ``scan_out[3]``, whose chain runs through the
register-port front end) are bounded to one ``clk`` period without a hold
check, as the macro bounds its own crossings. In shift mode the tester
holds ``reg_clk`` low, since each macro's clock mux passes ``clk``.
``signoff/afu_row.toml`` lists these crossings, and the resets, with their
reasons: sign-off's reset scheme wants the synchronizer's flops, which the
view hides, so the row lists the resets as ``other`` and each macro's own
run checks the synchronizers.

The row's synthesized netlist is its four instances and no other cell, so
its planned size (``cells`` in ``signoff/afu_row.toml``) is 4; the strip's
1,098 cells come from the flow.

The mirrored trees bring ``clk`` to the four macro pins about 1.0 ns after
the row's pin at the slow corner. The flow runs no timing repair, since
each path is a port, one fixed buffer and a macro pin.

On the views of run r07 (the macro of run r06, input checks derated) the
row's sign-off timing passes at every corner in both modes: setup +0.880 ns
(slow), hold +0.074 ns (fast, on ``eo_q[13]``).

Runs
----

Run r07 (commit c5df812) built the row to ``6_final.gds`` on the views of
the macro of run r06 and ran ``signoff run signoff/afu_row.toml`` whole:
29 groups pass, among them timing in both modes at three corners, DRC
(862 rules, main and extra, 0 markers; the macros are black boxes checked
by their own run), LVS, static drop (0.125% at 241.7 mW), coverage,
mutants and levels. Its one failure was ``record``, since the row had no
row in ``runs/signoff.csv`` yet; a second whole run with ``--record`` says
SIGNOFF PASS. The DRC group took 2 h 18 min: with 1,098
cells of its own the row is under the 10,000 cells above which sign-off
leaves the kit's extra rules out, so ``[decks] extra_rules`` has no effect
here, and the latch-up rules run flat on one thread.

Run r09 (commit fb4673c) built the row again on the views of the release
layout and ran its sign-off whole, plain with ``--record`` and with
``--release``. Both say SIGNOFF PASS, with setup +0.898 ns, hold +0.055 ns
(fast, the output hold at ``eo_q[13]``), 0 DRC markers, 0.125% drop at
241.7 mW, and coverage and mutants with the row's own bench alone. The worst
hold from an input to a register is +0.127 ns (fast, ``i1_res_ready``).

Run r13 (commit 184bad7) ran the sign-off of the row of release 1.1, on the
views of the ECO's layout that run r12 built, plain with ``--record`` and
with ``--release`` side by side at 8 jobs each. Both say SIGNOFF PASS, with
setup +0.898 ns, hold +0.056 ns (fast, the output hold at ``eo_q[13]``),
0 DRC markers (862 rules), 0.125% drop at 242.1 mW, coverage 99.82% and
99.25%, and 28 of 30 and 19 of 20 mutants. The DRC group took 2 h 51 min;
the latch-up rules alone took 2 h 40 min on one thread.

The antenna check cannot see into the macro's inputs, which is why the
diodes stand beside them. Flat timing of the row, against the views:
*Hand-off views of afu*, section Flat timing of the row.
