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
