r13: sign-off of the release 1.1 row
====================================

Commit 184bad7. The build folder was that of run r12 (commit a58539d), kept
whole; the commits between change run records and the README only, so
every input of the flow, the views, the row and the sign-off
configurations has the content that run r12 built from. A clean clone of
184bad7 had ``build/`` linked to that folder. Its checkout was newer than
the build, so the dates of the tracked files were set back to before the
build's (``touch``, content unchanged), which kept make from writing the
views again under the running sign-off; ``make -n`` then listed only the
six timing reports of ``make check-flat-row``.

Steps, on 15 cores:

- ``make signoff-row SIGNOFF_FLAGS=--record`` (8 jobs) and ``make
  release-row`` (8 jobs), started together at 15:56.
- ``make check-flat-row`` beside them, from 16:08.
- ``make handoff`` after both row runs had ended.

.. image:: afu_row_final_small.png

The row of four macros on the release 1.1 views, the layout of run r12,
unchanged here.

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10240 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS afu_row: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

   (--release)
   PASS  drc          3 of 3 items passed, 9338 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS afu_row: 30 passed; not applicable: frozen, rebuilt, goals, faults

The plain run ended at 18:46 (2 h 51 min), the release run at 18:31
(2 h 36 min). The figures that the plain run wrote to
``runs/signoff.csv`` equal those committed from run r11, so that file is
unchanged.

With run r12's ``afu_eco`` runs (SIGNOFF PASS plain and under
``--release``) on the same build folder, release 1.1 now signs off at both
levels, plain and ``--release``, from one build.

Figures of the row
------------------

=====================================  ==============================================================
figure                                 plain run (the release run gives the same)
=====================================  ==============================================================
setup WNS                              +0.898 ns (slow, ``i2_res_ready`` to ``u_afu2``)
hold WNS                               +0.056 ns (fast, output hold at ``eo_q[13]``); input to
                                       register +0.129 ns (fast, ``i1_res_ready``)
shift mode                             setup +18.587 ns (slow), hold +0.056 ns (fast, ``eo_q[13]``)
DRC                                    862 KLayout rules, 0 markers
LVS                                    10 of 10 items, 0 opens, 0 shorts (each ``afu`` a black box
                                       that its own run passed)
IR drop                                0.125% (1.50 mV, VSS) at 242.1 mW
line and branch coverage               99.82% and 99.25%
mutants                                28 of 30 and 19 of 20 in control
gate-level simulation                  24 of 24 runs
=====================================  ==============================================================

Time of the DRC
---------------

Two of the kit's extra rule sets ran as one KLayout process each on the
flattened row and took most of the time:

==========  ==================  ==================
part        plain run           release run
==========  ==================  ==================
``extra0``  3,988 s (1 h 06)    4,118 s (1 h 09)
``extra4``  9,575 s (2 h 40)    8,682 s (2 h 25)
==========  ==================  ==================

``extra4`` holds the latch-up rules ``LU.c`` and ``LU.c1``. The
configuration's patience of 5 allows 300 min for a tool, so the slower part
ended at a little over half the time-out. Every other part ended within
5 min of the start of the group.

Flat timing of the row
----------------------

``make check-flat-row`` passed with run r11's figures: outside the bounded
rows the views read from 0.560 ns pessimistic (``image out of u_afu1``,
setup, slow) to 0.144 ns optimistic (``scan into u_afu2``, setup, slow);
the worst flat slack is +0.067 ns (the bounded ``i0_scan_in[3]``
crossing); shift mode's worst hold is +0.161 ns (fast, ``stream out of
u_afu3``).

.. code-block:: text

   shift fast worst hold    0.1609  (stream out of u_afu3)
   FLAT ROW CHECK PASSED

Hand-off
--------

``make handoff`` wrote the 18 files with ``MANIFEST.tsv``, which names
commit 184bad7 with no uncommitted change.

What was not run
----------------

- ``make signoff`` and ``make release`` whole: release 1.0's stages, the
  ECO, the views and the sign-off of ``afu`` and ``afu_eco`` are run r12's,
  on the same build folder; this run added the two row runs and the flat
  timing after them.
- The row's picture was not drawn again; the layout is run r12's.

One-lane simulation
-------------------

``make sim-one-lane`` (``mk/one_lane.mk``, committed after 184bad7; the
clone ran it with that file copied in) built the release 1.1 bench on a one-lane
``afu`` in 6 min 46 s and ran sign-off's twelve runs side by side:

.. code-block:: text

   FAIL workload: BENCH FAIL cycle 87764 (731339.580 ns): workload: DONE set before the last magnitude
        workload: FIGURE lanes 1
        workload: FIGURE align_cycles 561
        workload: FIGURE dwell_cycles 47842
   PASS full_scale
   ...
   PASS skipped_limits
   ONE-LANE SIMULATION FAILED: 1 runs

A copy of the one-lane bench that printed the cycles of the failing read
showed the STATUS read beginning at cycle 87737, after the last magnitude
had been taken (the bench records 87738, one edge later), and ending at
87764 with DONE set. The poller had begun that read before the run set its
stop flag, so the failure is a race in the bench, not DONE ahead of the last
magnitude. The image had no mismatch.
