# Layout settings of release 3.1, read by the OpenROAD flow scripts
# Release 3.0's compact part (compact/flow/config.mk) with what differs, each with its reason.

RC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RC_FLOW_DIR)/../../compact/flow/config.mk

# clock tree
# After the tree: the pclk gate that reaches its leaves through a buffer of its own drives them
# itself, the scan chains are ordered on the tree, and release 3.0's SRAM hookup and repair follow
# (cts_repair.tcl).
export POST_CTS_TCL = $(RC_FLOW_DIR)/cts_repair.tcl
