Hand-off views of afu
=====================

The macro is handed to the row and to chip integration as a set of views,
all written from the routed database that sign-off judges (the ``odb`` of
``signoff/afu.toml``). ``make views`` writes them into ``build/afu_views``:

=========================  =====================================================
file                       contents
=========================  =====================================================
``afu.gds``                the macro's GDS, as the flow merged it
``afu.lef``                abstract: outline, pins, obstructions
``afu.v``                  final netlist, antenna diodes included
``afu_slow.lib``           timing model at 1.08 V, 125 C (SRAMs at 125 C)
``afu_typ.lib``            timing model at 1.20 V, 25 C
``afu_fast.lib``           timing model at 1.32 V, -40 C (SRAMs at -55 C)
``afu_slow.spef`` etc.     the parasitics that each model was written from
``afu_slow_latency.tcl``   the mean clock arrival at the flops, each clock, at
etc.                       that corner: midway, late and early (Tcl, generated
                           beside each model)
``afu.sdc``                functional constraints as the timer read them
``afu_scan_chains.tsv``    scan chains: chain, position, instance, edge
=========================  =====================================================

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks each layer that holds
shapes over the bounding box of the macro's shapes. That box stops 6.93 um
short of the north edge (run r09), where no pin or shape reaches. The macro
owns Metal1 to TopMetal1 over its whole outline, so
``flow/views/write_abstract.tcl`` puts one rectangle over the die on each of
these six layers in place of the writer's obstructions. The pins lie under
it, as they lay under the writer's, and are reached at the edge from
outside. Nothing above TopMetal1 is blocked, since TopMetal2 belongs to the
chip. The script reads the LEF back and refuses it unless:

- the macro has the die's size,
- every port is a pin of the same name, direction and use, with exactly the
  layout's shapes, and no pin is extra,
- every signal pin touches the edge, and the supplies lie on TopMetal1 only,
- each ``wi_`` pin faces its ``eo_`` pin on the same layer and track.

``make views`` then runs the obstruction check on the LEF
(``flow/views/check_obstructions.tcl``) and removes the LEF unless:

- on each of Metal1 to TopMetal1, every point of the outline is blocked or
  lies in a pin shape of that layer,
- nothing is blocked on TopVia2 or TopMetal2,
- no obstruction leaves the outline.

``make check-obstructions`` runs the same check on ``build/afu_views/afu.lef``
or on the LEF that ``OBSTRUCTION_LEF`` names, and fails when the file is
missing. ``tests/cases/lef_north_band_open.lef`` holds two pins and the
obstructions of release 1.0, and the check fails on it:

.. code-block:: text

   Metal1    obstruction rectangles 1, outline blocked 99.4850%, open outside pins 13016.20 um2
   FAIL Metal1 is open over 13016.20 um2 within (0 1338.75) to (1878.24 1345.68)
   ...
   TopMetal1 obstruction rectangles 1, outline blocked 99.4850%, open outside pins 13016.20 um2
   FAIL TopMetal1 is open over 13016.20 um2 within (0 1338.75) to (1878.24 1345.68)
   OBSTRUCTION CHECK FAILED: 6

On the shift-hold layout rebuilt for release 1.1 (the database that the ECO
starts from), the writer alone leaves the same band open, 13,016.20 um2 on
each layer from y = 1,338.75 um up. The LEF that the script writes from it
has one rectangle over the die on each of the six layers, passes the check
with the whole outline blocked on every layer, and gives the committed pin
table unchanged.

Timing models
-------------

Each Liberty file comes from an OpenROAD session of its own in which only
that corner's cells and SRAMs are loaded, because with several corners in
one session every model gets the slow clock-to-output. ``write_timing_model``
gives:

- setup and hold of every input to the clock that captures it,
- clock-to-output of every output as a table against load,
- the clock's least and greatest insertion to the registers
  (``min_clock_tree_path``, ``max_clock_tree_path``).

It leaves out port delays, loads and derates, so the level above applies
its own. The macro's port budgets count from the mean clock arrival at its
flops, which the model does not give, so the same session writes that mean
for ``clk`` and ``reg_clk`` into ``afu_CORNER_latency.tcl``: midway between
early and late, and the mean late and the mean early arrival with the
constraints' derates, which a register taken as reference gives a budget in
setup and in hold. The row's constraints read it (*Row of four macros*,
section Timing). Clock uncertainty is not in the model either. The models
hold functional mode only, with ``test_mode`` and ``scan_en`` low.

The level above derates the model's clock-to-output arcs as cells, but not
its setup and hold checks, which would then leave out the on-chip variation
of the macro's own data and clock paths: about 5% of both, up to 0.30 ns
of hold on ``rp_wdata[6]`` at the slow corner, where the data passes three
delay cells. So each input check is measured again, in a session of its own
before the model's (``flow/views/measure_inputs.tcl``, with
``flow/views/input_checks.tcl``): the data delay from the pin less the
capture clock's insertion plus the register's setup, or the reverse for
hold, worst over every endpoint, from an unclocked arrival at zero, once
without derates and once with them. The writer refuses the model unless
every setup and hold arc equals the first figure within 1 ps, and then
writes the second in its place. All 266 checks are scalars, since the
inputs have no slew.

The timer's netlist is written from the database by
``flow/views/write_netlist.tcl``. The flow's ``6_final.v`` leaves out every
physical-only cell, the antenna diodes too, whose pins load their nets: on
``rp_wdata[6]`` a buffer drove three diodes, 3.9 fF, and the hold check read
15 ps apart at the typical corner. The written netlist keeps every cell with
a signal pin and leaves out only fill and decap.

The session reads ``constraints/afu_views.sdc``, which is
``afu_func.sdc`` without its driving cells. OpenSTA has no command that
removes a driving cell, so the file reads ``afu_func.sdc`` with
``set_driving_cell`` turned off. Otherwise the buffer that drives ``clk``
would be counted into every arc, and the row would count its own clock net
on top. The session proves that the drive is gone in two ways: the
constraints as OpenSTA writes them back hold no ``set_driving_cell``, and
every input has a slew of zero.

Two corrections follow the model:

- ``write_timing_model`` takes the load axis of a clock-to-output table as
  the driver's whole load, and drops the driver's own net inside the macro.
  An output driven over a long net (a scan chain's last flop, 0.2 pF) then
  comes out up to 0.9 ns too fast at the slow corner. Each output table is
  read again at the inner net's capacitance plus the outer load.
- The supplies come out as plain inputs. They become ``pg_pin`` groups with a
  ``voltage_map``, as the LEF has them.

The session reads the SPEF only after the constraints. OpenSTA reduces each
net with the port load of its first timing after the SPEF, and keeps that
reduction when the model sets the loads aside, so the other order counts
the constraints' 10 fF twice in every output arc.

Parasitics
----------

The kit's extraction rules for OpenRCX are nominal only. Sign-off extracts
once with them and scales the capacitance by 1.12 for the slow corner and
0.88 for the fast one. The views take sign-off's three files, so that they
time the macro as sign-off does. ``make views`` writes them with a sign-off
run of its own (``--only parasitics``, into ``build/signoff/afu.views``);
``VIEWS_PARASITICS`` can name another run's folder instead.

Checking the views
------------------

``make check-views`` times the macro in OpenSTA on its netlist (``afu.v``)
and each corner's SPEF, with the views constraints, and compares every arc
of that corner's view with the figure that the timer gives for it:

- input setup and hold to each clock edge, for a rising and a falling input,
  measured as the writer measures them (``input_checks.tcl``), with the
  derates. Here the check holds the file and the netlist to the database's
  figures; whether the method is right is judged by the flat timing of the
  row below.
- clock-to-output for each launching edge and output edge, at the
  constraints' 10 fF, against both the latest and the earliest arrival,
  since one table serves both.
- the least and greatest clock insertion.

An arc agrees when it is within 3% of the timer's figure, or within 5 ps
where 3% is less. The floor matters only for checks near zero, which would
otherwise be held to a fraction of a picosecond. An arc that is in the view
and not found in the macro, or the reverse, fails like a miss. The full
table of each corner is in ``build/afu_views/work/compare_CORNER.tsv``.

The fault ``views_parasitics`` in ``signoff/afu.toml`` writes the fast view
from the slow corner's SPEF, and ``make check-views`` must then fail.

Flat timing of the row
----------------------

``make check-flat-row`` times ``afu_row`` in OpenSTA twice:

- flat, with the row's netlist and the four macros' final netlists, the
  row's SPEF and each macro's SPEF read with ``-path u_afuK``,
- on the views, with the row's netlist and the view of the corner.

Each runs at the slow and the fast corner, one corner to a session. Flat
timing runs in both modes (``afu_row_func.sdc``, ``afu_row_shift.sdc``); the
views hold functional mode only, so shift is timed flat alone. Until the
row's routed run exists, the row's synthesized netlist stands in, without
row parasitics, and the target says so.

A boundary is one interface of one instance in one direction: from the
row's inputs into ``u_afuK`` (stream, image, register port, scan, resets),
from ``u_afuK`` to the row's outputs, or along the stream from ``u_afuK`` to
``u_afuK+1``. For each we report the worst setup and hold path. The check
fails when:

- a boundary misses setup or hold flat, in either mode,
- a boundary misses on the views,
- the views' slack exceeds the flat slack by more than 3% of the core clock
  period (0.25 ns).

The views may be pessimistic by any amount. The last rule bounds how far a
boundary can pass on the views while it fails flat.

Paths under a ``set_max_delay -ignore_clock_latency`` bound form boundaries
of their own, marked *(bounded)*: the resets, and in functional mode the
``clk`` to ``reg_clk`` crossing from ``scan_in[3]`` into chain 3 and from the
register-port flops out of ``scan_out``. A view folds the macro's clock
insertion into its check, and such a bound leaves clock latency out, so on
the views those paths read optimistic by about that insertion (2.4 ns at
the slow corner). The flat figure alone judges them: the table prints
*flat judges* and the rule on optimism does not apply.

The row's port budgets count from the mean clock arrival at its registers.
Flat, those are the macros' flops, about 2.4 ns behind the macro's clock pin
at the slow corner, and the reference register's arrival is late in setup
and early in hold. On the views, a virtual clock stands in, whose latency is
the mean arrival at the macros' clock pins plus the macro's mean insertion
from its latency file, late for setup and early for hold
(``constraints/afu_row_ports.tcl``). The table prints both references,
midway, for each corner.

Results
-------

We ran ``make views``, ``make check-views`` and ``make check-flat-row`` on the
final layout of afu and the row routed on these views, both from the build
of run r09 (commit fb4673c). The views come out in about four minutes, the
sign-off extraction included.

``make check-views`` passes at all three corners, with 650 arcs each. The
input checks and the insertion agree to 0.1 ps. The worst output arc is
8.1 ps early at the slow corner (``rp_rdata[21]`` falling, 0.16%), 5.8 ps
at the typical and 4.1 ps at the fast one (0.19%); ``eo_i[8]`` agrees to
0.2 ps. The fault ``views_parasitics`` fails the check (613 of 650 arcs out
in run r07).

Until run r08 every output arc was late by about the same share: 1.55% at
the slow corner (46 ps on ``eo_i[8]``), 1.57% at the typical and 1.49% at
the fast one. The cause was the order of the writer's session. OpenSTA
reduces each net with the port load that it sees at the first timing after
the SPEF, and keeps that reduction whatever load is set later. The writer
read the SPEF after the constraints, so the reduction held their 10 fF, and
``write_timing_model`` then added its own load on top: each table carried
the 10 fF inside as well as on its load axis. A session on the macro shows
it: with the constraints' load ``output5639/X``, which drives ``eo_i[8]``,
sees 11.4 fF and the port is reached at 2.954 ns (falling, slow), and a
``set_load 0`` after the SPEF leaves both unchanged; with the load set to 0
before the SPEF it sees 1.4 fF and 2.913 ns. The view's table gave
2.958 ns at its first load of 1 fF, the macro's figure at about 10 fF more.
The writer now unloads the outputs before it reads the SPEF
(``write_timing_view.tcl``). What was tried before and ruled out: the
interpolation of the table, the antenna diodes, and a derate that the
writer keeps.

``make check-flat-row`` passes. The worst slack in ns over the four
instances, functional mode:

==================================  =====  ======  ======  ======  ======
boundary                            check  flat    views   flat    views
                                           slow    slow    fast    fast
==================================  =====  ======  ======  ======  ======
stream into ``u_afu0``              setup  1.945   1.961   3.170   3.155
stream into ``u_afu0``              hold   0.532   0.529   0.143   0.159
``u_afuK`` to ``u_afuK+1``          setup  4.307   4.358   6.712   6.725
``u_afuK`` to ``u_afuK+1``          hold   1.020   1.008   0.358   0.354
stream out of ``u_afu3``            setup  1.809   1.464   3.121   2.991
stream out of ``u_afu3``            hold   0.535   0.197   0.219   0.053
image into ``u_afuK``               setup  0.863   0.906   3.328   3.318
image into ``u_afuK``               hold   0.507   0.478   0.114   0.125
image out of ``u_afuK``             setup  3.638   3.081   4.345   4.147
image out of ``u_afuK``             hold   0.717   0.485   0.250   0.118
register into ``u_afuK``            setup  8.990   9.030   11.559  11.568
register into ``u_afuK``            hold   1.852   1.825   0.314   0.310
register out of ``u_afuK``          setup  9.636   9.213   11.781  11.612
register out of ``u_afuK``          hold   1.638   1.366   0.236   0.108
scan into ``u_afuK``                setup  2.593   2.735   3.983   3.998
scan into ``u_afuK``                hold   0.504   0.496   0.151   0.166
scan out of ``u_afuK``              setup  2.653   2.321   3.992   3.866
scan out of ``u_afuK``              hold   0.614   0.271   0.235   0.068
scan into ``u_afuK`` (bounded)      setup  0.067   6.046   2.956   5.498
scan out of ``u_afuK`` (bounded)    setup  4.186   1.556   4.701   3.599
reset into ``u_afuK`` (bounded)     setup  3.157   5.515   4.187   5.200
==================================  =====  ======  ======  ======  ======

Outside the bounded rows the views read from 0.557 ns pessimistic to
0.142 ns optimistic against flat. In shift mode, timed flat only and
with ``scan_en`` as a tester input, the worst setup slack is 12.94 ns and
the worst hold slack 0.441 ns (slow) and 0.140 ns (fast). The bounded
crossing from ``scan_in[3]`` keeps 67 ps of setup flat at the slow corner;
it is read only in test mode, where every flop runs on ``clk``.

On release 1.1's views (run r11, commit 39025bb: the ECO's second round and
the row routed on its views) ``make check-views`` passes at all three
corners with 650 arcs each; the worst output arc is 8.1 ps early at the
slow corner (``rp_rdata[21]`` falling), 5.9 ps at the typical and 4.1 ps at
the fast one. ``make check-flat-row`` passes: outside the bounded rows the
views read from 0.560 ns pessimistic to 0.144 ns optimistic against flat,
the bounded ``scan_in[3]`` crossing keeps 67 ps of setup flat at the slow
corner, and in shift mode the worst hold slack is 0.443 ns (slow) and
0.161 ns (fast).

Three faults were found on the way and mended: without the derated checks,
``make check-flat-row`` read the views up to 0.52 ns optimistic on the
register port; with one latency for setup and hold, 0.32 ns on the scan
inputs; and with the flow's final netlist, ``rp_wdata[6]`` missed the views
check by 3.2% at the typical and fast corners. The earlier run r04 of this
check failed on the reference and on the ``clk`` to ``reg_clk`` crossing,
both since constrained in the row (*Row of four macros*, section Timing).

Not checked: the views in shift mode (they are written in functional mode,
where ``scan_en`` is held low, so the row's own shift timing sees no check
at the macros' ``scan_en`` pins and flat timing alone times it), the views'
antenna data (the abstract has none), and power in the Liberty files, which
``write_timing_model`` does not write.
