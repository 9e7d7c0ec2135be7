Integration of afu
==================

``afu`` is a hard macro of 1,878.24 x 1,345.68 um on IHP SG13G2 with six
kit SRAMs, closed at 120 MHz at the slow corner. The chip abuts four
instances west to east. The profile stream enters each instance on its west
edge and leaves on its east edge two ``clk`` cycles later, in the same pin
order and at the same heights, so the east pins of one instance lie on the
west pins of the next and the stream needs no wiring of its own. Every other
pin is on the south edge.

The chip receives the views of *Hand-off views of afu*: GDS, LEF abstract,
Liberty models at three corners, netlist, SPEF, SDC and the scan chain
description. ``afu_row`` (*Row of four macros*) places four instances as the
chip will and is signed off on those views, and we take it as the worked
example throughout.

Outline and placement
---------------------

The outline was frozen at RTL freeze (commit 8c7abfb, floorplan of run r04)
and the macro signed off inside it (run r09).

=================================  ===============================================
item                               value
=================================  ===============================================
die (the LEF ``SIZE``)             1,878.24 x 1,345.68 um
core                               1,862.88 x 1,330.56 um at (7.68, 7.56)
orientation                        R0 only
row pitch                          1,878.24 um, the macro's width, with no gap
origin grid                        0.48 um in x, 0.42 um in y, the Metal1 to
                                   Metal5 track grid of ``flow/scripts/tracks.tcl``
=================================  ===============================================

Every instance is placed in R0. MY would put the stream outputs on the west
edge, and MX would reverse the order of the stream pins and move the south
pins to the north edge.

In ``afu_row`` the lower-left corners lie at x = 19.20 + k x 1,878.24 um and
y = 42.00 um for ``u_afu0`` to ``u_afu3`` (``flow/afu_row/arrangement.tcl``,
laid out in run r09). Both offsets are whole numbers of track pitches, so
the macros' pins stay on the chip's tracks. The chip must place its
instances on the same grid, and at one height, so that each east pin meets
the west pin of the next instance exactly.

Keep-outs:

- Metal1 to TopMetal1 belong to the macro over its whole outline. The chip
  routes nothing on these layers inside it and reaches the pins from outside
  only. The macro's own signals use Metal2 to Metal5 and its supply grid
  Metal1, Metal5 and TopMetal1.
- TopMetal2 belongs to the chip, over the macro as well. The chip's supply
  straps cross the macro on it (see Supply) and its signals may too.
- The abstract blocks Metal1 to TopMetal1 with one rectangle a layer over
  the whole outline. The pins lie under it and are reached at the edge.

No halo is needed between two instances, and the row places them with none.
Standard cells may stand below the south edge. The row keeps the top row of
its strip 0.42 um (one Metal3 track) below the macros, because the Metal1
rail of that row reaches 0.22 um above it and would otherwise touch the
macros' obstruction. The chip's TopMetal1 straps outside the outline must
keep their own spacing to the macro's TopMetal1. pdngen cuts a strap that
comes within about 3 um of a macro, so the row's end strips are 15.36 um wide
to hold a strap pair more than 4 um from each macro beside it.

Pins
----

The macro has 186 signal pins and two supply pins. The north edge has none.
The full table, pin by pin, is `Pins of afu <afu_pins.rst>`_, which
``scripts/pin_table.py`` generates from the LEF abstract (``make
pin-table``, from ``build/afu_views/afu.lef``). The committed table and the
positions below come from the floorplan of the release run, since pins are
placed at the floorplan and no later stage moves them. A rerun of ``make
pin-table`` on the hand-off abstract must leave the table unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 14 37 20

   * - group
     - pins
     - edge
     - layer
     - order
     - position of the centres (um)
   * - stream in (``wi_``)
     - 35
     - west
     - Metal3
     - south to north, ``wi_i[15]`` to ``wi_i[0]``, ``wi_q[15]`` to
       ``wi_q[0]``, ``wi_valid``, ``wi_sop``, ``wi_eod``
     - x = 0.50, y = 644.28 to 701.40 at 1.68
   * - stream out (``eo_``)
     - 35
     - east
     - Metal3
     - as the west pins
     - x = 1,877.74, y as the west pins
   * - register port
     - 76
     - south
     - Metal2, Metal4
     - west to east, ``rp_rdata[31]`` to ``rp_rdata[0]``, ``rp_ack``,
       ``rp_done``, ``rp_wdata[31]`` to ``rp_wdata[0]``, ``rp_addr[7]`` to
       ``rp_addr[0]``, ``rp_write``, ``rp_req``
     - x = 827.04 to 935.04
   * - clocks and resets
     - 4
     - south
     - Metal2, Metal4
     - ``reg_rst_n``, ``reg_clk``, ``clk``, ``rst_n``
     - x = 936.48, 937.92, 939.36, 940.80
   * - image output
     - 18
     - south
     - Metal2, Metal4
     - ``res_ready``, ``res_valid``, ``res_data[15]`` to ``res_data[0]``
     - x = 942.24 to 966.72
   * - test
     - 18
     - south
     - Metal2, Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[7]`` to ``scan_in[0]``,
       ``scan_out[7]`` to ``scan_out[0]``
     - x = 968.16 to 992.64
   * - supply
     - 2
     - none
     - TopMetal1
     - ``VSS`` and ``VDD`` in pairs, west to east
     - 25 straps a net over the core (see Supply)

The stream pins are 1.0 x 0.2 um shapes at the edge, four Metal3 tracks
apart and centred on the stream row at mid-height of the core. Each ``wi_``
pin has exactly the y of its ``eo_`` pin, which the abstract writer checks
before it writes the LEF. Between two instances the chip draws nothing,
because the pins touch. Extraction then finds no wire for these nets, so the row draws one
wire along the two touching pin shapes of each (``flow/afu_row/abutment.tcl``),
which adds no metal.

The south pins are 0.2 x 1.0 um shapes at the edge, 1.44 um apart (three
Metal2 tracks) and alternating between Metal2 and Metal4, beginning with
Metal2 at the west end. They all lie between 827.04 and 992.64 um, in the gap
between the two south history banks, with the register port to the west of
the clocks and the image output and test pins to the east. The row brings
each south pin straight down to its own row pin on the same layer, and the
shared pins (clocks, resets, ``test_mode``, ``scan_en``) below the middle of
the row at their offset from the macro's centre.

Supply
------

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps running north to
south over the core, 2.2 um wide, 25 a net, in pairs at a pitch of 75.6 um.
In the macro's frame the ``VSS`` straps are centred at x = 21.28 + 75.6 k um
and the ``VDD`` straps 4.4 um east of them, at x = 25.68 + 75.6 k um
(k = 0 to 24), and each runs from y = 7.34 to 1,338.34 um (floorplan of the
release run, as the pin table gives them). Inside, they join the Metal1
rails directly and Metal5 straps east to west, which join the SRAMs' Metal4
supply pins.

The chip feeds the macro on TopMetal2. It must run straps east to west across
the whole macro and put a TopMetal1 to TopMetal2 via array wherever a strap
crosses a supply pin of its own net. The row does this with 10 um straps in
pairs at a pitch of 100 um, which gives 13 crossings on each of the 25 straps
of a net. The static drop check of the macro assumes exactly those feed
points, 325 a net (``[power]`` in ``signoff/afu.toml``, from ``make
row-feed-points``):

===========  =======================  ==============================
net          x in the macro (um)      y in the macro (um)
===========  =======================  ==============================
``VSS``      21.28 + 75.6 k           70.68 + 100 j
``VDD``      25.68 + 75.6 k           90.68 + 100 j
===========  =======================  ==============================

with k = 0 to 24 and j = 0 to 12. A chip grid with fewer crossings must run
the macro's drop check again with its own points.

The requirements hold the static drop within 3% a rail and share it out
between the levels of a hierarchy, since their drops add. We give 2% to the
macro and 1% to the grid above it, from the bumps to the macro's TopMetal1
pins (the limits of the sign-off configurations of ``afu`` and
``afu_row``). The row's check assumes a flip-chip array of bumps on a 200 um
grid, VDD and VSS alternating, over every second TopMetal2 pair: 130 VDD and
129 VSS bumps (*Row of four macros*, section Supply). That share is the whole
of the chip's, so any further drop in the chip (a redistribution layer, a pad
ring) has no share left.

===============  ==============================  ==================  =====  ====
level            power at the workload           worst static drop   limit  run
===============  ==============================  ==================  =====  ====
``afu``          60.3 mW                         0.103%              2%     r09
``afu_row``      241.7 mW (four macros, strip)   0.124% VDD,         1%     r09
                                                 0.125% VSS
===============  ==============================  ==================  =====  ====

Both are static drops at the typical corner on the activity of the macro's
workload testbench run.

Clocks
------

``clk`` (120 MHz, 8.333 ns) clocks the core and ``reg_clk`` (40 MHz, 25 ns)
the register-port front end. The two are asynchronous. Every crossing inside
the macro is a synchronized level or data held stable while that level is
seen, and the macro bounds these crossings itself. The chip times no path
from one clock to the other, with one exception. ``scan_in[3]`` and
``scan_out[3]`` meet macro pins timed against ``reg_clk`` in functional mode,
because chain 3 runs through the front end. The row bounds them to one
``clk`` period without a hold check, and the chip must do the same.

The views carry no clock uncertainty, so the chip applies that of the
macro's SDC at the macro's pins:

===========  ==========  ============  ===========
clock        period      setup         hold
===========  ==========  ============  ===========
``clk``      8.333 ns    0.25 ns       0.05 ns
``reg_clk``  25.0 ns     0.75 ns       0.75 ns
===========  ==========  ============  ===========

Inside the macro the clocks reach every flop 2.1 to 2.7 ns after the clock
pin at the slow corner, with a skew within 0.6 ns. In run r09 ``clk`` arrives
at 2.398 to 2.665 ns (skew 0.267 ns) and ``reg_clk`` at 2.562 to 2.569 ns on
the parasitics that sign-off extracts at the slow corner, and at 1.012 to
1.169 ns and 1.063 to 1.072 ns at the fast corner. The views carry this
insertion in three
ways (*Hand-off views of afu*, section Timing models):

- each Liberty model gives the least and greatest insertion of each clock
  (``min_clock_tree_path``, ``max_clock_tree_path``),
- its setup and hold checks and its clock-to-output arcs are counted from the
  clock pin, so they already hold the insertion and the macro's own on-chip
  variation,
- ``afu_CORNER_latency.tcl`` beside each model gives the mean arrival at the
  flops of each clock, midway and late and early with the derates, for
  budgets that count from the flops.

The chip therefore sets no latency of its own on the macro's clock pins, and
the arcs of each view time the pins against the chip's registers as they
stand. The mean insertions at the flops that the views of run r09 give, in
ns:

===========  ==========  =====  =====  =====
clock        corner      mean   late   early
===========  ==========  =====  =====  =====
``clk``      slow        2.438  2.560  2.316
``clk``      typical     1.546  1.623  1.469
``clk``      fast        1.052  1.104  0.999
``reg_clk``  slow        2.498  2.623  2.373
``reg_clk``  typical     1.565  1.643  1.487
``reg_clk``  fast        1.049  1.102  0.997
===========  ==========  =====  =====  =====

The stream crosses each boundary from a register of instance K beside its
east pins to a register of instance K+1 beside its west pins, with nothing
between them but the two touching pins. Timed flat on the netlists and
parasitics of the row of run r09 (*Hand-off views of afu*, section Results),
its worst slacks over the three boundaries are:

==========  ===========  ===========
check       slow         fast
==========  ===========  ===========
setup       4.307 ns     6.712 ns
hold        1.020 ns     0.358 ns
==========  ===========  ===========

A ``clk`` that reaches instance K+1 later than instance K adds to the setup
slack of that boundary and takes the same from its hold slack. One that
reaches it earlier does the reverse. The chip may therefore let the ``clk``
pin of each instance lag that of its west neighbour by at most 0.35 ns and
lead it by at most 4.30 ns, with the chip's own derates, at every corner.
These bounds count from the arrivals that the row's mirrored tree gave in
run r09, 0.911 to 0.957 ns at the four macro pins at the slow corner on the
row flow's extraction, midway between early and late (a spread of 46 ps). The slacks already hold the uncertainties above and the 5%
derates. We recommend balancing the four pins as the row does, which keeps
the whole hold margin for variation in the chip's tree.

Port timing
-----------

The port budgets below are the external delays that the macro's sign-off
assumed (``constraints/afu_func.sdc``, ``constraints/afu_shift.sdc`` and the
``[[timing.port]]`` tables of ``signoff/afu.toml`` and its limits). They
count from the mean clock arrival at the macro's flops, not from the clock
pin. An input delay of 4.2 ns means that the signal settles at the pin 4.2 ns
after that arrival at the latest. A minimum of 0 means that it holds until
that arrival. An output delay is what the path beyond the pin may take to its
capturing register, with a hold requirement of 0.

Functional mode (``test_mode`` and ``scan_en`` low):

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 17 17

   * - interface
     - pins
     - clock
     - input (ns)
     - output (ns)
   * - stream, west
     - ``wi_*``
     - ``clk``
     - 4.2 max, 0 min
     -
   * - stream, east
     - ``eo_*``
     - ``clk``
     -
     - 4.2 max, 0 min
   * - image output
     - ``res_ready`` in, ``res_data`` and ``res_valid`` out
     - ``clk``
     - 3.3 max, 0 min
     - 3.3 max, 0 min
   * - register port
     - ``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata`` in, ``rp_ack``,
       ``rp_rdata``, ``rp_done`` out
     - ``reg_clk``
     - 11.0 max, 0 min
     - 11.0 max, 0 min
   * - scan chain ends
     - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 3.3 max, 0 min
     - 3.3 max, 0 min
   * - resets
     - ``rst_n`` (``clk``), ``reg_rst_n`` (``reg_clk``)
     - none
     - asynchronous, bounded to 5.0 ns inside, no hold
     -
   * - mode pins
     - ``test_mode``, ``scan_en``
     - none
     - constant 0
     -

The stream budgets are half the period, because the neighbour is another
instance. The row gives its own ports the same budgets (``signoff/afu_row.toml``
and its SDC), so a chip that places ``afu_row`` keeps them at the row's pins.
The budgets of scan shift are given under Test.

The macro's sign-off drives every input from an ``sg13g2_buf_4`` and loads
every output with 10 fF. The views leave both out, so the chip times its own
driver and load on them (*Hand-off views of afu*, section Timing models).
Each output arc is a table against load, read again at the macro's inner
net plus the outer load. Each input check is a scalar, measured with a zero
slew at the pin, so the views do not show what a slow edge at an input
costs. The row drives each macro input from an ``sg13g2_buf_2`` right below
the pin, or from an ``sg13g2_buf_4`` leaf for the shared ports.

The three Liberty views:

===========  ====================  ============  ==================================
view         cells                 SRAMs         worst arc against the macro (r09)
===========  ====================  ============  ==================================
slow         1.08 V, 125 C         125 C         ``rp_rdata[21]``, 0.16% early (8.1 ps)
typical      1.20 V, 25 C          25 C          ``rp_rdata[15]``, 0.18% early
fast         1.32 V, -40 C         -55 C         ``rp_rdata[5]``, 0.19% early
===========  ====================  ============  ==================================

``make check-views`` times the extracted macro at each corner and compares
all 650 arcs of that corner's view with it. An arc agrees within 3%, or within
5 ps where 3% is less. In run r09 every arc agrees at all three corners. The
input checks and the insertion agree within 0.1 ps, and the worst arcs are
the register port's falling outputs above. The views hold functional
mode only, and no power. Timed on the views, the row's boundaries read from
0.557 ns pessimistic to 0.142 ns optimistic against flat timing in run r09,
within the 0.25 ns of optimism that the flat check allows. The paths under a
latency-ignoring bound (resets and the ``scan_in[3]`` and ``scan_out[3]``
crossings) are judged flat alone.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register-port front end. Both
are asynchronous and active low, and each is released through a two-flop
synchronizer in its own domain. Each must be held low for at least 100 ns
(4 ``reg_clk`` periods, 12 ``clk`` periods), with both clocks running. What a
reset of one domain alone does, and what becomes of a register request that
meets a reset, is given in the Palatka-AFU specification, section Resets.

Two consequences matter in the chip:

- While an instance's core is in reset, its ``eo_valid``, ``eo_sop`` and
  ``eo_eod`` are low, and they stay low for three ``clk`` edges after
  ``rst_n`` rises. A core reset of one instance alone therefore blanks the
  stream for every instance east of it. The row shares one ``rst_n`` among
  the four instances, so this does not arise there.
- The host lowers ``rp_req`` during a register-port reset.

In test mode both synchronizers pass their pin straight through, and the
tester holds both resets high while shifting.

Test
----

``test_mode`` is static. High, it clocks the front end from ``clk`` through
its clock mux and passes both resets straight through, so that every clock
and reset is controlled from the pins. ``scan_en`` is the shift enable of
every scan flop and the test enable of every clock gate. Scan shift is
``test_mode`` and ``scan_en`` high, both resets high, ``reg_clk`` held low and
``clk`` at 25 MHz (40 ns).

Every flop of the macro is on one of eight chains, from ``scan_in[c]`` to
``scan_out[c]``. In release 1.1 (run r11, ``make check-scan-shift-eco``) the
chains hold 5,269 flops, 659 in each of chains 0 to 4 and 658 in each of
chains 5 to 7. No chain ends on the first stage of a synchronizer. The SRAMs
are on no chain.

The scan chain description is ``afu_scan_chains.tsv`` among the views, the
file that ``flow/scripts/scan_stitch.tcl`` writes at placement
(``build/afu/scan_chains.tsv``). It is tab-separated, with a header line and
one line a flop:

============  ==================================================================
column        contents
============  ==================================================================
``chain``     0 to 7, the index of ``scan_in`` and ``scan_out``
``position``  0 for the flop that ``scan_in`` feeds, counting towards ``scan_out``
``instance``  the flop's instance name in the final netlist, as the database
              writes it
``edge``      ``rise`` or ``fall``, the clock edge at the flop, traced back to
              the clock pin through buffers, inverters, clock gates and the
              clock mux
============  ==================================================================

Falling-edge flops lead their chain. A bit shifted in leaves its chain after
as many cycles as the chain has flops, one fewer if the chain opens with
falling-edge flops. ``make check-scan-shift`` simulates this on the final
netlist of run r09 and passes.

The tester drives and strobes every pin a quarter of the shift period outside
the macro, counted from the mean ``clk`` arrival at the flops, as the
macro's and the row's shift constraints give:

================================  =====================================
pins                              budget in scan shift (40 ns)
================================  =====================================
``scan_in``, ``scan_en``, and      input 10.0 ns max, 0 min
every other input held by the
tester
``scan_out``, and every other     output 10.0 ns max, 0 min
output strobed
``rst_n``, ``reg_rst_n``          held high, at most 20 ns from the pin,
                                  no hold
================================  =====================================

Shift mode leaves ``scan_en`` free, so the shift cycles and the capture
cycle are both timed at the 40 ns test clock, hold at the fast corner
included. In capture, paths between the two clock domains are paths of
``clk`` alone, and the macro's last flow stage repairs their hold. Timed
flat in run r09, the row's worst shift-mode setup slack is 12.94 ns and its
worst hold slack 0.441 ns (slow) and 0.140 ns (fast). The views hold
functional mode only, so shift is timed flat alone at the row.

The row does not join the chains of its instances. Each instance keeps its
eight chains on the row's own ports ``iK_scan_in[7:0]`` and
``iK_scan_out[7:0]`` below it, each through a port buffer of its own, which
gives 32 chains at the row's south edge. ``test_mode`` and ``scan_en`` are
shared ports that reach the four instances through mirrored trees. A chip
that joins chain c of instance K to chain c of instance K+1 gets eight
chains of 2,636 or 2,632 flops, and must time each link in shift itself.


SRAMs
-----

The macro holds six kit SRAMs: four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
history banks and two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` buffers. Their
wrappers tie off:

- ``A_DLY`` high, as the datasheet recommends,
- ``A_BM`` high in every bit, so every write writes the whole word,
- the whole BIST port low: ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,
  ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
  ``A_BIST_BM``.

The SRAMs have no test access in this macro. No pin reaches their BIST port,
they are on no scan chain, and the register port reads no SRAM word. A test of
the memories is left to the chip's functional patterns through the ports.

Release 1.1
-----------

Release 1.1 adds the read-only register ``SKIPPED`` (0x1C), which counts the
profiles that arrive while no dwell is captured (Palatka-AFU interface,
section Registers). It is made as an ECO on the routed database of release
1.0. The chip must take again:

- the GDS and the netlist, for its DRC and LVS,
- the three Liberty views and the latency file beside each,
- the scan chain description. Each of the eight chains is two flops longer,
  so the scan patterns of release 1.0 no longer apply,
- version 2 in its ID check. ID [15:8] reads 2, so with two lanes the
  register reads 0x41460202.

The pins, the outline and the abstract are unchanged, apart from the
obstruction, which now covers Metal1 to TopMetal1 over the whole outline. A
chip that added its own blockage over the north band for release 1.0 no
longer needs it.

Open items and known limits
---------------------------

Open, as the README lists them:

- Bench gaps in ``signoff/pending``: four surviving mutants that no port
  shows, and ``LANES`` = 1 not simulated.

Known limits of the hand-off:

- The abstract carries no antenna data. The row places an
  ``sg13g2_antennanp`` beside every macro input and beside every buffer that
  a macro output drives, and the chip must do the same.
- The Liberty views hold functional mode only and no power. Shift is timed
  flat, and capture is not timed.
- The feed points of both drop checks are assumed, not the chip's. A chip with
  a coarser bump array, a pad ring or fewer TopMetal2 crossings must check
  the drop again with its own.
- The macro's sign-off leaves the kit's extra DRC rules out, as a release
  run does at its size. The row's DRC runs them, with the macros as black
  boxes.
- The SRAMs have no test access.
