r04: afu to GDS, and its first sign-off run
===========================================

``make final NUM_CORES=8`` from the grid fix of commit 36867c8 with the ECO
stage of commit d56d103 (two sessions, repair on new global routes with a
0.4 ns setup margin), then ``make views``, the own checks, and ``signoff run
signoff/afu.toml`` on every group but drc, bench, coverage and mutants
(those three ran in CI on the same RTL), with ``--record``. The RTL is that of
commit 8c7abfb, which is the frozen RTL.

.. image:: afu_final.png

What it decided
---------------

The block is routed, clean in routing, antenna, LVS and IR, and its views
match it within 0.4%. Setup, hold and slew are not met: sign-off reads
-1.05 ns at the slow corner, and each repair on estimated wiring has
promised more than extraction gives. The RTL freeze stands with the
outline below; the misses are in ``signoff/pending``. The next step is to
time the bank write paths on extracted wiring in the ECO itself, and to
pipeline them in the bank interfaces if that does not close them.

Stages
------

==============================  ==========  ==========  ===============
stage                           WNS (ns)    TNS (ns)    hold WNS (ns)
==============================  ==========  ==========  ===============
placement                       +0.029      0           -0.694 (ideal)
after the tree                  +0.002      0           +0.100
global route, repaired          -0.022      -0.049      +0.093
detailed route, extracted       -0.685      -11.014     -0.149
ECO, on its global routes       +0.034      0           +0.102
ECO, extracted                  -0.513      -1.549      -0.147
sign-off, slow corner, max RC   -1.052      -21.25      -0.153 (func), -0.273 (shift)
==============================  ==========  ==========  ===============

Extraction in the flow uses the kit's rules at nominal; sign-off scales their
capacitance by 1.12 at the slow corner. The ECO bypassed one root stage of
``reg_clk`` (extracted 2.681 to 2.698 ns, over the ceiling less its margin),
split the front end's root clock buffer (16 loads, limit 8), removed every
signal wire, routed again, repaired slew and timing, and took three rounds of
antenna repair (118 nets, then 3, then none).

Sign-off
--------

.. code-block:: text

   PASS  lock design size equiv rtl structure placement macros grid parasitics
         corners constrained sdc exceptions gatesim routing antenna power ir lvs faults
   FAIL  slack        setup/func/slow -1.0519 ns, u_align/post_half -> u_hist3/din_q[61];
                      103 of 10906 endpoints
                      hold/func/slow -0.1531 ns, u_hist1/din_q[45] -> SRAM A_DIN[45]
                      hold/shift/slow -0.27323 ns, scan_in[3] -> u_rp_sync/rdata_out[31]/SCD
   FAIL  electrical   slew/func/slow 85 pins over, worst 3.229 ns (limit 2.507)
                      capacitance: u_ref SRAM A_DOUT[17] 92.5 fF (limit 64)
                      port_buffers: scan_in[3], scan_out[0..7]
   FAIL  clocks       slew/typ 163.62 ps at u_focus/pair_sum_i[1]/CLK (limit 150)
   FAIL  crossings    a chain end on a register-port flop listed by name; mended to a
                      pattern after the run (crossings passes alone)
   ERROR goals        the bench was not in this run, so its figures were missing
   IR    VDD 0.08%, VSS 0.11% at 59.8 mW (limit 2%), from the row's 325 crossings a net

Own checks on the final layout:

.. code-block:: text

   make check-layout             FLOORPLAN CHECK PASSED
     ok   utilization at the floorplan 0.575, target 0.56
     ok   utilization of the routed block 0.630 (limit 0.75)
     ok   35 stream outputs each 2 register stages from their own west pin
     ok   8 chains of 657 657 657 657 657 656 656 656, 5253 flops
   make check-clock-tree-final   CLOCK TREE CHECK PASSED
     clk 2.292 to 2.586 ns, skew 0.294 ns; reg_clk 2.644 to 2.652 ns
     SRAM leads 0.639 to 0.867 ns
   make check-scan-shift         SCAN SHIFT PASS: 8 chains, 5253 flops
   make check-views              VIEWS CHECK PASSED: 650 arcs within 3% or 5 ps

The extracted clock figures are the flow's nominal extraction.

Frozen outline
--------------

======================================  ==========================================
die                                     1,878.24 x 1,345.68 um
core                                    1,862.88 x 1,330.56 um at (7.68, 7.56)
aspect (core width over height)         1.400
utilization at the floorplan            57.5% (target 56%)
utilization of the routed block         63.0%
======================================  ==========================================

Faults found on the way
-----------------------

- The Metal5 straps, in a grid of their own, lay across the via stacks from
  the rails to TopMetal1: 590 VDD-to-VSS overlaps, found by sign-off's
  routing and LVS checks on an earlier layout of this run. The straps are
  now centred between rails (commit 36867c8).
- The ECO wrote its database after the extraction, which drops the router's
  patches: 8,490 Metal2 minimum-area misses in routing and 45,727 in DRC.
- repair_timing crashed on parasitics read from a SPEF without a global
  route (signal 11), repair_design stopped on them (EST-0104), and the
  timer's fanout count crashed (CheckFanouts). The ECO now edits in one
  session and routes in another.

Not done
--------

DRC did not run on this layout: the deck took 63 minutes on the earlier
layout, where it found the minimum-area misses above and one Metal2 spacing
miss. The bench, coverage and mutant groups were left to CI. No whole
sign-off run with every group has been made on this layout.
