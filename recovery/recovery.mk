# Release 3.1, hold and clock recovery on the compact part, included by the top Makefile after
# compact/compact.mk
# Release 3.1 takes release 3.0's sources (release 1.3's patched sources, no RTL change) and the
# tree's 1.0 GHz constraints, and has a layout of its own from synthesis on, in build/recovery.
# Its settings and scripts in recovery/flow hold what differs from release 3.0's (compact/flow).

RC_DIR := build/recovery
RC_SOURCE := $(RC_DIR)/source
RC_SDC := $(SDC)
# Release 3.0's patches
RC_PATCHES := $(CP_PATCHES)

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(RC_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(RC_SOURCE)/design.json: $(RC_DIR)/source.sha256
	@mkdir -p $(RC_SOURCE)
	find $(RC_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(RC_SOURCE)
	for patch in $(RC_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(RC_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(RC_DIR)/design.json: $(RC_SOURCE)/design.json scripts/relocate_design.py recovery/recovery.mk
	python3 scripts/relocate_design.py $< $(RC_SOURCE) $@ --flow-config recovery/flow/config.mk --sdc $(RC_SDC)

RC_SYNTH_NETLIST := $(RC_SOURCE)/build/synth/$(TOP).v
RC_SYNTH_SDC := $(RC_SOURCE)/build/synth/$(TOP).sdc

$(RC_SYNTH_NETLIST): $(RC_SOURCE)/design.json
	$(MAKE) -C $(RC_SOURCE) synth

$(RC_SYNTH_SDC): $(RC_SYNTH_NETLIST)

.PHONY: recovery-source
recovery-source: $(RC_DIR)/design.json $(RC_SYNTH_NETLIST)

# Layout
# RC_LAYOUT and RC_CANDIDATE let a trial run in a folder of its own with other settings.
RC_LAYOUT ?= $(RC_DIR)/layout
RC_CANDIDATE ?=
RC_WORK = $(abspath $(RC_LAYOUT))/flow
RC_RESULTS = $(RC_WORK)/results/asap7/slic/base
RC_REPORTS = $(RC_WORK)/reports/asap7/slic/base

RC_SETTINGS = DESIGN_CONFIG=$(abspath recovery/flow/config.mk) \
  WORK_HOME=$(RC_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(RC_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(RC_SYNTH_SDC)) \
  LAYOUT_SDC=$(abspath $(RC_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(RC_CANDIDATE) $(ORFS_TOOLS)
RC_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(RC_SETTINGS)

# Cells kept out
# Through placement the tree's list, so that the placement is release 3.0's. From the clock tree on
# the kit's delay cells HB1xp67 to HB4xp67 are let in for hold repair: the tree's pattern *xp*
# bars them with the weak logic cells, which stay barred here by their prefixes (HAxp5 too).
RC_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* NAND*xp*_ASAP7* \
  NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*
RC_STAGE_SETTINGS_floorplan = DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
RC_STAGE_SETTINGS_place = DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
RC_STAGE_SETTINGS_cts = DONT_USE_CELLS='$(RC_DONT_USE)'
RC_STAGE_SETTINGS_global_route = DONT_USE_CELLS='$(RC_DONT_USE)'
RC_STAGE_SETTINGS_route = DONT_USE_CELLS='$(RC_DONT_USE)'
RC_STAGE_SETTINGS_final = DONT_USE_CELLS='$(RC_DONT_USE)'

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/recovery/layout
define rc_views
LAYOUT_ODB=$(RC_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(RC_RESULTS)/$(1).odb $(2).odb
endef

RC_CONFIG := recovery/flow/config.mk compact/flow/config.mk
RC_FLOORPLAN_INPUTS = $(RC_SYNTH_NETLIST) $(RC_SYNTH_SDC) $(RC_CONFIG) flow/pin_order.txt compact/flow/outline.tcl \
  flow/scan_swap.tcl compact/flow/pins.tcl flow/pins.tcl compact/flow/macros.tcl flow/taps.tcl compact/flow/pdn.tcl \
  flow/pdn.tcl flow/pdn_check.tcl flow/write_views.tcl
RC_PLACE_INPUTS = $(RC_LAYOUT)/floorplan.odb $(RC_CONFIG) grade/flow/port_registers.tcl grade/flow/global_place.tcl \
  flow/scan_stitch.tcl flow/check_place.tcl flow/report_place.tcl
RC_CTS_INPUTS = $(RC_LAYOUT)/placed.odb $(RC_CONFIG) compact/flow/cts_prepare.tcl compact/flow/spares.tcl \
  compact/flow/spares.tsv flow/stage_figures.tcl recovery/flow/cts_repair.tcl \
  recovery/flow/pclk_tree.tcl recovery/flow/scan_order.tcl
RC_GLOBAL_ROUTE_INPUTS = $(RC_LAYOUT)/cts.odb $(RC_CONFIG) flow/global_route_figures.tcl
RC_ROUTE_INPUTS = $(RC_LAYOUT)/global_route.odb $(RC_CONFIG)
RC_ECO_INPUTS = $(RC_LAYOUT)/routed.odb $(RC_CONFIG) flow/eco.tcl compact/flow/eco_edits.tcl
RC_FINAL_INPUTS = $(RC_LAYOUT)/eco.odb $(RC_CONFIG) flow/final_prepare.tcl flow/final_figures.tcl

# A stage reruns when the content of its inputs or the flow's settings change.
$(RC_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(RC_$(STAGE_INPUTS_$*)) -- "$(RC_SETTINGS)" $(RC_STAGE_SETTINGS_$*)

$(RC_LAYOUT)/floorplan.hash: $(RC_SYNTH_NETLIST)
$(RC_LAYOUT)/place.hash: $(RC_LAYOUT)/floorplan.def
$(RC_LAYOUT)/cts.hash: $(RC_LAYOUT)/placed.def
$(RC_LAYOUT)/global_route.hash: $(RC_LAYOUT)/cts.def
$(RC_LAYOUT)/route.hash: $(RC_LAYOUT)/global_route.def
$(RC_LAYOUT)/eco.hash: $(RC_LAYOUT)/routed.def
$(RC_LAYOUT)/final.hash: $(RC_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(RC_LAYOUT)/floorplan.def: $(RC_LAYOUT)/floorplan.hash
	rm -rf $(RC_WORK) $(addprefix $(RC_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(RC_FLOW) $(RC_STAGE_SETTINGS_floorplan) do-yosys do-1_synth do-floorplan
	$(call rc_views,2_floorplan,$(RC_LAYOUT)/floorplan)

$(RC_LAYOUT)/placed.def: $(RC_LAYOUT)/place.hash
	$(RC_FLOW) $(RC_STAGE_SETTINGS_place) do-place
	$(RC_FLOW) $(RC_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call rc_views,3_place,$(RC_LAYOUT)/placed)
	$(RC_FLOW) $(RC_STAGE_SETTINGS_place) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(RC_REPORTS)/3_place_figures.txt $(RC_LAYOUT)/placed_figures.txt

$(RC_LAYOUT)/cts.def: $(RC_LAYOUT)/cts.hash
	$(RC_FLOW) $(RC_STAGE_SETTINGS_cts) do-cts
	$(call rc_views,4_cts,$(RC_LAYOUT)/cts)
	cp $(RC_REPORTS)/4_cts_figures.txt $(RC_LAYOUT)/cts_figures.txt

$(RC_LAYOUT)/global_route.def: $(RC_LAYOUT)/global_route.hash
	rm -f $(RC_REPORTS)/congestion*.rpt
	$(RC_FLOW) $(RC_STAGE_SETTINGS_global_route) do-5_1_grt
	$(call rc_views,5_1_grt,$(RC_LAYOUT)/global_route)
	cp $(RC_REPORTS)/5_1_grt_figures.txt $(RC_LAYOUT)/global_route_figures.txt

$(RC_LAYOUT)/routed.def: $(RC_LAYOUT)/route.hash
	$(RC_FLOW) $(RC_STAGE_SETTINGS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call rc_views,5_route,$(RC_LAYOUT)/routed)

# Repair on the routed block (flow/eco.tcl), as release 3.0's, with its edit that buffers the
# inputs whose first cell lies far from the pin (compact/flow/eco_edits.tcl), and with the hold
# margin that the +10 ps goal needs: release 3.0's sign-off read its worst hold 0.2 ps below this
# stage's figure at FF (+13.2 against +13.4 ps), so 11 ps leaves about a picosecond over the goal.
# On release 3.1's routed block 3.0's 13 ps inserted 1,340 hold buffers, and 11 ps 794.
RC_STAGE_SETTINGS_eco = ECO_HOLD_MARGIN=11 ECO_SETUP_MARGIN=75 ECO_EDITS=$(abspath compact/flow/eco_edits.tcl)

$(RC_LAYOUT)/eco.def: $(RC_LAYOUT)/eco.hash
	$(RC_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(RC_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(RC_LAYOUT)/routed.odb) ECO_OUTPUT=$(RC_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(RC_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(RC_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(RC_REPORTS)/5_4_eco_drc.rpt
	$(call rc_views,5_4_eco,$(RC_LAYOUT)/eco)

$(RC_LAYOUT)/final.def: $(RC_LAYOUT)/final.hash
	cp $(RC_LAYOUT)/eco.odb $(RC_RESULTS)/5_route.odb
	$(RC_FLOW) $(RC_STAGE_SETTINGS_final) do-finish
	$(RC_FLOW) $(RC_STAGE_SETTINGS_final) do-gds
	for view in def gds v odb; do cp $(RC_RESULTS)/6_final.$$view $(RC_LAYOUT)/final.$$view || exit 1; done
	cp $(RC_REPORTS)/6_final_figures.txt $(RC_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(RC_LAYOUT)/$(stage).odb $(RC_LAYOUT)/$(stage).v: $(RC_LAYOUT)/$(stage).def))
$(addprefix $(RC_LAYOUT)/final.,gds v odb): $(RC_LAYOUT)/final.def

.PHONY: recovery-floorplan recovery-place recovery-cts recovery-global-route recovery-route recovery-eco recovery-final
recovery-floorplan: $(RC_LAYOUT)/floorplan.def
recovery-place: $(RC_LAYOUT)/placed.def
recovery-cts: $(RC_LAYOUT)/cts.def
recovery-global-route: $(RC_LAYOUT)/global_route.def
recovery-route: $(RC_LAYOUT)/routed.def
recovery-eco: $(RC_LAYOUT)/eco.def
recovery-final: $(RC_LAYOUT)/final.def $(RC_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-3.1
eco-source-3.1: recovery-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-recovery-placed
equivalence-recovery-placed: $(RC_LAYOUT)/placed.v recovery-source
	rm -f $(RC_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(RC_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(RC_LAYOUT)/placed.v)

