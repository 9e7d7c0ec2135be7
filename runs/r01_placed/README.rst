r01: afu placed on its floorplan
================================

``make ci`` on a clean checkout of commit dd7c24e: synthesis, floorplan,
scan swap, power grid, global placement, chain stitching and detailed
placement with setup repair (``make place``), then ``make check-floorplan``
and ``signoff run signoff/afu.toml --early`` on ``3_place.odb``. The whole
of ``make ci`` took 12 minutes; placement alone about 6.

.. image:: afu_placed.png

What it decided
---------------

Placed setup at the slow corner is within the 5% of the period allowed
before RTL freeze, on the designed floorplan, so the trial netlist stands
and the next work is the clock tree.

Floorplan
---------

.. code-block:: text

   OUTLINE core (596001 + 72707 + 699387) / 0.56 = 2443026 um2
   OUTLINE core 1852.32 x 1323.00 um at aspect 1.4, die 0 0 1867.680 1338.120
   OUTLINE width rule 1669.0 um, met from 414784 um2 of cells with scan
   OUTLINE arrangement rows
   SCAN 4992 flops in 8 chains of 624 624 624 624 624 624 624 624, 7 synchronizer first stages kept off the chain ends
   ok   utilization at the floorplan 0.573, target 0.56
   ok   35 west and east pins at identical y in the same order on Metal3
   FLOORPLAN CHECK PASSED

Utilization at the floorplan is 57.3%, not 56%, because the synthesis
buffers that the outline leaves out are only partly removed. It reaches 58%
after placement.

Timing
------

.. code-block:: text

   PLACED setup WNS -0.090 ns, TNS -0.664 ns; hold WNS -0.677 ns

The worst setup path runs from a lane's partial-product register to a lag
accumulator of the correlator (``u_focus/g_two.g_lane[1].u_lane/partial[105]``
to ``u_align/u_correlator/g_group[0].g_lag[6].g_used.total[35]``). Of its
8.1 ns, about 4 ns is a string of 40 ``rebuffer`` cells that timing repair
put on the lane side. The placement hook is meant to remove rebuffers that
feed only another rebuffer and repair again. It reports 77, but it passes
names with escaped brackets to ``remove_buffers``, which does not find the
lanes' cells (found in r02), so this string survives. The logic itself is the last add of the partial
products followed by the 38-bit accumulate, which the correlator takes two
cycles after its operands.

Hold misses are the SRAM data inputs (-0.68 ns, expected before the tree,
which feeds the SRAM clocks early) and the removal check of the
``reg_clk`` synchronizers against the 0.75 ns hold uncertainty (-0.39 ns).
Hold is not repaired at placement on purpose.

Next
----

- Pass instances rather than names to ``remove_buffers``, or register the
  partial-product sum in the lane and give the correlator its products
  three cycles after the operands. The second is an RTL change to the lane
  and correlator and goes with the next RTL round.
- Clock trees with the early SRAM branch, then hold repair at both corners.

Not checked in this run: hold repair, the clock tree, routing, IR drop.
