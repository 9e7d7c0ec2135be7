ifndef AFU_ROOT
export AFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export AFU_SCRIPTS = $(AFU_ROOT)/flow/scripts
export AFU_ROW_SCRIPTS = $(AFU_ROOT)/flow/afu_row
# Views of the hardened afu: abstract, Liberty at each corner and GDS
export AFU_VIEWS ?= $(AFU_ROOT)/build/afu_views

# DESIGN
export DESIGN_NAME = afu_row
export PLATFORM = ihp-sg13g2
# The row's netlist holds nothing but the four macros, so synthesis only copies it.
export SYNTH_NETLIST_FILES = $(AFU_ROOT)/build/afu_row/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(AFU_ROOT)/constraints/afu_row_func.sdc
export NUM_CORES = 4

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(AFU_VIEWS)/afu.lef
export ADDITIONAL_GDS = $(AFU_VIEWS)/afu.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(AFU_VIEWS)/afu_slow.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(AFU_VIEWS)/afu_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The outline, pin, macro, strip and grid scripts derive every size from these.
export AFU_ROW_MACRO = afu
export AFU_ROW_COUNT = 4
export AFU_ROW_MARGIN = 3.78
export AFU_ROW_STRIP_ROWS = 10
export AFU_ROW_STRIP_GAP = 0.42
export AFU_ROW_END_WIDTH = 15.36
export AFU_ROW_STRAP_PITCH = 75.6
export AFU_ROW_TOP_WIDTH = 10
export AFU_ROW_TOP_PITCH = 100
export AFU_ROW_PORT_CELL = sg13g2_buf_2
export AFU_ROW_TRUNK_CELL = sg13g2_buf_8
export AFU_ROW_LEAF_CELL = sg13g2_buf_4
export AFU_ROW_DIODE_CELL = sg13g2_antennanp
export PRE_FLOORPLAN_TCL = $(AFU_ROW_SCRIPTS)/outline.tcl
export MAKE_TRACKS = $(AFU_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(AFU_ROW_SCRIPTS)/fastroute.tcl
export IO_CONSTRAINTS = $(AFU_ROW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(AFU_ROW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(AFU_ROW_SCRIPTS)/strip.tcl
export PDN_TCL = $(AFU_ROW_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# Every cell stands fixed in the strip from the floorplan on, and every port already has its buffer.
# Timing-driven placement would strip buffers first.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The clock trees are built with the strip at the floorplan, so the tree builder gets only the port
# nets, whose one load is the root buffer, and builds nothing. Clocks are propagated from the
# start of the stage, so that its timing repair sees the trees.
export CTS_ARGS = -clk_nets {clk reg_clk}
export PRE_CTS_TCL = $(AFU_ROW_SCRIPTS)/cts_prepare.tcl
# The row has no logic of its own. Its paths run from a port through one fixed buffer into a macro, so
# the flow's timing repair has nothing to size and no net that it may buffer.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTING
export POST_DETAIL_ROUTE_TCL = $(AFU_ROW_SCRIPTS)/abutment.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
