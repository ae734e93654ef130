# Compact part (release 3.0), included by the top Makefile after compact/compact.mk
# Release 3.0 takes release 1.3's patched sources (with a patch of its own in compact/rtl, if a
# report shows that one is needed; there is none), the tree's 1.0 GHz constraints, and its own
# layout from synthesis on, in build/compact, with the settings and scripts of compact/flow.

CP_DIR := build/compact
CP_SOURCE := $(CP_DIR)/source
CP_SDC := $(SDC)
# Release 1.3's patches, then any of the release's own
CP_PATCHES := $(LP_PATCHES) $(sort $(wildcard compact/rtl/*.patch))

# Patched copy
# As for a release's copy in eco/eco.mk, with the release's own patches.
$(CP_DIR)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_SOURCES)

$(CP_SOURCE)/design.json: $(CP_DIR)/source.sha256
	@mkdir -p $(CP_SOURCE)
	find $(CP_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(CP_SOURCE)
	for patch in $(CP_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(CP_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(CP_DIR)/design.json: $(CP_SOURCE)/design.json scripts/relocate_design.py compact/compact.mk
	python3 scripts/relocate_design.py $< $(CP_SOURCE) $@ --flow-config compact/flow/config.mk --sdc $(CP_SDC)

CP_SYNTH_NETLIST := $(CP_SOURCE)/build/synth/$(TOP).v
CP_SYNTH_SDC := $(CP_SOURCE)/build/synth/$(TOP).sdc

$(CP_SYNTH_NETLIST): $(CP_SOURCE)/design.json
	$(MAKE) -C $(CP_SOURCE) synth

$(CP_SYNTH_SDC): $(CP_SYNTH_NETLIST)

.PHONY: compact-source
compact-source: $(CP_DIR)/design.json $(CP_SYNTH_NETLIST)

# Layout
# CP_LAYOUT and CP_CANDIDATE let a floorplan candidate run in a folder of its own with other
# settings of compact/flow/config.mk, such as COMPACT_CHANNEL_WIDTH=10.
CP_LAYOUT ?= $(CP_DIR)/layout
CP_CANDIDATE ?=
CP_WORK = $(abspath $(CP_LAYOUT))/flow
CP_RESULTS = $(CP_WORK)/results/asap7/slic/base
CP_REPORTS = $(CP_WORK)/reports/asap7/slic/base

CP_SETTINGS = DESIGN_CONFIG=$(abspath compact/flow/config.mk) \
  WORK_HOME=$(CP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(CP_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(CP_SYNTH_SDC)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  LAYOUT_SDC=$(abspath $(CP_SYNTH_SDC)) \
  CTS_TREE_OPTIONS='$(CTS_TREE_OPTIONS)' \
  $(CP_CANDIDATE) $(ORFS_TOOLS)
CP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(CP_SETTINGS)

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/compact/layout
define cp_views
LAYOUT_ODB=$(CP_RESULTS)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(CP_RESULTS)/$(1).odb $(2).odb
endef

CP_CONFIG := compact/flow/config.mk
CP_FLOORPLAN_INPUTS = $(CP_SYNTH_NETLIST) $(CP_SYNTH_SDC) $(CP_CONFIG) flow/pin_order.txt compact/flow/outline.tcl \
  flow/scan_swap.tcl compact/flow/pins.tcl flow/pins.tcl compact/flow/macros.tcl flow/taps.tcl compact/flow/pdn.tcl \
  flow/pdn.tcl flow/pdn_check.tcl flow/write_views.tcl
CP_PLACE_INPUTS = $(CP_LAYOUT)/floorplan.odb $(CP_CONFIG) grade/flow/port_registers.tcl grade/flow/global_place.tcl \
  flow/scan_stitch.tcl flow/check_place.tcl flow/report_place.tcl
CP_CTS_INPUTS = $(CP_LAYOUT)/placed.odb $(CP_CONFIG) compact/flow/cts_prepare.tcl compact/flow/spares.tcl \
  compact/flow/spares.tsv compact/flow/cts_repair.tcl flow/stage_figures.tcl
CP_GLOBAL_ROUTE_INPUTS = $(CP_LAYOUT)/cts.odb $(CP_CONFIG) flow/global_route_figures.tcl
CP_ROUTE_INPUTS = $(CP_LAYOUT)/global_route.odb $(CP_CONFIG)
CP_ECO_INPUTS = $(CP_LAYOUT)/routed.odb $(CP_CONFIG) flow/eco.tcl compact/flow/eco_edits.tcl
CP_FINAL_INPUTS = $(CP_LAYOUT)/eco.odb $(CP_CONFIG) flow/final_prepare.tcl flow/final_figures.tcl

# A stage reruns when the content of its inputs or the flow's settings change.
$(CP_LAYOUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@python3 scripts/content_stamp.py $@ $(CP_$(STAGE_INPUTS_$*)) -- "$(CP_SETTINGS)" $(CP_STAGE_SETTINGS_$*)

$(CP_LAYOUT)/floorplan.hash: $(CP_SYNTH_NETLIST)
$(CP_LAYOUT)/place.hash: $(CP_LAYOUT)/floorplan.def
$(CP_LAYOUT)/cts.hash: $(CP_LAYOUT)/placed.def
$(CP_LAYOUT)/global_route.hash: $(CP_LAYOUT)/cts.def
$(CP_LAYOUT)/route.hash: $(CP_LAYOUT)/global_route.def
$(CP_LAYOUT)/eco.hash: $(CP_LAYOUT)/routed.def
$(CP_LAYOUT)/final.hash: $(CP_LAYOUT)/eco.def

# A new floorplan empties the flow's folder, so the later stages' views go with it.
$(CP_LAYOUT)/floorplan.def: $(CP_LAYOUT)/floorplan.hash
	rm -rf $(CP_WORK) $(addprefix $(CP_LAYOUT)/,placed.def cts.def global_route.def routed.def eco.def final.def)
	$(CP_FLOW) do-yosys do-1_synth do-floorplan
	$(call cp_views,2_floorplan,$(CP_LAYOUT)/floorplan)

$(CP_LAYOUT)/placed.def: $(CP_LAYOUT)/place.hash
	$(CP_FLOW) do-place
	$(CP_FLOW) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(call cp_views,3_place,$(CP_LAYOUT)/placed)
	$(CP_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(CP_REPORTS)/3_place_figures.txt $(CP_LAYOUT)/placed_figures.txt

$(CP_LAYOUT)/cts.def: $(CP_LAYOUT)/cts.hash
	$(CP_FLOW) do-cts
	$(call cp_views,4_cts,$(CP_LAYOUT)/cts)
	cp $(CP_REPORTS)/4_cts_figures.txt $(CP_LAYOUT)/cts_figures.txt

$(CP_LAYOUT)/global_route.def: $(CP_LAYOUT)/global_route.hash
	rm -f $(CP_REPORTS)/congestion*.rpt
	$(CP_FLOW) do-5_1_grt
	$(call cp_views,5_1_grt,$(CP_LAYOUT)/global_route)
	cp $(CP_REPORTS)/5_1_grt_figures.txt $(CP_LAYOUT)/global_route_figures.txt

$(CP_LAYOUT)/routed.def: $(CP_LAYOUT)/route.hash
	$(CP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call cp_views,5_route,$(CP_LAYOUT)/routed)

# Repair on the routed block (flow/eco.tcl), as for release 1.3: hold to 13 ps, and setup on the
# paths under 75 ps at the slow corner. Its one edit buffers the inputs whose first cell lies far
# from the pin (compact/flow/eco_edits.tcl).
CP_STAGE_SETTINGS_eco = ECO_HOLD_MARGIN=13 ECO_SETUP_MARGIN=75 ECO_EDITS=$(abspath compact/flow/eco_edits.tcl)

$(CP_LAYOUT)/eco.def: $(CP_LAYOUT)/eco.hash
	$(CP_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(CP_STAGE_SETTINGS_eco) \
	  ECO_INPUT=$(abspath $(CP_LAYOUT)/routed.odb) ECO_OUTPUT=$(CP_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(CP_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(CP_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(CP_REPORTS)/5_4_eco_drc.rpt
	$(call cp_views,5_4_eco,$(CP_LAYOUT)/eco)

$(CP_LAYOUT)/final.def: $(CP_LAYOUT)/final.hash
	cp $(CP_LAYOUT)/eco.odb $(CP_RESULTS)/5_route.odb
	$(CP_FLOW) do-finish
	$(CP_FLOW) do-gds
	for view in def gds v odb; do cp $(CP_RESULTS)/6_final.$$view $(CP_LAYOUT)/final.$$view || exit 1; done
	cp $(CP_REPORTS)/6_final_figures.txt $(CP_LAYOUT)/final_figures.txt

$(foreach stage,floorplan placed cts global_route routed eco,$(eval \
  $(CP_LAYOUT)/$(stage).odb $(CP_LAYOUT)/$(stage).v: $(CP_LAYOUT)/$(stage).def))
$(addprefix $(CP_LAYOUT)/final.,gds v odb): $(CP_LAYOUT)/final.def

.PHONY: compact-floorplan compact-place compact-cts compact-global-route compact-route compact-eco compact-final
compact-floorplan: $(CP_LAYOUT)/floorplan.def
compact-place: $(CP_LAYOUT)/placed.def
compact-cts: $(CP_LAYOUT)/cts.def
compact-global-route: $(CP_LAYOUT)/global_route.def
compact-route: $(CP_LAYOUT)/routed.def
compact-eco: $(CP_LAYOUT)/eco.def
compact-final: $(CP_LAYOUT)/final.def $(CP_LAYOUT)/final.gds

# The release's copy, as the release rules name a release's patched copy
.PHONY: eco-source-3.0
eco-source-3.0: compact-source

# The release's placed netlist against its RTL, in the copy
.PHONY: equivalence-compact-placed
equivalence-compact-placed: $(CP_LAYOUT)/placed.v compact-source
	rm -f $(CP_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(CP_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(CP_LAYOUT)/placed.v)

# Spare table
# Release 1.1's clusters, kinds and counts with centres from the compact part's placement, written
# into compact/flow/spares.tsv, which is committed and read by the clock tree stage.
CP_SPARE_LEFS = $(MACRO_LEFS)
.PHONY: compact-spare-table
compact-spare-table: $(CP_LAYOUT)/placed.def scripts/spare_centres.py compact/flow/spares_header.txt
	python3 scripts/spare_centres.py --reference eco/spares.tsv --table compact/flow/spares.tsv \
	  --def $(CP_LAYOUT)/placed.def --lef $(CP_SPARE_LEFS) --header compact/flow/spares_header.txt
