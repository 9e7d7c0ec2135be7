include = "signoff/afu.limits.toml"
design = "designs/afu.json"

[files]
synth = "build/afu/results/ihp-sg13g2/afu/base/1_2_yosys.v"
odb = "build/afu_layout/results/ihp-sg13g2/afu/base/6_final.odb"
gds = "build/afu_layout/results/ihp-sg13g2/afu/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/afu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afu_shift.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "wi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "eo_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through afu_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode hands each reset pin straight to its domain, and the tester holds it high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["front_req", "core_ack", "core_done", "core_rst_n", "front_rst_n"]
modes = ["func"]
reason = "request, acknowledge and done levels and each domain's reset state cross through afu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rp_sync.write_held", "u_rp_sync.addr_held", "u_rp_sync.wdata_held", "u_regs.rdata_reg"]
modes = ["func"]
reason = "held stable while the synchronized request or acknowledge that qualifies them is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched after global placement; scan_out is tied low in the RTL"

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
