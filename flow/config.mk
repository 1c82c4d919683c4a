# ORFS design configuration of rie_top on IHP SG13G2

# Design
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RIE_ROOT := $(abspath $(FLOW_DIR)/..)

export RIE_FLOW_DIR = $(FLOW_DIR)
export DESIGN_NAME = rie_top
export DESIGN_NICKNAME = rie_top
export PLATFORM = ihp-sg13g2

ifeq ($(strip $(RIE_FILES)),)
  $(error RIE_FILES is empty: run the flow through flow/flow.mk, which reads the file list from design.json)
endif
export VERILOG_FILES = $(RIE_FILES)
export SDC_FILE = $(RIE_ROOT)/constraints/rie_top.flow.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Timing is repaired at both corners; the SRAM views go with the cells of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474

# Floorplan
# Outline from the first routed pass: its 2.415 mm2 of placed cells at 56% of the rows that the macros
# and their halos leave, at about 1.3:1. The core is 2,080.32 um wide (4,334 sites of 0.48 um) and
# 2,706.48 um tall (716 rows of 3.78 um); the channel heights are derived in plan.tcl. The margins of
# 20.16 um (42 sites) and 22.68 um (6 rows) keep the core on the site and track grids and hold the power
# ring (4.5 um offset, two 5 um rings 2 um apart). The die is 5.836 mm2.
export DIE_AREA = 0 0 2120.64 2751.84
export CORE_AREA = 20.16 22.68 2100.48 2729.16

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
# The buffers of timing-driven placement join no unit region, so the placer keeps them out of the
# lower region, above the S2/S3 row. Kept, they left 76,546 global-route overflow over that row.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Global placement charges the lower region with every macro of the block, which puts it at 62% full
export PLACE_DENSITY = 0.65
# Liberty's limits with room for the routed wires, from the resize step on
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# Port budgets follow the built tree, so the SDC is read again in the hook before timing repair
export RIE_SDC = $(RIE_ROOT)/constraints/rie_top.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The cells' fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Repeaters every 200 um rather than 100 took the mean register latency at slow from 4.10 to 3.41 ns
# (spread 0.70 and 0.83 ns) and met clk_fabric after the tree's repair
export CTS_BUF_DISTANCE = 200
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
# Slew, capacitance, setup and hold are repaired again on global-route parasitics, which see the
# detours around the macros that placement estimates miss, in rounds of the global-route hook
# (grt_repair.tcl) in place of the stock repair, which reroutes after every move. Setup repair works
# on the worst tenth of the failing endpoints for TNS, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# Four rounds left -0.395 ns on r22's tree, eight -0.328 ns (r24, r25)
export RIE_GRT_ROUNDS = 8
export SETUP_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 10
# Fill without decap, after detailed routing: the antenna repair that follows it needs free sites
# for its diodes
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# ECO
# Nets that the ECO changes are timed with placement estimates until they are routed, hence a setup
# margin as for hold
export ECO_SETUP_MARGIN = 0.05
