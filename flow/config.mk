export DESIGN_NAME = prach_fde
export DESIGN_NICKNAME = prach_fde
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

export NUM_CORES ?= 8

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/prach_fde/synth/prach_fde.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The layout is built to the 1.1 GHz grade, and the 1.0 GHz grade times the same layout.
export FUNC_SDC ?= $(PROJECT_DIR)/constraints/func_1100.sdc
export SDC_FILE ?= $(FUNC_SDC)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# The platform sets this list with "=", and DFFHQx4 and DFFLQx4 have no scan twin.
# The weak xp cells stay barred, the hold buffers included. HB2xp67 to HB4xp67
# (LVT) give hold repair 1.7 to 2.8 times a BUFx2's delay at the fast corner
# for 1.0 to 1.4 times its area, so the hold repairs of the tree, routing and
# ECO stages free them for themselves alone (HOLD_REPAIR_CELLS). Any other
# repair that takes them pays delay that nobody wants.
XP_CELLS = $(foreach initial,A HA I M N O X HB,$(initial)*xp*_ASAP7*)
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) SDF* ICG* DFFHQx4* DFFLQx4*
export HOLD_REPAIR_CELLS = HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# LIBRARIES AND CORNERS
MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export FLOORPLAN_RTL ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/blockages.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# Every logic cell and port within this Manhattan distance of a spare
# cluster's site, which keeps the whole cluster within 30 um. At 24 um the
# placement of the 1.1 GHz netlist took 92 clusters, 1.503% of the placed
# cells, with its farthest cell 26.6 um from a cluster; 24.5 um takes 90.
export SPARE_REACH ?= 24.5
export PRE_RESIZE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(FUNC_SDC)
export CTS_MAX_SKEW ?= 40
export CTS_TREE_BUFFER ?= BUFx12_ASAP7_75t_SL
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 40
export CLOCK_GATE_LEAF_FANOUT ?= 16
export CLOCK_GATE_MAX_SLEW ?= 50
export MEMORY_CLOCK_LEAD ?= 40
export MEMORY_CLOCK_SKEW_BUDGET ?= 55
export CLOCK_LATE_TARGET ?= 312
export CLOCK_LATE_MARGIN ?= 10
export CLOCK_LATE_WINDOW ?= 25
export CLOCK_LATE_REACH ?= 60
export CLOCK_LATE_WIRE_PS ?= 0.2
export CLOCK_LATE_TAP_LOADS ?= 2
export CLOCK_LATE_TRIALS ?= 3
export CLOCK_LATE_PASSES ?= 2
# A memory is clocked no later than keeps this much of its read paths'
# setup slack at the tree stage: the 20 ps target at 1.1 GHz and the 40 ps
# that the read into the output unit lost from placement to routing in
# release 1.1.
export MEMORY_CLOCK_READ_MARGIN ?= 60
export MEMORY_CLOCK_REACH ?= 150
export MEMORY_CLOCK_TRIALS ?= 30
export MEMORY_CLOCK_TOLERANCE ?= 3
export MEMORY_CLOCK_PASSES ?= 3
export MEMORY_CLOCK_STEP ?= 15
export MEMORY_CLOCK_SPACING ?= 8
export SCAN_REORDER_SKEW_TOLERANCE ?= 10
export SCAN_REORDER_SKEW_WEIGHT ?= 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/padding.tcl

# ECO
# Sign-off's fast corner reads up to 2.1 ps less hold than the ECO's own
# extraction (+6.3 against +7.7 ps on release 1.5's first build), and the
# block's hold target is 8 ps, so the ECO keeps 10 ps.
export ECO_HOLD_MARGIN ?= 10
# The ECO's own extraction read 3.2 to 5.9 ps less setup than sign-off in
# releases 1.3 and 1.5, and the hold round may spend setup down to the
# margin, so the 20 ps target at 1.1 GHz is kept here.
export ECO_SETUP_MARGIN ?= 20
export ECO_MODES ?= func shift
export ECO_SCAN_ENABLE_SLEW ?= 250

# FILL
# Only plain fillers, because the padding gaps may hold nothing else. The ECO
# puts decaps into the other gaps first (flow/decap.tcl).
override export FILL_CELLS = $(foreach flavor,L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
