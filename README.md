# Palatka-AFU

Palatka-AFU is the range-alignment and autofocus integrator of a marine ISAR
radar processor, hardened on IHP SG13G2 at 120 MHz as an arrayable macro
with six kit SRAMs. One instance captures a 128-bin range gate of up to 32
pulses, aligns the profiles in range by envelope correlation, removes the
residual phase error in four autofocus passes, forms a 32-point Doppler
spectrum for every range bin and streams the image out. The profile stream
passes through unchanged, so the chip abuts four instances in a row
(`afu_row`), one per tracked vessel.

Release 1.1 adds SKIPPED, a count of the profiles that pass through
uncaptured between two dwells (register 0x1C, ID version 2), as an ECO on
the routed database of release 1.0 (`doc/flow.rst`, Release 1.1 ECO stage).

![afu release 1.1, the ECO's cells in red](runs/r12_release11_build/afu_skipped_small.png)

Status of release 1.1, signed off at both levels from one build folder:
run r12 at commit a58539d built it from an empty folder
(`runs/r12_release11_build`), and the ECO's configuration
(`signoff/afu_eco.toml`) says SIGNOFF PASS, plain and under `--release`: 111
cells added, none moved, resized or removed, 47,693 synthesized cells
against the locked bar of 48,000, setup +0.130 ns and hold +0.060 ns, every
own check passing. Run r13 at commit 184bad7 (records and README changed
since a58539d) signed off the row on the release 1.1 views (`afu_row`) on
that build: SIGNOFF PASS, plain and under `--release` (DRC 862 rules,
0 markers, 2 h 51 min), and its flat timing passes
(`runs/r13_release11_row`). See Release 1.1 below.

Release 1.0 (run r09, commit fb4673c) stays signed off: both levels say
SIGNOFF PASS under `--release`. Runs r10 and r12 rebuilt its database from
an empty build folder, and `afu` signs off on it with the figures of run r09.

![afu_row routed](runs/r09_release/afu_row_final_small.png)

## Targets and results

The table gives release 1.0. Figures come from run r09, the release build at commit fb4673c, whose layout
of `afu` is that of the shift-hold stage of commit 8ded121 (unchanged in
content since). Sign-off runs, views, the row's layout and every own check
ran in a clean clone of fb4673c.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 1 or 2 | 2 | bench `test=workload` |
| alignment time per profile (two lanes) | 560 cycles | 305 | bench `test=workload` |
| dwell time (two lanes) | 28,000 cycles, from the sample that ends the last pulse's capture | 26,328, from the last sample of the last profile on the west pins to the last magnitude's transfer | bench `test=workload` |
| stream latency, identical in every instance | at most 3 cycles | 2 register stages on all 35 stream pins | `make check-layout`, r09 |
| cells | about 32,000 in the requirements; sign-off's bar 48,000 synthesized (1.5 times) | 44,497 logic cells synthesized (47,497 with buffers, the count that the bar judges), 59,092 in the final layout without fillers (breakdown in the run records of r08 and r09) | r09 |
| outline (locked at RTL freeze) | die at most 2,527,511 um2 | 1,878.24 x 1,345.68 um (2,527,510 um2), the frozen outline | sign-off goals, r09 |
| utilization at floorplan | 56% | 57.5% (5,562 tie cells, see the specification's Outline) | `make check-layout`, r09 |
| utilization of the routed block | 75% at most (own limit) | 63.3% (fillers apart) | `make check-layout`, r09 |
| aspect ratio (width over height) | 1.4 | 1.400 (core 1,862.88 x 1,330.56 um) | r09 |
| scan chains | 8, balanced within one flop | 5 x 657 and 3 x 656 flops, every flop on a chain; shift simulation passes | `make check-scan-shift`, r09 |
| insertion delay at every flop, slow corner | 2.1 to 2.7 ns | `clk` 2.398 to 2.665 ns, `reg_clk` 2.562 to 2.569 ns (sign-off's parasitics) | `make check-clock-tree-signoff`, r09 |
| clock skew | 0.6 ns | 0.267 ns (`clk`), 0.007 ns (`reg_clk`) | `make check-clock-tree-signoff`, r09 |
| SRAM clock lead (review finding R10) | 0.6 to 1.0 ns | 0.689 to 0.874 ns on sign-off's parasitics | `make check-clock-tree-signoff`, r09 |
| setup WNS, slow corner | 0 ns | +0.132 ns | sign-off, r09 |
| hold WNS | 0 ns | +0.055 ns (shift, fast, a capture path); functional +0.091 ns | sign-off, r09 |
| slew at the SRAM pins | the SRAMs' limits | worst 0.4816 ns of 0.5952 ns (slow) | sign-off, r09 |
| routing | no violation | 0 violations; sign-off routing and antenna pass | r09 |
| IR drop | 2% in `afu` | 0.103% at 60.3 mW | sign-off, r09 |
| DRC, LVS | clean | LVS passes; 0 DRC markers (590 rules, extra rules left out above 10,000 cells, as at a release) | sign-off, r09 |
| views against the macro | 3% | 650 arcs a corner within 3%: input checks and insertion within 0.1 ps, outputs within 8.1 ps (0.16%, slow) | `make check-views`, r09 |
| row: flat timing against the views | views at most 0.25 ns optimistic; every boundary met flat | passes: views 0.557 ns pessimistic to 0.142 ns optimistic; worst flat slack +0.067 ns (bounded `scan_in[3]` crossing); shift with `scan_en` free, hold +0.140 ns (fast) | `make check-flat-row`, r09 |
| row: setup, hold | 0 ns | setup +0.898 ns (slow), hold +0.055 ns (fast, output hold at `eo_q[13]`), worst input to register +0.127 ns (fast, `i1_res_ready`) | sign-off of `afu_row`, r09 |
| row: DRC, LVS, IR | clean, 1% | 0 DRC markers (862 rules), LVS passes, 0.125% at 241.7 mW | sign-off of `afu_row`, r09 |
| line and branch coverage | 90% | `afu` 99.82% and 98.94%, `afu_row` 99.82% and 99.24% | sign-off, r09 |
| mutants caught | 85% of 30, 70% of 20 in control | `afu` 29 of 30 and 20 of 20, `afu_row` 28 of 30 and 19 of 20 with its own bench | sign-off, r09 |
| four-state simulation from power-up (R7) | no X on a control output | passes | `make check-four-state`, r09 and CI |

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

Closed in run r09: the slew of the SRAM pins, repaired on sign-off's
parasitics in the shift-hold stage (worst 0.4816 ns of 0.5952 ns); the SRAM
clock lead, now 0.689 to 0.874 ns at every SRAM; the views' output arcs,
whose 1.5% lateness came from the writer's session (now within 0.2%); and
the release: both levels pass plain and `--release` sign-off on one build.

Closed in run r10: the release 1.1 function (RTL, model and bench patches,
interface and review rows E1 to E3), the ECO stage and its sign-off
configuration, the abstract blocked over the whole outline, and every own
check of the ECO's first round (clock tree, layout, scan shift, four-state,
views).

Closed in run r11: the ECO's setup miss (a buffer at the driver of the
start net that the first round's routing lengthened, now +0.130 ns), the
ECO's sign-off plain and under `--release`, the release 1.1 views from the
second round, the row's layout on them and its flat timing, and `make
handoff` of release 1.1.

Closed in run r12: release 1.0 and 1.1 rebuilt from an empty build folder
with the figures of runs r09 and r11; the ECO's sign-off netlist within the
locked cell bar (47,693 of 48,000); `afu` and `afu_eco` SIGNOFF PASS, and
`afu_eco` under `--release`, from one `make signoff` in a clean clone.

Closed in run r13, on run r12's build: the row of release 1.1, SIGNOFF PASS
plain and under `--release`, and `make check-flat-row` on it; `make
handoff` at 184bad7.

Open:

- Release 1.1's `make signoff` and `make release` have not run whole in one go: run r12 ran every step but the row's sign-off and the flat timing after it, and run r13 ran those on r12's build folder from a clone of a later commit whose flow inputs are the same. The row's DRC takes about 2 h 50 min of that (one KLayout process on the latch-up rules).
- Bench gaps in `signoff/pending`: four surviving mutants that no port
  shows, and `LANES` = 1 not simulated by sign-off. The own check `make
  sim-one-lane` (run r13) runs the release 1.1 bench on a one-lane `afu`:
  11 of 12 runs pass; the workload run fails on a race in the bench's
  register poller, which reads DONE in a STATUS read begun after the last
  magnitude (`doc/verification.rst`, What is not verified). It is a listed
  miss.

## Release 1.1

Release 1.1 is built by `make skipped` on release 1.0's final database. The
frozen RTL, bench, model and scripts stay as they are, so `make final` still
rebuilds release 1.0; the RTL, model and bench changes are patches in `eco/`
that `make eco-source` applies to a copy in `build/eco/src`. The ECO has its
own sign-off configuration, `signoff/afu_eco.toml`, with the locked limits
of `afu`, a `[frozen]` table (ports, pins, pin order, outline, placement;
the start is release 1.0's database before fill) and goals of at most 250
cells added and none moved or removed. The row (`design.json`) reads the
patched RTL and the release 1.1 views.

Run r12, commit a58539d, from an empty build folder (sign-off of `afu_eco` at 5 jobs); the row's lines from run r13, commit 184bad7, on that build (sign-off of `afu_row` at 8 jobs):

| target | limit | measured | check |
|---|---|---|---|
| cells added, moved, resized, removed | at most 250, 0, 0, 0 | 111 (16 flops, 60 copied cone cells, 18 read-path gates, 13 chain buffers, 3 fanout buffers, 1 buffer on a long start net), 0, 0, 0; 326 nets routed again | sign-off, frozen and goals |
| synthesized cells | about 32,000 in the requirements; sign-off's bar 48,000 (1.5 times) | 47,693: the patch's three modules from the patched RTL's synthesis, the other 18 from release 1.0's (`doc/flow.rst`); the patched RTL synthesized whole gives 48,085 (r11) | sign-off, size |
| ports, pins, pin order, outline, placement | unchanged | 0 changes each | sign-off, frozen |
| equivalence with that netlist | proved | passes | sign-off, equiv |
| setup WNS, slow corner | 0 ns | +0.130 ns (`u_focus` lane 1, as in release 1.0) | sign-off, slack |
| hold WNS | 0 ns | +0.060 ns (shift, fast, `u_regs/done_reg` to `u_done_sync`); functional +0.094 ns (fast) | sign-off, slack |
| slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner | sign-off, electrical |
| insertion window and skew at every flop, slow corner | 2.1 to 2.7 ns, 0.6 ns | `clk` 5,181 flops at 2.398 to 2.666 ns, skew 0.267 ns; `reg_clk` 2.565 to 2.572 ns (sign-off's parasitics) | `make check-clock-tree-signoff-eco` |
| SRAM clock lead | 0.6 to 1.0 ns | 0.692 to 0.877 ns | `make check-clock-tree-signoff-eco` |
| scan chains | 8, balanced within one flop | 5 x 659 and 3 x 658, every flop on a chain; shift simulation passes | `make check-scan-shift-eco` |
| four-state simulation | no X on a control output | passes | `make check-four-state-eco` |
| IR drop, DRC, LVS | 2%, clean | 0.103% at 60.4 mW, 0 markers, passes | sign-off |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.82% and 98.95%; 29 of 30 and 20 of 20 | sign-off |
| views against the macro | 3% | 650 arcs a corner within 3% or 5 ps | `make check-views` |
| row: flat timing against the views | views at most 0.25 ns optimistic; every boundary met flat | passes: views 0.560 ns pessimistic to 0.144 ns optimistic; worst flat slack +0.067 ns (bounded `scan_in[3]` crossing); shift hold +0.161 ns (fast) | `make check-flat-row`, r13 |
| row: setup, hold | 0 ns | setup +0.898 ns (slow), hold +0.056 ns (fast, output hold at `eo_q[13]`), worst input to register +0.129 ns (fast, `i1_res_ready`) | sign-off of `afu_row`, r13 |
| row: LVS, IR | clean, 1% | LVS passes; 0.125% at 242.1 mW | sign-off of `afu_row`, r13 |
| row: DRC | clean | 0 markers, 862 rules (extra rules in, as at a release) | sign-off of `afu_row`, r13 |
| row: coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.82% and 99.25%; 28 of 30 and 19 of 20 | sign-off of `afu_row`, r13 |
| row: verdicts | SIGNOFF PASS | plain: 29 passed; `--release`: 30 passed | sign-off of `afu_row`, r13 |

![afu_row of release 1.1](runs/r13_release11_row/afu_row_final_small.png)

Run r10 had the first ECO round's figures and the setup miss that run r11
mended; run r12 rebuilt release 1.1 from an empty build folder with the
same figures, and run r13 signed off the row on that build.
`runs/r10_eco`, `runs/r11_release11`, `runs/r12_release11_build` and
`runs/r13_release11_row` have the records.

## Release 1.0

Release 1.0 is the build of run r09, commit fb4673c. A clean clone of that
commit, with `build/` linked to the cache of run r08, ran every step of
`make signoff` (the `afu` stages read back up to date from their content
stamps; views, row layout and every own check ran again), then:

```
make signoff-afu SIGNOFF_FLAGS=--record
signoff run signoff/afu_row.toml -j 5 --record --out build/signoff/afu_row
signoff run signoff/afu.toml -j 5 --release --out build/signoff/afu.release
signoff run signoff/afu_row.toml -j 5 --release --out build/signoff/afu_row.release
make handoff
```

The last three sign-off runs went side by side at 5 jobs each, in place of
`make release` (8 jobs, one after the other). The verdicts:

```
SIGNOFF PASS afu: 30 passed; not applicable: frozen, rebuilt, levels, record
SIGNOFF PASS afu_row: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
SIGNOFF PASS afu: 31 passed; not applicable: frozen, rebuilt, levels          (--release)
SIGNOFF PASS afu_row: 30 passed; not applicable: frozen, rebuilt, goals, faults   (--release)
```

The release run of `afu` caught all five faults. `make handoff` gave the 18
files listed under Hand-off with `MANIFEST.tsv`, which names commit fb4673c
with one uncommitted change, `runs/signoff.csv` as the plain runs renewed
it (committed after). Commits after fb4673c change records and documents
only.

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
| `make closure`, `make shift-hold`, `make final` | two closure rounds on the parasitics that sign-off extracts, hold repair in scan shift, then fill, the final database and GDS of release 1.0 (flow variant `shift_hold`) |
| `make eco-source`, `make skipped` | the patched copy of release 1.1's sources, then the ECO on release 1.0's final database in two rounds (flow variants `skipped` and `skipped_repair`) |
| `make check-clock-tree-eco`, `make check-clock-tree-signoff-eco`, `make check-layout-eco`, `make check-scan-shift-eco`, `make check-four-state-eco`, `make check-model-eco` | the own checks on release 1.1 |
| `make skipped-image` | the ECO's cells by master and the layout picture with them marked |
| `make views`, `make check-views` | LEF, Liberty at three corners, SPEF, SDC, netlist, GDS and scan description into `build/afu_views`, and their comparison with the macro |
| `make check-obstructions` | Metal1 to TopMetal1 blocked over the whole outline of the abstract, pin shapes apart (`OBSTRUCTION_LEF` names another LEF) |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed and on the final layout |
| `make check-clock-tree`, `make check-clock-tree-final` | insertion delay, skew and SRAM lead after the tree and on the final layout |
| `make check-clock-tree-signoff` | the same on the parasitics that sign-off extracts, judged at the slow corner, with the fast corner printed |
| `make check-scan-shift`, `make check-four-state` | the scan shift and four-state simulations |
| `make row-final`, `make check-flat-row`, `make row-image` | the row's layout, its flat timing against the views, and its picture |
| `make sim-one-lane` | the release 1.1 bench on an `afu` of one lane, sign-off's twelve runs (own check; about 7 min, most of it the build) |
| `make pin-table` | the pin table of the abstract (`doc/afu_pins.rst`) from `build/afu_views/afu.lef` |
| `make signoff` | release 1.0 and the ECO to GDS, every own check, sign-off of `afu`, `afu_eco` and `afu_row` (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | `signoff run --release` on `afu_eco`, then on `afu_row`, each in its own folder, on the build that `make signoff` left |
| `make handoff` | the hand-off folder `build/handoff` (below) |
| `python3 tests/make_cases.py` | regenerates the bench's vectors from the model |

`make signoff` from an empty build folder took, in run r12 on 15 cores:
release 1.0's flow from synthesis to GDS 2 h 08 min at 8 threads, the ECO's
two rounds about 30 min, the views and own checks about 15 min, the
sign-off runs of `afu` and `afu_eco` about 20 min side by side at 5 jobs,
and, in run r13, the row's sign-off 2 h 51 min (plain) and 2 h 36 min
(`--release`) side by side at 8 jobs each, most of it one KLayout process
on the DRC's latch-up rules (`runs/r12_release11_build`,
`runs/r13_release11_row`).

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
