Scan shift and four-state checks
================================

The sign-off command neither traces scan chains nor simulates the block from
an unknown power-up state, so we run two short simulations of our own. Both
use Icarus with the kit's cell and SRAM models, and both fail when a file, a
tool or the simulation's own verdict is missing.

=========================  ======================================  ===========
target                     reads                                   run time
=========================  ======================================  ===========
``make check-scan-shift``  final netlist, scan chain description   about 1 min
``make check-four-state``  RTL files of the design description     about 5 s
=========================  ======================================  ===========

Both write into ``build/checks`` unless ``CHECKS_BUILD`` names another
folder.

Scan shift
----------

The netlist is simulated in shift mode: ``test_mode`` and ``scan_en`` high,
both resets high, ``reg_clk`` low and ``clk`` at 25 MHz. The front end is then
clocked from ``clk`` through the clock mux, as in test. ``scan_in`` changes
10 ns after a rising edge and ``scan_out`` is read 5 ns before the next one.
All eight chains shift at once:

- zeros for the longest described chain plus 64 cycles,
- ones for as long (the flush),
- a pseudo-random pattern, with a seed of its own for each chain so that
  crossed chains cannot pass,
- zeros until the pattern has left every chain.

A chain passes when:

- the first 1 of the flush leaves it after as many cycles as the description
  lists flops for it (one cycle fewer if the chain opens with falling-edge
  flops),
- every later bit equals the bit shifted in that many cycles before, with no
  X or Z,
- at 16 cycles of the random pattern, every described flop holds the bit that
  its position predicts, which holds the description's order to the netlist
  flop by flop.

The verdict also fails when a flop of the netlist is on no chain or a
described flop is missing from the netlist. ``SCAN_NETLIST`` and
``SCAN_DESCRIPTION`` default to the final netlist and to the description that
the flow writes at placement.

The kit's flop models switch Q in zero time. Behind a tree of zero-delay clock
buffers, a flop on a deeper branch then sees its neighbour's new Q and a bit is
lost. The check therefore simulates a copy of the models in which every flop
and latch output has a delay of 0.1 ns. Without it, two chains of the first
clock-tree netlist came out 3 and 4 cycles short.

Not covered: capture mode, the reset and ``test_mode`` paths, shift timing
(no delays are annotated, and shift timing is sign-off's), and the SRAMs,
which are off the chains and are only elaborated.

Four-state simulation
---------------------

The RTL starts with every register and every SRAM word unknown. Inputs that
carry nothing at the time are driven unknown: ``wi_i`` and ``wi_q`` while
``wi_valid`` is low, and ``rp_write``, ``rp_addr`` and ``rp_wdata`` between
transfers. After three ``reg_clk`` periods both resets are held
low together for 100 ns, the minimum length in the specification (Palatka-AFU
specification, Resets), and released.

From the assertion on, ``eo_valid``, ``eo_sop``, ``eo_eod``, ``res_valid``,
``rp_ack`` and ``rp_done`` must be 0 or 1 at every rising edge of ``clk`` and
``reg_clk``, and so must ``res_data`` whenever ``res_valid`` is high.
``scan_out`` is data in functional mode and is not checked.

After the release the host reads ID, writes GATE = 20, FRACTION = 64 and
ARM, and five profiles follow, 600 cycles apart: 160, 90, 148, 12 and 120
samples with random gaps in ``wi_valid``, the last with ``wi_eod``. The sink
takes magnitudes with ``res_ready`` high three cycles in four. The run passes
when, besides no unknown value at any edge:

- ``rp_done`` rises within 60,000 ``clk`` cycles of the last profile,
- all 4096 magnitudes are taken,
- STATUS then reads DONE, PULSES = 5 and SHORT, with no unknown bit in
  [21:0].

Not covered: Icarus takes the else branch of an ``if`` on an unknown
condition and no branch of a ``case``, so an unknown that only steers control
can go unseen. The image is not compared with the model (the testbench does
that), only this one reset sequence is run, and the netlist is not simulated.

Faults
------

Each check is shown to fail on a planted fault (``[[fault]]`` in the
sign-off configuration):

===================  ============================================  ======================
fault                patch                                         fails
===================  ============================================  ======================
``scan_in_crossed``  ``scan_in[0]`` and ``scan_in[1]`` crossed in  ``check-scan-shift``
                     the shift testbench's port hookup
``rp_ack_unreset``   the reset of the ``rp_ack`` register removed  ``check-four-state``
                     from the copy's RTL
===================  ============================================  ======================

The first runs in release runs only, because the final netlist exists only
after a whole flow.
