# Release 3.3, release 3.2 with three pairing faults mended in the RTL and new bench runs, included
# by the top Makefile after realign/realign.mk
# Release 3.3 takes release 3.2's sources with its own patches after theirs, the tree's 1.0 GHz
# constraints, and a layout of its own from synthesis on, in build/pairing, with release 3.2's flow,
# settings and scripts unchanged (release 3.1's, recovery/flow over compact/flow).

PR_DIR := build/pairing
PR_SOURCE := $(PR_DIR)/source
PR_SDC := $(RL_SDC)
# Release 3.2's patches, then the RTL mend and the bench runs
PR_PATCHES := $(RL_PATCHES) pairing/rtl/stream_reach.patch pairing/bench/pairing_runs.patch

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(PR_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(PR_SOURCE)/design.json: $(PR_DIR)/source.sha256
	@mkdir -p $(PR_SOURCE)
	find $(PR_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(PR_SOURCE)
	for patch in $(PR_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(PR_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(PR_DIR)/design.json: $(PR_SOURCE)/design.json scripts/relocate_design.py pairing/pairing.mk
	python3 scripts/relocate_design.py $< $(PR_SOURCE) $@ --flow-config recovery/flow/config.mk --sdc $(PR_SDC)

PR_SYNTH_NETLIST := $(PR_SOURCE)/build/synth/$(TOP).v
PR_SYNTH_SDC := $(PR_SOURCE)/build/synth/$(TOP).sdc

$(PR_SYNTH_NETLIST): $(PR_SOURCE)/design.json
	$(MAKE) -C $(PR_SOURCE) synth

$(PR_SYNTH_SDC): $(PR_SYNTH_NETLIST)

.PHONY: pairing-source
pairing-source: $(PR_DIR)/design.json $(PR_SYNTH_NETLIST)

# Layout
# PR_LAYOUT and PR_CANDIDATE let a trial run in a folder of its own with other settings.
PR_LAYOUT ?= $(PR_DIR)/layout
PR_CANDIDATE ?=
PR_WORK = $(abspath $(PR_LAYOUT))/flow
PR_RESULTS = $(PR_WORK)/results/asap7/slic/base
PR_REPORTS = $(PR_WORK)/reports/asap7/slic/base

PR_SETTINGS = DESIGN_CONFIG=$(abspath recovery/flow/config.mk) \
  WORK_HOME=$(PR_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(PR_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(PR_SYNTH_SDC)) \
  LAYOUT_SDC=$(abspath $(PR_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(PR_CANDIDATE) $(ORFS_TOOLS)
PR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(PR_SETTINGS)

# Release 3.2's cells kept out and repair margins at each stage
PR_STAGE_SETTINGS_floorplan = $(RL_STAGE_SETTINGS_floorplan)
PR_STAGE_SETTINGS_place = $(RL_STAGE_SETTINGS_place)
PR_STAGE_SETTINGS_cts = $(RL_STAGE_SETTINGS_cts)
PR_STAGE_SETTINGS_global_route = $(RL_STAGE_SETTINGS_global_route)
PR_STAGE_SETTINGS_route = $(RL_STAGE_SETTINGS_route)
PR_STAGE_SETTINGS_eco = $(RL_STAGE_SETTINGS_eco)
PR_STAGE_SETTINGS_final = $(RL_STAGE_SETTINGS_final)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/pairing/layout
define pr_views
LAYOUT_ODB=$(PR_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(PR_RESULTS)/$(1).odb $(2).odb
endef

# A stage's inputs are release 3.2's (release 3.1's, through rl_inputs), with this release's
# synthesis and stage databases in place of release 3.2's, so that a script or setting that
# release 3.1 changes reruns this layout too.
pr_inputs = $(subst $(RL_SOURCE)/,$(PR_SOURCE)/,$(subst $(RL_LAYOUT)/,$(PR_LAYOUT)/,$(call rl_inputs,$(1))))

# A stage reruns when the content of its inputs or the flow's settings change.
$(PR_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(call pr_inputs,$(STAGE_INPUTS_$*)) -- "$(PR_SETTINGS)" $(PR_STAGE_SETTINGS_$*)

$(PR_LAYOUT)/floorplan.hash: $(PR_SYNTH_NETLIST)
$(PR_LAYOUT)/place.hash: $(PR_LAYOUT)/floorplan.def
$(PR_LAYOUT)/cts.hash: $(PR_LAYOUT)/placed.def
$(PR_LAYOUT)/global_route.hash: $(PR_LAYOUT)/cts.def
$(PR_LAYOUT)/route.hash: $(PR_LAYOUT)/global_route.def
$(PR_LAYOUT)/eco.hash: $(PR_LAYOUT)/routed.def
$(PR_LAYOUT)/final.hash: $(PR_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(PR_LAYOUT)/floorplan.def: $(PR_LAYOUT)/floorplan.hash
	rm -rf $(PR_WORK) $(addprefix $(PR_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(PR_FLOW) $(PR_STAGE_SETTINGS_floorplan) do-yosys do-1_synth do-floorplan
	$(call pr_views,2_floorplan,$(PR_LAYOUT)/floorplan)

$(PR_LAYOUT)/placed.def: $(PR_LAYOUT)/place.hash
	$(PR_FLOW) $(PR_STAGE_SETTINGS_place) do-place
	$(PR_FLOW) $(PR_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call pr_views,3_place,$(PR_LAYOUT)/placed)
	$(PR_FLOW) $(PR_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(PR_REPORTS)/3_place_figures.txt $(PR_LAYOUT)/placed_figures.txt

$(PR_LAYOUT)/cts.def: $(PR_LAYOUT)/cts.hash
	$(PR_FLOW) $(PR_STAGE_SETTINGS_cts) do-cts
	$(call pr_views,4_cts,$(PR_LAYOUT)/cts)
	cp $(PR_REPORTS)/4_cts_figures.txt $(PR_LAYOUT)/cts_figures.txt

$(PR_LAYOUT)/global_route.def: $(PR_LAYOUT)/global_route.hash
	rm -f $(PR_REPORTS)/congestion*.rpt
	$(PR_FLOW) $(PR_STAGE_SETTINGS_global_route) do-5_1_grt
	$(call pr_views,5_1_grt,$(PR_LAYOUT)/global_route)
	cp $(PR_REPORTS)/5_1_grt_figures.txt $(PR_LAYOUT)/global_route_figures.txt

$(PR_LAYOUT)/routed.def: $(PR_LAYOUT)/route.hash
	$(PR_FLOW) $(PR_STAGE_SETTINGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call pr_views,5_route,$(PR_LAYOUT)/routed)

$(PR_LAYOUT)/eco.def: $(PR_LAYOUT)/eco.hash
	$(PR_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(PR_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(PR_LAYOUT)/routed.odb) ECO_OUTPUT=$(PR_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(PR_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(PR_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(PR_REPORTS)/5_4_eco_drc.rpt
	$(call pr_views,5_4_eco,$(PR_LAYOUT)/eco)

$(PR_LAYOUT)/final.def: $(PR_LAYOUT)/final.hash
	cp $(PR_LAYOUT)/eco.odb $(PR_RESULTS)/5_route.odb
	$(PR_FLOW) $(PR_STAGE_SETTINGS_final) do-finish
	$(PR_FLOW) $(PR_STAGE_SETTINGS_final) do-gds
	for view in def gds v odb; do cp $(PR_RESULTS)/6_final.$$view $(PR_LAYOUT)/final.$$view || exit 1; done
	cp $(PR_REPORTS)/6_final_figures.txt $(PR_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(PR_LAYOUT)/$(stage).odb $(PR_LAYOUT)/$(stage).v: $(PR_LAYOUT)/$(stage).def))
$(addprefix $(PR_LAYOUT)/final.,gds v odb): $(PR_LAYOUT)/final.def

.PHONY: pairing-floorplan pairing-place pairing-cts pairing-global-route pairing-route pairing-eco pairing-final
pairing-floorplan: $(PR_LAYOUT)/floorplan.def
pairing-place: $(PR_LAYOUT)/placed.def
pairing-cts: $(PR_LAYOUT)/cts.def
pairing-global-route: $(PR_LAYOUT)/global_route.def
pairing-route: $(PR_LAYOUT)/routed.def
pairing-eco: $(PR_LAYOUT)/eco.def
pairing-final: $(PR_LAYOUT)/final.def $(PR_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-3.3
eco-source-3.3: pairing-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-pairing-placed
equivalence-pairing-placed: $(PR_LAYOUT)/placed.v pairing-source
	rm -f $(PR_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(PR_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(PR_LAYOUT)/placed.v)
