# 1.2 GHz speed grade (release 2.0), included by the top Makefile after eco/eco.mk
# The grade takes release 1.2's patched sources, its own constraints and its own layout from
# synthesis on, in build/grade.

GRADE_DIR := build/grade
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_SDC := grade/constraints/slic.sdc
GRADE_PERIOD_NS := 0.833
# Timing changes of the grade's RTL, applied after release 1.2's patches
GRADE_PATCHES := $(ECO_PATCHES_1.2) $(sort $(wildcard grade/rtl/*.patch))

# Patched copy
# As for a release's copy in eco/eco.mk, with the grade's constraints in place of the tree's, so
# that its synthesis, checks and design.json all take the 833 ps clock.
$(GRADE_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(GRADE_SOURCE)/design.json: $(GRADE_DIR)/source.sha256
	@mkdir -p $(GRADE_SOURCE)
	find $(GRADE_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(GRADE_SOURCE)
	for patch in $(GRADE_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch || exit 1; \
	done
	cp $(GRADE_SDC) $(GRADE_SOURCE)/constraints/slic.sdc
	touch $@

$(GRADE_DIR)/design.json: $(GRADE_SOURCE)/design.json scripts/relocate_design.py grade/grade.mk
	python3 scripts/relocate_design.py $< $(GRADE_SOURCE) $@ --clock clk=$(GRADE_PERIOD_NS) \
	  --flow-config grade/flow/config.mk --sdc $(GRADE_SDC)

GRADE_SYNTH_NETLIST := $(GRADE_SOURCE)/build/synth/$(TOP).v
GRADE_SYNTH_SDC := $(GRADE_SOURCE)/build/synth/$(TOP).sdc

$(GRADE_SYNTH_NETLIST): $(GRADE_SOURCE)/design.json
	$(MAKE) -C $(GRADE_SOURCE) synth

$(GRADE_SYNTH_SDC): $(GRADE_SYNTH_NETLIST)

.PHONY: grade-source
grade-source: $(GRADE_DIR)/design.json $(GRADE_SYNTH_NETLIST)

# Layout
GRADE_LAYOUT := $(GRADE_DIR)/layout
GRADE_WORK = $(abspath $(GRADE_LAYOUT))/flow
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/slic/base
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/slic/base

GRADE_SETTINGS = DESIGN_CONFIG=$(abspath grade/flow/config.mk) \
  WORK_HOME=$(GRADE_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(GRADE_SYNTH_SDC)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  LAYOUT_SDC=$(abspath $(GRADE_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(GRADE_CTS_TREE_OPTIONS)' \
  $(ORFS_TOOLS)
GRADE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(GRADE_SETTINGS)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/grade/layout
define grade_views
LAYOUT_ODB=$(GRADE_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(GRADE_RESULTS)/$(1).odb $(2).odb
endef

GRADE_CONFIG := grade/flow/config.mk
GRADE_FLOORPLAN_INPUTS = $(GRADE_SYNTH_NETLIST) $(GRADE_SYNTH_SDC) $(GRADE_CONFIG) flow/pin_order.txt flow/outline.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl flow/write_views.tcl
GRADE_PLACE_INPUTS = $(GRADE_LAYOUT)/floorplan.odb $(GRADE_CONFIG) grade/flow/global_place.tcl \
  grade/flow/port_registers.tcl flow/scan_stitch.tcl flow/check_place.tcl flow/report_place.tcl
GRADE_CTS_INPUTS = $(GRADE_LAYOUT)/placed.odb $(GRADE_CONFIG) grade/flow/cts_prepare.tcl grade/flow/spares.tcl \
  grade/flow/spares.tsv flow/cts_prepare.tcl flow/cts_repair.tcl flow/stage_figures.tcl
GRADE_GLOBAL_ROUTE_INPUTS = $(GRADE_LAYOUT)/cts.odb $(GRADE_CONFIG) flow/global_route_figures.tcl
GRADE_ROUTE_INPUTS = $(GRADE_LAYOUT)/global_route.odb $(GRADE_CONFIG)
GRADE_ECO_INPUTS = $(GRADE_LAYOUT)/routed.odb $(GRADE_CONFIG) flow/eco.tcl
GRADE_FINAL_INPUTS = $(GRADE_LAYOUT)/eco.odb $(GRADE_CONFIG) flow/final_prepare.tcl flow/final_figures.tcl

# A stage reruns when the content of its inputs or the flow's settings change.
$(GRADE_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(GRADE_$(STAGE_INPUTS_$*)) -- "$(GRADE_SETTINGS)" $(GRADE_STAGE_SETTINGS_$*)

$(GRADE_LAYOUT)/floorplan.hash: $(GRADE_SYNTH_NETLIST)
$(GRADE_LAYOUT)/place.hash: $(GRADE_LAYOUT)/floorplan.def
$(GRADE_LAYOUT)/cts.hash: $(GRADE_LAYOUT)/placed.def
$(GRADE_LAYOUT)/global_route.hash: $(GRADE_LAYOUT)/cts.def
$(GRADE_LAYOUT)/route.hash: $(GRADE_LAYOUT)/global_route.def
$(GRADE_LAYOUT)/eco.hash: $(GRADE_LAYOUT)/routed.def
$(GRADE_LAYOUT)/final.hash: $(GRADE_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(GRADE_LAYOUT)/floorplan.def: $(GRADE_LAYOUT)/floorplan.hash
	rm -rf $(GRADE_WORK) $(addprefix $(GRADE_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(GRADE_FLOW) do-yosys do-1_synth do-floorplan
	$(call grade_views,2_floorplan,$(GRADE_LAYOUT)/floorplan)

$(GRADE_LAYOUT)/placed.def: $(GRADE_LAYOUT)/place.hash
	$(GRADE_FLOW) do-place
	$(GRADE_FLOW) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call grade_views,3_place,$(GRADE_LAYOUT)/placed)
	$(GRADE_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(GRADE_REPORTS)/3_place_figures.txt $(GRADE_LAYOUT)/placed_figures.txt

$(GRADE_LAYOUT)/cts.def: $(GRADE_LAYOUT)/cts.hash
	$(GRADE_FLOW) do-cts
	$(call grade_views,4_cts,$(GRADE_LAYOUT)/cts)
	cp $(GRADE_REPORTS)/4_cts_figures.txt $(GRADE_LAYOUT)/cts_figures.txt

$(GRADE_LAYOUT)/global_route.def: $(GRADE_LAYOUT)/global_route.hash
	rm -f $(GRADE_REPORTS)/congestion*.rpt
	$(GRADE_FLOW) do-5_1_grt
	$(call grade_views,5_1_grt,$(GRADE_LAYOUT)/global_route)
	cp $(GRADE_REPORTS)/5_1_grt_figures.txt $(GRADE_LAYOUT)/global_route_figures.txt

$(GRADE_LAYOUT)/routed.def: $(GRADE_LAYOUT)/route.hash
	$(GRADE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call grade_views,5_route,$(GRADE_LAYOUT)/routed)

# Repair on the routed block (flow/eco.tcl), with no edits. Hold is repaired to 13 ps, as for
# route-5, and setup on the paths under 15 ps at the slow corner, which leaves the sign-off's own
# extraction some room over the 833 ps clock.
GRADE_STAGE_SETTINGS_eco = ECO_HOLD_MARGIN=13 ECO_SETUP_MARGIN=15 ECO_EDITS=

$(GRADE_LAYOUT)/eco.def: $(GRADE_LAYOUT)/eco.hash
	$(GRADE_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(GRADE_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(GRADE_LAYOUT)/routed.odb) ECO_OUTPUT=$(GRADE_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(GRADE_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(GRADE_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(GRADE_REPORTS)/5_4_eco_drc.rpt
	$(call grade_views,5_4_eco,$(GRADE_LAYOUT)/eco)

$(GRADE_LAYOUT)/final.def: $(GRADE_LAYOUT)/final.hash
	cp $(GRADE_LAYOUT)/eco.odb $(GRADE_RESULTS)/5_route.odb
	$(GRADE_FLOW) do-finish
	$(GRADE_FLOW) do-gds
	for view in def gds v odb; do cp $(GRADE_RESULTS)/6_final.$$view $(GRADE_LAYOUT)/final.$$view || exit 1; done
	cp $(GRADE_REPORTS)/6_final_figures.txt $(GRADE_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(GRADE_LAYOUT)/$(stage).odb $(GRADE_LAYOUT)/$(stage).v: $(GRADE_LAYOUT)/$(stage).def))
$(addprefix $(GRADE_LAYOUT)/final.,gds v odb): $(GRADE_LAYOUT)/final.def

.PHONY: grade-floorplan grade-place grade-cts grade-global-route grade-route grade-eco grade-final
grade-floorplan: $(GRADE_LAYOUT)/floorplan.def
grade-place: $(GRADE_LAYOUT)/placed.def
grade-cts: $(GRADE_LAYOUT)/cts.def
grade-global-route: $(GRADE_LAYOUT)/global_route.def
grade-route: $(GRADE_LAYOUT)/routed.def
grade-eco: $(GRADE_LAYOUT)/eco.def
grade-final: $(GRADE_LAYOUT)/final.def $(GRADE_LAYOUT)/final.gds

# The grade's copy, as the release rules name a release's patched copy
.PHONY: eco-source-2.0
eco-source-2.0: grade-source

# The grade's placed netlist against the grade's RTL, in the copy
.PHONY: equivalence-grade-placed
equivalence-grade-placed: $(GRADE_LAYOUT)/placed.v grade-source
	rm -f $(GRADE_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(GRADE_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(GRADE_LAYOUT)/placed.v)
