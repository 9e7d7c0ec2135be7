# Palatka-AFU

Palatka-AFU is the range-alignment and autofocus integrator of a marine ISAR
radar processor, hardened on IHP SG13G2 at 120 MHz as an arrayable macro
with six kit SRAMs. One instance captures a 128-bin range gate of up to 32
pulses, aligns the profiles in range by envelope correlation, removes the
residual phase error in four autofocus passes, forms a 32-point Doppler
spectrum for every range bin and streams the image out. The profile stream
passes through unchanged, so the chip abuts four instances in a row
(`afu_row`), one per tracked vessel.

![afu after placement](runs/r01_placed/afu_placed_small.png)

The design is not signed off. It is at the trial netlist: full RTL, bench,
constraints and the macro placed on its floorplan, with a first clock tree
(run r02). Detailed routing, GDS, the views and the row's layout are not
built yet.

## Targets and results

Figures come from commit dd7c24e (run r01 and its CI run) unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 1 or 2 | 2 | bench `test=workload` |
| alignment time per profile (two lanes) | 560 cycles | 304 | bench `test=workload` |
| dwell time after the last profile (two lanes) | 28,000 cycles | 26,327 | bench `test=workload` |
| stream latency, identical in every instance | at most 3 cycles | 2 | bench, every run |
| cells (planned size in the specification) | about 32,000 in the requirements | 44,106 after the first fixes (43,617 at r00) | r01 |
| utilization at floorplan | 56% | 57.3% | r01 |
| aspect ratio (width over height) | 1.4 | 1.40 | r01 |
| placed setup WNS, slow corner | -0.42 ns (5% of the period) | -0.090 ns | r01 |
| hold, fast corner | 0 ns | -0.677 ns with ideal clocks, not repaired before the clock tree | r01 |
| scan chains | 8, balanced within one flop | 8 x 624 flops | r01 |
| mutants caught | 85% of 30, 70% of 20 in control | `afu` 90% and 85%; `afu_row` 90% and 90% | CI of commit 7de0af8 |
| insertion delay at every flop, slow corner | 2.1 to 2.7 ns | `clk` 2.157 to 2.587 ns, `reg_clk` 2.468 to 2.483 ns (placement parasitics) | r02 |
| clock skew | 0.6 ns | 0.430 ns (`clk`) | r02 |
| setup WNS after the clock tree | 0 ns | -0.405 ns | r02 |
| IR drop, DRC, LVS, views, row | see the specification | not built yet | |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact reference model,
the RTL of every unit at full size, the macro's testbench (nine runs, all
passing against the model), the row's testbench, SDC for both modes at both
levels, and the macro's flow through placement with its checks.

Open: setup after the clock tree (-0.41 ns, the lane-to-correlator path), routing, GDS, the LEF and Liberty views, the
row's layout, flat timing, the scan shift simulation, the four-state
simulation script, coverage in CI, IR drop and the first whole `signoff
run`. Misses stand in `signoff/pending` and `tb/pending` with their figures.

Known gaps in verification:

- No case sets GATE to 1024 or more, so the two top bits of the latched
  gate start are never exercised (a surviving mutant of the row's run).
- The row's own bench catches 60% of its mutants; the row reaches the bar
  only with the macro's bench as an extra bench, which a release does not
  count.
- Mutants that survive: one in the fix-up read (an idle read of a word
  outside the pulse, which no port shows), and in the row's run an address
  bit of one bank's focus reads, a reader's remaining count, the
  correlator's issue condition and an unreset request register of the
  focus unit.
- The bench has run at `LANES` = 2 only.

## Using it

The project needs the installed tools: OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys, Verilator, KLayout, Python 3, the IHP SG13G2 kit in
$PDK_ROOT, and `signoff`, the project's sign-off command. Only its SIGNOFF
PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, lock, design, bench and mutants of `afu`, design and bench of `afu_row`, the `afu` flow through placement, the floorplan check, and early sign-off of both levels |
| `make sim` | the macro's bench in Verilator, every run |
| `make synth`, `make floorplan`, `make place` | the `afu` flow into `build/afu` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make check-clock-tree`, `make global-route` | clock trees and global routing into `build/afu_layout` |
| `python3 tests/make_cases.py` | regenerates the bench's vectors from the model |

`build/` may be a link to a cache folder. CI (`.ci/run`) runs `make ci` on a
clean checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of `afu`, its units and `afu_row`, one module a file |
| `tb/`, `tests/` | testbenches, the vector generator and its cases |
| `model/` | the reference model and its self-check |
| `constraints/` | SDC by level and mode |
| `flow/` | the ORFS configuration and our own Tcl hooks |
| `scripts/` | checks that the project adds to sign-off |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/`, `design.json` | design descriptions of `afu` and of the row |
| `doc/` | specification, interface, review table |
| `runs/` | the runs table and a record of each run that decided something |
