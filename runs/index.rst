Runs
====

One line a run of the flow. Setup figures are at the slow corner and hold at
the fast corner, with OCV, uncertainty, scan flops and clock gates in, and
ideal clocks before the clock tree. Area is the placed standard-cell area
reported by the flow. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r00
     - before 68002b4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 591,375
     - `r00 <r00_first_synthesis/README.rst>`_
   * - r01
     - dd7c24e
     - detailed placement
     - -0.090
     - -0.664
     - -0.677
     - \-
     - \-
     - 733,128
     - `r01 <r01_placed/README.rst>`_
   * - r02
     - 35beee7
     - clock tree; global route stopped in antenna repair
     - -0.405 (-0.261 at global route)
     - -1.157
     - +0.100
     - 0
     - \-
     - \-
     - `r02 <r02_clock_tree/README.rst>`_
   * - r03
     - 01d2ff0
     - detailed route; ECO stopped (DRT-1010)
     - -0.598 extracted (-0.054 at global route)
     - -5.815
     - -0.137
     - 0
     - 0 (router)
     - \-
     - `r03 <r03_first_route/README.rst>`_
   * - r04
     - d56d103
     - GDS, views, sign-off without DRC
     - -1.052 at sign-off (-0.513 extracted in the flow)
     - -21.25
     - -0.153 (-0.273 in shift mode)
     - 0
     - 0 (routing check); deck not run
     - 863,288
     - `r04 <r04_final/README.rst>`_
   * - r05
     - 4b5a104
     - ``make signoff`` end to end; the row's flow stopped at synthesis
     - -0.020 at sign-off
     - -0.020
     - +0.011
     - 0
     - 0
     - 867,713
     - `r05 <r05_make_signoff/README.rst>`_
   * - r06
     - 20211ce
     - GDS, views, sign-off of afu (SIGNOFF PASS)
     - +0.107 at sign-off
     - 0
     - +0.059
     - 0
     - 0
     - 873,038
     - `r06 <r06_closure/README.rst>`_
   * - r07
     - c5df812
     - the row on derated views: GDS and sign-off of ``afu_row`` (SIGNOFF PASS)
     - +0.880 at the row's sign-off
     - 0
     - +0.074
     - 0
     - 0
     - 8,589 (the row's own cells)
     - `r07 <r07_row/README.rst>`_
   * - r08
     - 40d8ec2
     - clean rebuild of both levels; sign-off of afu fails one slew item (1.5 ps)
     - +0.132 at sign-off
     - 0
     - +0.054
     - 0
     - 0
     - 872,841
     - `r08 <r08_rebuild/README.rst>`_
   * - r09
     - fb4673c
     - release build: GDS and views of afu, the row on them, plain and release sign-off of both levels
     - +0.132 at sign-off
     - 0
     - +0.055
     - 0
     - 0
     - 872,881
     - `r09 <r09_release/README.rst>`_
   * - r10
     - 4c42209
     - release 1.0 rebuilt from an empty cache and signed off again; release 1.1 ECO, first round signed off (FAIL: setup, fanout), second round routed
     - -0.145 at sign-off (first round)
     - -0.530
     - +0.060
     - 0
     - 0
     - 874,740
     - `r10 <r10_eco/README.rst>`_
   * - r11
     - 39025bb
     - release 1.1 build: ECO second round with a buffer on a lengthened start net, views of it, the row on them, plain and release sign-off of ``afu_eco`` and ``afu_row``
     - +0.130 at sign-off
     - 0
     - +0.060
     - 0
     - 0
     - 874,782
     - `r11 <r11_release11/README.rst>`_
   * - r12
     - a58539d
     - release 1.1 rebuilt from an empty build folder, one make signoff and make release in a clean clone: ECO, views, row and every own check; ECO's sign-off netlist keeps release 1.0's unchanged modules (47,693 cells)
     - +0.130 at sign-off
     - 0
     - +0.060
     - 0
     - 0
     - 874,782
     - `r12 <r12_release11_build/README.rst>`_
   * - r13
     - 184bad7
     - release 1.1 row sign-off on run r12's build: plain and release runs of ``afu_row`` side by side (DRC 2 h 51 min), flat timing of the row, hand-off
     - +0.898 (row) at sign-off
     - 0
     - +0.056 (row)
     - 0
     - 0
     - 8,589 (row's own cells)
     - `r13 <r13_release11_row/README.rst>`_
