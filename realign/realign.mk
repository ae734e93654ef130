# Release 3.2, release 3.1 with an RTL mend and new bench runs, included by the top Makefile after
# recovery/recovery.mk
# Release 3.2 takes release 3.1's sources with its own patches after theirs, the tree's 1.0 GHz
# constraints, and a layout of its own from synthesis on, in build/realign, with release 3.1's flow,
# settings and scripts unchanged (recovery/flow over compact/flow).

RL_DIR := build/realign
RL_SOURCE := $(RL_DIR)/source
RL_SDC := $(RC_SDC)
# Release 3.1's patches, then the RTL mend and the bench runs
RL_PATCHES := $(RC_PATCHES) realign/rtl/channel_bound.patch realign/rtl/reload_once.patch realign/bench/realign_runs.patch

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(RL_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(RL_SOURCE)/design.json: $(RL_DIR)/source.sha256
	@mkdir -p $(RL_SOURCE)
	find $(RL_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(RL_SOURCE)
	for patch in $(RL_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(RL_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(RL_DIR)/design.json: $(RL_SOURCE)/design.json scripts/relocate_design.py realign/realign.mk
	python3 scripts/relocate_design.py $< $(RL_SOURCE) $@ --flow-config recovery/flow/config.mk --sdc $(RL_SDC)

RL_SYNTH_NETLIST := $(RL_SOURCE)/build/synth/$(TOP).v
RL_SYNTH_SDC := $(RL_SOURCE)/build/synth/$(TOP).sdc

$(RL_SYNTH_NETLIST): $(RL_SOURCE)/design.json
	$(MAKE) -C $(RL_SOURCE) synth

$(RL_SYNTH_SDC): $(RL_SYNTH_NETLIST)

.PHONY: realign-source
realign-source: $(RL_DIR)/design.json $(RL_SYNTH_NETLIST)

# Layout
# RL_LAYOUT and RL_CANDIDATE let a trial run in a folder of its own with other settings.
RL_LAYOUT ?= $(RL_DIR)/layout
RL_CANDIDATE ?=
RL_WORK = $(abspath $(RL_LAYOUT))/flow
RL_RESULTS = $(RL_WORK)/results/asap7/slic/base
RL_REPORTS = $(RL_WORK)/reports/asap7/slic/base

RL_SETTINGS = DESIGN_CONFIG=$(abspath recovery/flow/config.mk) \
  WORK_HOME=$(RL_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(RL_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(RL_SYNTH_SDC)) \
  LAYOUT_SDC=$(abspath $(RL_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(RL_CANDIDATE) $(ORFS_TOOLS)
RL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(RL_SETTINGS)

# Release 3.1's cells kept out and repair margins at each stage
RL_STAGE_SETTINGS_floorplan = $(RC_STAGE_SETTINGS_floorplan)
RL_STAGE_SETTINGS_place = $(RC_STAGE_SETTINGS_place)
RL_STAGE_SETTINGS_cts = $(RC_STAGE_SETTINGS_cts)
RL_STAGE_SETTINGS_global_route = $(RC_STAGE_SETTINGS_global_route)
RL_STAGE_SETTINGS_route = $(RC_STAGE_SETTINGS_route)
RL_STAGE_SETTINGS_eco = $(RC_STAGE_SETTINGS_eco)
RL_STAGE_SETTINGS_final = $(RC_STAGE_SETTINGS_final)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/realign/layout
define rl_views
LAYOUT_ODB=$(RL_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(RL_RESULTS)/$(1).odb $(2).odb
endef

# A stage's inputs are release 3.1's (RC_FLOORPLAN_INPUTS and the rest), with this release's
# synthesis and stage databases in place of release 3.1's, so that a script or setting that
# release 3.1 changes reruns this layout too.
rl_inputs = $(subst $(RC_SOURCE)/,$(RL_SOURCE)/,$(subst $(RC_LAYOUT)/,$(RL_LAYOUT)/,$(RC_$(1))))

# A stage reruns when the content of its inputs or the flow's settings change.
$(RL_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(call rl_inputs,$(STAGE_INPUTS_$*)) -- "$(RL_SETTINGS)" $(RL_STAGE_SETTINGS_$*)

$(RL_LAYOUT)/floorplan.hash: $(RL_SYNTH_NETLIST)
$(RL_LAYOUT)/place.hash: $(RL_LAYOUT)/floorplan.def
$(RL_LAYOUT)/cts.hash: $(RL_LAYOUT)/placed.def
$(RL_LAYOUT)/global_route.hash: $(RL_LAYOUT)/cts.def
$(RL_LAYOUT)/route.hash: $(RL_LAYOUT)/global_route.def
$(RL_LAYOUT)/eco.hash: $(RL_LAYOUT)/routed.def
$(RL_LAYOUT)/final.hash: $(RL_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(RL_LAYOUT)/floorplan.def: $(RL_LAYOUT)/floorplan.hash
	rm -rf $(RL_WORK) $(addprefix $(RL_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(RL_FLOW) $(RL_STAGE_SETTINGS_floorplan) do-yosys do-1_synth do-floorplan
	$(call rl_views,2_floorplan,$(RL_LAYOUT)/floorplan)

$(RL_LAYOUT)/placed.def: $(RL_LAYOUT)/place.hash
	$(RL_FLOW) $(RL_STAGE_SETTINGS_place) do-place
	$(RL_FLOW) $(RL_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call rl_views,3_place,$(RL_LAYOUT)/placed)
	$(RL_FLOW) $(RL_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(RL_REPORTS)/3_place_figures.txt $(RL_LAYOUT)/placed_figures.txt

$(RL_LAYOUT)/cts.def: $(RL_LAYOUT)/cts.hash
	$(RL_FLOW) $(RL_STAGE_SETTINGS_cts) do-cts
	$(call rl_views,4_cts,$(RL_LAYOUT)/cts)
	cp $(RL_REPORTS)/4_cts_figures.txt $(RL_LAYOUT)/cts_figures.txt

$(RL_LAYOUT)/global_route.def: $(RL_LAYOUT)/global_route.hash
	rm -f $(RL_REPORTS)/congestion*.rpt
	$(RL_FLOW) $(RL_STAGE_SETTINGS_global_route) do-5_1_grt
	$(call rl_views,5_1_grt,$(RL_LAYOUT)/global_route)
	cp $(RL_REPORTS)/5_1_grt_figures.txt $(RL_LAYOUT)/global_route_figures.txt

$(RL_LAYOUT)/routed.def: $(RL_LAYOUT)/route.hash
	$(RL_FLOW) $(RL_STAGE_SETTINGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call rl_views,5_route,$(RL_LAYOUT)/routed)

$(RL_LAYOUT)/eco.def: $(RL_LAYOUT)/eco.hash
	$(RL_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(RL_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(RL_LAYOUT)/routed.odb) ECO_OUTPUT=$(RL_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(RL_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(RL_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(RL_REPORTS)/5_4_eco_drc.rpt
	$(call rl_views,5_4_eco,$(RL_LAYOUT)/eco)

$(RL_LAYOUT)/final.def: $(RL_LAYOUT)/final.hash
	cp $(RL_LAYOUT)/eco.odb $(RL_RESULTS)/5_route.odb
	$(RL_FLOW) $(RL_STAGE_SETTINGS_final) do-finish
	$(RL_FLOW) $(RL_STAGE_SETTINGS_final) do-gds
	for view in def gds v odb; do cp $(RL_RESULTS)/6_final.$$view $(RL_LAYOUT)/final.$$view || exit 1; done
	cp $(RL_REPORTS)/6_final_figures.txt $(RL_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(RL_LAYOUT)/$(stage).odb $(RL_LAYOUT)/$(stage).v: $(RL_LAYOUT)/$(stage).def))
$(addprefix $(RL_LAYOUT)/final.,gds v odb): $(RL_LAYOUT)/final.def

.PHONY: realign-floorplan realign-place realign-cts realign-global-route realign-route realign-eco realign-final
realign-floorplan: $(RL_LAYOUT)/floorplan.def
realign-place: $(RL_LAYOUT)/placed.def
realign-cts: $(RL_LAYOUT)/cts.def
realign-global-route: $(RL_LAYOUT)/global_route.def
realign-route: $(RL_LAYOUT)/routed.def
realign-eco: $(RL_LAYOUT)/eco.def
realign-final: $(RL_LAYOUT)/final.def $(RL_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-3.2
eco-source-3.2: realign-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-realign-placed
equivalence-realign-placed: $(RL_LAYOUT)/placed.v realign-source
	rm -f $(RL_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(RL_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(RL_LAYOUT)/placed.v)
