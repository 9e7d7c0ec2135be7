# LAYOUT OF THE ROW
ROW_BUILD = $(CURDIR)/build/afu_row_layout
ROW_RESULTS = $(ROW_BUILD)/results/ihp-sg13g2/afu_row/base
AFU_VIEWS ?= $(CURDIR)/build/afu_views
ROW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/afu_row/config.mk WORK_HOME=$(ROW_BUILD) AFU_VIEWS=$(AFU_VIEWS) NUM_CORES=$(ROW_THREADS)

.PHONY: row-floorplan row-place row-final

row-floorplan: row-synth
	$(ROW_FLOW) floorplan

row-place: row-floorplan
	$(ROW_FLOW) place

row-final: row-synth
	$(ROW_FLOW) finish

# Feed points for static drop at both levels: the bumps over the row, and the row's straps where they
# cross the macro's supply pins. They go into the [power] tables of both configurations.
AFU_ROW_BUMP_PITCH = 200

.PHONY: row-feed-points
row-feed-points:
	AFU_ROW_DB=$(ROW_RESULTS)/6_final.odb AFU_ROW_MACRO=afu AFU_ROW_BUMP_PITCH=$(AFU_ROW_BUMP_PITCH) \
	AFU_ROW_BUMPS=$(ROW_BUILD)/feed_points_row.toml AFU_ROW_CROSSINGS=$(ROW_BUILD)/feed_points_afu.toml \
	openroad -exit -no_init flow/afu_row/feed_points.tcl

# Picture of the row's final layout for the run record: the macros by their abstract.
.PHONY: row-image
row-image:
	AFU_DEF=$(ROW_RESULTS)/6_final.def AFU_LEFS="$(AFU_LEFS) $(AFU_VIEWS)/afu.lef" AFU_IMAGE=$(ROW_BUILD)/afu_row_final.png \
	AFU_LAYER_PROPERTIES=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp AFU_IMAGE_SIZE="2400 440" \
	klayout -zz -r flow/scripts/placed_image.py
