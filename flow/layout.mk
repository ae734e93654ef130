# Layout stages through the OpenROAD flow scripts, included by the top Makefile

LAYOUT_DIR := build/layout
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))/flow
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/slic/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/slic/base
PLACED_DEF := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v

# Unlike the platform's list, this one lets repair resize scan flops and clock
# gates, and keeps out the flops without a scan twin and the falling-edge scan flop.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*

LAYOUT_SETTINGS = DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(SYNTH_SDC)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  LAYOUT_SDC=$(abspath $(SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(ORFS_TOOLS)
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(LAYOUT_SETTINGS)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/layout
define layout_views
LAYOUT_ODB=$(LAYOUT_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(LAYOUT_RESULTS)/$(1).odb $(2).odb
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) flow/config.mk flow/pin_order.txt \
  flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/write_views.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.odb flow/config.mk flow/scan_stitch.tcl \
  flow/check_place.tcl flow/report_place.tcl
CTS_INPUTS = $(LAYOUT_DIR)/placed.odb flow/config.mk flow/cts_prepare.tcl \
  flow/cts_repair.tcl flow/stage_figures.tcl
GLOBAL_ROUTE_INPUTS = $(LAYOUT_DIR)/cts.odb flow/config.mk flow/global_route_figures.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/global_route.odb flow/config.mk
ECO_INPUTS = $(LAYOUT_DIR)/routed.odb flow/config.mk flow/eco.tcl $(ECO_EDITS)
FINAL_INPUTS = $(LAYOUT_DIR)/eco.odb flow/config.mk flow/final_prepare.tcl \
  flow/final_figures.tcl

.PHONY: floorplan place cts global-route route eco final check-floorplan picture

floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(PLACED_DEF)
cts: $(LAYOUT_DIR)/cts.def
global-route: $(LAYOUT_DIR)/global_route.def
route: $(LAYOUT_DIR)/routed.def
eco: $(LAYOUT_DIR)/eco.def
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

# A stage reruns when the content of its inputs or the flow's settings
# change, not their dates: each hash file is rewritten only when its hash
# differs.
$(LAYOUT_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(LAYOUT_SETTINGS)"; \
	   $(if $(STAGE_SETTINGS_$*),echo "$(STAGE_SETTINGS_$*)";) \
	   cat $($(STAGE_INPUTS_$*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAGE_INPUTS_floorplan = FLOORPLAN_INPUTS
STAGE_INPUTS_place = PLACE_INPUTS
STAGE_INPUTS_cts = CTS_INPUTS
STAGE_INPUTS_global_route = GLOBAL_ROUTE_INPUTS
STAGE_INPUTS_route = ROUTE_INPUTS
STAGE_INPUTS_eco = ECO_INPUTS
STAGE_SETTINGS_eco = $(ECO_SETTINGS)
STAGE_INPUTS_final = FINAL_INPUTS

$(LAYOUT_DIR)/floorplan.hash: $(SYNTH_NETLIST) $(SYNTH_SDC)
$(LAYOUT_DIR)/place.hash: $(LAYOUT_DIR)/floorplan.def
$(LAYOUT_DIR)/cts.hash: $(LAYOUT_DIR)/placed.def
$(LAYOUT_DIR)/global_route.hash: $(LAYOUT_DIR)/cts.def
$(LAYOUT_DIR)/route.hash: $(LAYOUT_DIR)/global_route.def
$(LAYOUT_DIR)/eco.hash: $(LAYOUT_DIR)/routed.def
$(LAYOUT_DIR)/final.hash: $(LAYOUT_DIR)/eco.def

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.hash
	rm -rf $(LAYOUT_WORK)
	$(LAYOUT_FLOW) do-yosys do-1_synth do-floorplan
	$(call layout_views,2_floorplan,$(LAYOUT_DIR)/floorplan)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.def

$(PLACED_DEF): $(LAYOUT_DIR)/place.hash
	$(LAYOUT_FLOW) do-place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call layout_views,3_place,$(LAYOUT_DIR)/placed)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(LAYOUT_REPORTS)/3_place_figures.txt $(LAYOUT_DIR)/placed_figures.txt

$(PLACED_NETLIST): $(PLACED_DEF)
$(LAYOUT_DIR)/placed.odb: $(PLACED_DEF)

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.hash
	$(LAYOUT_FLOW) do-cts
	$(call layout_views,4_cts,$(LAYOUT_DIR)/cts)
	cp $(LAYOUT_REPORTS)/4_cts_figures.txt $(LAYOUT_DIR)/cts_figures.txt

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.def

# The global route is judged (overflow, setup at the slow corner) before the
# detailed route is started, so it is a target of its own.
$(LAYOUT_DIR)/global_route.def: $(LAYOUT_DIR)/global_route.hash
	rm -f $(LAYOUT_REPORTS)/congestion*.rpt
	$(LAYOUT_FLOW) do-5_1_grt
	$(call layout_views,5_1_grt,$(LAYOUT_DIR)/global_route)
	cp $(LAYOUT_REPORTS)/5_1_grt_figures.txt $(LAYOUT_DIR)/global_route_figures.txt

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/global_route.def

$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/route.hash
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call layout_views,5_route,$(LAYOUT_DIR)/routed)

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/routed.def

# Engineering change on the routed block (flow/eco.tcl). ECO_EDITS names a
# script of edits for a functional or metal-only change, empty for a repair
# alone. Hold is repaired to 13 ps on the extracted parasitics: detailed
# routing took 6 to 7 ps back from the 10 ps repaired on global routes, and
# 3 ps over the 10 ps aimed for at sign-off allows for the wires that the
# change itself moves. Setup repair aims at 75 ps at the slow corner, just
# over the slack that the block is to keep, so that it works only on the
# few paths that the clock tree or a change has made later than that.
ECO_EDITS ?=
ECO_SETTINGS = ECO_HOLD_MARGIN=13 ECO_SETUP_MARGIN=75 ECO_EDITS=$(if $(ECO_EDITS),$(abspath $(ECO_EDITS)))

$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.hash
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS) \
	  ECO_INPUT=$(abspath $(LAYOUT_DIR)/routed.odb) ECO_OUTPUT=$(LAYOUT_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(LAYOUT_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(LAYOUT_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(LAYOUT_REPORTS)/5_4_eco_drc.rpt
	$(call layout_views,5_4_eco,$(LAYOUT_DIR)/eco)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.def

# The final stage takes the changed block in place of the routed one.
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.hash
	cp $(LAYOUT_DIR)/eco.odb $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_REPORTS)/6_final_figures.txt $(LAYOUT_DIR)/final_figures.txt

$(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.def

# The speed grade and the low-power part keep release 1.2's outline, so their starting utilization
# is reported, not held.
FLOORPLAN_CHECK_ARGS_2.0 = --netlist $(GRADE_SYNTH_NETLIST) --config grade/flow/config.mk --utilization report
FLOORPLAN_CHECK_ARGS_1.3 = --netlist $(LP_SYNTH_NETLIST) --config lowpower/flow/config.mk --utilization report
# The compact part has an outline of its own; the check takes its die, and the channel width and
# store place from its layout settings.
FLOORPLAN_CHECK_ARGS_3.0 = --netlist $(CP_SYNTH_NETLIST) --config compact/flow/config.mk --utilization report --die 214.92 107.46
# Releases 3.1 to 3.5 keep the compact part's die, and their settings include the compact part's.
FLOORPLAN_CHECK_ARGS_3.1 = --netlist $(RC_SYNTH_NETLIST) --config recovery/flow/config.mk --utilization report --die 214.92 107.46
FLOORPLAN_CHECK_ARGS_3.2 = --netlist $(RL_SYNTH_NETLIST) --config recovery/flow/config.mk --utilization report --die 214.92 107.46
FLOORPLAN_CHECK_ARGS_3.3 = --netlist $(PR_SYNTH_NETLIST) --config recovery/flow/config.mk --utilization report --die 214.92 107.46
FLOORPLAN_CHECK_ARGS_3.4 = --netlist $(RH_SYNTH_NETLIST) --config recovery/flow/config.mk --utilization report --die 214.92 107.46
FLOORPLAN_CHECK_ARGS_3.5 = --netlist $(RS_SYNTH_NETLIST) --config recovery/flow/config.mk --utilization report --die 214.92 107.46
FLOORPLAN_CHECK_ARGS = $(or $(FLOORPLAN_CHECK_ARGS_$(RELEASE)),--netlist $(SYNTH_NETLIST) --config flow/config.mk)

check-floorplan: $(RELEASE_PLACED).def
	python3 scripts/check_floorplan.py --def $(RELEASE_PLACED).def $(FLOORPLAN_CHECK_ARGS) \
	  --pin-order flow/pin_order.txt

picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) \
	  LAYOUT_PICTURE=$(abspath $(LAYOUT_DIR))/slic_layout.png \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl
