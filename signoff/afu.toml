include = ["signoff/afu.limits.toml", "signoff/afu_block.toml"]
design = "designs/afu.json"

# The layout that is judged: the flow variant of the last stage. Each round of the closure stage
# reads the parasitics of the layout before it by -D layout=VARIANT.
[vars]
layout = "shift_hold"

[files]
synth = "build/afu/results/ihp-sg13g2/afu/base/1_2_yosys.v"
odb = "build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.odb"
gds = "build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.gds"

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "model_truncation"
patch = "tests/faults/model_truncation.patch"
command = "python3 model/check_model.py"
says = "off by more than half a unit"

[[fault]]
name = "routing_layer"
patch = "tests/faults/routing_layer.patch"
command = "make check-floorplan"
says = "FLOORPLAN CHECK FAILED"
needs = ["build/afu/results/ihp-sg13g2/afu/base/2_floorplan.odb", "build/afu/results/ihp-sg13g2/afu/base/3_place.odb"]

# The final netlist exists only after a whole run, so this fault is judged in release runs.
[[fault]]
name = "scan_in_crossed"
patch = "tests/faults/scan_in_swap.patch"
command = "make check-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.v", "build/afu/scan_chains.tsv"]
release = true

[[fault]]
name = "rp_ack_unreset"
patch = "tests/faults/rp_ack_reset.patch"
command = "make check-four-state"
says = "FOUR-STATE FAIL"
needs = ["designs/afu.json"]

# The views exist only after a whole run, so this fault is judged in release runs.
[[fault]]
name = "views_parasitics"
patch = "tests/faults/views_parasitics.patch"
build = "rm -f build/afu_views/afu_fast.lib && make build/afu_views/afu_fast.lib"
command = "make check-views"
says = "VIEWS CHECK FAILED"
needs = ["build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.odb", "build/afu_layout/results/ihp-sg13g2/afu/$layout/6_final.v",
         "build/signoff/afu.views/parasitics/slow_1p08V_125C.spef", "build/signoff/afu.views/parasitics/typ_1p20V_25C.spef",
         "build/signoff/afu.views/parasitics/fast_1p32V_m40C.spef"]
release = true
