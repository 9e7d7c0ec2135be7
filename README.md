# Palatka-AFU

Palatka-AFU is the range-alignment and autofocus integrator of a marine ISAR
radar processor, hardened on IHP SG13G2 at 120 MHz as an arrayable macro
with six kit SRAMs. One instance captures a 128-bin range gate of up to 32
pulses, aligns the profiles in range by envelope correlation, removes the
residual phase error in four autofocus passes, forms a 32-point Doppler
spectrum for every range bin and streams the image out. The profile stream
passes through unchanged, so the chip abuts four instances in a row
(`afu_row`), one per tracked vessel.

![afu routed](runs/r06_closure/afu_final_small.png)

`afu` is signed off: `signoff run signoff/afu.toml` says SIGNOFF PASS on
the layout of run r06 (commit 20211ce). The row, laid out on the views of
that layout (run r07, commit c5df812), is signed off too: a second whole
run, with `--record` (commit 8b942fd, same design inputs), says SIGNOFF PASS
for `afu_row` and wrote its figures into `runs/signoff.csv`.

![afu_row routed](runs/r07_row/afu_row_final_small.png)

## Targets and results

Figures of `afu` come from commit 20211ce (run r06), and those of the views
and of `afu_row` from commit c5df812 (run r07), with the layout of `afu`
unchanged between them.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 1 or 2 | 2 | bench `test=workload` |
| alignment time per profile (two lanes) | 560 cycles | 305 | bench `test=workload` |
| dwell time after the last profile (two lanes) | 28,000 cycles | 26,328 | bench `test=workload` |
| stream latency, identical in every instance | at most 3 cycles | 2 register stages on all 35 stream pins | `make check-layout`, r06 |
| cells (planned size in the specification) | about 32,000 in the requirements | 44,497 logic cells synthesized (47,497 with buffers), 59,106 placed | r06 |
| utilization at floorplan | 56% | 57.5% | `make check-layout`, r06 |
| utilization of the routed block | 75% at most (own limit) | 63.4% (fillers apart) | sign-off, r06 |
| aspect ratio (width over height) | 1.4 | 1.400 (core 1,862.88 x 1,330.56 um, die 1,878.24 x 1,345.68 um) | r06 |
| scan chains | 8, balanced within one flop | 5 x 657 and 3 x 656 flops, every flop on a chain; shift simulation passes | `make check-scan-shift`, r06 |
| insertion delay at every flop, slow corner | 2.1 to 2.7 ns | `clk` 2.328 to 2.604 ns, `reg_clk` 2.642 to 2.651 ns (nominal extraction) | `make check-clock-tree-final`, r06 |
| clock skew | 0.6 ns | 0.276 ns (`clk`), 0.009 ns (`reg_clk`) | `make check-clock-tree-final`, r06 |
| SRAM clock lead (review finding R10) | 0.6 to 1.0 ns | 0.623 to 0.869 ns | `make check-clock-tree-final`, r06 |
| setup WNS, slow corner | 0 ns | +0.107 ns | sign-off, r06 |
| hold WNS | 0 ns | +0.059 ns (both modes, all corners) | sign-off, r06 |
| routing | no violation | 0 violations; sign-off routing and antenna pass | r06 |
| IR drop | 2% in `afu` | 0.10% at 60.3 mW | sign-off, r06 |
| DRC, LVS | clean | LVS passes; 0 DRC markers (main rules, extra rules left out as at a release) | sign-off, r06 |
| views against the macro | 3% | 650 arcs a corner within 3%: input checks and insertion within 0.1 ps, outputs within 1.56% (`eo_i[8]`) | `make check-views`, r07 |
| row: setup WNS, slow corner | 0 ns | +0.880 ns on the views (functional), +18.59 ns in shift | sign-off of `afu_row`, r07 |
| row: hold WNS | 0 ns | +0.074 ns (fast, both modes) | sign-off of `afu_row`, r07 |
| row: flat timing against the views | views at most 0.25 ns optimistic; every boundary met flat | passes: views 0.63 ns pessimistic to 0.15 ns optimistic; worst flat slack +0.055 ns (bounded `scan_in[3]` crossing) | `make check-flat-row`, r07 |
| row: IR drop | 1% in `afu_row` | 0.125% at 241.7 mW | sign-off of `afu_row`, r07 |
| row: DRC, LVS | clean | 0 markers (862 rules, extra rules included), LVS passes | sign-off of `afu_row`, r07 |
| line and branch coverage | 90% | `afu` 99.46% and 98.64%; `afu_row` 99.46% and 98.94% | sign-off, r06 (`afu`), r07 (`afu_row`) |
| mutants caught | 85% of 30, 70% of 20 in control | `afu` 29 of 30 and 20 of 20; `afu_row` 28 of 30 and 19 of 20 | sign-off, r06 (`afu`), r07 (`afu_row`) |
| four-state simulation from power-up (R7) | no X on a control output | passes | `make check-four-state`, CI |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model, the RTL of every unit at full size (frozen, see
below), the testbenches with coverage in CI, SDC for both modes at both
levels, the `afu` flow from synthesis to GDS with our own hooks and an ECO
stage, the hand-off views and their comparison, and the own checks: floorplan
and final-layout targets, clock tree, scan shift, four-state reset.

Also closed: sign-off of `afu` (SIGNOFF PASS, run r06), with the closure
and shift-hold stages (`doc/flow.rst`), the row's port budgets counted from
the macros' flops, and `make signoff` run end to end once (run r05, commit
4b5a104, which the later fixes of commit 20211ce address).

Also closed (run r07): the views carry the macro's on-chip variation in
their input checks and a late and early clock reference, their timing
netlists keep the antenna diodes, `make check-views` passes at all three
corners, `make check-flat-row` passes, and the row's whole sign-off run
passes every check of the design; the run with `--record` says SIGNOFF
PASS.

Open:

- The views' output arcs are up to 1.56% late (`eo_i[8]`, 46 ps at the slow
  corner), within the 3% limit; the cause is not found.
- Bench gaps in `signoff/pending`: four surviving mutants that no port shows,
  `LANES` = 1 not simulated, a pulse dropped while its job waits.
- The locked cell count (64,000) misstates the requirements' "about
  32,000"; the measured count passes under either. Listed in
  `signoff/pending` as `size/cells`.

## RTL freeze

The RTL is frozen at commit 8c7abfb. After it, an RTL change needs a reason
from a report, a review finding or a failing test. The outline is frozen with
it, as the floorplan of run r04 gives it:

| item | value |
|---|---|
| die | 1,878.24 x 1,345.68 um |
| core | 1,862.88 x 1,330.56 um at (7.68, 7.56) |
| aspect (core width over height) | 1.400 |
| utilization at the floorplan | 57.5% |
| utilization of the routed block | 63.0% (fillers apart) |

## Using it

The project needs the installed tools: OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3,
the IHP SG13G2 kit in $PDK_ROOT, and `signoff`, the project's sign-off
command. Only its SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, lock, four-state simulation, coverage, design, bench and mutants of both levels, the `afu` flow through placement, the floorplan check, and early sign-off of both levels |
| `make sim` | the macro's bench in Verilator, every run |
| `make synth`, `make floorplan`, `make place` | the `afu` flow into `build/afu` |
| `make cts`, `make global-route`, `make route` | clock trees and routing into `build/afu_layout` |
| `make eco` | the ECO stage on the routed database, then fill, its final database and GDS (flow variant `eco`) |
| `make closure`, `make shift-hold`, `make final` | two closure rounds on the parasitics that sign-off extracts, hold repair in scan shift, then fill, the final database and GDS (flow variant `shift_hold`) |
| `make views`, `make check-views` | LEF, Liberty at three corners, SPEF, SDC, netlist, GDS and scan description into `build/afu_views`, and their comparison with the macro |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed and on the final layout |
| `make check-clock-tree`, `make check-clock-tree-final` | insertion delay, skew and SRAM lead after the tree and on the final layout |
| `make check-scan-shift`, `make check-four-state` | the scan shift and four-state simulations |
| `make row-final`, `make check-flat-row`, `make row-image` | the row's layout, its flat timing against the views, and its picture |
| `make pin-table` | the pin table of the abstract (`doc/afu_pins.rst`) from `build/afu_views/afu.lef` |
| `make signoff` | both levels to GDS and every check, own scripts included; the sign-off run of `afu` goes on beside the row's flow |
| `python3 tests/make_cases.py` | regenerates the bench's vectors from the model |

Each flow stage reruns when the content of its inputs changes, not their
dates (`scripts/content_stamp.py`). `build/` may be a link to a cache
folder. CI (`.ci/run`) runs `make ci` on a clean checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of `afu`, its units and `afu_row`, one module a file |
| `tb/`, `tests/` | testbenches, the vector generator and its cases, fault patches |
| `model/` | the reference model and its self-check |
| `constraints/` | SDC by level and mode, and the flow's and the views' SDC |
| `flow/` | the ORFS configurations and our own Tcl hooks, views and row scripts |
| `mk/` | make targets of the checks, views, coverage and row |
| `scripts/` | checks that the project adds to sign-off, and the pin table generator |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/`, `design.json` | design descriptions of `afu` and of the row |
| `doc/` | specification, interface, review table, verification, checks, views, row, integration notes and the generated pin table |
| `runs/` | the runs table and a record of each run that decided something |
