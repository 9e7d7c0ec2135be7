ifndef AFU_ROOT
export AFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export AFU_SCRIPTS = $(AFU_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = afu
export PLATFORM = ihp-sg13g2
# The RTL list is design.json's, so that the flow and the bench read the same files.
export VERILOG_FILES ?= $(addprefix $(AFU_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(AFU_ROOT)/designs/afu.json))
export SDC_FILE = $(AFU_ROOT)/constraints/afu_flow.sdc
export AFU_SDC = $(SDC_FILE)

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Every module is kept, so that cells can be counted by module. ABC's area script maps for delay on
# this kit, and the buffers that it leaves are removed at the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline, macro, pin and grid scripts derive every size from these.
export AFU_UTILIZATION = 0.56
export AFU_ASPECT_RATIO = 1.4
export AFU_BANK_GAP = 100
export AFU_CORE_MARGIN = 7.56
export AFU_SRAM_HALO = 12
export AFU_CORRIDOR = 80
# The outline frozen at RTL freeze (commit 8c7abfb), which the floorplan script computed for that
# netlist in run r04. The script still computes and prints its own.
export AFU_FROZEN_CORE = 7.680 7.560 1870.560 1338.120
export AFU_FROZEN_DIE = 0 0 1878.240 1345.680
export PRE_FLOORPLAN_TCL = $(AFU_SCRIPTS)/outline.tcl
export MAKE_TRACKS = $(AFU_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(AFU_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(AFU_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(AFU_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(AFU_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = $(AFU_SRAM_HALO) $(AFU_SRAM_HALO)
export TAPCELL_TCL = $(AFU_SCRIPTS)/rows.tcl
export PDN_TCL = $(AFU_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export AFU_SCAN_CHAINS = 8
export AFU_SCAN_DESCRIPTION = $(abspath $(WORK_HOME))/scan_chains.tsv
export AFU_SCAN_CELLS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export PLACE_DENSITY = 0.62
# The shift inputs stay open until the chains are stitched after global placement, so that placement
# is not timing-driven.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(AFU_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(AFU_SCRIPTS)/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters stay at 8 and the trunk is
# buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_SNAPSHOTS = 1
export PRE_CTS_TCL = $(AFU_SCRIPTS)/cts_prepare.tcl
# The tree is built on estimated wiring. Extracted, its flops came 0.07 to 0.17 ns earlier, so the
# middle of the spread aims above the middle of the 2.1 to 2.7 ns window.
export AFU_INSERTION_MIDDLE = 2.48
export AFU_SRAM_LEAD = 0.8
# Timing is repaired in our own hook, after the root delays and the SRAM branch and with the port
# budgets measured on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AFU_SCRIPTS)/cts_post.tcl

# GLOBAL ROUTING
export POST_GLOBAL_ROUTE_TCL = $(AFU_SCRIPTS)/global_route_report.tcl
# One round of antenna repair at global route takes most violations with jumpers and diodes; the
# later rounds there reroute the whole block each time and took over half an hour for a handful.
# What is left is repaired after detailed routing, where each round reroutes only what changed.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
# Filler cells only, without the decap cells, as the sign-off tool's notes for this kit advise
# (signoff help closing).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The stage metrics are not read; each stage's own report hook writes what is kept.
export SKIP_REPORT_METRICS = 1

# ECO
# The last stage works on the routed database with extracted parasitics: root stages of a clock
# whose routed tree runs late are bypassed, and the remaining misses repaired.
export AFU_INSERTION_FLOOR = 2.1
export AFU_INSERTION_CEILING = 2.7
export AFU_INSERTION_MARGIN = 0.05
# Sign-off's extraction (max RC, 1.12 times the capacitance) reads the latest flops 40 to 70 ps
# later than the flow's does on the same layout (reg_clk 2.694 against 2.652 ns, clk 2.653 against
# 2.586 ns, run r08), so the ECO keeps the latest flop 0.15 ns under the ceiling on the flow's.
export AFU_INSERTION_CEILING_MARGIN = 0.15
# Extracted, the worst setup paths read 0.37 ns worse than on the global routes (run r04).
export AFU_ECO_SETUP_MARGIN = 0.4

# CLOSURE
# The ECO's layout is repaired once more on the parasitics that sign-off extracts from it (max RC
# at the slow corner), and routed again along its guides. Slew is repaired to 80% of each limit:
# the SRAM inputs' limit at the typical corner, which the flow does not load, is 80% of the slow
# corner's. The setup margin covers what the second routing changes.
export AFU_CLOSURE_SETUP_MARGIN = 0.15
export AFU_CLOSURE_SLEW_MARGIN = 20
export AFU_CLOSURE_CAP_MARGIN = 10

# SHIFT HOLD
# Hold in scan shift is repaired last, on sign-off's parasitics, with the hold margin of the
# fast corner's checks; the closure's layout missed it by up to 9 ps at two endpoints.
export AFU_SHIFT_HOLD_MARGIN = 0.05
# Slew and capacitance are repaired again on the same parasitics, to the closure's margins.
export AFU_SHIFT_HOLD_SLEW_MARGIN = 20
export AFU_SHIFT_HOLD_CAP_MARGIN = 10
# Each SRAM clock pin leads the mean of its interface flops by at least the planned floor of the
# 0.6 to 1.0 ns window, plus a margin for the routing that follows, at the slow corner.
export AFU_SRAM_LEAD_FLOOR = 0.6
export AFU_SHIFT_HOLD_LEAD_MARGIN = 0.03
