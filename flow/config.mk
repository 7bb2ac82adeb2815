PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# DESIGN
export DESIGN_NAME = jaufen_ifm
export DESIGN_NICKNAME = jaufen_ifm
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/jaufen_ifm.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export NUM_CORES = 4
export OR_SEED = 1

# MACRO AND PAD VIEWS
# Both corners carry the SRAMs' views. The pads' views come with the platform once FOOTPRINT_TCL is set.
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# CELLS
# Pads only where the RTL places them, or the resizer takes input pads for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FLOORPLAN
# flow/floorplan.py writes the outline, the pad ring and the macro placement from the synthesized netlist.
FLOORPLAN_OUT ?= $(PROJECT_ROOT)/build/flow/floorplan
-include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/keep_special_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/save_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/save_macro_place.tcl

# POWER GRID
# Scan flops go in before the grid, because the kit's cells can't be swapped once it is built.
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/save_power_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_placed.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/hooks/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/check_placed.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Spare clusters go in first, so that the tree
# reaches their flops. Timing is repaired after the tree by our own script, against the port budgets
# that the tree sets.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450
export PRE_CTS_TCL = $(FLOW_DIR)/spare_cells.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# GLOBAL ROUTING
# Timing is repaired after the tree and again on the routed database, not on global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_repair.tcl

# DECAP AND DETAILED ROUTING
# Decap cells go in after global routing and before detailed routing, which keeps them clear of
# rule M1.b. They must cover 6% of the standard-cell area.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_AREA_SHARE = 0.065
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/save_route.tcl

# FINISH
export USE_FILL = 1

# REVISION C
# The flops of each spare cluster are clocked through a clock gate of the cluster, closed by its
# tie-low cell, and the tree's buffers are sized down to their loads after the tree is built.
ifeq ($(REVISION),revc)
export SPARE_CLOCK_GATE = 1
export CLOCK_TREE_SIZING = 1
endif

# STAGE SNAPSHOTS
export STAGE_DEF_DIR ?= $(PROJECT_ROOT)/build/flow/def
