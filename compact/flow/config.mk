# Layout settings of the compact part (release 3.0), read by the OpenROAD flow scripts
# Release 1.3's function and power in a 214.92 x 107.46 um die. The outline, SRAM row and
# channels, pins, grid, spares and the clock tree around the gated SRAM clocks are the compact
# part's own, in this folder; the scan swap and stitch, taps and the port-register placement are
# the tree's and the speed grade's scripts, which take the outline from the database.

export DESIGN_NAME = slic
export DESIGN_NICKNAME = slic
export PLATFORM = asap7

CP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TREE_FLOW_DIR := $(abspath $(CP_FLOW_DIR)/../../flow)
GRADE_FLOW_DIR := $(abspath $(CP_FLOW_DIR)/../../grade/flow)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# libraries and corners
# Repair works on the slow and fast corners together; the SRAMs have one view, which serves both.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: the compact outline, the tree's pin order over it, the SRAM row with the compact
# part's channel width and store place, taps and the grid centred on the new core
export PRE_FLOORPLAN_TCL = $(CP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TREE_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(CP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(TREE_FLOW_DIR)/taps.tcl
export PDN_TCL = $(CP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TREE_FLOW_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export COMPACT_CHANNEL_WIDTH ?= 10
export COMPACT_STORE ?= north

# placement
# The stream interfaces' port registers are held at their north pins through global placement
# (the speed grade's scripts), and the chains are stitched by location after it. The target
# density follows from the usable rows (specification, section "Compact part").
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.64
export PRE_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/global_place.tcl

# clock tree
# Release 1.3's hookup: the spare cells are placed in their clusters ahead of the tree and the
# SRAM clock gates' clock pins are taken off the clock net; after the tree each gate stands beside
# its macro driving the macro's own buffer, on the tree net chosen for it (cts_prepare.tcl,
# cts_repair.tcl).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_TREE_OPTIONS)
export PRE_CTS_TCL = $(CP_FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CP_FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route
export POST_GLOBAL_ROUTE_TCL = $(TREE_FLOW_DIR)/global_route_figures.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TREE_FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TREE_FLOW_DIR)/final_figures.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
