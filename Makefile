FLOW_HOME ?= /opt/orfs/flow

# THREADS
# Every stage runs at a fixed thread count, since the placer, the tree builder and the router give a
# different layout at a different count. A NUM_CORES on the command line is ignored.
override AFU_THREADS := 8
override ROW_THREADS := 4
override SIGNOFF_JOBS := 8

AFU_BUILD = $(CURDIR)/build/afu
AFU_RESULTS = $(AFU_BUILD)/results/ihp-sg13g2/afu/base
AFU_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
AFU_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/afu/config.mk WORK_HOME=$(AFU_BUILD) NUM_CORES=$(AFU_THREADS)
AFU_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/afu.json)

# STAGE INPUTS
# Each stage depends on a stamp that changes only with the content of its inputs (the scripts it
# runs and its own sections of the settings), so a fresh checkout reruns nothing that is built.
STAMPS = $(CURDIR)/build/stamps
SETTINGS = flow/afu/config.mk
HOOKS = flow/scripts
INPUTS_synth = $(AFU_RTL) designs/afu.json constraints/afu_flow.sdc constraints/afu_func.sdc \
               $(SETTINGS)\#DESIGN $(SETTINGS)\#LIBRARIES $(SETTINGS)\#SYNTHESIS \
               $(HOOKS)/cells_by_module.tcl $(HOOKS)/hierarchy.tcl
INPUTS_floorplan = $(SETTINGS)\#FLOORPLAN $(SETTINGS)\#ROUTING\ LAYERS \
                   $(addprefix $(HOOKS)/,outline.tcl arrangement.tcl scan_replace.tcl pins.tcl macros.tcl rows.tcl pdn.tcl tracks.tcl)
INPUTS_place = $(SETTINGS)\#PLACEMENT \
               $(addprefix $(HOOKS)/,global_place_post.tcl scan_stitch.tcl hierarchy.tcl place_checks.tcl place_repair.tcl \
               place_report.tcl fastroute.tcl pins.tcl write_def.tcl placed_image.py)
INPUTS_cts = $(SETTINGS)\#CLOCK\ TREE $(addprefix $(HOOKS)/,cts_prepare.tcl cts_post.tcl clock_latency.tcl arrangement.tcl)
INPUTS_grt = $(SETTINGS)\#GLOBAL\ ROUTING $(addprefix $(HOOKS)/,fastroute.tcl global_route_report.tcl clock_latency.tcl)
INPUTS_route = $(SETTINGS)\#FINISHING
INPUTS_eco = $(SETTINGS)\#ECO $(addprefix $(HOOKS)/,eco.tcl eco_common.tcl eco_route.tcl clock_latency.tcl) \
             constraints/afu_flow.sdc
INPUTS_closure = $(SETTINGS)\#CLOSURE $(addprefix $(HOOKS)/,closure.tcl eco_common.tcl clock_latency.tcl) \
                 constraints/afu_flow.sdc
INPUTS_shift_hold = $(SETTINGS)\#SHIFT\ HOLD $(addprefix $(HOOKS)/,shift_hold.tcl eco_common.tcl clock_latency.tcl) \
                    constraints/afu_shift.sdc

.PHONY: FORCE
FORCE:

$(STAMPS)/afu_%.sum: FORCE
	@python3 scripts/content_stamp.py $@ $(INPUTS_$*)

# FLOW OF AFU
.PHONY: synth floorplan place check-floorplan

synth: $(AFU_RESULTS)/1_synth.odb

$(AFU_RESULTS)/1_synth.odb: $(STAMPS)/afu_synth.sum
	$(AFU_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	RESULTS_DIR=$(AFU_RESULTS) AFU_SCRIPTS=$(CURDIR)/flow/scripts DESIGN_NAME=afu \
	AFU_CELL_REPORT=$(AFU_BUILD)/cells_by_module.txt \
	openroad -exit -no_init flow/scripts/cells_by_module.tcl

floorplan: $(AFU_RESULTS)/2_floorplan.odb

$(AFU_RESULTS)/2_floorplan.odb: $(AFU_RESULTS)/1_synth.odb $(STAMPS)/afu_floorplan.sum
	$(AFU_FLOW) do-floorplan

place: $(AFU_RESULTS)/3_place.odb

$(AFU_RESULTS)/3_place.odb: $(AFU_RESULTS)/2_floorplan.odb $(STAMPS)/afu_place.sum
	$(AFU_FLOW) do-place
	AFU_PLACED_DB=$(AFU_RESULTS)/3_place.odb AFU_DEF=$(AFU_BUILD)/afu_placed.def \
	openroad -exit -no_init flow/scripts/write_def.tcl
	AFU_DEF=$(AFU_BUILD)/afu_placed.def AFU_LEFS="$(AFU_LEFS)" AFU_IMAGE=$(AFU_BUILD)/afu_placed.png \
	AFU_LAYER_PROPERTIES=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	klayout -zz -r flow/scripts/placed_image.py

check-floorplan:
	AFU_SETTINGS=flow/afu/config.mk AFU_FLOORPLAN_DB=$(AFU_RESULTS)/2_floorplan.odb \
	AFU_PLACED_DB=$(AFU_RESULTS)/3_place.odb \
	openroad -exit -no_init scripts/check_floorplan.tcl

# CLOCK TREE AND ROUTING OF AFU
# These stages run in a folder of their own, from a copy of the placed database.
LAYOUT_BUILD = $(CURDIR)/build/afu_layout
LAYOUT_RESULTS = $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/base
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/afu/config.mk WORK_HOME=$(LAYOUT_BUILD) NUM_CORES=$(AFU_THREADS)
AFU_SLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: cts check-clock-tree check-clock-tree-final global-route route eco final

cts: $(LAYOUT_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory check-clock-tree

$(LAYOUT_RESULTS)/4_cts.odb: $(AFU_RESULTS)/3_place.odb $(STAMPS)/afu_cts.sum
	mkdir -p $(LAYOUT_RESULTS)
	cp $(AFU_RESULTS)/3_place.odb $(AFU_RESULTS)/3_place.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_FLOW) do-cts

# clock_tree_check(database, liberty, corner, parasitics or nothing for estimated wiring)
clock_tree_check = AFU_CLOCK_DB=$(1) AFU_LIBERTY="$(2)" AFU_CORNER=$(3) $(if $(4),AFU_SPEF=$(4)) \
	AFU_SDC=constraints/afu_func.sdc AFU_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	AFU_SCRIPTS=$(CURDIR)/flow/scripts openroad -exit -no_init scripts/check_clock_tree.tcl

check-clock-tree:
	$(call clock_tree_check,$(LAYOUT_RESULTS)/4_cts.odb,$(AFU_SLOW_LIBERTY),slow)

# The same check on the final layout, with its extracted parasitics.
check-clock-tree-final:
	$(call clock_tree_check,$(FINAL_RESULTS)/6_final.odb,$(AFU_SLOW_LIBERTY),slow,$(FINAL_RESULTS)/6_final.spef)

# The same check on the parasitics that sign-off extracts (max RC and 1.12 times the capacitance at
# the slow corner), which the views read too. The slow corner is judged, the fast one printed.
AFU_FAST_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
SIGNOFF_PARASITICS = build/signoff/afu.views/parasitics
.PHONY: check-clock-tree-signoff

check-clock-tree-signoff: $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
	$(call clock_tree_check,$(FINAL_RESULTS)/6_final.odb,$(AFU_SLOW_LIBERTY),slow,$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef)
	$(call clock_tree_check,$(FINAL_RESULTS)/6_final.odb,$(AFU_FAST_LIBERTY),fast,$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef)

global-route: cts
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/5_1_grt.odb

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(STAMPS)/afu_grt.sum
	$(LAYOUT_FLOW) do-5_1_grt

# Detailed routing is worth its run time only once global routing has no overflow and timing is
# nearly met there.
route: global-route
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(STAMPS)/afu_route.sum
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs the routed database with extracted parasitics into the flow variant eco,
# which then gets density fill, its final database and the merged GDS.
ECO_RESULTS = $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/eco
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_route.odb $(STAMPS)/afu_eco.sum
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_eco_in.sdc
	rm -f $(ECO_RESULTS)/5_eco_edited.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ -f $(ECO_RESULTS)/5_eco_edited.odb ]; then \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route; fi
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish do-gds

# The closure stage repairs a layout on the parasitics that sign-off extracts from it, in two
# rounds: closure on the ECO's layout, closure2 on closure's. Each round is a flow variant of its
# own with its final database and GDS.
CLOSURE_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(1)
CLOSURE2_RESULTS = $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/closure2
FINAL_RESULTS = $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/shift_hold

.PHONY: closure

# closure_round(variant, layout it repairs)
define closure_round
$(LAYOUT_BUILD)/results/ihp-sg13g2/afu/$(1)/5_route.odb: build/signoff/afu.$(1)_in/parasitics/slow_1p08V_125C.spef \
                                                       $(STAMPS)/afu_closure.sum
	mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/$(2)/6_final.odb $$(@D)/5_closure_in.odb
	cp $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/$(2)/6_final.sdc $$(@D)/5_closure_in.sdc
	AFU_CLOSURE_PARASITICS=$(CURDIR)/build/signoff/afu.$(1)_in/parasitics \
	$(call CLOSURE_FLOW,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/closure.tcl RUN_LOG_NAME_STEM=5_6_closure
	test -f $$@

build/signoff/afu.$(1)_in/parasitics/slow_1p08V_125C.spef: $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/$(2)/6_final.gds
	signoff run signoff/afu.toml -D layout=$(2) --only parasitics -j 2 --out build/signoff/afu.$(1)_in
	test -f $$@ && test -f build/signoff/afu.$(1)_in/parasitics/fast_1p32V_m40C.spef

$(LAYOUT_BUILD)/results/ihp-sg13g2/afu/$(1)/6_final.gds: $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/$(1)/5_route.odb
	$(call CLOSURE_FLOW,$(1)) do-finish do-gds
endef

$(eval $(call closure_round,closure,eco))
$(eval $(call closure_round,closure2,closure))

closure: eco
	$(MAKE) --no-print-directory $(CLOSURE2_RESULTS)/6_final.gds

# The shift-hold stage repairs hold in scan shift, which the flow does not time, on the parasitics
# that sign-off extracts from the closure's layout (flow variant shift_hold, the block's final
# database and GDS). It reads the shift constraints, and keeps the functional ones for its results.
SHIFT_HOLD_SIGNOFF = build/signoff/afu.shift_hold_in

.PHONY: shift-hold

$(SHIFT_HOLD_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(CLOSURE2_RESULTS)/6_final.gds
	signoff run signoff/afu.toml -D layout=closure2 --only parasitics -j 2 --out $(SHIFT_HOLD_SIGNOFF)
	test -f $@ && test -f $(SHIFT_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(FINAL_RESULTS)/5_route.odb: $(SHIFT_HOLD_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(STAMPS)/afu_shift_hold.sum
	mkdir -p $(FINAL_RESULTS)
	cp $(CLOSURE2_RESULTS)/6_final.odb $(FINAL_RESULTS)/5_shift_hold_in.odb
	cp constraints/afu_shift.sdc $(FINAL_RESULTS)/5_shift_hold_in.sdc
	cp $(CLOSURE2_RESULTS)/6_final.sdc $(FINAL_RESULTS)/5_shift_hold_func.sdc
	AFU_SHIFT_HOLD_PARASITICS=$(CURDIR)/$(SHIFT_HOLD_SIGNOFF)/parasitics \
	$(call CLOSURE_FLOW,shift_hold) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=5_7_shift_hold AFU_SDC=$(CURDIR)/constraints/afu_shift.sdc
	test -f $@

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/5_route.odb
	$(call CLOSURE_FLOW,shift_hold) do-finish do-gds

shift-hold: closure
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/5_route.odb

final: shift-hold
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.gds

# CHECKS OF THE FINAL LAYOUT
.PHONY: check-layout

check-layout:
	AFU_FINAL=1 AFU_SETTINGS=flow/afu/config.mk AFU_FLOORPLAN_DB=$(AFU_RESULTS)/2_floorplan.odb \
	AFU_PLACED_DB=$(FINAL_RESULTS)/6_final.odb \
	openroad -exit -no_init scripts/check_floorplan.tcl

# Picture of the final layout for the run record, and a small copy for the README.
.PHONY: layout-image

layout-image:
	AFU_DEF=$(FINAL_RESULTS)/6_final.def AFU_LEFS="$(AFU_LEFS)" AFU_IMAGE=$(LAYOUT_BUILD)/afu_final.png \
	AFU_LAYER_PROPERTIES=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	klayout -zz -r flow/scripts/placed_image.py
	convert $(LAYOUT_BUILD)/afu_final.png -resize 640x $(LAYOUT_BUILD)/afu_final_small.png

# SIGN-OFF OF EVERY LEVEL
# Release 1.0's layout of afu is built and checked, the ECO adds release 1.1's count to it, and both
# are signed off, then the row on release 1.1's views. Every check runs, own scripts included. A
# failed step does not stop the next one, and the target fails at the end if any did. A SIGNOFF OPEN
# verdict (every miss on the pending list) counts as passed here; only SIGNOFF PASS signs a level
# off. Once the views are written, the sign-off runs of afu and of the ECO (5 jobs each) go on beside
# the row's flow (4 threads); the row's sign-off waits for them, since its level check reads the
# ECO's run. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_STEPS = final check-clock-tree-final check-layout check-scan-shift check-four-state \
                skipped check-clock-tree-eco check-layout-eco check-scan-shift-eco check-four-state-eco \
                views check-views check-clock-tree-signoff check-clock-tree-signoff-eco
SIGNOFF_ROW_STEPS = signoff-row check-flat-row
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-afu signoff-eco signoff-row

SIGNOFF_AFU_JOBS = $(SIGNOFF_JOBS)
signoff-afu:
	signoff run signoff/afu.toml -j $(SIGNOFF_AFU_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/afu

signoff-eco: eco-source
	signoff run signoff/afu_eco.toml -j $(SIGNOFF_AFU_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/afu_eco

signoff-row: eco-source
	signoff run signoff/afu_row.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/afu_row

# The release bars, on the build that make signoff left: nothing may be open, extra benches do not
# count, and the faults marked for a release are judged. The row's run reads the ECO's.
.PHONY: release release-eco release-row

release-eco: eco-source
	signoff run signoff/afu_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/afu_eco.release

release-row: eco-source
	signoff run signoff/afu_row.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/afu_row.release

release:
	$(MAKE) --no-print-directory release-eco
	$(MAKE) --no-print-directory release-row

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff: signoff-afu and signoff-eco, beside row-final"; \
	$(MAKE) --no-print-directory signoff-afu SIGNOFF_AFU_JOBS=5 & afu=$$!; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_AFU_JOBS=5 & eco=$$!; \
	$(MAKE) --no-print-directory row-final || failed="$$failed row-final"; \
	wait $$afu || failed="$$failed signoff-afu"; \
	wait $$eco || failed="$$failed signoff-eco"; \
	for step in $(SIGNOFF_ROW_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ROW
.PHONY: row-synth

row-synth: build/afu_row/synth.v

build/afu_row/synth.v: rtl/afu_row.v rtl/afu.v flow/afu_row/synth.tcl
	mkdir -p build/afu_row
	yosys -q -c flow/afu_row/synth.tcl

# BENCH
.PHONY: sim check-model

sim:
	$(MAKE) -C tb sim -j4

check-model:
	python3 model/check_model.py

# SIGN-OFF ON EVERY LANDING
# Each signoff run empties its --out folder, so every one has its own.
.PHONY: ci ci-flow lock function-afu function-eco function-row early-afu early-row faults-afu

lock:
	signoff lock

function-afu:
	signoff run signoff/afu.toml --only lock,design,bench -j 2 --out build/signoff/afu.function

function-eco: eco-source
	signoff run signoff/afu_eco.toml --only lock,design,bench,mutants -j 4 --out build/signoff/afu_eco.function

function-row: eco-source
	signoff run signoff/afu_row.toml --only lock,design,bench,mutants -j 3 --out build/signoff/afu_row.function

early-afu: place
	signoff run signoff/afu.toml --early $(AFU_RESULTS)/3_place.odb --out build/signoff/afu.early

faults-afu: place
	signoff run signoff/afu.toml --only faults -j 2 --out build/signoff/afu.faults

early-row: row-synth
	signoff run signoff/afu_row.toml --early build/afu_row/synth.v --out build/signoff/afu_row.early

# The function checks and the flow run side by side: 2 + 4 + 3 + 8 threads. Release 1.0's RTL and
# bench are frozen, so its bench runs without mutants; release 1.1's patched bench runs with them.
ci: check-model lock check-four-state eco-source check-model-eco check-four-state-eco
	$(MAKE) --no-print-directory $(CI_COVERAGE)
	$(MAKE) --no-print-directory -j4 --output-sync=target function-afu function-eco function-row ci-flow
	@echo "ci: every step passed"

# The ORFS makefile is not safe to run in parallel, so the flow goes one job at a time.
ci-flow:
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory -j1 check-floorplan early-afu faults-afu early-row
include $(sort $(wildcard mk/*.mk))
