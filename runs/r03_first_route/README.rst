r03: first detailed route of afu, and what extraction showed
=============================================================

``make final NUM_CORES=8`` from commit 01d2ff0 with the lane's lent product
registered (c9c2aac), the rebuffer removal fixed, and the flow SDC with
``scan_en`` left free. Synthesis, placement, the tree, global and detailed
routing ran through; the ECO stage was then tried on ``5_route.odb`` with
extracted parasitics and stopped in its detailed routing. No GDS was
written from this run.

What it decided
---------------

Placement and the tree met setup on estimated wiring, and the block routed
without a violation or antenna. Extracted, the same layout missed setup by
0.60 ns and hold by 0.14 ns, and the ``clk`` flops came 0.07 to 0.17 ns
earlier than the estimate. Three changes followed: the capture unit's clock
gate enable (commit e6d762e), an ECO stage that repairs on extracted
parasitics, and a tree aimed at 2.48 ns. A setup margin of 0.3 ns in the
repair after the tree was tried and dropped (commit b003a1a): it strung 40
rebuffer cells on the correlator's group select and left -1.54 ns.

Stages
------

==========================  ==========  ==========  ===============  ==========
stage                       WNS (ns)    TNS (ns)    hold WNS (ns)    overflow
==========================  ==========  ==========  ===============  ==========
placement                   +0.035      0           -0.687 (ideal)   \-
after the tree              +0.001      0           +0.100           \-
global route, repaired      -0.054      -0.317      +0.097           0
detailed route, extracted   -0.598      -5.815      -0.137           \-
==========================  ==========  ==========  ===============  ==========

Placement removed 22 chained rebuffer cells (``FLW-0901``), which the
earlier name bug had kept. Global routing used 48.7% of Metal2, 51.1% of
Metal3 and about 20% of Metal4 and Metal5. Antenna repair at global route
took one round (237 violations, 49 jumpers, 203 diodes, 8 left) and
detailed routing ended with none. Detailed routing took 15 minutes on 8
threads: 2,864,533 um of wire and 358,449 vias, 0 violations.

Clock arrival at the flops, slow corner:

=================  ================  ================  ================
clock              after the tree    global route      extracted
=================  ================  ================  ================
``clk``            2.223 to 2.628    2.236 to 2.679    2.068 to 2.499
``reg_clk``        2.565 to 2.579    2.755 to 2.765    2.670 to 2.679
=================  ================  ================  ================

Extracted, ``clk`` falls under the 2.1 ns floor and ``reg_clk`` sits at the
edge of the 2.7 ns ceiling.

What missed after extraction
----------------------------

.. code-block:: text

   -0.60 u_align/post_half -> u_hist2/din_q[34]
   -0.49 u_stream/west_valid -> u_capture/u_gate/u_cell (clock gate enable)
   -0.47 u_capture/s1_pulse[0] -> u_hist0/addr_q[3]
   -0.46 u_align/post_half -> u_hist0/din_q[22]
   -0.42 u_focus/g_two.g_lane[0].u_lane/rounded_i[18] -> acc_i_q[23]

The bank write paths and the lane's accumulate were mended by sizing in
the ECO's repair. The capture gate was not (-0.245 ns after repair): its
enable is the take decision, about twenty gates from ``west_valid``, and
the gate's latch is clocked 1 ns ahead of the flops with 0.59 ns of setup.
The gate now opens on every valid sample.

The ECO's first try read the SPEF once, which left the fast corner
without wiring and showed hold at -0.40 ns; it now writes the SPEF and
reads it for each corner. Its detailed routing then stopped on DRT-1010
(``Unsupported non-orthogonal wire``) on nets it had not touched, at the
SRAM pin rows: the router does not read back its own jogs there. The ECO
now removes every signal wire and routes the block again from new guides.

Not done
--------

No GDS, sign-off run, views or row from this run. The figures after
extraction come from OpenROAD's extraction with the flow's rules at
nominal, not from sign-off.
