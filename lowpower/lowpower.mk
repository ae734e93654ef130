# Low-power 1.0 GHz part (release 1.3), included by the top Makefile after grade/grade.mk
# Release 1.3 takes release 1.2's patched sources with its own patch (lowpower/rtl), the tree's
# 1.0 GHz constraints, and its own layout from synthesis on, in build/lowpower.

LP_DIR := build/lowpower
LP_SOURCE := $(LP_DIR)/source
LP_SDC := $(SDC)
# Power changes of the release's RTL, applied after release 1.2's patches
LP_PATCHES := $(ECO_PATCHES_1.2) $(sort $(wildcard lowpower/rtl/*.patch))

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(LP_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(LP_SOURCE)/design.json: $(LP_DIR)/source.sha256
	@mkdir -p $(LP_SOURCE)
	find $(LP_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(LP_SOURCE)
	for patch in $(LP_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(LP_DIR)/design.json: $(LP_SOURCE)/design.json scripts/relocate_design.py lowpower/lowpower.mk
	python3 scripts/relocate_design.py $< $(LP_SOURCE) $@ --flow-config lowpower/flow/config.mk --sdc $(LP_SDC)

LP_SYNTH_NETLIST := $(LP_SOURCE)/build/synth/$(TOP).v
LP_SYNTH_SDC := $(LP_SOURCE)/build/synth/$(TOP).sdc

$(LP_SYNTH_NETLIST): $(LP_SOURCE)/design.json
	$(MAKE) -C $(LP_SOURCE) synth

$(LP_SYNTH_SDC): $(LP_SYNTH_NETLIST)

.PHONY: lowpower-source
lowpower-source: $(LP_DIR)/design.json $(LP_SYNTH_NETLIST)

# Layout
LP_LAYOUT := $(LP_DIR)/layout
LP_WORK = $(abspath $(LP_LAYOUT))/flow
LP_RESULTS = $(LP_WORK)/results/asap7/slic/base
LP_REPORTS = $(LP_WORK)/reports/asap7/slic/base

LP_SETTINGS = DESIGN_CONFIG=$(abspath lowpower/flow/config.mk) \
  WORK_HOME=$(LP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(LP_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(LP_SYNTH_SDC)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  LAYOUT_SDC=$(abspath $(LP_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(ORFS_TOOLS)
LP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(LP_SETTINGS)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/lowpower/layout
define lp_views
LAYOUT_ODB=$(LP_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(LP_RESULTS)/$(1).odb $(2).odb
endef

LP_CONFIG := lowpower/flow/config.mk
LP_FLOORPLAN_INPUTS = $(LP_SYNTH_NETLIST) $(LP_SYNTH_SDC) $(LP_CONFIG) flow/pin_order.txt flow/outline.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl flow/write_views.tcl
LP_PLACE_INPUTS = $(LP_LAYOUT)/floorplan.odb $(LP_CONFIG) grade/flow/port_registers.tcl grade/flow/global_place.tcl \
  flow/scan_stitch.tcl flow/check_place.tcl flow/report_place.tcl
LP_CTS_INPUTS = $(LP_LAYOUT)/placed.odb $(LP_CONFIG) lowpower/flow/cts_prepare.tcl lowpower/flow/spares.tcl \
  lowpower/flow/spares.tsv lowpower/flow/cts_repair.tcl flow/stage_figures.tcl
LP_GLOBAL_ROUTE_INPUTS = $(LP_LAYOUT)/cts.odb $(LP_CONFIG) flow/global_route_figures.tcl
LP_ROUTE_INPUTS = $(LP_LAYOUT)/global_route.odb $(LP_CONFIG)
LP_ECO_INPUTS = $(LP_LAYOUT)/routed.odb $(LP_CONFIG) flow/eco.tcl
LP_FINAL_INPUTS = $(LP_LAYOUT)/eco.odb $(LP_CONFIG) flow/final_prepare.tcl flow/final_figures.tcl

# A stage reruns when the content of its inputs or the flow's settings change.
$(LP_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(LP_$(STAGE_INPUTS_$*)) -- "$(LP_SETTINGS)" $(LP_STAGE_SETTINGS_$*)

$(LP_LAYOUT)/floorplan.hash: $(LP_SYNTH_NETLIST)
$(LP_LAYOUT)/place.hash: $(LP_LAYOUT)/floorplan.def
$(LP_LAYOUT)/cts.hash: $(LP_LAYOUT)/placed.def
$(LP_LAYOUT)/global_route.hash: $(LP_LAYOUT)/cts.def
$(LP_LAYOUT)/route.hash: $(LP_LAYOUT)/global_route.def
$(LP_LAYOUT)/eco.hash: $(LP_LAYOUT)/routed.def
$(LP_LAYOUT)/final.hash: $(LP_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(LP_LAYOUT)/floorplan.def: $(LP_LAYOUT)/floorplan.hash
	rm -rf $(LP_WORK) $(addprefix $(LP_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(LP_FLOW) do-yosys do-1_synth do-floorplan
	$(call lp_views,2_floorplan,$(LP_LAYOUT)/floorplan)

$(LP_LAYOUT)/placed.def: $(LP_LAYOUT)/place.hash
	$(LP_FLOW) do-place
	$(LP_FLOW) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call lp_views,3_place,$(LP_LAYOUT)/placed)
	$(LP_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(LP_REPORTS)/3_place_figures.txt $(LP_LAYOUT)/placed_figures.txt

$(LP_LAYOUT)/cts.def: $(LP_LAYOUT)/cts.hash
	$(LP_FLOW) do-cts
	$(call lp_views,4_cts,$(LP_LAYOUT)/cts)
	cp $(LP_REPORTS)/4_cts_figures.txt $(LP_LAYOUT)/cts_figures.txt

$(LP_LAYOUT)/global_route.def: $(LP_LAYOUT)/global_route.hash
	rm -f $(LP_REPORTS)/congestion*.rpt
	$(LP_FLOW) do-5_1_grt
	$(call lp_views,5_1_grt,$(LP_LAYOUT)/global_route)
	cp $(LP_REPORTS)/5_1_grt_figures.txt $(LP_LAYOUT)/global_route_figures.txt

$(LP_LAYOUT)/routed.def: $(LP_LAYOUT)/route.hash
	$(LP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call lp_views,5_route,$(LP_LAYOUT)/routed)

# Repair on the routed block (flow/eco.tcl), with no edits, as for route-5: hold to 13 ps, and
# setup on the paths under 75 ps at the slow corner.
LP_STAGE_SETTINGS_eco = ECO_HOLD_MARGIN=13 ECO_SETUP_MARGIN=75 ECO_EDITS=

$(LP_LAYOUT)/eco.def: $(LP_LAYOUT)/eco.hash
	$(LP_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(LP_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(LP_LAYOUT)/routed.odb) ECO_OUTPUT=$(LP_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(LP_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(LP_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(LP_REPORTS)/5_4_eco_drc.rpt
	$(call lp_views,5_4_eco,$(LP_LAYOUT)/eco)

$(LP_LAYOUT)/final.def: $(LP_LAYOUT)/final.hash
	cp $(LP_LAYOUT)/eco.odb $(LP_RESULTS)/5_route.odb
	$(LP_FLOW) do-finish
	$(LP_FLOW) do-gds
	for view in def gds v odb; do cp $(LP_RESULTS)/6_final.$$view $(LP_LAYOUT)/final.$$view || exit 1; done
	cp $(LP_REPORTS)/6_final_figures.txt $(LP_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(LP_LAYOUT)/$(stage).odb $(LP_LAYOUT)/$(stage).v: $(LP_LAYOUT)/$(stage).def))
$(addprefix $(LP_LAYOUT)/final.,gds v odb): $(LP_LAYOUT)/final.def

.PHONY: lowpower-floorplan lowpower-place lowpower-cts lowpower-global-route lowpower-route lowpower-eco lowpower-final
lowpower-floorplan: $(LP_LAYOUT)/floorplan.def
lowpower-place: $(LP_LAYOUT)/placed.def
lowpower-cts: $(LP_LAYOUT)/cts.def
lowpower-global-route: $(LP_LAYOUT)/global_route.def
lowpower-route: $(LP_LAYOUT)/routed.def
lowpower-eco: $(LP_LAYOUT)/eco.def
lowpower-final: $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-1.3
eco-source-1.3: lowpower-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-lowpower-placed
equivalence-lowpower-placed: $(LP_LAYOUT)/placed.v lowpower-source
	rm -f $(LP_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(LP_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(LP_LAYOUT)/placed.v)
