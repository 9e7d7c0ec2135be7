r09: release build
==================

The build of run r08 was carried on in its cache folder, and three commits
changed design inputs on the way: the shift-hold stage (8ded121), the
pending list (51b3213) and the views' writer (fb4673c). Only the shift-hold
stage's content stamp changed, so synthesis, floorplan, placement, clock
tree, routing, the ECO and both closure rounds stand as run r08 built them,
and the shift-hold stage, fill and GDS ran once more. The release run was
then made from a clean clone of commit fb4673c with ``build/`` linked to that
cache: every stage of ``afu`` read back up to date from its stamp, and the
views, the row's flow, every own check and the four sign-off runs ran in the
clone.

.. image:: afu_final_small.png

.. image:: afu_row_final_small.png

What changed, and why
---------------------

- Slew at an SRAM pin. ``repair_design`` judges each net by its own wire
  estimate, not by the parasitics that the stage reads (EST-0027), so it
  never saw ``u_env`` ``A_DIN[30]`` at 0.5967 ns against its 0.5952 ns
  limit, a 63 fF wire from an ``sg13g2_sdfrbpq_1``. The shift-hold stage
  now reads OpenSTA's slew check on sign-off's parasitics and gives the
  driver of each pin over its limit less 20% (slow corner) its next drive
  strength. It resized 7 drivers, and none of the pins is over its limit
  afterwards. At sign-off the worst slew is 0.4816 ns of 0.5952 ns
  (``u_env`` ``A_DIN[29]``).
- SRAM clock lead. The closure rounds move the flops' clock and not the
  SRAM branches, and ``u_hist1`` led its flops by 0.596 ns against the
  planned 0.6 ns. The same stage now brings each lead to 0.63 ns at least
  by giving one cell of the branch its next drive strength a step: the first
  repeater of ``u_hist1`` (0.593 to 0.688 ns on the closure's parasitics)
  and of ``u_hist0`` (0.618 to 0.711 ns).
- Views' output arcs. Every output arc was about 1.5% late. OpenSTA keeps
  the net reduction that it made with the constraints' 10 fF port load, so
  each table carried that load inside as well as on its axis. The writer
  now unloads the outputs before it reads the SPEF, and ``eo_i[8]`` agrees
  to 0.2 ps (*Hand-off views of afu*, section Results).

Sign-off of afu
---------------

``make signoff-afu SIGNOFF_FLAGS=--record`` (8 jobs):

.. code-block:: text

   SIGNOFF PASS afu: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff run signoff/afu.toml -j 5 --release --out build/signoff/afu.release``:

.. code-block:: text

   SIGNOFF PASS afu: 31 passed; not applicable: frozen, rebuilt, levels

===========================  ======================  ========================================
figure                       run r08                 run r09
===========================  ======================  ========================================
setup, slow                  +0.132 ns               +0.132 ns (lane accumulator)
hold, functional             +0.081 ns slow          +0.091 ns fast (``u_hist3`` ``A_DIN[8]``),
                                                     +0.099 ns slow
hold, shift                  +0.054 ns fast          +0.055 ns fast (``u_regs/done_reg`` to
                                                     ``u_done_sync``, a capture path)
worst slew, slow             0.5967 ns (limit        0.4816 ns (limit 0.5952 ns)
                             0.5952 ns), fails
IR drop at the workload      0.103% at 60.3 mW       0.103% at 60.3 mW
DRC                          0 markers, 590 rules    0 markers, 590 rules
LVS                          passes                  passes, 294,832 instances
coverage, lines/branches     99.82% / 98.94%         99.82% / 98.94%
mutants                      29 of 30, 20 of 20      29 of 30, 20 of 20
cell area                    872,841 um2             872,881 um2
die area (locked goal)       2,527,510 um2           2,527,510 um2 (at most 2,527,511)
===========================  ======================  ========================================

Sign-off of the row
-------------------

``signoff run signoff/afu_row.toml -j 5 --record --out build/signoff/afu_row``
and, beside it, ``signoff run signoff/afu_row.toml -j 5 --release --out
build/signoff/afu_row.release``. The job count is 5 rather than the
Makefile's 8 so that the three runs shared 15 cores; it changes no figure.

.. code-block:: text

   SIGNOFF PASS afu_row: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
   SIGNOFF PASS afu_row: 30 passed; not applicable: frozen, rebuilt, goals, faults

The release run of ``afu`` caught all five faults (``scan_in_crossed`` and
``views_parasitics`` among them), and ``record`` passed in both release
runs. The row's DRC group took 2 h 57 min in each run.

===========================  ======================  ========================================
figure                       run r07                 run r09
===========================  ======================  ========================================
setup, functional            +0.880 ns slow          +0.898 ns slow (``i2_res_ready``)
hold, both modes             +0.074 ns fast          +0.055 ns fast (output hold at
                                                     ``eo_q[13]``), worst input to
                                                     register +0.127 ns fast
                                                     (``i1_res_ready``)
setup, shift                 +18.588 ns slow         +18.587 ns slow
DRC                          862 rules, 0 markers    862 rules, 0 markers
LVS                          88,791 instances        88,791 instances, 1,187 nets, 518 ports
IR drop at the workload      0.125% at 241.7 mW      0.125% VSS, 0.124% VDD at 241.7 mW
coverage, lines/branches     99.46% / 98.94%         99.82% / 99.24% (own bench alone)
mutants                      28 of 30, 19 of 20      28 of 30, 19 of 20 (own bench alone)
levels                       ``afu`` of run r06      ``afu`` of run r09, PASS on the same GDS
===========================  ======================  ========================================

Own checks
----------

``make check-layout``, ``make check-clock-tree-final``, ``make
check-scan-shift`` and ``make check-four-state`` pass. ``make check-views``
passes at all three corners with 650 arcs each. The worst output arc is
8.1 ps early at the slow corner (``rp_rdata[21]``, 0.16%), against 46 ps
late in run r08. ``make check-flat-row`` passes. Outside the bounded paths
the views read from 0.557 ns pessimistic to 0.142 ns optimistic against
flat timing. The bounded ``scan_in[3]`` crossing keeps +0.067 ns flat at
the slow corner (run r08: +0.073 ns), and the worst shift-mode hold is
+0.140 ns (fast).

``make check-clock-tree-signoff`` passes:

==========================  =================  ===============
figure                      slow, sign-off's   fast, sign-off's
                            parasitics         parasitics
==========================  =================  ===============
``clk`` at the flops        2.398 to 2.665 ns  1.012 to 1.169 ns
``clk`` skew                0.267 ns           0.157 ns
``reg_clk`` at the flops    2.562 to 2.569 ns  1.063 to 1.072 ns
SRAM clock lead             0.689 to 0.874 ns  0.385 to 0.423 ns
==========================  =================  ===============

Cells by kind
-------------

``scripts/cell_breakdown.tcl`` on the final database gives the counts of
run r08 within a few cells. There are 59,092 cells and 872,880 um2 without
fillers and SRAMs. Repair buffers are 4,941, one fewer, and there are three
more antenna diodes (436). The hold cells stay at 1,365, of which 195 reach
SRAM input pins.

Hand-off
--------

``make handoff`` on this build wrote the 18 files and ``MANIFEST.tsv``. The
manifest names commit fb4673c with uncommitted changes, which were
``runs/signoff.csv`` as the plain runs renewed it.

Not done
--------

- No stage of ``afu`` ran from an empty cache in this run. Run r08 did so at
  commit 40d8ec2, and the stamps show that no input of synthesis to the
  second closure round has changed since.
- The register port's falling outputs read 4 to 8 ps early in the views
  (0.16 to 0.19%). The cause of that remainder was not looked into.
- The bounded ``scan_in[3]`` crossing keeps only +0.067 ns flat.
