# Palatka-AFU

Palatka-AFU is the range-alignment and autofocus integrator of a marine ISAR
radar processor, hardened on IHP SG13G2 at 120 MHz as an arrayable macro
with six kit SRAMs. One instance captures a 128-bin range gate of up to 32
pulses, aligns the profiles in range by envelope correlation, removes the
residual phase error in four autofocus passes, forms a 32-point Doppler
spectrum for every range bin and streams the image out. The profile stream
passes through unchanged, so the chip abuts four instances in a row
(`afu_row`), one per tracked vessel.

![afu routed](runs/r08_rebuild/afu_final_small.png)

Status: not signed off. The clean rebuild of both levels (run r08, layout
of commit 40d8ec2) passes every check of `afu`'s sign-off but one:
`signoff run signoff/afu.toml` says SIGNOFF FAIL on a single slew item, one
SRAM data pin 1.5 ps over its limit (`signoff/pending`). Every own check
passes on it except the SRAM clock lead on sign-off's parasitics, 4 ps short
at one SRAM. The row was laid out on the views of that layout and its flat
timing passes, but its whole sign-off run (about two and a half hours) was
not made on them; its last SIGNOFF PASS (run r07) stands on the views of the
earlier layout of run r06, which the rebuild replaces.

![afu_row routed](runs/r07_row/afu_row_final_small.png)

## Targets and results

Figures come from run r08, the clean rebuild of both levels, whose layout
was built at commit 40d8ec2 (sign-off runs at the same commit). Figures of
the row's own sign-off come from run r07 (commit c5df812), on views of an
earlier layout of `afu`, until a whole run of the row on the r08 views is
made.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 1 or 2 | 2 | bench `test=workload` |
| alignment time per profile (two lanes) | 560 cycles | 305 | bench `test=workload` |
| dwell time after the last profile (two lanes) | 28,000 cycles | 26,328 | bench `test=workload` |
| stream latency, identical in every instance | at most 3 cycles | 2 register stages on all 35 stream pins | `make check-layout`, r08 |
| cells (planned size in the specification) | about 32,000 in the requirements | 44,497 logic cells synthesized (47,497 with buffers), 59,090 in the final layout without fillers (breakdown in the run record) | r08 |
| outline (locked at RTL freeze) | die at most 2,527,511 um2 | 1,878.24 x 1,345.68 um (2,527,510 um2), the frozen outline | sign-off goals, r08 |
| utilization at floorplan | 56% | 57.5% (5,562 tie cells, see the specification's Outline) | `make check-layout`, r08 |
| utilization of the routed block | 75% at most (own limit) | 63.3% (fillers apart) | `make check-layout`, r08 |
| aspect ratio (width over height) | 1.4 | 1.400 (core 1,862.88 x 1,330.56 um) | r08 |
| scan chains | 8, balanced within one flop | 5 x 657 and 3 x 656 flops, every flop on a chain; shift simulation passes | `make check-scan-shift`, r08 |
| insertion delay at every flop, slow corner | 2.1 to 2.7 ns | `clk` 2.396 to 2.663 ns, `reg_clk` 2.552 to 2.559 ns (sign-off's parasitics) | `make check-clock-tree-signoff`, r08 |
| clock skew | 0.6 ns | 0.268 ns (`clk`), 0.007 ns (`reg_clk`) | `make check-clock-tree-signoff`, r08 |
| SRAM clock lead (review finding R10) | 0.6 to 1.0 ns | 0.596 to 0.886 ns on sign-off's parasitics: `u_hist1` 4 ps short (pending); 0.620 to 0.861 ns on the flow's | `make check-clock-tree-signoff`, r08 |
| setup WNS, slow corner | 0 ns | +0.132 ns | sign-off, r08 |
| hold WNS | 0 ns | +0.054 ns (shift, fast, a capture path); functional +0.081 ns | sign-off, r08 |
| routing | no violation | 0 violations; sign-off routing and antenna pass | r08 |
| IR drop | 2% in `afu` | 0.103% at 60.3 mW | sign-off, r08 |
| DRC, LVS | clean | LVS passes; 0 DRC markers (590 rules, extra rules left out above 10,000 cells, as at a release) | sign-off, r08 |
| views against the macro | 3% | 650 arcs a corner within 3%: input checks and insertion within 0.1 ps, every output about 1.5% late (46 ps at `eo_i[8]`, slow) | `make check-views`, r08 |
| row: flat timing against the views | views at most 0.25 ns optimistic; every boundary met flat | passes: views 0.60 ns pessimistic to 0.14 ns optimistic; worst flat slack +0.073 ns (bounded `scan_in[3]` crossing); shift with `scan_en` free, hold +0.141 ns (fast) | `make check-flat-row`, r08 |
| row: setup, hold, coverage, mutants, LVS (no DRC, IR, levels) | as above | setup +0.901 ns, hold +0.072 ns; lines 99.82%, branches 99.24%; mutants 28 of 30 and 19 of 20 with the row's own bench | `signoff run --only`, r08 (views before the last shift-hold change) |
| row: whole sign-off | SIGNOFF PASS | SIGNOFF PASS (IR 0.125% at 241.7 mW, 0 DRC markers), on the r06 views | sign-off of `afu_row`, r07 |
| line and branch coverage | 90% | `afu` 99.82% and 98.94% | sign-off, r08 |
| mutants caught | 85% of 30, 70% of 20 in control | `afu` 29 of 30 and 20 of 20 | sign-off, r08 |
| four-state simulation from power-up (R7) | no X on a control output | passes | `make check-four-state`, r08 and CI |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model, the RTL of every unit at full size (frozen, see
below), the testbenches with coverage in CI, SDC for both modes at both
levels, the `afu` flow from synthesis to GDS with our own hooks, an ECO
stage, two closure rounds and a shift-hold stage, the hand-off views and
their comparison, the integration notes (`doc/integration.rst`) and the
hand-off build, and the own checks: floorplan and final-layout targets,
clock tree, scan shift, four-state reset, flat timing of the row.

Closed in run r08: a rebuild of both levels from an empty cache at pinned
thread counts with the frozen outline; `scan_en` timed in scan shift as a
tester input, so capture is timed too; the insertion window measured on
sign-off's parasitics; a row bench that passes coverage and mutants alone
(no extra bench); the pulse dropped while its job waits is now tested.
Sign-off of `afu` on the rebuilt layout passes 29 groups, the release run
on it catches all five faults (the release-only `scan_in_crossed` and
`views_parasitics` included), and `make handoff` builds the hand-off folder.

Open:

- `afu`: one slew item, `u_env` `A_DIN[30]` at 0.5967 ns against 0.5952 ns
  at the slow corner. The last stage's slew repair times with wire-load
  models after the incremental routing starts, so it does not see it.
- `afu`: the SRAM clock lead of `u_hist1`, 0.596 ns on sign-off's
  parasitics against the planned 0.6 ns (hold at its inputs passes at
  sign-off, +0.081 ns at worst).
- `afu_row`: the whole sign-off run, plain and with `--release`, on the
  views of run r08. The row's own bench now passes coverage and mutants
  alone, so no extra bench is needed at a release.
- The views' output arcs are about 1.5% late at every output (46 ps at the
  slow corner), within the 3% limit; the cause is not found
  (`doc/views.rst`, Results, says what was tried).
- Bench gaps in `signoff/pending`: four surviving mutants that no port
  shows, and `LANES` = 1 not simulated.

## Release 1.0

Release 1.0 is not made. It is the build of one commit from a clean clone
on which both levels say SIGNOFF PASS under `signoff run --release`. The
commands are:

```
make signoff SIGNOFF_FLAGS=--record
make release
make handoff
```

On the build of run r08, `afu` misses that by the one slew item above (its
release run: 30 groups pass, every fault is caught, `electrical` fails),
and the row's runs were not made. `make handoff` was run on that build, and gives the files
listed under Hand-off below with their manifest.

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
| `make check-clock-tree-signoff` | the same on the parasitics that sign-off extracts, judged at the slow corner, with the fast corner printed |
| `make check-scan-shift`, `make check-four-state` | the scan shift and four-state simulations |
| `make row-final`, `make check-flat-row`, `make row-image` | the row's layout, its flat timing against the views, and its picture |
| `make pin-table` | the pin table of the abstract (`doc/afu_pins.rst`) from `build/afu_views/afu.lef` |
| `make signoff` | both levels to GDS and every check, own scripts included; the sign-off run of `afu` goes on beside the row's flow (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | `signoff run --release` on `afu`, then on `afu_row`, each in its own folder, on the build that `make signoff` left |
| `make handoff` | the hand-off folder `build/handoff` (below) |
| `python3 tests/make_cases.py` | regenerates the bench's vectors from the model |

Each flow stage runs at a fixed thread count (`doc/flow.rst`, Thread counts)
and reruns when the content of its inputs changes, not their dates
(`scripts/content_stamp.py`). `build/` may be a link to a cache
folder. CI (`.ci/run`) runs `make ci` on a clean checkout.

## Hand-off

`make handoff`, after `make signoff`, collects into `build/handoff` what
chip integration needs (`doc/integration.rst`), with `MANIFEST.tsv`, which
gives each file's size and SHA-256 and the commit that built it. Nothing of
it is committed.

| file | contents |
|---|---|
| `afu.gds` | the macro's layout, SRAMs merged |
| `afu.lef` | abstract: outline, pins, obstructions on Metal1 to TopMetal1 |
| `afu_slow.lib`, `afu_typ.lib`, `afu_fast.lib` | timing models at the three corners (functional mode) |
| `afu_slow_latency.tcl` and the same for `typ` and `fast` | the mean clock arrival at the flops, for budgets that count from them |
| `afu.v` | the timing netlist, antenna diodes included |
| `afu_slow.spef`, `afu_typ.spef`, `afu_fast.spef` | the parasitics that sign-off extracts, by corner |
| `afu_func.sdc`, `afu_shift.sdc` | both modes' constraints as the timer reads them |
| `afu_scan_chains.tsv` | the scan chain description |
| `row/afu_row.gds`, `row/afu_row.v`, `row/afu_row.spef` | the row of four macros, the reference integration |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of `afu`, its units and `afu_row`, one module a file |
| `tb/`, `tests/` | testbenches, the vector generator and its cases, fault patches |
| `model/` | the reference model and its self-check |
| `constraints/` | SDC by level and mode, and the flow's and the views' SDC |
| `flow/` | the ORFS configurations and our own Tcl hooks, views and row scripts |
| `mk/` | make targets of the checks, views, coverage and row |
| `scripts/` | checks that the project adds to sign-off, the pin table generator, the cell breakdown and the hand-off manifest |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/`, `design.json` | design descriptions of `afu` and of the row |
| `doc/` | specification, interface, review table, verification, checks, views, row, integration notes and the generated pin table |
| `runs/` | the runs table and a record of each run that decided something |
