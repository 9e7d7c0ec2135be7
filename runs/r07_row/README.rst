r07: the row on derated views
=============================

``make views``, ``make row-final``, ``make check-views``, ``make
check-flat-row`` and ``make signoff-row SIGNOFF_JOBS=8`` at commit c5df812,
on the final layout of ``afu`` from run r06 (unchanged). The views now carry
the macro's on-chip variation in their input checks, and the timer's
netlists keep the antenna diodes (*Hand-off views of afu*, section Timing
models). The row's flow ran again on those views (about a minute).

.. image:: afu_row_final_small.png

The picture (``make row-image``) shows the four macros by their abstract,
west to east, with the port strip along the south edge.

Sign-off of the row
-------------------

.. code-block:: text

   SIGNOFF FAIL afu_row (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, goals, faults
   record: runs/signoff.csv has no row for afu_row: run once with --record

Every check of the design passed; ``record`` failed only because the row
had never been recorded. The run took 2 h 25 min, 2 h 18 min of it in the
DRC group: the row has 1,098 cells of its own, under the 10,000 above which
sign-off leaves the kit's extra rules out, and the latch-up rules (LU.c,
LU.c1) of those ran flat on one thread.

===========================  =====================================================
group                        figure
===========================  =====================================================
setup, functional            +0.880 ns slow (``i2_res_ready``), +2.397 typ, +2.967 fast
hold, both modes             +0.074 ns fast (``eo_q[13]``), +0.128 typ, +0.229 slow
setup, shift                 +18.588 ns slow
DRC                          862 rules, 0 markers; the macros as black boxes
LVS                          88,791 instances, 1,187 nets, 518 ports; 0 opens, shorts
IR drop                      0.124% VDD, 0.125% VSS (limit 1%) at 241.7 mW
coverage                     lines 99.46%, branches 98.94%
mutants                      28 of 30, 19 of 20 in control
levels                       ``afu`` passed on the same GDS (run r06)
===========================  =====================================================

A second whole run, ``make signoff-row SIGNOFF_FLAGS=--record`` at commit
8b942fd (the same design inputs), wrote the row's figures into
``runs/signoff.csv`` and says, with the same figures:

.. code-block:: text

   SIGNOFF PASS afu_row: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Own checks
----------

``make check-views`` passes at all three corners (650 arcs each; input
checks and insertion within 0.1 ps, outputs within 1.56%).
``make check-flat-row`` passes: in functional mode the views read from
0.63 ns pessimistic to 0.15 ns optimistic against flat timing outside the
paths under latency-ignoring bounds, which flat timing alone judges (worst
flat: the ``scan_in[3]`` crossing, +0.055 ns setup at the slow corner). In
shift mode, timed flat only, the worst hold is +0.152 ns (fast).

What changed on the way
-----------------------

- The row's first whole run this session stopped in ``crossings``, ``power``
  and ``ir``: OpenSTA crashed (segmentation fault) reading a pin's arrival
  in ``constraints/afu_row_ports.tcl`` before any search had run. One path
  search now comes first.
- ``size`` had no planned count for the row; ``cells = 4`` (its four
  instances). ``crossings`` listed the resets and the ``scan_in[3]`` and
  ``scan_out`` crossings with no entry; they are listed with reasons.
- ``check-flat-row`` found the views up to 0.52 ns optimistic on the
  register port (the model had no derates inside) and 0.32 ns on the scan
  inputs (one reference for setup and hold). Both mended in the views and
  in the port clocks; the row's setup slack on the views fell from +1.32 to
  +0.88 ns and its hold slack from +0.146 to +0.074 ns accordingly.
