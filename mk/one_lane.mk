# ONE-LANE SIMULATION OF RELEASE 1.1
# Sign-off's benches may not override a parameter, so they simulate LANES = 2 only. This own check
# builds the release 1.1 bench on an afu of one lane: the bench reads LANES from ID and scales its
# profile spacing, waits and watchdog to it. The bench's copy is generated here from the patched
# bench, with the one instance of afu given LANES = 1; nothing else in it changes. Each run of
# sign-off's list passes as a run of the bench does: its last line is BENCH PASS and no line says
# BENCH FAIL. The figures that the bench prints are listed after the runs.
ONE_LANE = build/one_lane
ONE_LANE_BENCH = $(ECO_SOURCE)/tb/afu_tb.sv
ONE_LANE_DESIGN = designs/afu_eco.json
ONE_LANE_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ONE_LANE_DESIGN))
ONE_LANE_THREADS = 8
ONE_LANE_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: sim-one-lane

sim-one-lane: eco-source
	@test -n "$(ONE_LANE_RUNS)" || { echo "sim-one-lane: no bench runs in $(ONE_LANE_DESIGN)"; exit 1; }
	mkdir -p $(ONE_LANE)
	@count=$$(grep -c '^  afu dut ($$' $(ONE_LANE_BENCH)); \
	if [ "$$count" != 1 ]; then echo "sim-one-lane: $$count instances of afu in $(ONE_LANE_BENCH), expected 1"; exit 1; fi
	sed 's/^  afu dut ($$/  afu #(.LANES(1)) dut (/' $(ONE_LANE_BENCH) > $(ONE_LANE)/afu_tb.sv
	verilator --binary --timing -j $(ONE_LANE_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module afu_tb -Mdir $(ONE_LANE)/obj -o Vafu_tb \
	  $(ONE_LANE)/afu_tb.sv \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ONE_LANE_DESIGN)) \
	  $(ONE_LANE_MODELS) > $(ONE_LANE)/build.log 2>&1 || { tail -n 20 $(ONE_LANE)/build.log; exit 1; }
	@for run in $(ONE_LANE_RUNS); do \
	  timeout 900 $(ONE_LANE)/obj/Vafu_tb +test=$$run +period_ns=8.333 > $(ONE_LANE)/$$run.log 2>&1 & \
	done; wait; \
	failed=0; \
	for run in $(ONE_LANE_RUNS); do \
	  last=$$(grep -v '^- ' $(ONE_LANE)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ONE_LANE)/$$run.log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL' $(ONE_LANE)/$$run.log || echo "$$last")"; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE ' $(ONE_LANE)/$$run.log | sed "s/^/     $$run: /"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ONE-LANE SIMULATION FAILED: $$failed runs"; exit 1; fi; \
	echo "ONE-LANE SIMULATION PASSED"
