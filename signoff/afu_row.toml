include = "signoff/afu_row.limits.toml"
design = "design.json"

# The hardened macro. Its LEF, GDS and Liberty views come from the routed afu.
[[macro]]
name = "afu"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/afu_row/synth.v"

# The macro's bench, on the south ports of each instance in turn
[[extra_bench]]
top = "afu_tb"
files = ["tb/afu_tb.sv"]
defines = ["AFU_ROW_BENCH"]
plusargs = [
  "+test=workload +instance=0",
  "+test=full_scale +instance=0",
  "+test=profiles +instance=0",
  "+test=long_dwell +instance=0",
  "+test=control +instance=0",
  "+test=stream +instance=0",
  "+test=reset_port +instance=0",
  "+test=reset_core +instance=0",
  "+test=reset_both +instance=0",
  "+test=workload +instance=1",
  "+test=full_scale +instance=1",
  "+test=profiles +instance=1",
  "+test=long_dwell +instance=1",
  "+test=control +instance=1",
  "+test=stream +instance=1",
  "+test=reset_port +instance=1",
  "+test=reset_core +instance=1",
  "+test=reset_both +instance=1",
  "+test=workload +instance=2",
  "+test=full_scale +instance=2",
  "+test=profiles +instance=2",
  "+test=long_dwell +instance=2",
  "+test=control +instance=2",
  "+test=stream +instance=2",
  "+test=reset_port +instance=2",
  "+test=reset_core +instance=2",
  "+test=reset_both +instance=2",
  "+test=workload +instance=3",
  "+test=full_scale +instance=3",
  "+test=profiles +instance=3",
  "+test=long_dwell +instance=3",
  "+test=control +instance=3",
  "+test=stream +instance=3",
  "+test=reset_port +instance=3",
  "+test=reset_core +instance=3",
  "+test=reset_both +instance=3",
]

[[mode]]
name = "func"
sdc = ["constraints/afu_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afu_row_shift.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wi_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "eo_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "i*_res_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "i*_rp_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "i*_scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
