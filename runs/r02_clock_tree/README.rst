r02: clock trees of afu, and a first global route
=================================================

The ORFS clock-tree step (``do-cts``, the inner step of ``make cts``) on a
copy of r01's ``3_place.odb``, with the hooks ``cts_prepare.tcl`` and
``cts_post.tcl`` and the settings of the CLOCK TREE section of
``flow/afu/config.mk`` as committed with this record. Then ``make
check-clock-tree``, and the global-route step, which was stopped by hand
after 48 minutes in its second round of antenna repair. Figures are at the
slow corner on placement parasitics unless a line says otherwise.

What it decided
---------------

The tree meets the insertion window, the early SRAM branch removes the SRAM
hold misses, and global routing has room (no overflow). Setup after the
tree is -0.41 ns, again on the lane-to-correlator path. The RTL change
that r01 proposed (register the lane's partial-product sum) comes before
detailed routing.

Clock trees
-----------

The SRAM clock pins and the clock mux's ``clk`` input are taken off the
tree before it is built. After it, a delay stage at each root brings the
middle of the flop spread to 2.4 ns, the mux input gets its own stage, and
each SRAM is fed from the ``clk`` port through its own repeaters with delay
cells trimmed to about 0.8 ns ahead of its interface flops.

==============================  ========================================
item                            value
==============================  ========================================
``clk`` flops                   2.157 to 2.587 ns, skew 0.430 ns
``reg_clk`` flops               2.468 to 2.483 ns, skew 0.015 ns
front end in shift mode         2.497 to 2.512 ns
SRAM leads over their flops     0.72 to 0.89 ns
SRAM input hold after repair    +0.102 ns at slow and fast
SRAM read setup                 +0.837 ns
==============================  ========================================

.. code-block:: text

   make check-clock-tree           passed
   on the tree before the root stages:
   FAIL clk: 4904 flops at 1.867 to 2.284 ns ... 3342 outside 2.1 to 2.7 ns
   FAIL reg_clk: 88 flops at 0.635 to 0.650 ns

Timing
------

==========================  ==========  ==========  ===============
stage                       WNS (ns)    TNS (ns)    hold WNS (ns)
==========================  ==========  ==========  ===============
after the tree and repair   -0.405      -1.157      +0.100 (917 hold buffers)
global route, repaired      -0.261      about -0.7  \-
==========================  ==========  ==========  ===============

Global route: no overflow; Metal2 48.7%, Metal3 50.5%, Metal4 20.1%,
Metal5 20.6%; 3,676,874 um of wire. Before its repair the worst path was
the enable of the capture unit's clock gate (-1.28 ns), because each gate
sits about 1 ns up the tree from its flops.

The worst path after the tree runs from ``u_focus/g_two.g_lane[0].u_lane/partial[121]``
to a lag accumulator of the correlator. About 6.7 ns of its 7.9 ns is 55
``rebuffer`` cells in two strings. r01 blamed side loads for the string
that survived the placement hook; the real cause is that the hook passes
names with escaped brackets to ``remove_buffers``, which does not find them
(STA-0349). Removing the strings by instance after the tree did not help:
the next repair strung them again.

Not done
--------

Antenna repair at global route had not finished after about 40 minutes
(204 violations down to 5). The global-route report hook never ran, no
database of the global route was saved, and detailed routing was not
started. The clock check reads placement parasitics, and the ``clk`` floor
has 57 ps of margin that routed wiring may use.
