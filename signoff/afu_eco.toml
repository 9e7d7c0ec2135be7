include = ["signoff/afu.limits.toml", "signoff/afu_block.toml"]
design = "designs/afu_eco.json"

# Release 1.1: the skipped-profile count, added by the ECO stage (flow/scripts/skipped_eco.tcl) to
# the routed database of release 1.0. The RTL and the bench are the patched copies that make
# eco-source writes. The layout is the variant of the ECO's last round. The synthesized netlist
# takes the modules that the patch changes from the patched RTL's synthesis and every other module
# from release 1.0's, whose cells the layout keeps (flow/scripts/eco_synth_merge.py).
[vars]
layout = "skipped_repair"

[files]
synth = "build/afu_skipped_synth/afu_eco_synth.v"
odb = "build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.odb"
gds = "build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.gds"

[frozen]
start = "build/afu_layout/results/ihp-sg13g2/afu/skipped/5_skipped_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the count is added to release 1.0's routed database without moving or removing a cell; the start is that database before fill"

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# OWN CHECKS SEEN TO FAIL
# The ECO's netlist and scan chain description exist only after a whole run, so these faults are
# judged in release runs.
[[fault]]
name = "eco_scan_in_crossed"
patch = "tests/faults/scan_in_swap.patch"
command = "make check-scan-shift-eco"
says = "SCAN SHIFT FAIL"
needs = ["build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.v",
         "build/afu_layout/results/ihp-sg13g2/afu/skipped/scan_chains.tsv"]
release = true

[[fault]]
name = "eco_views_parasitics"
patch = "tests/faults/views_parasitics.patch"
build = "rm -f build/afu_views/afu_fast.lib && make build/afu_views/afu_fast.lib"
command = "make check-views"
says = "VIEWS CHECK FAILED"
needs = ["build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.odb", "build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.v",
         "build/signoff/afu_eco.views/parasitics/slow_1p08V_125C.spef", "build/signoff/afu_eco.views/parasitics/typ_1p20V_25C.spef",
         "build/signoff/afu_eco.views/parasitics/fast_1p32V_m40C.spef"]
release = true

# The mutant draw puts no mutant in the new logic, so these breaks of it are planted in the patched
# copy of the RTL, and the patched bench must refuse each.
[[fault]]
name = "skipped_no_saturation"
build = "make eco-source && python3 tests/faults/eco_break.py no_saturation"
fails = "bench"

[[fault]]
name = "skipped_no_clear"
build = "make eco-source && python3 tests/faults/eco_break.py no_clear"
fails = "bench"

[[fault]]
name = "skipped_capture_state"
build = "make eco-source && python3 tests/faults/eco_break.py capture_state"
fails = "bench"

[[fault]]
name = "skipped_decode"
build = "make eco-source && python3 tests/faults/eco_break.py decode"
fails = "bench"

[[fault]]
name = "abstract_north_band_open"
build = "mkdir -p build/afu_views && cp tests/cases/lef_north_band_open.lef build/afu_views/afu.lef"
command = "make check-obstructions"
says = "OBSTRUCTION CHECK FAILED"
