# Layout settings of the low-power 1.0 GHz part (release 1.3), read by the OpenROAD flow scripts
# The floorplan, pins, power grid and placement are release 1.2's, from the tree's flow/ scripts, so
# that the outline, pin shapes and M9 power pins stay the same. What differs is the clock tree
# around the gated SRAM clocks and the spare cells, set here and in this folder.

export DESIGN_NAME = slic
export DESIGN_NICKNAME = slic
export PLATFORM = asap7

LP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TREE_FLOW_DIR := $(abspath $(LP_FLOW_DIR)/../../flow)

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

# floorplan: release 1.2's outline, pins, SRAM row, taps and grid
export PRE_FLOORPLAN_TCL = $(TREE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TREE_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(TREE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TREE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(TREE_FLOW_DIR)/taps.tcl
export PDN_TCL = $(TREE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TREE_FLOW_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# placement
# The stream interfaces' port registers are held at their north pins through global placement,
# with the speed grade's scripts, and the chains are stitched by location after it. Without them
# the first placement put the tone ingress's control inputs 60 to 110 um from their first cells,
# and the hand-off model of tone_in_symbol[1] read hold 10.2 ps above the sign-off at FF.
GRADE_FLOW_DIR := $(abspath $(LP_FLOW_DIR)/../../grade/flow)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/global_place.tcl

# clock tree
# The spare cells are placed in their clusters ahead of the tree, and the SRAM clock gates' clock
# pins are taken off the clock net; after the tree each gate is hung on the tree net chosen for it,
# and drives its macro through the macro's own buffer (cts_prepare.tcl, cts_repair.tcl).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_TREE_OPTIONS)
export PRE_CTS_TCL = $(LP_FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LP_FLOW_DIR)/cts_repair.tcl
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
