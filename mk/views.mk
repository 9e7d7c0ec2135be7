# HAND-OFF VIEWS OF AFU
VIEWS ?= build/afu_views
VIEWS_WORK = $(VIEWS)/work

# The views of release 1.1 come from the layout that sign-off judges for the ECO, as
# signoff/afu_eco.toml names it. No view depends on that layout's GDS, whose rule would start the
# flow.
VIEWS_CONFIG = signoff/afu_eco.toml
ifndef VIEWS_DB
VIEWS_LAYOUT := $(shell sed -n 's/^layout *= *"\(.*\)"/\1/p' $(VIEWS_CONFIG))
VIEWS_DB := $(subst $$layout,$(VIEWS_LAYOUT),$(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' $(VIEWS_CONFIG)))
endif
VIEWS_RESULTS = $(patsubst %/,%,$(dir $(VIEWS_DB)))
VIEWS_NETLIST = $(VIEWS)/afu.v
VIEWS_SDC = constraints/afu_views.sdc
VIEWS_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Corners by the name of their view: the cells' corner, which also names sign-off's parasitics,
# and the SRAMs' corner. The SRAMs' fast corner is characterized at -55 C.
VIEWS_CELLS_slow = slow_1p08V_125C
VIEWS_CELLS_typ = typ_1p20V_25C
VIEWS_CELLS_fast = fast_1p32V_m40C
VIEWS_SRAM_slow = slow_1p08V_125C
VIEWS_SRAM_typ = typ_1p20V_25C
VIEWS_SRAM_fast = fast_1p32V_m55C
views_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEWS_CELLS_$(1)).lib \
                $(foreach sram,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(VIEWS_SRAM_$(1)).lib)
views_spef = $(VIEWS_PARASITICS)/$(VIEWS_CELLS_$(1)).spef

# PARASITICS
# The kit's extraction rules are nominal only. Sign-off extracts once and scales the capacitance
# for its slow and fast corners, and the views take its files, so that they time the macro as
# sign-off does. A run of its own writes them unless VIEWS_PARASITICS names another run's.
VIEWS_SIGNOFF = build/signoff/afu_eco.views
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)/parasitics

$(foreach corner,slow typ fast,$(VIEWS_SIGNOFF)/parasitics/$(VIEWS_CELLS_$(corner)).spef) &: $(VIEWS_DB)
	signoff run $(VIEWS_CONFIG) --only parasitics -j 4 --out $(VIEWS_SIGNOFF)

# VIEWS
.PHONY: views

views: $(VIEWS)/afu.lef $(VIEWS)/afu_slow.lib $(VIEWS)/afu_typ.lib $(VIEWS)/afu_fast.lib \
       $(VIEWS)/afu_slow_latency.tcl $(VIEWS)/afu_typ_latency.tcl $(VIEWS)/afu_fast_latency.tcl \
       $(VIEWS)/afu_slow.spef $(VIEWS)/afu_typ.spef $(VIEWS)/afu_fast.spef \
       $(VIEWS)/afu.gds $(VIEWS)/afu.v $(VIEWS)/afu.sdc $(VIEWS)/afu_scan_chains.tsv

$(VIEWS)/afu.lef: $(VIEWS_DB) flow/views/write_abstract.tcl flow/views/check_obstructions.tcl
	mkdir -p $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ openroad -exit -no_init flow/views/write_abstract.tcl
	OBSTRUCTION_LEF=$@ $(OBSTRUCTION_CHECK) || { rm -f $@; exit 1; }

# Each Liberty view comes from a session with only its own corner loaded.
$(VIEWS)/afu_slow.lib: $(call views_spef,slow)
$(VIEWS)/afu_typ.lib: $(call views_spef,typ)
$(VIEWS)/afu_fast.lib: $(call views_spef,fast)

# Its input checks are measured with derates in a session before (measure_inputs.tcl).
$(VIEWS)/afu_%.lib: $(VIEWS_DB) $(VIEWS_SDC) constraints/afu_func.sdc flow/views/write_timing_view.tcl \
                    flow/views/measure_inputs.tcl flow/views/input_checks.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(filter %.spef,$^) \
	VIEWS_SDC=$(VIEWS_SDC) VIEWS_CHECKS=$(VIEWS_WORK)/inputs_$*.tsv \
	openroad -exit -no_init flow/views/measure_inputs.tcl
	VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(filter %.spef,$^) \
	VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$* VIEWS_LIB=$@ VIEWS_READ_SDC=$(VIEWS_WORK)/afu_$*.sdc \
	VIEWS_LATENCY=$(VIEWS)/afu_$*_latency.tcl VIEWS_CHECKS=$(VIEWS_WORK)/inputs_$*.tsv \
	openroad -exit -no_init flow/views/write_timing_view.tcl

$(VIEWS)/afu_slow.spef: $(call views_spef,slow)
$(VIEWS)/afu_typ.spef: $(call views_spef,typ)
$(VIEWS)/afu_fast.spef: $(call views_spef,fast)

$(VIEWS)/afu_%.spef:
	mkdir -p $(VIEWS)
	cp $(filter %.spef,$^) $@

# Each view's session writes the macro's insertion delay at its corner beside it.
$(VIEWS)/afu_%_latency.tcl: $(VIEWS)/afu_%.lib
	test -f $@

$(VIEWS)/afu.sdc: $(VIEWS)/afu_slow.lib
	cp $(VIEWS_WORK)/afu_slow.sdc $@

$(VIEWS)/afu.gds: $(VIEWS_DB)
	mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $@

# The netlist keeps the antenna diodes, which the flow's final netlist leaves out.
$(VIEWS)/afu.v: $(VIEWS_DB) flow/views/write_netlist.tcl
	mkdir -p $(VIEWS)
	NETLIST_DB=$(VIEWS_DB) NETLIST_OUT=$@ openroad -exit -no_init flow/views/write_netlist.tcl

$(VIEWS)/afu_scan_chains.tsv: $(VIEWS_RESULTS)/scan_chains.tsv
	mkdir -p $(VIEWS)
	cp $< $@

# VIEWS AGAINST THE MACRO
.PHONY: check-views

check-views: check-views-slow check-views-typ check-views-fast

check-views-%: $(VIEWS)/afu_%.lib $(VIEWS_NETLIST) flow/views/compare_views.tcl flow/views/input_checks.tcl
	VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(call views_spef,$*) \
	VIEWS_SDC=$(VIEWS_SDC) VIEWS_LIB=$< VIEWS_TABLE=$(VIEWS_WORK)/compare_$*.tsv \
	sta -no_splash -exit flow/views/compare_views.tcl

# FLAT TIMING OF THE ROW
# The row's routed netlist and SPEF once its run has them, else its synthesized netlist alone.
VIEWS_ROW_RESULTS = build/afu_row_layout/results/ihp-sg13g2/afu_row/base
VIEWS_ROW_NETLIST = $(if $(wildcard $(VIEWS_ROW_RESULTS)/6_final.odb),$(VIEWS_WORK)/afu_row.v,build/afu_row/synth.v)
VIEWS_ROW_SPEF = $(wildcard $(VIEWS_ROW_RESULTS)/6_final.spef)
VIEWS_ROW_REPORTS = $(foreach corner,slow fast,$(VIEWS_WORK)/row_flat_$(corner)_func.tsv \
                      $(VIEWS_WORK)/row_flat_$(corner)_shift.tsv $(VIEWS_WORK)/row_views_$(corner)_func.tsv)

.PHONY: check-flat-row

check-flat-row: $(VIEWS_ROW_REPORTS)
	@echo "row netlist $(VIEWS_ROW_NETLIST), row parasitics $(or $(VIEWS_ROW_SPEF),none)"
	tclsh flow/views/row_table.tcl $(VIEWS_WORK)

$(VIEWS_WORK)/row_flat_slow_func.tsv $(VIEWS_WORK)/row_flat_slow_shift.tsv: $(VIEWS_NETLIST) $(call views_spef,slow)
$(VIEWS_WORK)/row_flat_fast_func.tsv $(VIEWS_WORK)/row_flat_fast_shift.tsv: $(VIEWS_NETLIST) $(call views_spef,fast)
$(VIEWS_WORK)/row_views_slow_func.tsv: $(VIEWS)/afu_slow.lib $(VIEWS)/afu_slow_latency.tcl
$(VIEWS_WORK)/row_views_fast_func.tsv: $(VIEWS)/afu_fast.lib $(VIEWS)/afu_fast_latency.tcl

# The row's netlist with its antenna diodes, as for afu.
$(VIEWS_WORK)/afu_row.v: $(VIEWS_ROW_RESULTS)/6_final.odb flow/views/write_netlist.tcl
	mkdir -p $(VIEWS_WORK)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -exit -no_init flow/views/write_netlist.tcl

# A report's name gives the timing (flat or views), the corner and the mode.
row_part = $(word $(1),$(subst _, ,$*))

$(VIEWS_WORK)/row_%.tsv: $(VIEWS_ROW_NETLIST) $(VIEWS_ROW_SPEF) constraints/afu_row_func.sdc constraints/afu_row_shift.sdc \
                         constraints/afu_row_ports.tcl \
                         flow/views/flat_row.tcl
	mkdir -p $(VIEWS_WORK)
	ROW_LIBERTY="$(call views_liberty,$(call row_part,2))" ROW_TIMING=$(call row_part,1) \
	ROW_NETLIST=$(VIEWS_ROW_NETLIST) ROW_SPEF="$(VIEWS_ROW_SPEF)" ROW_AFU_NETLIST=$(VIEWS_NETLIST) \
	ROW_AFU_SPEF=$(call views_spef,$(call row_part,2)) ROW_VIEW=$(VIEWS)/afu_$(call row_part,2).lib \
	ROW_SDC=constraints/afu_row_$(call row_part,3).sdc ROW_REPORT=$@ \
	AFU_ROW_VIEWS=$(VIEWS) AFU_ROW_CORNER=$(call row_part,2) \
	sta -no_splash -exit flow/views/flat_row.tcl

# OBSTRUCTIONS OF THE ABSTRACT
# Any LEF of afu can be checked (OBSTRUCTION_LEF=tests/cases/lef_north_band_open.lef must fail).
# Like the pin table, this target never starts the flow.
OBSTRUCTION_LEF ?= $(VIEWS)/afu.lef
OBSTRUCTION_CHECK = OBSTRUCTION_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                    openroad -exit -no_init flow/views/check_obstructions.tcl

.PHONY: check-obstructions

check-obstructions:
	OBSTRUCTION_LEF=$(OBSTRUCTION_LEF) $(OBSTRUCTION_CHECK)

# PIN TABLE
# The table is written from the abstract as it stands, so that this target never starts the flow;
# make views writes the abstract.
PIN_TABLE_LEF ?= $(VIEWS)/afu.lef

.PHONY: pin-table

pin-table:
	python3 scripts/pin_table.py $(PIN_TABLE_LEF) doc/afu_pins.rst

# HAND-OFF
# The views of afu, both modes' constraints as the timer reads them, the scan chains, and the row's
# layout as the reference integration, with a manifest. Nothing here is committed.
HANDOFF = build/handoff
HANDOFF_AFU = afu.gds afu.lef afu_slow.lib afu_typ.lib afu_fast.lib afu.v \
              afu_slow.spef afu_typ.spef afu_fast.spef \
              afu_slow_latency.tcl afu_typ_latency.tcl afu_fast_latency.tcl afu_scan_chains.tsv
HANDOFF_FILES = $(HANDOFF_AFU) afu_func.sdc afu_shift.sdc row/afu_row.gds row/afu_row.v row/afu_row.spef

.PHONY: handoff

handoff: views $(VIEWS_WORK)/afu_row.v
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/row
	cp $(addprefix $(VIEWS)/,$(HANDOFF_AFU)) $(HANDOFF)/
	for mode in func shift; do \
	  VIEWS_LIBERTY="$(call views_liberty,slow)" VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=constraints/afu_$$mode.sdc \
	  VIEWS_OUT=$(HANDOFF)/afu_$$mode.sdc openroad -exit -no_init flow/views/write_sdc.tcl || exit 1; \
	done
	cp $(VIEWS_ROW_RESULTS)/6_final.gds $(HANDOFF)/row/afu_row.gds
	cp $(VIEWS_WORK)/afu_row.v $(HANDOFF)/row/afu_row.v
	cp $(VIEWS_ROW_RESULTS)/6_final.spef $(HANDOFF)/row/afu_row.spef
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_FILES)
