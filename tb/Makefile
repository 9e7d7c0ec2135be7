ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ROOT)/build/tb
THREADS ?= 4
PERIOD_NS ?= 8.333
TESTS ?= workload full_scale profiles long_dwell control stream reset_port reset_core reset_both

ifndef PDK_ROOT
$(error PDK_ROOT is not set)
endif

# The design's own file list, as sign-off reads it
RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/afu.json))
ifeq ($(strip $(RTL)),$(ROOT)/)
$(error no RTL files in designs/afu.json)
endif

SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(CELLS)/sg13g2_stdcell.v \
          $(CELLS)/sg13g2_udp.v

BENCH := $(BUILD)/obj/Vafu_tb

.PHONY: sim bench cases
.DELETE_ON_ERROR:

sim: $(addprefix $(BUILD)/,$(addsuffix .pass,$(TESTS)))

bench: $(BENCH)

$(BENCH): $(ROOT)/tb/afu_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module afu_tb -Mdir $(BUILD)/obj -o Vafu_tb $(ROOT)/tb/afu_tb.sv $(RTL) $(MODELS)

# A run passes when its last line before the simulator's own report is BENCH PASS and
# no line says BENCH FAIL.
$(BUILD)/%.pass: $(BENCH) $(wildcard $(ROOT)/tests/cases/*/*.hex)
	cd $(ROOT) && $(BENCH) +test=$* +period_ns=$(PERIOD_NS) > $(BUILD)/$*.log 2>&1 || true
	@last=$$(grep -v '^- ' $(BUILD)/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BUILD)/$*.log; then \
	  echo "PASS $*"; touch $@; \
	else \
	  echo "FAIL $*: $$last (see $(BUILD)/$*.log)"; rm -f $@; exit 1; \
	fi

cases:
	cd $(ROOT) && python3 tests/make_cases.py
