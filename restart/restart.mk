# Release 3.5, release 3.4 with restarted numbering recognised after a core reset in the RTL and
# new bench runs, included by the top Makefile after reach/reach.mk
# Release 3.5 takes release 3.4's sources with its own patches after theirs, the tree's 1.0 GHz
# constraints, and a layout of its own from synthesis on, in build/restart, with release 3.4's flow,
# settings and scripts unchanged (release 3.1's, recovery/flow over compact/flow).

RS_DIR := build/restart
RS_SOURCE := $(RS_DIR)/source
RS_SDC := $(RH_SDC)
# Release 3.4's patches, then the RTL mend and the bench runs
RS_PATCHES := $(RH_PATCHES) restart/rtl/restart.patch restart/bench/restart_runs.patch

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(RS_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(RS_SOURCE)/design.json: $(RS_DIR)/source.sha256
	@mkdir -p $(RS_SOURCE)
	find $(RS_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(RS_SOURCE)
	for patch in $(RS_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(RS_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(RS_DIR)/design.json: $(RS_SOURCE)/design.json scripts/relocate_design.py restart/restart.mk
	python3 scripts/relocate_design.py $< $(RS_SOURCE) $@ --flow-config recovery/flow/config.mk --sdc $(RS_SDC)

RS_SYNTH_NETLIST := $(RS_SOURCE)/build/synth/$(TOP).v
RS_SYNTH_SDC := $(RS_SOURCE)/build/synth/$(TOP).sdc

$(RS_SYNTH_NETLIST): $(RS_SOURCE)/design.json
	$(MAKE) -C $(RS_SOURCE) synth

$(RS_SYNTH_SDC): $(RS_SYNTH_NETLIST)

.PHONY: restart-source
restart-source: $(RS_DIR)/design.json $(RS_SYNTH_NETLIST)

# Layout
# RS_LAYOUT and RS_CANDIDATE let a trial run in a folder of its own with other settings.
RS_LAYOUT ?= $(RS_DIR)/layout
RS_CANDIDATE ?=
RS_WORK = $(abspath $(RS_LAYOUT))/flow
RS_RESULTS = $(RS_WORK)/results/asap7/slic/base
RS_REPORTS = $(RS_WORK)/reports/asap7/slic/base

RS_SETTINGS = DESIGN_CONFIG=$(abspath recovery/flow/config.mk) \
  WORK_HOME=$(RS_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(RS_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(RS_SYNTH_SDC)) \
  LAYOUT_SDC=$(abspath $(RS_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(RS_CANDIDATE) $(ORFS_TOOLS)
RS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(RS_SETTINGS)

# Release 3.4's cells kept out and repair margins at each stage
RS_STAGE_SETTINGS_floorplan = $(RH_STAGE_SETTINGS_floorplan)
RS_STAGE_SETTINGS_place = $(RH_STAGE_SETTINGS_place)
RS_STAGE_SETTINGS_cts = $(RH_STAGE_SETTINGS_cts)
RS_STAGE_SETTINGS_global_route = $(RH_STAGE_SETTINGS_global_route)
RS_STAGE_SETTINGS_route = $(RH_STAGE_SETTINGS_route)
RS_STAGE_SETTINGS_eco = $(RH_STAGE_SETTINGS_eco)
RS_STAGE_SETTINGS_final = $(RH_STAGE_SETTINGS_final)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/restart/layout
define rs_views
LAYOUT_ODB=$(RS_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(RS_RESULTS)/$(1).odb $(2).odb
endef

# A stage's inputs are release 3.4's (release 3.1's, through rh_inputs, pr_inputs and rl_inputs),
# with this release's synthesis and stage databases in place of release 3.4's, so that a script or
# setting that release 3.1 changes reruns this layout too.
rs_inputs = $(subst $(RH_SOURCE)/,$(RS_SOURCE)/,$(subst $(RH_LAYOUT)/,$(RS_LAYOUT)/,$(call rh_inputs,$(1))))

# A stage reruns when the content of its inputs or the flow's settings change.
$(RS_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(call rs_inputs,$(STAGE_INPUTS_$*)) -- "$(RS_SETTINGS)" $(RS_STAGE_SETTINGS_$*)

$(RS_LAYOUT)/floorplan.hash: $(RS_SYNTH_NETLIST)
$(RS_LAYOUT)/place.hash: $(RS_LAYOUT)/floorplan.def
$(RS_LAYOUT)/cts.hash: $(RS_LAYOUT)/placed.def
$(RS_LAYOUT)/global_route.hash: $(RS_LAYOUT)/cts.def
$(RS_LAYOUT)/route.hash: $(RS_LAYOUT)/global_route.def
$(RS_LAYOUT)/eco.hash: $(RS_LAYOUT)/routed.def
$(RS_LAYOUT)/final.hash: $(RS_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(RS_LAYOUT)/floorplan.def: $(RS_LAYOUT)/floorplan.hash
	rm -rf $(RS_WORK) $(addprefix $(RS_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(RS_FLOW) $(RS_STAGE_SETTINGS_floorplan) do-yosys do-1_synth do-floorplan
	$(call rs_views,2_floorplan,$(RS_LAYOUT)/floorplan)

$(RS_LAYOUT)/placed.def: $(RS_LAYOUT)/place.hash
	$(RS_FLOW) $(RS_STAGE_SETTINGS_place) do-place
	$(RS_FLOW) $(RS_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call rs_views,3_place,$(RS_LAYOUT)/placed)
	$(RS_FLOW) $(RS_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(RS_REPORTS)/3_place_figures.txt $(RS_LAYOUT)/placed_figures.txt

$(RS_LAYOUT)/cts.def: $(RS_LAYOUT)/cts.hash
	$(RS_FLOW) $(RS_STAGE_SETTINGS_cts) do-cts
	$(call rs_views,4_cts,$(RS_LAYOUT)/cts)
	cp $(RS_REPORTS)/4_cts_figures.txt $(RS_LAYOUT)/cts_figures.txt

$(RS_LAYOUT)/global_route.def: $(RS_LAYOUT)/global_route.hash
	rm -f $(RS_REPORTS)/congestion*.rpt
	$(RS_FLOW) $(RS_STAGE_SETTINGS_global_route) do-5_1_grt
	$(call rs_views,5_1_grt,$(RS_LAYOUT)/global_route)
	cp $(RS_REPORTS)/5_1_grt_figures.txt $(RS_LAYOUT)/global_route_figures.txt

$(RS_LAYOUT)/routed.def: $(RS_LAYOUT)/route.hash
	$(RS_FLOW) $(RS_STAGE_SETTINGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call rs_views,5_route,$(RS_LAYOUT)/routed)

$(RS_LAYOUT)/eco.def: $(RS_LAYOUT)/eco.hash
	$(RS_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(RS_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(RS_LAYOUT)/routed.odb) ECO_OUTPUT=$(RS_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(RS_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(RS_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(RS_REPORTS)/5_4_eco_drc.rpt
	$(call rs_views,5_4_eco,$(RS_LAYOUT)/eco)

$(RS_LAYOUT)/final.def: $(RS_LAYOUT)/final.hash
	cp $(RS_LAYOUT)/eco.odb $(RS_RESULTS)/5_route.odb
	$(RS_FLOW) $(RS_STAGE_SETTINGS_final) do-finish
	$(RS_FLOW) $(RS_STAGE_SETTINGS_final) do-gds
	for view in def gds v odb; do cp $(RS_RESULTS)/6_final.$$view $(RS_LAYOUT)/final.$$view || exit 1; done
	cp $(RS_REPORTS)/6_final_figures.txt $(RS_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(RS_LAYOUT)/$(stage).odb $(RS_LAYOUT)/$(stage).v: $(RS_LAYOUT)/$(stage).def))
$(addprefix $(RS_LAYOUT)/final.,gds v odb): $(RS_LAYOUT)/final.def

.PHONY: restart-floorplan restart-place restart-cts restart-global-route restart-route restart-eco restart-final
restart-floorplan: $(RS_LAYOUT)/floorplan.def
restart-place: $(RS_LAYOUT)/placed.def
restart-cts: $(RS_LAYOUT)/cts.def
restart-global-route: $(RS_LAYOUT)/global_route.def
restart-route: $(RS_LAYOUT)/routed.def
restart-eco: $(RS_LAYOUT)/eco.def
restart-final: $(RS_LAYOUT)/final.def $(RS_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-3.5
eco-source-3.5: restart-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-restart-placed
equivalence-restart-placed: $(RS_LAYOUT)/placed.v restart-source
	rm -f $(RS_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(RS_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(RS_LAYOUT)/placed.v)
