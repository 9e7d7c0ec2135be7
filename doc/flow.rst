Flow of afu
===========

The macro is built by OpenROAD-flow-scripts on the platform ``ihp-sg13g2``,
with the settings in ``flow/afu/config.mk`` and our own hooks in
``flow/scripts``. Each stage writes its database, and reruns only when the
content of its inputs changes: the scripts it runs and its own section of
the settings (``scripts/content_stamp.py``).

Stages
------

================  ========================  =========================================================
make target       folder (under build/)     what our hooks add to the stock stage
================  ========================  =========================================================
``synth``         ``afu``                   hierarchical synthesis, cell count by module
``floorplan``     ``afu``                   outline from the cell area (``outline.tcl``), flops made
                                            scan flops before the grid (``scan_replace.tcl``), SRAMs
                                            and their keep-outs (``macros.tcl``), pins
                                            (``pins.tcl``), rows, tracks and the power grid
                                            (``pdn.tcl``)
``place``         ``afu``                   chains stitched by location after global placement
                                            (``scan_stitch.tcl``), setup repair after detailed
                                            placement (``place_repair.tcl``)
``cts``           ``afu_layout``            SRAM clock pins off the tree while it is built and on a
                                            branch ahead of their registers after it, root delay
                                            stages for the insertion window, repair with the SDC
                                            read again (``cts_prepare.tcl``, ``cts_post.tcl``)
``global-route``  ``afu_layout``            layer adjustments (``fastroute.tcl``), antenna repair,
                                            clock figures on the global routes
``route``         ``afu_layout``            detailed routing, fill cells
``eco``           ``afu_layout`` (``eco``)  extraction, root stages trimmed to the window by their
                                            measured delay, 0.15 ns under the ceiling, clock
                                            fanout split, repair on new global routes, routing again
                                            (``eco.tcl``, ``eco_route.tcl``)
``closure``       ``afu_layout``            two rounds of repair on the parasitics that sign-off
                  (``closure``,             extracts from the layout before, each with routing of
                  ``closure2``)             the touched nets and its own final database and GDS
                                            (``closure.tcl``)
``shift-hold``    ``afu_layout``            hold repair in scan shift on the parasitics that
                  (``shift_hold``)          sign-off extracts from the closure's layout
                                            (``shift_hold.tcl``)
``final``         ``afu_layout``            density fill, final database, netlist, SPEF and GDS of
                  (``shift_hold``)          release 1.0's last stage, which sign-off of ``afu`` judges
``skipped``       ``afu_layout``            release 1.1 as an ECO on release 1.0's final database
                  (``skipped``)             (``eco_cones.py``, ``skipped_eco.tcl``), which sign-off
                                            of ``afu_eco`` judges
================  ========================  =========================================================

The flow times both corners (slow and fast Liberty, the SRAMs' included)
with ``constraints/afu_flow.sdc``: the functional constraints with
``scan_en`` left free, so that shift paths get hold repair too.

The flow SDC lifts the functional file's case analysis from ``scan_en`` and
gives the port an input delay of 0 to 3.3 ns on ``clk``, counted from the
mean clock arrival at the flops. The timer then sees the scan input of every
scan flop and the test enable of every clock gate, so the repair covers hold
on each link of the chains, and the fanout tree of ``scan_en`` gets a setup
target at 120 MHz. The 3.3 ns is the functional budget of the other scan
ports, not a figure of the tester. ``test_mode`` stays low, so the links
between ``clk`` and the front end's ``reg_clk`` keep no hold check here, and
the shift-hold stage covers them. Sign-off times ``scan_en`` differently.
Functional mode holds it at 0 by case analysis, and shift mode times it as a
tester input, 0 to 10 ns on the 40 ns test clock, in the shift and the
capture cycles alike. The flow's 3.3 ns is therefore tighter than any check
that sign-off makes on ``scan_en``.

The flow SDC is an input of the frozen stages of release 1.0 (synthesis, the
ECO stage and the closure rounds stamp its content), so it stays as it is.
Its opening comment, which says that sign-off holds ``scan_en`` in each
mode, is out of date, since shift mode now leaves it free.

Closure stage
-------------

Repair on estimated wiring promised more than sign-off's extraction gave:
in run r04 the ECO read +0.034 ns on its global routes, the flow's own
extraction -0.513 ns, and sign-off -1.052 ns. Sign-off extracts with the
kit's rules and scales the capacitance by 1.12 at the slow corner, and its
via resistances are the technology's; the flow's estimates use the
platform's lower ones.

``closure.tcl`` therefore reads the SPEF that sign-off writes for the
layout before it (``signoff run signoff/afu.toml -D layout=eco --only
parasitics`` for the first round, ``-D layout=closure`` for the second),
one file a corner, and works on it:

- a flop that the tree builder hung on an inner clock net, one that also
  drives two or more buffers of the next level, gets a buffer of its own;
- every SRAM read-data pin gets a buffer at its foot, just outside the
  halo, that takes all of its loads;
- the scan ports get port buffers, which the flow's ``buffer_ports`` leaves
  out under case analysis; ``scan_in[3]`` gets a delay cell, since its
  first flop in the register-port front end is clocked late in test mode;
- ``repair_design`` to 80% of each slew limit (the SRAM inputs' limit at
  the typical corner, which the flow does not load, is 80% of the slow
  corner's) and 90% of each capacitance limit, then ``repair_timing`` for
  setup and hold with the margins of the settings.

The timer has no wiring for the nets that the repair adds or changes: it
falls back to the wire-load model (EST-0027). Telling the resizer to
estimate them on their global routes (``est::set_parasitics_src
detailed_routing``) crashed insert_buffer in the placer (SIGFPE), and with
the cells legalized first, stopped on a global route that missed a moved
pin (RSZ-0074). The setup margin and the second round cover them instead.
Only the touched nets are routed again: those of new, resized or
moved cells, those left without a wire, and every net of an SRAM pin,
whose jogs the detailed router cannot read back (DRT-1010). The other
wires, and so their parasitics, stay as sign-off extracted them. Should
that routing stop, every signal wire is removed and the block is routed
again along its guides. The second round repairs what the first round's
new nets left, on their extracted parasitics.

Shift-hold stage
----------------

The flow's constraints time functional mode with ``scan_en`` left free.
In scan shift the register-port front end runs on ``clk`` through its clock
mux, later than the flops that feed its part of the chain, and the
closure's layout missed hold there by up to 9 ps. ``shift_hold.tcl`` reads
``constraints/afu_shift.sdc`` and sign-off's parasitics of the closure's
layout, repairs hold with a 0.05 ns margin, and routes the touched nets
again. The shift constraints leave ``scan_en`` free with the tester's
10 ns budget, so the repair covers the capture cycle too, where paths
between the two clock domains become paths of ``clk`` alone. Ahead of the
hold repair the stage mends two things on the same parasitics that
nothing after the second closure round looked at. First, slew at the
pins: ``repair_design`` judges each net by its own wire estimate, not by
the parasitics read (EST-0027), and in run r08 it left one ``A_DIN`` pin
1.5 ps over its limit. The stage takes the pins from OpenSTA's slew check
on the parasitics read, and gives the driver of each pin over its limit
less ``AFU_SHIFT_HOLD_SLEW_MARGIN`` (20%, slow corner; the limit itself at
the fast corner) its next drive strength; ``repair_design`` then still
serves the nets that its own estimate finds over. Second, the SRAM clock
lead: the closure rounds move the flops' clock and not the SRAM branches,
and in run r08 ``u_hist1`` led its flops by 0.596 ns against the planned
0.6 ns. Each step gives the cell of that SRAM's branch whose next drive
strength lengthens the lead most that strength, until the lead is
``AFU_SRAM_LEAD_FLOOR`` plus ``AFU_SHIFT_HOLD_LEAD_MARGIN`` (0.63 ns) or
more. On these
layouts the router reads the SRAM pins' wiring back without DRT-1010, so
their nets keep their wires here. The stage's results carry the functional
constraints again.

Release 1.1 ECO stage
---------------------

Release 1.1 adds the skipped-profile count (SKIPPED, see the interface) to
release 1.0's routed database, so that the frozen RTL, bench and scripts
still rebuild that database. ``make skipped`` runs it in four steps:

#. ``make eco-source`` copies ``rtl/``, ``tb/`` and ``model/`` to
   ``build/eco/src`` and applies the patches in ``eco/``.
#. ``skipped-synth`` synthesizes the patched RTL with the flow's own
   synthesis (``build/afu_skipped_synth``), which keeps the register names
   of release 1.0.
#. ``flow/scripts/eco_cones.py`` flattens that netlist and takes the fan-in
   cone of each new register (``skip_count`` and ``skipped`` in
   ``u_capture``) back to the registers, ports and constants that it reads,
   reading through the buffers that synthesis leaves. It writes the cells
   and the boundary as a Tcl list.
#. ``flow/scripts/skipped_eco.tcl`` works on release 1.0's final database
   (flow variant ``skipped``), with sign-off's parasitics of that layout
   read for the unchanged nets.

The stage script removes the fill and writes the result as the frozen start
of sign-off (``5_skipped_start.odb``). It then creates the copied cells and
the 16 new flops as scan flops, and patches the read path by hand. In the
new netlist the read data register's cone is the whole read multiplexer, so
the stage inserts gates at the D pins of ``rdata_reg[9:0]`` instead: for
bits 7 to 0 the new D is the old D or (exec and address 0x1C and SKIPPED),
where the old value at 0x1C is zero, and bits 8 and 9 are cleared and set
by exec and address 0x00, which gives version 2. Exec is rebuilt from the
request, acknowledge and front-end flops as the RTL forms it. The
equivalence check proves the result against the synthesized netlist of
release 1.1.

That netlist (``build/afu_skipped_synth/afu_eco_synth.v``, written by
``flow/scripts/eco_synth_merge.py``) takes the three modules that the RTL
patch changes (``afu``, ``afu_capture``, ``afu_regs``) from the patched
RTL's synthesis and the other 18 from release 1.0's, whose cells the layout
keeps. Both come from the flow's synthesis with the same settings. It holds
47,693 cells (run r12). The patched RTL synthesized whole gives 48,085 (run
r11): ``afu_lane``, whose RTL is unchanged, comes out 196 cells larger in it
in each of the two lanes.

Each new flop takes the nearest net of its kind with room under the fanout
limit of 8: a leaf of ``clk``'s tree that no gate or mux drives, the core
reset of a capture flop, and a shift enable. The 16 flops are stitched two
to a chain, a count bit and its copy, between the two neighbours that
lengthen the chain least, and the stage writes the new scan chain
description. Chains that pass far from the capture unit get links of up to
2 mm, and buffers every ``AFU_SKIPPED_BUFFER_SPACING`` (300 um) drive
them. A start net that the patch takes over the fanout limit would pass
its new loads to a buffer. ``repair_design`` is not run, since it takes up
start nets by its own estimate and resizes start cells. Hold is repaired
with a 0.05 ns margin on the flow SDC, whose free ``scan_en`` times both
inputs of every scan flop. Every start cell is locked while the new cells
are legalized, and the stage stops if a start cell has moved or changed.
The touched nets are routed again with antenna repair, fill is placed, and
the ORFS finish stage writes the final database and GDS.

A second round, ``flow/scripts/skipped_repair.tcl`` (flow variant
``skipped_repair``), starts from the first round's final database with the
parasitics that sign-off extracts from it (``signoff run
signoff/afu_eco.toml -D layout=skipped --only parasitics``), since the first
round's session had none for its new nets. It removes the fill and then:

- passes the loads of a net that a new cell drives over the fanout limit,
  in groups of seven by position, to buffers placed among them;
- gives the start net of ``u_align/_2426_`` (``sg13g2_a21oi_1``) a
  ``sg13g2_buf_4`` placed at its driver, which takes the net's three loads.
  The first round's routing took that net again on a longer route (58 to
  85 fF on sign-off's parasitics), and its stage slowed by 0.25 ns at the
  slow corner, so that setup missed by 0.145 ns at ``u_align/shifts[70]``
  in run r10; the loads stand 314 um from the driver. The buffer leaves the
  ``a21oi_1`` a short wire and drives the long one;
- repairs setup by buffering alone (no start cell may change size) and hold
  with the first round's margin, on the flow SDC.

Start cells are locked while the new buffers are legalized, the stage stops
if one has moved or changed, and the touched nets are routed again as in
the first round. The session's timer has the first round's parasitics on
the old nets and none on the new ones, so it cannot judge the long net's
buffer; sign-off of the second round's layout does.

Thread counts
-------------

The placer, the tree builder and the router give a different layout at a
different thread count, so every count is fixed in the Makefile, and a
``NUM_CORES`` on the command line is ignored.

=================================================  =======================
step                                               threads or jobs
=================================================  =======================
every flow stage of ``afu``, synthesis to GDS      8 (``AFU_THREADS``)
every flow stage of ``afu_row``                    4 (``ROW_THREADS``)
sign-off's extraction for the closure rounds and   2 jobs
the shift-hold stage
sign-off's extraction for the views                4 jobs
``signoff run`` of either level                    8 jobs (6 for ``afu`` in
                                                   ``make signoff``, beside
                                                   the row's flow)
=================================================  =======================
