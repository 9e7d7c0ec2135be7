r10: release 1.1 as an ECO
==========================

The cache of run r09 was gone, so release 1.0 was rebuilt from an empty
build folder at commit 2e7c1f5 (the stamps of every stage of ``afu``
unchanged since fb4673c). ``make signoff-afu SIGNOFF_FLAGS=--record`` on it gave
SIGNOFF PASS with the figures of run r09 (setup +0.132 ns, hold +0.055 ns,
60.30 mW, cell area 872,880 um2), and the own checks of release 1.0 passed.
The ECO of release 1.1 then ran on that database: the first round with the
stage script of commit 406c306 (``flow/scripts/skipped_eco.tcl``, flow
variant ``skipped``, signed off at commit 4c42209), the second at commit
4d17c15 (``skipped_repair.tcl``, flow variant ``skipped_repair``).

.. image:: afu_skipped_round1_small.png

The first round's cells are marked in red: the count and its cone beside
``u_capture`` (south-west), the read-path gates near ``u_regs`` in the
south corridor, and the buffers of the long chain links.

What the ECO added
------------------

``make skipped-image`` on the first round's layout, fill cells apart:

.. code-block:: text

   ECO CELLS sg13g2_sdfrbpq_1           16
   ECO CELLS sg13g2_nor2_1             19
   ECO CELLS sg13g2_buf_2              13
   ECO CELLS sg13g2_inv_1              12
   ECO CELLS sg13g2_nor3_1             10
   ECO CELLS sg13g2_a21o_1              8
   ...
   ECO CELLS sg13g2_antennanp           1
   ECO CELLS added 108 (fill cells apart)

That is 16 flops, 60 cells copied from the resynthesized netlist's cones,
18 gates of the hand-written read path, 13 buffers on the chain links that
pass far from the capture unit, and one antenna diode of the router. The
hold repair found no violation on the new nets, which carried no
parasitics yet. The chains took two flops each after the link that
lengthens them least (0 to 1,962 um), and are 5 x 659 and 3 x 658 flops.

Sign-off of the first round
---------------------------

``make signoff-eco SIGNOFF_AFU_JOBS=6 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 663 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_capture/skipped_eco_4/Y 20 (at most 8)
   FAIL  slack        38 of 39 items passed, 671 s
           fail setup/func/slow_1p08V_125C: -0.14502 ns (at least 0), u_align/corr_half$_DFFE_PN0P_/Q to u_align/shifts[70]$_DFFE_PN0P_/D; 8 of 10938 endpoints miss, by 0.5299 ns in all
   SIGNOFF FAIL afu_eco (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, record

Frozen (5 of 5), goals (107 added, 0 moved, resized or removed, 315 nets
rerouted), equivalence with the resynthesized patched RTL, the patched
bench on RTL and gates, coverage 99.82% and 98.95%, mutants 29 of 30 and
20 of 20, the five plain faults (four breaks of the new logic and the open
north band of an abstract), DRC 0, LVS, IR 0.103% at 60.4 mW all pass.

The setup miss is not in the new logic. Timing the same path on both
layouts with sign-off's parasitics (OpenSTA, slow corner):

=========================================  ============  ============
                                           release 1.0   first round
=========================================  ============  ============
load on ``u_align/_2426_/Y`` (a21oi_1)     58.2 fF       85.0 fF
delay of that stage                        0.717 ns      0.967 ns
slack ``corr_half`` to ``shifts[70]``      +0.206 ns     -0.145 ns
=========================================  ============  ============

The ECO's routing took that start net (and 314 more) again, on a longer
route. The fanout miss comes from the cone copy: the cell drove its loads
through buffers in the synthesized netlist, and the copy reads through
buffers, as the floorplan removes them.

Second round
------------

``skipped_repair.tcl`` reads sign-off's parasitics of the first round,
splits the over-fanout net (3 buffers) and repairs setup by buffering
alone, so that no start cell changes size:

.. code-block:: text

   REPAIR sign-off parasitics: setup WNS -1.056 ns, TNS -81.975 ns; hold WNS 0.092 ns
   REPAIR fanout: u_capture/skipped_eco_n4 drove 20 loads, now 3 buffers
   REPAIR setup repaired: setup WNS -1.056 ns, TNS -81.975 ns; hold WNS 0.092 ns
   REPAIR: 3 cells added, 0 start cells changed

The session times the flow SDC (``scan_en`` free with its 3.3 ns budget),
whose worst path is not sign-off's, and the buffering moves changed
nothing. ``make signoff-eco SIGNOFF_AFU_JOBS=6 SIGNOFF_FLAGS=--record`` on
the second round's layout:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 382 s
   FAIL  electrical   19 of 20 items passed, 684 s
           fail pending/fanout/*: nothing fails under the pending row afu_eco:electrical:fanout/*: remove the row
   OPEN  slack        38 of 39 items passed, 689 s
           fail setup/func/slow_1p08V_125C: -0.1451 ns (at least 0), u_align/corr_half$_DFFE_PN0P_/Q to u_align/shifts[70]$_DFFE_PN0P_/D; 8 of 10938 endpoints miss, by 0.5306 ns in all

The run ended ``SIGNOFF FAIL afu_eco (not signed off): 29 passed; failed:
electrical; open: slack``, the failure being the pending row that nothing
failed under any more. The fanout passes, and that row was removed after
this run, which leaves the ECO OPEN on setup alone. Every other check
passed, frozen and goals with 110 cells added (the 3 fanout buffers), none
moved, resized or removed, 323 nets rerouted; hold +0.060 ns, IR 0.103% at
60.4 mW, DRC 0, LVS, mutants 29 of 30 and 20 of 20. runs/signoff.csv holds
this run's figures of ``afu_eco``. The
setup miss stays as the first round left it. The next attempt must shorten
that start net's route or isolate the critical load with a buffer placed by
hand; resizing the ``a21oi_1`` would move or change a start cell, which the
frozen table forbids.

What was not run
----------------

- The release 1.1 views of the second round, the row on them, the row's
  sign-off and flat timing, and the ``--release`` runs. The row's layout of
  this run came from the first round's views.
- The first round was not run again after its settings moved from the
  recipe into ``SKIPPED_SETTINGS`` (same values); its stamp and outputs were
  brought up to date by hand.
