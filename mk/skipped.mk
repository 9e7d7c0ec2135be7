# RELEASE 1.1: THE SKIPPED-PROFILE COUNT AS AN ECO
# The patched RTL (make eco-source) is synthesized by the flow's own synthesis, its new registers'
# cones are taken from that netlist, and the ECO stage adds them to release 1.0's final database
# (flow variant skipped). A second round repairs that layout on the parasitics that sign-off
# extracts from it (flow variant skipped_repair), which then gets its final database and GDS.
ECO_DESIGN = designs/afu_eco.json
SKIPPED_SYNTH = $(CURDIR)/build/afu_skipped_synth
SKIPPED_SYNTH_RESULTS = $(SKIPPED_SYNTH)/results/ihp-sg13g2/afu/base
SKIPPED_FIRST = $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/skipped
SKIPPED_RESULTS = $(LAYOUT_BUILD)/results/ihp-sg13g2/afu/skipped_repair
SKIPPED_REPAIR_SIGNOFF = build/signoff/afu_eco.repair_in
SKIPPED_SIGNOFF = build/signoff/afu.views
SKIPPED_VIEWS_PARASITICS = build/signoff/afu_eco.views/parasitics
SKIPPED_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
SKIPPED_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# New registers of the patched RTL, and the signals that the hand-written read path reads
SKIPPED_REGISTERS = 'u_capture\.skip_count\[\d\]\$$.*' 'u_capture\.skipped\[\d\]\$$.*'
SKIPPED_SIGNALS = u_regs.req u_regs.front_run u_regs.ack $(foreach bit,0 1 2 3 4 5 6 7,'u_regs.hold_addr[$(bit)]')

# The stages follow the content of the patched RTL, which make eco-source writes first.
INPUTS_skipped_synth = $(SKIPPED_RTL) $(SETTINGS)\#DESIGN $(SETTINGS)\#LIBRARIES $(SETTINGS)\#SYNTHESIS
# SETTINGS
# Fanout limit of Liberty, hold margin as the shift-hold stage, buffers of long chain links every
# 300 um, setup margin of the second round
SKIPPED_SETTINGS = AFU_SKIPPED_FANOUT=8 AFU_SKIPPED_HOLD_MARGIN=0.05 AFU_SKIPPED_BUFFER=sg13g2_buf_2 \
                   AFU_SKIPPED_BUFFER_SPACING=300 AFU_REPAIR_SETUP_MARGIN=0.05
INPUTS_skipped_repair = flow/scripts/skipped_repair.tcl flow/scripts/eco_common.tcl
INPUTS_skipped = $(INPUTS_skipped_synth) flow/scripts/eco_cones.py flow/scripts/skipped_eco.tcl \
                 flow/scripts/eco_common.tcl mk/skipped.mk

.PHONY: skipped-synth skipped skipped-image check-model-eco check-layout-eco check-scan-shift-eco check-four-state-eco check-clock-tree-eco \
        check-clock-tree-signoff-eco

skipped-synth: eco-source
	$(MAKE) --no-print-directory $(SKIPPED_SYNTH_RESULTS)/1_2_yosys.v

$(SKIPPED_SYNTH_RESULTS)/1_2_yosys.v: $(STAMPS)/afu_skipped_synth.sum
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/afu/config.mk \
	  WORK_HOME=$(SKIPPED_SYNTH) NUM_CORES=$(AFU_THREADS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(SKIPPED_RTL))" \
	  do-yosys-canonicalize do-yosys

# The cones are read from the netlist flattened, with buffers and hierarchy as synthesis left them.
$(SKIPPED_SYNTH)/flat.v: $(SKIPPED_SYNTH_RESULTS)/1_2_yosys.v
	yosys -q -p "$(foreach lib,$(SKIPPED_LIBERTY),read_liberty -lib $(lib);) read_verilog $<; \
	  hierarchy -top afu; setattr -mod -unset keep_hierarchy *; flatten; write_verilog -noattr -noexpr $@"

$(SKIPPED_SYNTH)/skipped_patch.tcl: $(SKIPPED_SYNTH)/flat.v flow/scripts/eco_cones.py
	python3 flow/scripts/eco_cones.py --netlist $< --liberty $(SKIPPED_LIBERTY) \
	  --registers $(SKIPPED_REGISTERS) --signals $(SKIPPED_SIGNALS) --prefix skipped --out $@

# Sign-off's parasitics of release 1.0's layout, for the unchanged nets, which the clock tree check of
# release 1.0 reads too
$(SKIPPED_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(FINAL_RESULTS)/6_final.gds
	signoff run signoff/afu.toml --only parasitics -j 2 --out $(SKIPPED_SIGNOFF)
	test -f $@ && test -f $(SKIPPED_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

skipped: final skipped-synth
	$(MAKE) --no-print-directory $(SKIPPED_RESULTS)/6_final.gds $(SKIPPED_NETLIST)

# The synthesized netlist that sign-off holds the ECO's layout to: the modules that the RTL patch
# changes from the patched RTL's synthesis, every other module from release 1.0's, whose cells the
# layout keeps.
SKIPPED_NETLIST = $(SKIPPED_SYNTH)/afu_eco_synth.v

$(SKIPPED_NETLIST): $(AFU_RESULTS)/1_synth.odb $(SKIPPED_SYNTH_RESULTS)/1_2_yosys.v eco/rtl.patch \
                    flow/scripts/eco_synth_merge.py
	python3 flow/scripts/eco_synth_merge.py --base $(AFU_RESULTS)/1_2_yosys.v \
	  --patched $(SKIPPED_SYNTH_RESULTS)/1_2_yosys.v --patch eco/rtl.patch --rtl-dir build/eco/src/rtl --out $@

$(SKIPPED_FIRST)/5_route.odb: $(SKIPPED_SYNTH)/skipped_patch.tcl $(SKIPPED_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                              $(FINAL_RESULTS)/6_final.gds $(STAMPS)/afu_skipped.sum
	mkdir -p $(SKIPPED_FIRST)
	cp $(FINAL_RESULTS)/6_final.odb $(SKIPPED_FIRST)/5_skipped_in.odb
	cp $(FINAL_RESULTS)/6_final.sdc $(SKIPPED_FIRST)/5_skipped_in.sdc
	AFU_SKIPPED_PATCH=$(SKIPPED_SYNTH)/skipped_patch.tcl AFU_SKIPPED_PARASITICS=$(CURDIR)/$(SKIPPED_SIGNOFF)/parasitics \
	AFU_SCAN_DESCRIPTION_IN=$(AFU_BUILD)/scan_chains.tsv $(SKIPPED_SETTINGS) \
	$(call CLOSURE_FLOW,skipped) run RUN_SCRIPT=$(CURDIR)/flow/scripts/skipped_eco.tcl RUN_LOG_NAME_STEM=5_8_skipped
	test -f $@

$(SKIPPED_FIRST)/6_final.gds: $(SKIPPED_FIRST)/5_route.odb
	$(call CLOSURE_FLOW,skipped) do-finish do-gds

# Sign-off's parasitics of the first round's layout
$(SKIPPED_REPAIR_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(SKIPPED_FIRST)/6_final.gds
	signoff run signoff/afu_eco.toml -D layout=skipped --only parasitics -j 2 --out $(SKIPPED_REPAIR_SIGNOFF)
	test -f $@ && test -f $(SKIPPED_REPAIR_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(SKIPPED_RESULTS)/5_route.odb: $(SKIPPED_REPAIR_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(STAMPS)/afu_skipped_repair.sum
	mkdir -p $(SKIPPED_RESULTS)
	cp $(SKIPPED_FIRST)/6_final.odb $(SKIPPED_RESULTS)/5_repair_in.odb
	cp $(SKIPPED_FIRST)/6_final.sdc $(SKIPPED_RESULTS)/5_repair_in.sdc
	AFU_REPAIR_PARASITICS=$(CURDIR)/$(SKIPPED_REPAIR_SIGNOFF)/parasitics AFU_SKIPPED_START=$(SKIPPED_FIRST)/5_skipped_start.odb \
	AFU_SKIPPED_DESCRIPTION=$(SKIPPED_FIRST)/scan_chains.tsv $(SKIPPED_SETTINGS) \
	$(call CLOSURE_FLOW,skipped_repair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/skipped_repair.tcl RUN_LOG_NAME_STEM=5_9_repair
	test -f $@

$(SKIPPED_RESULTS)/6_final.gds: $(SKIPPED_RESULTS)/5_route.odb
	$(call CLOSURE_FLOW,skipped_repair) do-finish do-gds

# CHECKS OF RELEASE 1.1
check-model-eco: eco-source
	python3 $(ECO_SOURCE)/model/check_model.py

check-layout-eco:
	AFU_FINAL=1 AFU_SETTINGS=flow/afu/config.mk AFU_FLOORPLAN_DB=$(AFU_RESULTS)/2_floorplan.odb \
	AFU_PLACED_DB=$(SKIPPED_RESULTS)/6_final.odb \
	openroad -exit -no_init scripts/check_floorplan.tcl

check-scan-shift-eco:
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(SKIPPED_RESULTS)/6_final.v \
	  SCAN_DESCRIPTION=$(SKIPPED_RESULTS)/scan_chains.tsv CHECKS_BUILD=build/checks_eco

check-four-state-eco: eco-source
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_RTL="$(SKIPPED_RTL)" CHECKS_BUILD=build/checks_eco

check-clock-tree-eco:
	$(call clock_tree_check,$(SKIPPED_RESULTS)/6_final.odb,$(AFU_SLOW_LIBERTY),slow,$(SKIPPED_RESULTS)/6_final.spef)

check-clock-tree-signoff-eco: $(SKIPPED_VIEWS_PARASITICS)/slow_1p08V_125C.spef
	$(call clock_tree_check,$(SKIPPED_RESULTS)/6_final.odb,$(AFU_SLOW_LIBERTY),slow,$(SKIPPED_VIEWS_PARASITICS)/slow_1p08V_125C.spef)
	$(call clock_tree_check,$(SKIPPED_RESULTS)/6_final.odb,$(AFU_FAST_LIBERTY),fast,$(SKIPPED_VIEWS_PARASITICS)/fast_1p32V_m40C.spef)

# The ECO's cells by master, and the picture of its layout with them marked
.PHONY: skipped-image
skipped-image:
	ECO_START_DB=$(SKIPPED_FIRST)/5_skipped_start.odb ECO_FINAL_DB=$(SKIPPED_RESULTS)/6_final.odb \
	ECO_MARKS=$(SKIPPED_RESULTS)/eco_cells.txt openroad -exit -no_init flow/scripts/eco_cells.tcl
	AFU_DEF=$(SKIPPED_RESULTS)/6_final.def AFU_LEFS="$(AFU_LEFS)" AFU_IMAGE=$(LAYOUT_BUILD)/afu_skipped.png \
	AFU_LAYER_PROPERTIES=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp AFU_MARKS=$(SKIPPED_RESULTS)/eco_cells.txt \
	klayout -zz -r flow/scripts/marked_image.py
	convert $(LAYOUT_BUILD)/afu_skipped.png -resize 640x $(LAYOUT_BUILD)/afu_skipped_small.png
