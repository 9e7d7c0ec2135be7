r08: clean rebuild
==================

Both levels were built from a clean clone with ``build/`` linked to an empty
cache folder, from synthesis to GDS at the pinned thread counts (8 threads a
stage for ``afu``, 4 for the row), with the outline frozen in the floorplan
settings. The build started at commit e0b36a9. Four later commits changed
flow stages, and each time only the stages whose input content changed ran
again on the same cache (``scripts/content_stamp.py``): synthesis,
floorplan, placement, clock tree and routing ran once, the ECO three times
and the closure and shift-hold stages as listed below. The layout that
sign-off judged is that of commit 40d8ec2.

.. image:: afu_final_small.png

Reproduction
------------

Synthesis and the outline reproduce the RTL freeze exactly: 44,497 logic
cells (47,497 with synthesis buffers), and the computed outline equals the
frozen one (core 1,862.88 x 1,330.56 um at (7.68, 7.56), die 1,878.24 x
1,345.68 um). Up to the ECO the rebuild reproduced run r05 to the
picosecond (routed -0.685 ns, ECO extracted -0.513 ns, sign-off's parasitics
-1.052 ns). Run r06 was built on run r04's database from the ECO on, at
6 threads, so its layout is not reproduced; this run replaces it.

What changed, and why
---------------------

- ``reg_clk`` and the ceiling. On sign-off's slow-corner parasitics the
  ECO's layout put the latest ``reg_clk`` flop at 2.694 ns and the latest
  ``clk`` flop at 2.653 ns, 40 to 70 ps above the flow's extraction and 6 ps
  under the 2.7 ns ceiling. A first fix bypassed a root stage in the closure
  round, after sign-off's parasitics were read; the edited nets kept stale
  annotation and ``clk`` read 1.884 ns with hold at -0.658 ns, so it was
  stopped and reverted. The ECO now keeps the latest flop 0.15 ns under the
  ceiling (commit 48c3f8f). Counted at 0.1 ns a stage, it then bypassed
  ``clk_root_delay_0``, which took 0.25 to 0.31 ns off ``clk`` and put its
  earliest flop at 2.010 ns, under the floor; that run was stopped at the
  ECO. Each stage is now counted by its measured delay (commit 753bddc):
  ``clk``'s only buffer stage (0.365 ns) stays, and ``reg_clk`` lost two of
  0.119 and 0.110 ns.
- ``scan_en`` in shift mode (commit a9e3e59). Both shift SDCs now leave
  ``scan_en`` free with the tester's 10 ns budget, so shift and capture are
  timed at the 40 ns test clock. The shift-hold stage then saw -0.014 ns of
  hold and repaired 10 endpoints. The worst shift hold at sign-off is now a
  capture path between the domains, ``u_regs/done_reg`` to
  ``u_done_sync/stage1`` (+0.056 ns at the fast corner).
- Slew at an SRAM pin. The first sign-off of this layout failed
  ``electrical`` on one pin, u_env ``A_DIN[30]`` at 0.5967 ns against
  0.5952 ns, a net that the second closure round routed again and no later
  stage looked at. The shift-hold stage now repairs slew and capacitance on
  the parasitics it reads (12 nets, 2 buffers), ahead of its hold repair,
  since after it repair_design stopped on a missing global route
  (RSZ-0074). Commits cb46eeb and 40d8ec2.

Sign-off of afu
---------------

``signoff run signoff/afu.toml -j 6 --record`` on the final layout of
commit 40d8ec2 (the build's checkout at that commit):

.. code-block:: text

   SIGNOFF FAIL afu (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_env/g_sram.u_sram/u_mem/A_DIN[30] 0.5967 ns (at most 0.5952)
   fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_env/g_sram.u_sram/u_mem/A_DIN[30] 0.5967 ns (at most 0.5952)

===========================  ======================  ========================================
figure                       run r06                 run r08
===========================  ======================  ========================================
setup, slow                  +0.107 ns               +0.132 ns (lane accumulator)
hold, functional             +0.059 ns               +0.081 ns slow, +0.094 fast (u_hist0 A_DIN)
hold, shift                  \-                      +0.054 ns fast (u_regs/done_reg to
                                                     u_done_sync, a capture path)
setup, shift                 \-                      +15.415 ns slow
IR drop at the workload      0.10% at 60.3 mW        0.103% at 60.3 mW
DRC                          0 markers, 590 rules    0 markers, 590 rules
LVS                          passes                  passes, 294,841 instances
coverage, lines/branches     99.46% / 98.64%         99.82% / 98.94%
mutants                      29 of 30, 20 of 20      29 of 30, 20 of 20
die area (locked goal)       \-                      2,527,510 um2 (at most 2,527,511)
===========================  ======================  ========================================

The slew miss is the only one. The shift-hold stage's slew repair, added for
it, repaired 12 other nets and left this one: after global_route
-start_incremental, repair_design timed with wire-load models (EST-0027),
not with the parasitics it had read, and saw no miss. The row in
``signoff/pending`` keeps it with that cause; the layout is not signed off.

The same build at the layout before the slew change (commit ff78254 for the
bench) was also run with ``--release``: 30 passed, ``electrical`` failed on
the same pin, and ``faults`` caught all five faults, the release-only
``scan_in_crossed`` and ``views_parasitics`` among them; ``record`` passed
against the plain run's figures. The release run of the final layout is
the same: ``signoff run signoff/afu.toml -j 6 --release`` says

.. code-block:: text

   SIGNOFF FAIL afu (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

with ``faults`` 5 of 5 and ``record`` passing.

Own checks
----------

``make check-layout`` passes (utilization 57.5% at the floorplan and 63.3%
routed, aspect 1.400, pins, macros, eight chains of 657 and 656 flops, 35
stream outputs two register stages from their west pins).
``make check-clock-tree-final`` passes on the flow's extraction.
``make check-scan-shift`` passes (8 chains, 5,253 flops) and
``make check-four-state`` passes. ``make check-views`` passes at all three
corners with 650 arcs each; every output arc is about 1.5% late, whose
cause is still not found (*Hand-off views of afu*, section Results, says
what was tried). ``make check-flat-row`` on the row routed on these views:
passes: the views read from 0.60 ns pessimistic to 0.14 ns optimistic
against flat outside the bounded paths, the bounded ``scan_in[3]`` crossing
keeps +0.073 ns flat, and in shift mode, with ``scan_en`` free, the worst
hold is +0.141 ns (fast).

Clock tree on sign-off's parasitics
-----------------------------------

``make check-clock-tree-signoff`` times the final layout on the parasitics
that sign-off extracts for the views (slow corner: max RC, 1.12 times the
capacitance), and prints the fast corner beside it:

==========================  =================  ==================  ===============
figure                      slow, sign-off's   slow, the flow's    fast, sign-off's
                            parasitics         extraction          parasitics
==========================  =================  ==================  ===============
``clk`` at the flops        2.396 to 2.663 ns  2.327 to 2.596 ns   1.010 to 1.167 ns
``clk`` skew                0.268 ns           0.270 ns            0.156 ns
``reg_clk`` at the flops    2.552 to 2.559 ns  2.515 to 2.521 ns   1.060 to 1.068 ns
SRAM clock lead             0.596 to 0.886 ns  0.620 to 0.862 ns   0.355 to 0.428 ns
==========================  =================  ==================  ===============

Every flop is in the 2.1 to 2.7 ns window at the slow corner, ``clk`` 37 ps
under the ceiling and ``reg_clk`` 141 ps (against 6 ps before the ECO's
margin). The check fails on one figure of the plan:

.. code-block:: text

   FAIL hist1 clock pin at 1.985 ns, 0.596 ns ahead of its 60 interface flops, outside 0.6 to 1.0 ns

The lead is there for hold at the SRAM inputs, which sign-off judges on its
own: the worst hold of functional mode is at ``u_hist0`` ``A_DIN[23]``,
+0.081 ns at the slow corner. The miss stands in ``signoff/pending``
(``sram_lead_signoff``); mending it needs an ECO that shortens that SRAM's
clock branch, which this run did not do. At the fast corner the window is
not a target, and the figures are printed only.

Cells by kind
-------------

``scripts/cell_breakdown.tcl`` on the synthesized and the final databases.
Of the 14,591 cells that the final layout holds beyond the 44,497 logic
cells of synthesis, fillers and SRAMs apart:

==============================  ======  ==========  =========================================
kind                            cells   area (um2)  of which
==============================  ======  ==========  =========================================
logic                           44,867  688,926     370 beyond synthesis, cloned or split by
                                                    timing repair; scan flops and resizing
                                                    add the area
tie cells                       5,554   40,309      one for each tied pin; 4,300 hold the reset
                                                    pins of flops without reset high
repair buffers                  4,942   44,382      fanout 4,058, long wires 375, SRAM read
                                                    data 319, rebuffering 175, slew 15
clock buffers                   1,626   68,733      the tree, root stages and SRAM branches
hold cells                      1,365   22,290      195 (3,184 um2) reach SRAM inputs
antenna diodes                  433     2,357
other buffers                   156     4,761       named after their nets
port buffers                    147     1,083
total                           59,090  872,841     sign-off's cell area
==============================  ======  ==========  =========================================

The fillers (235,745 cells, 825,202 um2) and the six SRAMs are apart. The
SRAM inputs need few hold cells, 195, because their clock pins lead their
interface flops (section above); the rest of the hold cells are on paths
between flops, functional and shift paths alike (the flow times both).

Margins
-------

Setup at sign-off is +0.132 ns (run r06: +0.107 ns) and hold
+0.054 ns (run r06: +0.059 ns), now on a capture path that was not timed
before. The worst functional hold is at an SRAM
data input, where the clock lead gives the margin. The bounded
``scan_in[3]`` crossing keeps +0.073 ns flat at the slow corner (run r07:
+0.055 ns). No budget was eased for any of them.

Not done
--------

- The whole sign-off run of ``afu_row`` on these views, plain and with
  ``--release``, was not made: it takes about two and a half hours, most of
  it in the latch-up rules of the DRC deck. A run of every other group
  (``--only``, without drc, power, ir and levels) on the views of the layout
  before the last shift-hold change passed all 25 groups: setup +0.901 ns,
  hold +0.072 ns, lines 99.82%, branches 99.24%, mutants 28 of 30 and 19 of
  20 with the row's own bench alone.
- ``make handoff`` was run once on this build (see the README).
- The slew miss and the SRAM lead are open (``signoff/pending``).
