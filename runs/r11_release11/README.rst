r11: release 1.1 build
======================

Commit 39025bb. The build folder of run r10 was carried on: release 1.0's
stages of ``afu`` read back up to date from their content stamps (unchanged
in content since run r10 rebuilt them from an empty cache). The ECO's first
round ran again, since ``mk/skipped.mk``, one of its stamp's inputs, had
changed after run r10 (settings moved into ``SKIPPED_SETTINGS``, same
values); it added the same 107 cells. The second round ran with the new
buffer on a long start net (below). Then the views, the row's layout
(built again from an empty folder on the new views), every own check of
release 1.1 and the sign-off runs ran in the working checkout at 39025bb,
whose only uncommitted change was ``runs/signoff.csv`` as the plain runs
renewed it. This is not a single ``make signoff`` from a clean clone: the
targets were run one by one, and release 1.0's layout comes from run r10's
cache.

.. image:: afu_skipped_small.png

The ECO's cells are marked in red: the count and its cone beside
``u_capture`` (south-west), the read-path gates near ``u_regs`` in the
south corridor, the buffers of the long chain links, and the second round's
buffers.

.. image:: afu_row_final_small.png

The row of four macros on the release 1.1 views. The abstract now blocks
Metal1 to TopMetal1 over the whole outline, so the picture shows each macro
as one obstruction.

What changed, and why
---------------------

Run r10 left setup at -0.145 ns at the slow corner, ``u_align/corr_half``
to ``u_align/shifts[70]`` and seven more ``shifts`` endpoints. The start
cell ``u_align/_2426_`` (``sg13g2_a21oi_1``) stands 314 um from its three
loads, and the first round's routing took its net again on a longer route:
58 fF on release 1.0's layout, 85 fF after the ECO, 0.967 ns for that
stage. The second round (``flow/scripts/skipped_repair.tcl``) now gives
that net a ``sg13g2_buf_4`` placed at the driver, which takes the three
loads, so that the ``a21oi_1`` drives a short wire. The round's log:

.. code-block:: text

   REPAIR sign-off parasitics: setup WNS -1.056 ns, TNS -81.975 ns; hold WNS 0.092 ns
   REPAIR fanout: u_capture/skipped_eco_n4 drove 20 loads, now 3 buffers
   REPAIR long net: u_align/_0541_ of u_align/_2426_, 3 loads now on skipped_repair_buffer3 (sg13g2_buf_4)
   REPAIR long start nets buffered: setup WNS -1.056 ns, TNS -83.188 ns; hold WNS 0.092 ns
   REPAIR setup repaired: setup WNS -1.056 ns, TNS -83.188 ns; hold WNS 0.092 ns
   REPAIR hold repaired: setup WNS -1.056 ns, TNS -83.188 ns; hold WNS 0.092 ns
   REPAIR: 4 cells added, 0 start cells changed

The session's figures are those of the flow SDC, whose worst path is
another, and its timer keeps the old 85 fF wire on the driver's net until
it is routed again, so they cannot show the gain. On sign-off's parasitics
of the routed result (OpenSTA, slow corner):

=============================================  ===========  ===========  ===========
\                                              r09 (1.0)    r10          r11
=============================================  ===========  ===========  ===========
load on ``u_align/_2426_/Y``                   58.2 fF      85.0 fF      about 6 fF
worst slack ``corr_half`` to ``shifts[70]``    +0.206 ns    -0.145 ns    +0.211 ns
=============================================  ===========  ===========  ===========

The worst path between those two flops now runs through
``u_align/_2421_``, not through the buffered net.

What the ECO added
------------------

``make skipped-image``, fill cells apart:

.. code-block:: text

   ECO CELLS sg13g2_sdfrbpq_1          16
   ECO CELLS sg13g2_nor2_1             19
   ECO CELLS sg13g2_buf_2              16
   ECO CELLS sg13g2_inv_1              12
   ECO CELLS sg13g2_nor3_1             10
   ECO CELLS sg13g2_a21o_1              8
   ECO CELLS sg13g2_nand2_1             6
   ECO CELLS sg13g2_a21oi_1             5
   ECO CELLS sg13g2_mux2_1              4
   ...
   ECO CELLS sg13g2_buf_4               1
   ECO CELLS sg13g2_antennanp           1
   ECO CELLS added 112 (fill cells apart)

By kind: 16 scan flops, 60 cells copied from the resynthesized netlist's
cones, 18 gates of the hand-written read path, 13 buffers on the long chain
links (first round); 3 fanout buffers and the long net's buffer (second
round); one antenna diode of the router. Sign-off's frozen check counts
111 cells added; by the figures of this run and of run r10 (108 and 107),
the one left out is the antenna diode.

Sign-off of ``afu_eco``
-----------------------

``make signoff-eco SIGNOFF_AFU_JOBS=6 SIGNOFF_FLAGS=--record`` (24 min):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 480 s
   PASS  slack        39 of 39 items passed, 483 s
   PASS  lvs          11 of 11 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 284 s
   SIGNOFF PASS afu_eco: 31 passed; not applicable: rebuilt, levels, record

An earlier run of the same layout (stopped after its slack group) failed
only on the pending row of the setup miss, which nothing failed under any
more; the row was removed in 39025bb.

Before and after, sign-off's figures (``runs/signoff.csv``):

======================================  ================  ================
figure                                  r09 (``afu``)     r11 (``afu_eco``)
======================================  ================  ================
setup WNS, slow                         +0.132 ns         +0.130 ns
hold WNS (shift, fast)                  +0.055 ns         +0.060 ns
power                                   60.30 mW          60.41 mW
cell area                               872,881 um2       874,782 um2
wire length                             2,901,730 um      2,918,620 um
timed endpoints                         29,179            29,291
cells added, moved, resized, removed    --                111, 0, 0, 0
nets routed again                       --                326
IR drop                                 0.103%            0.103%
======================================  ================  ================

The worst setup path is that of release 1.0, in ``u_focus`` lane 1
(``rounded_q[18]`` to ``acc_q_q[22]``). The worst hold is
``u_regs/done_reg`` to ``u_done_sync/stage1`` in shift mode at the fast
corner; functional hold is +0.094 ns (fast, an SRAM data input).

Own checks of release 1.1
-------------------------

================================  =============================================================
check                             result
================================  =============================================================
``check-clock-tree-signoff-eco``  ``clk`` 5,181 flops at 2.398 to 2.666 ns, skew 0.267 ns;
                                  ``reg_clk`` 2.565 to 2.572 ns; SRAM lead 0.692 to 0.877 ns
                                  (slow, sign-off's parasitics); fast corner printed, passes
``check-clock-tree-eco``          passes on the flow's extraction (``clk`` 2.329 to 2.599 ns)
``check-layout-eco``              passes (outline, pins, SRAM placement, utilization)
``check-scan-shift-eco``          8 chains of 659, 659, 659, 659, 659, 658, 658, 658 flops,
                                  5,269 flops, every flop on a chain, shift simulation passes
``check-four-state-eco``          passes
``views``, ``check-views``        abstract and obstruction checks pass; 650 arcs a corner
                                  within 3% or 5 ps at slow, typical and fast
``check-flat-row``                passes (below)
================================  =============================================================

Row on the release 1.1 views
----------------------------

``make row-final`` built the row again from an empty folder on the new
views (4 threads, 2 minutes), and ``make check-flat-row`` passed: outside
the bounded rows the views read from 0.560 ns pessimistic to 0.144 ns
optimistic against flat, the bounded ``scan_in[3]`` crossing keeps 67 ps of
setup flat (slow), and in shift mode the worst hold slack is 0.443 ns
(slow) and 0.161 ns (fast).

``make signoff-row SIGNOFF_FLAGS=--record`` (8 jobs, 3 h 23 min), beside the
``--release`` runs:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 2137 s
   ERROR drc          2 of 3 items passed, 12173 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../afu_row/drc/extra4.log
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL afu_row (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, goals, faults, record

The longest part of the deck's extra rules runs in one KLayout process on
the whole row; in run r09 the row's DRC took 2 h 57 min alone. Here it ran
beside the release run's copy of the same part and the ECO's runs, and the
time-out stopped it. The other parts finished; the check is failed, not
judged. ``signoff/afu_row.toml`` now sets ``patience = 5``. The figures of
the plain run: setup +0.898 ns (slow), hold +0.056 ns (fast, output hold at
``eo_q[13]``), LVS passes, IR 0.125% at 242.1 mW, coverage 99.82% and
99.25%, mutants 28 of 30 and 19 of 20, and the levels check reads the
ECO's PASS (``build/signoff/afu_eco/report.json``).

Release runs
------------

``make release-eco`` (``signoff run signoff/afu_eco.toml --release``, 8 jobs,
in ``build/signoff/afu_eco.release``):

.. code-block:: text

   PASS  faults       7 of 7 items passed, 1353 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afu_eco: 32 passed; not applicable: rebuilt, levels

The release run caught all seven faults, the two marked for a release
(``eco_scan_in_crossed`` and ``eco_views_parasitics``) among them, and its
figures equal those that the plain run recorded.

``make release-row`` (8 jobs, started once the ECO's release run had
ended, 3 h 12 min):

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11660 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../afu_row.release/drc/extra4.log
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL afu_row (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, goals, faults

The same DRC part stopped at the same time-out; every other check passed,
and the release run's figures equal the plain run's.

``make handoff`` at commit e704be5 gave the 18 files of the hand-off with
``MANIFEST.tsv`` naming that commit with no uncommitted change.

What was not run
----------------

- The row's DRC, stopped by the time-out in both row runs; so the row is
  not signed off on release 1.1.
- ``make signoff`` as one target from a clean clone with an empty build
  folder. Release 1.0's stages came from run r10's cache (built there from
  empty at 2e7c1f5, unchanged in content since), and the targets of
  release 1.1 were run one by one in the working checkout.
