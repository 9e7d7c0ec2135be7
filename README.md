# Palatka-AFU

Palatka-AFU is the range-alignment and autofocus integrator of a marine ISAR
radar processor, hardened on IHP SG13G2 at 120 MHz as an arrayable macro
with six kit SRAMs. One instance captures a 128-bin range gate of up to 32
pulses, aligns the profiles in range by envelope correlation, removes the
residual phase error in four autofocus passes, forms a 32-point Doppler
spectrum for every range bin and streams the image out. The profile stream
passes through unchanged, so the chip abuts four instances in a row
(`afu_row`), one per tracked vessel.

![afu routed](runs/r04_final/afu_final_small.png)

The design is not signed off. `afu` is routed to GDS with its hand-off
views (run r04), and the RTL is frozen with the outline below. Sign-off of
`afu` fails on setup, hold and electrical items that stand in
`signoff/pending`; the row is laid out but not signed off.

## Targets and results

Figures come from commit d56d103 (run r04) unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 1 or 2 | 2 | bench `test=workload` |
| alignment time per profile (two lanes) | 560 cycles | 305 | bench `test=workload` |
| dwell time after the last profile (two lanes) | 28,000 cycles | 26,328 | bench `test=workload` |
| stream latency, identical in every instance | at most 3 cycles | 2 register stages on all 35 stream pins | `make check-layout`, r04 |
| cells (planned size in the specification) | about 32,000 in the requirements | 44,539 synthesized (47,497 at sign-off, buffers included) | r04 |
| utilization at floorplan | 56% | 57.5% | `make check-layout`, r04 |
| utilization of the routed block | 75% at most (own limit) | 63.0% (fillers apart) | `make check-layout`, r04 |
| aspect ratio (width over height) | 1.4 | 1.400 (core 1,862.88 x 1,330.56 um, die 1,878.24 x 1,345.68 um) | r04 |
| scan chains | 8, balanced within one flop | 5 x 657 and 3 x 656 flops, every flop on a chain; shift simulation passes | `make check-scan-shift`, r04 |
| insertion delay at every flop, slow corner | 2.1 to 2.7 ns | `clk` 2.292 to 2.586 ns, `reg_clk` 2.644 to 2.652 ns (nominal extraction) | `make check-clock-tree-final`, r04 |
| clock skew | 0.6 ns | 0.294 ns (`clk`), 0.008 ns (`reg_clk`) | `make check-clock-tree-final`, r04 |
| SRAM clock lead (review finding R10) | 0.6 to 1.0 ns | 0.639 to 0.867 ns | `make check-clock-tree-final`, r04 |
| setup WNS, slow corner | 0 ns | -1.052 ns, 103 endpoints, TNS -21.25 ns (open) | sign-off, r04 |
| hold WNS | 0 ns | -0.153 ns functional, -0.273 ns shift (open) | sign-off, r04 |
| routing | no violation | 0 violations; sign-off routing and antenna pass | r04 |
| IR drop | 2% in `afu` | VDD 0.08%, VSS 0.11% at 59.8 mW | sign-off, r04 |
| DRC, LVS | clean | LVS passes; DRC not run on r04 (see `signoff/pending`) | sign-off, r04 |
| views against the macro | 3% | 650 arcs a corner within 0.4% | `make check-views` |
| line and branch coverage | 90% | `afu` 99.46% and 98.64%; `afu_row` 99.46% and 98.94% | CI, commit 74ce1d8 |
| mutants caught | 85% of 30, 70% of 20 in control | `afu` 29 of 30 and 20 of 20; row's own bench 28 of 30 and 19 of 20 | commit 74ce1d8 |
| four-state simulation from power-up (R7) | no X on a control output | passes | `make check-four-state`, CI |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model, the RTL of every unit at full size (frozen, see
below), the testbenches with coverage in CI, SDC for both modes at both
levels, the `afu` flow from synthesis to GDS with our own hooks and an ECO
stage, the hand-off views and their comparison, and the own checks: floorplan
and final-layout targets, clock tree, scan shift, four-state reset.

Open, each with its figure in `signoff/pending`:

- Setup at the slow corner (-1.05 ns) on the bank write-data and address
  paths across the block, and hold on SRAM inputs and on the front end in
  shift mode. Repair on estimated wiring promises more than extraction gives
  (run r04).
- Slew and capacitance: 85 pins over the slew limit, SRAM read-data pins
  over their 64 fF limit, scan ports without a port buffer, one clock pin
  at 164 ps of slew.
- DRC has not run on the final layout.
- `afu_row`: laid out on the macro's views (`make row-final`), its layout
  groups pass on an earlier layout of `afu`; its port budgets count from the
  row's clock pin while the macro's count from its flops, so its timing and
  its flat timing (`make check-flat-row`) fail at the row ports. No whole
  sign-off run of the row.
- Bench gaps in `signoff/pending`: four surviving mutants that no port shows,
  `LANES` = 1 not simulated, a pulse dropped while its job waits.
- The locked cell count (64,000) misstates the requirements' "about
  32,000"; the measured 44,539 passes under it.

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
| `make eco`, `make final` | the ECO stage on the routed database, then fill, final database and GDS (flow variant `eco`) |
| `make views`, `make check-views` | LEF, Liberty at three corners, SPEF, SDC, netlist, GDS and scan description into `build/afu_views`, and their comparison with the macro |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed and on the final layout |
| `make check-clock-tree`, `make check-clock-tree-final` | insertion delay, skew and SRAM lead after the tree and on the final layout |
| `make check-scan-shift`, `make check-four-state` | the scan shift and four-state simulations |
| `make row-final`, `make check-flat-row` | the row's layout and its flat timing against the views |
| `make signoff` | both levels to GDS and every check, own scripts included |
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
| `scripts/` | checks that the project adds to sign-off |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/`, `design.json` | design descriptions of `afu` and of the row |
| `doc/` | specification, interface, review table, verification, checks, views, row |
| `runs/` | the runs table and a record of each run that decided something |
