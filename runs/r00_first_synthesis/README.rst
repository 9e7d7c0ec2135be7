r00: first synthesis at full size
=================================

The first synthesis of the complete RTL at ``LANES`` = 2, run with
``make synth`` (ORFS synthesis with every module kept, ``ABC_AREA`` = 1)
and ``flow/scripts/cells_by_module.tcl``. The RTL was the working tree just
before commit 68002b4; the capture and alignment units changed slightly in
that commit (44,106 cells after it, 0.8% more).

What it decided
---------------

- ``LANES`` stays at 2. The memory organization cannot feed a third lane,
  and with two lanes the bench's workload meets both cycle limits.
- The planned size of about 32,000 cells is corrected to the measured
  43,617 cells (591,375 um2 without the 3,088 synthesis buffers) in the
  specification, with the breakdown below. Nothing is padded and nothing
  was removed to meet the old figure.
- With 591,375 um2 of cells the core is far wider than the 1,669 um that
  two banks side by side need, so the banks stand two a row.

Breakdown
---------

============================  ======  =====  =======
unit                          cells   flops  um2
============================  ======  =====  =======
``afu`` (whole)               43,617  4,963  591,375
two lanes                     18,966    896  217,108
rest of ``afu_focus``          7,905  1,006  108,787
``afu_align``                 11,067  1,781  167,308
of which ``afu_correlator``    6,476  1,127  101,519
``afu_capture``                1,892    319   28,722
six bank interfaces            2,644    734   51,180
============================  ======  =====  =======

Buffers left by synthesis are counted apart and removed at the floorplan.
The whole report is ``cells_by_module.txt`` beside this record.

Diagnosis
---------

The plan assumed about 1,300 cells a 16 x 16 multiplier. Each lane's four
multipliers are built as registered 16 x 8 partial products, written as
explicit row sums because that maps faster than a plain product on this
kit, and a lane takes 9,483 cells. The correlator holds 17 accumulators of
38 bits and a 17-entry reference window, 6,476 cells against the plan's
2,500. Both are what the slow-corner period needs; a lighter lane was not
tried.
