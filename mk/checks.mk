# OWN CHECKS
CHECKS_BUILD ?= build/checks

.PHONY: check-scan-shift check-four-state

# SCAN SHIFT ON THE FINAL NETLIST
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_DESCRIPTION ?= build/afu/scan_chains.tsv

check-scan-shift:
	python3 scripts/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --description $(SCAN_DESCRIPTION) \
	  --build $(CHECKS_BUILD)/scan_shift

# FOUR-STATE RTL SIMULATION FROM POWER-UP
FOUR_STATE_BUILD = $(CHECKS_BUILD)/four_state
FOUR_STATE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/afu.json)
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The run passes only on the bench's own PASS verdict, so a crash or a time-out fails.
check-four-state:
	@test -n "$(strip $(FOUR_STATE_RTL))" || { echo "FOUR-STATE FAIL: no RTL files in designs/afu.json"; exit 1; }
	mkdir -p $(FOUR_STATE_BUILD)
	@iverilog -g2005 -DFUNCTIONAL -s four_state_tb -o $(FOUR_STATE_BUILD)/four_state.vvp \
	  scripts/four_state/four_state_tb.v $(FOUR_STATE_RTL) \
	  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v > $(FOUR_STATE_BUILD)/compile.log 2>&1 \
	  || { echo "FOUR-STATE FAIL: the RTL does not compile, see $(FOUR_STATE_BUILD)/compile.log"; exit 1; }
	@vvp -n $(FOUR_STATE_BUILD)/four_state.vvp > $(FOUR_STATE_BUILD)/run.log 2>&1; \
	  grep -E '^(X |ERROR |FOUR-STATE )' $(FOUR_STATE_BUILD)/run.log; \
	  verdict=$$(grep '^FOUR-STATE ' $(FOUR_STATE_BUILD)/run.log | tail -n 1); \
	  case "$$verdict" in "FOUR-STATE PASS"*) ;; "FOUR-STATE FAIL"*) exit 1;; \
	    *) echo "FOUR-STATE FAIL: the run ended without a verdict, see $(FOUR_STATE_BUILD)/run.log"; exit 1;; esac
