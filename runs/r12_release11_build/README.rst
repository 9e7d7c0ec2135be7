r12: release 1.1 from an empty build folder
===========================================

Commit a58539d. The build folder started empty. ``make final`` built release
1.0's ``afu`` stages from synthesis to the shift-hold stage's GDS (8 threads,
2 h 08 min) in a checkout whose flow inputs were those of a58539d (the
commits between changed documents, the locked limits, the pending list and
the ECO's sign-off netlist only). A clean clone of a58539d, with ``build/``
linked to that folder, then ran ``make signoff SIGNOFF_FLAGS=--record``:
release 1.0's stages read back up to date from their content stamps, and
every other step ran there, the ECO's two rounds, the views, the row's
layout and all sign-off runs included. ``make release`` ran in the same
clone, started once the plain runs of ``afu`` and ``afu_eco`` had ended.

.. image:: afu_skipped_small.png

The ECO's cells in red, as in run r11: the count and its cone beside
``u_capture``, the read-path gates near ``u_regs``, the buffers of the long
chain links and the second round's buffers.

.. image:: afu_row_final_small.png

The row of four macros on the release 1.1 views.

What changed since run r11
--------------------------

- The locked cell count of ``afu`` is the requirements' 32,000, a bar of
  48,000 synthesized cells. Release 1.1's sign-off netlist
  (``build/afu_skipped_synth/afu_eco_synth.v``) now takes the three modules
  that the RTL patch changes from the patched RTL's synthesis and the other
  18 from release 1.0's, whose cells the layout keeps
  (``flow/scripts/eco_synth_merge.py``). The patched RTL synthesized whole
  gave 48,085 cells in run r11; ``afu_lane``, unchanged, came out 196 cells
  larger in each lane there.
- The row's configuration allows five times the base time-out.

Reproduction
------------

The rebuilt layouts give the figures of the runs that built them before:

======================================  ================  ================  ================
figure                                  r09 / r11         r12 ``afu``       r12 ``afu_eco``
======================================  ================  ================  ================
synthesized cells                       47,497 / 48,085   47,497            47,693
setup WNS, slow                         +0.132 / +0.130   +0.132 ns         +0.130 ns
hold WNS (shift, fast)                  +0.055 / +0.060   +0.055 ns         +0.060 ns
power                                   60.30 / 60.41     60.30 mW          60.41 mW
cells added, moved, resized, removed    -- / 111, 0, 0, 0 --                111, 0, 0, 0
nets routed again                       -- / 326          --                326
======================================  ================  ================  ================

The ECO's first round added the same 107 cells (94 of the patch, 16 of them
flops, and 13 chain buffers), and the second round logged the same repairs
as in run r11 (three fanout buffers, the buffer at ``u_align/_2426_``).

Steps of make signoff
---------------------

================================  =============================================================
step                              result
================================  =============================================================
``check-clock-tree-final``        passes
``check-layout``                  passes (utilization 0.633 routed, 35 stream outputs 2 stages)
``check-scan-shift``              release 1.0: 5 x 657, 3 x 656, 5,253 flops, passes
``check-four-state``              passes
``skipped``                       both rounds, 12:01 and 12:14 (about 30 min)
``check-clock-tree-eco``          passes (``clk`` 2.329 to 2.599 ns on the flow's extraction)
``check-layout-eco``              passes
``check-scan-shift-eco``          5 x 659, 3 x 658, 5,269 flops, every flop on a chain, passes
``check-four-state-eco``          passes
``views``, ``check-views``        pass; 650 arcs a corner within 3% or 5 ps at each corner
``check-clock-tree-signoff``      passes
``check-clock-tree-signoff-eco``  ``clk`` 5,181 flops at 2.398 to 2.666 ns, skew 0.267 ns;
                                  ``reg_clk`` 2.565 to 2.572 ns; SRAM lead 0.692 to 0.877 ns
``signoff-afu``                   SIGNOFF PASS, 30 passed (5 jobs, about 18 min)
``signoff-eco``                   SIGNOFF PASS, 31 passed (5 jobs, about 20 min)
``row-final``                     the row's layout on the new views
``signoff-row``                   not finished (below)
``check-flat-row``                not reached (it follows ``signoff-row``)
================================  =============================================================

Sign-off of ``afu_eco``, excerpt:

.. code-block:: text

   PASS  size ... synth_cells=47693
   SIGNOFF PASS afu_eco: 31 passed; not applicable: rebuilt, levels, record

Release runs
------------

``make release`` ran ``release-eco``: SIGNOFF PASS ``afu_eco``, 32 passed
(faults and record among them); then ``release-row`` began.

Sign-off of the row
-------------------

``signoff-row`` (8 jobs) began at 12:50 and ``release-row`` at about 13:12.
By 15:00 every check of the plain run had passed but DRC: lock, design,
bench, coverage (99.82% and 99.25%, as in run r11), mutants, gatesim (24 of
24), LVS (10 of 10, each ``afu`` a black box that its own run passed), IR
and power among them. DRC's parts had all ended but two of the kit's extra
rules, ``extra0`` and ``extra4``, each one KLayout process on the whole
row; ``extra0`` ended after about 1 h 05 min, and ``extra4`` was still
running after 2 h 02 min in the plain run and 1 h 30 min in the release run
when the runs were stopped. Neither row run ended, so the row has
no verdict from this run; the timing, levels and record figures of the row
are not in ``runs/signoff.csv`` from this run.

What was not run
----------------

- The row's sign-off, plain and ``--release``, to its end: stopped in the
  DRC's extra rules (above), within the configuration's time-out.
- ``make check-flat-row``, which ``make signoff`` runs after the row's
  sign-off.
- ``make handoff`` ran in the clone after ``make signoff`` had passed its
  ``afu`` and ``afu_eco`` steps (18 files; ``MANIFEST.tsv`` names a58539d,
  with ``runs/signoff.csv`` as renewed by the plain runs the only
  uncommitted change).
