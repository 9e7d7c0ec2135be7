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
