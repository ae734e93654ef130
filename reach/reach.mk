# Release 3.4, release 3.3 with the stream positions kept across core resets in the RTL and new
# bench runs, included by the top Makefile after pairing/pairing.mk
# Release 3.4 takes release 3.3's sources with its own patches after theirs, the tree's 1.0 GHz
# constraints, and a layout of its own from synthesis on, in build/reach, with release 3.3's flow,
# settings and scripts unchanged (release 3.1's, recovery/flow over compact/flow).

RH_DIR := build/reach
RH_SOURCE := $(RH_DIR)/source
RH_SDC := $(PR_SDC)
# Release 3.3's patches, then the RTL mend and the bench runs
RH_PATCHES := $(PR_PATCHES) reach/rtl/positions.patch reach/bench/reach_runs.patch

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(RH_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(RH_SOURCE)/design.json: $(RH_DIR)/source.sha256
	@mkdir -p $(RH_SOURCE)
	find $(RH_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(RH_SOURCE)
	for patch in $(RH_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(RH_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(RH_DIR)/design.json: $(RH_SOURCE)/design.json scripts/relocate_design.py reach/reach.mk
	python3 scripts/relocate_design.py $< $(RH_SOURCE) $@ --flow-config recovery/flow/config.mk --sdc $(RH_SDC)

RH_SYNTH_NETLIST := $(RH_SOURCE)/build/synth/$(TOP).v
RH_SYNTH_SDC := $(RH_SOURCE)/build/synth/$(TOP).sdc

$(RH_SYNTH_NETLIST): $(RH_SOURCE)/design.json
	$(MAKE) -C $(RH_SOURCE) synth

$(RH_SYNTH_SDC): $(RH_SYNTH_NETLIST)

.PHONY: reach-source
reach-source: $(RH_DIR)/design.json $(RH_SYNTH_NETLIST)

# Layout
# RH_LAYOUT and RH_CANDIDATE let a trial run in a folder of its own with other settings.
RH_LAYOUT ?= $(RH_DIR)/layout
RH_CANDIDATE ?=
RH_WORK = $(abspath $(RH_LAYOUT))/flow
RH_RESULTS = $(RH_WORK)/results/asap7/slic/base
RH_REPORTS = $(RH_WORK)/reports/asap7/slic/base

RH_SETTINGS = DESIGN_CONFIG=$(abspath recovery/flow/config.mk) \
  WORK_HOME=$(RH_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(RH_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(RH_SYNTH_SDC)) \
  LAYOUT_SDC=$(abspath $(RH_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(RH_CANDIDATE) $(ORFS_TOOLS)
RH_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(RH_SETTINGS)

# Release 3.3's cells kept out and repair margins at each stage
RH_STAGE_SETTINGS_floorplan = $(PR_STAGE_SETTINGS_floorplan)
RH_STAGE_SETTINGS_place = $(PR_STAGE_SETTINGS_place)
RH_STAGE_SETTINGS_cts = $(PR_STAGE_SETTINGS_cts)
RH_STAGE_SETTINGS_global_route = $(PR_STAGE_SETTINGS_global_route)
RH_STAGE_SETTINGS_route = $(PR_STAGE_SETTINGS_route)
RH_STAGE_SETTINGS_eco = $(PR_STAGE_SETTINGS_eco)
RH_STAGE_SETTINGS_final = $(PR_STAGE_SETTINGS_final)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/reach/layout
define rh_views
LAYOUT_ODB=$(RH_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(RH_RESULTS)/$(1).odb $(2).odb
endef

# A stage's inputs are release 3.3's (release 3.1's, through pr_inputs and rl_inputs), with this
# release's synthesis and stage databases in place of release 3.3's, so that a script or setting
# that release 3.1 changes reruns this layout too.
rh_inputs = $(subst $(PR_SOURCE)/,$(RH_SOURCE)/,$(subst $(PR_LAYOUT)/,$(RH_LAYOUT)/,$(call pr_inputs,$(1))))

# A stage reruns when the content of its inputs or the flow's settings change.
$(RH_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(call rh_inputs,$(STAGE_INPUTS_$*)) -- "$(RH_SETTINGS)" $(RH_STAGE_SETTINGS_$*)

$(RH_LAYOUT)/floorplan.hash: $(RH_SYNTH_NETLIST)
$(RH_LAYOUT)/place.hash: $(RH_LAYOUT)/floorplan.def
$(RH_LAYOUT)/cts.hash: $(RH_LAYOUT)/placed.def
$(RH_LAYOUT)/global_route.hash: $(RH_LAYOUT)/cts.def
$(RH_LAYOUT)/route.hash: $(RH_LAYOUT)/global_route.def
$(RH_LAYOUT)/eco.hash: $(RH_LAYOUT)/routed.def
$(RH_LAYOUT)/final.hash: $(RH_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(RH_LAYOUT)/floorplan.def: $(RH_LAYOUT)/floorplan.hash
	rm -rf $(RH_WORK) $(addprefix $(RH_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(RH_FLOW) $(RH_STAGE_SETTINGS_floorplan) do-yosys do-1_synth do-floorplan
	$(call rh_views,2_floorplan,$(RH_LAYOUT)/floorplan)

$(RH_LAYOUT)/placed.def: $(RH_LAYOUT)/place.hash
	$(RH_FLOW) $(RH_STAGE_SETTINGS_place) do-place
	$(RH_FLOW) $(RH_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call rh_views,3_place,$(RH_LAYOUT)/placed)
	$(RH_FLOW) $(RH_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(RH_REPORTS)/3_place_figures.txt $(RH_LAYOUT)/placed_figures.txt

$(RH_LAYOUT)/cts.def: $(RH_LAYOUT)/cts.hash
	$(RH_FLOW) $(RH_STAGE_SETTINGS_cts) do-cts
	$(call rh_views,4_cts,$(RH_LAYOUT)/cts)
	cp $(RH_REPORTS)/4_cts_figures.txt $(RH_LAYOUT)/cts_figures.txt

$(RH_LAYOUT)/global_route.def: $(RH_LAYOUT)/global_route.hash
	rm -f $(RH_REPORTS)/congestion*.rpt
	$(RH_FLOW) $(RH_STAGE_SETTINGS_global_route) do-5_1_grt
	$(call rh_views,5_1_grt,$(RH_LAYOUT)/global_route)
	cp $(RH_REPORTS)/5_1_grt_figures.txt $(RH_LAYOUT)/global_route_figures.txt

$(RH_LAYOUT)/routed.def: $(RH_LAYOUT)/route.hash
	$(RH_FLOW) $(RH_STAGE_SETTINGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call rh_views,5_route,$(RH_LAYOUT)/routed)

$(RH_LAYOUT)/eco.def: $(RH_LAYOUT)/eco.hash
	$(RH_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(RH_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(RH_LAYOUT)/routed.odb) ECO_OUTPUT=$(RH_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(RH_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(RH_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(RH_REPORTS)/5_4_eco_drc.rpt
	$(call rh_views,5_4_eco,$(RH_LAYOUT)/eco)

$(RH_LAYOUT)/final.def: $(RH_LAYOUT)/final.hash
	cp $(RH_LAYOUT)/eco.odb $(RH_RESULTS)/5_route.odb
	$(RH_FLOW) $(RH_STAGE_SETTINGS_final) do-finish
	$(RH_FLOW) $(RH_STAGE_SETTINGS_final) do-gds
	for view in def gds v odb; do cp $(RH_RESULTS)/6_final.$$view $(RH_LAYOUT)/final.$$view || exit 1; done
	cp $(RH_REPORTS)/6_final_figures.txt $(RH_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(RH_LAYOUT)/$(stage).odb $(RH_LAYOUT)/$(stage).v: $(RH_LAYOUT)/$(stage).def))
$(addprefix $(RH_LAYOUT)/final.,gds v odb): $(RH_LAYOUT)/final.def

.PHONY: reach-floorplan reach-place reach-cts reach-global-route reach-route reach-eco reach-final
reach-floorplan: $(RH_LAYOUT)/floorplan.def
reach-place: $(RH_LAYOUT)/placed.def
reach-cts: $(RH_LAYOUT)/cts.def
reach-global-route: $(RH_LAYOUT)/global_route.def
reach-route: $(RH_LAYOUT)/routed.def
reach-eco: $(RH_LAYOUT)/eco.def
reach-final: $(RH_LAYOUT)/final.def $(RH_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-3.4
eco-source-3.4: reach-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-reach-placed
equivalence-reach-placed: $(RH_LAYOUT)/placed.v reach-source
	rm -f $(RH_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(RH_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(RH_LAYOUT)/placed.v)
