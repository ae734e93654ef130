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

# $(1): stage database in the flow's results, $(2): DEF and netlist stem under build/layout,
# $(3): the flow's results folder, if not the layout's own
define layout_views
LAYOUT_ODB=$(or $(3),$(LAYOUT_RESULTS))/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(or $(3),$(LAYOUT_RESULTS))/$(1).odb $(2).odb
endef

# Release 1.0
# Release 1.1 is an engineering change on the routed block of release 1.0, which is rebuilt
# from that release's own commit (RTL, constraints and flow) in a tree of its own. The build
# is the release's, stage by stage, and gives its layout byte for byte.
BASE_COMMIT := 2ecbde81c8545aea9f6c6b1bd84fe13cd7c07536
BASE_TREE := build/base/tree
BASE_STAMP := build/base/tree-$(BASE_COMMIT)
BASE_LAYOUT := $(BASE_TREE)/build/layout
BASE_RESULTS = $(abspath $(BASE_LAYOUT))/flow/results/asap7/slic/base

.PHONY: base

base: $(BASE_LAYOUT)/final.def

$(BASE_STAMP):
	rm -rf $(BASE_TREE) build/base/tree-*
	mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	touch $@

$(BASE_LAYOUT)/final.def: $(BASE_STAMP)
	$(MAKE) -C $(BASE_TREE) final LAYOUT_THREADS=$(LAYOUT_THREADS)

$(BASE_LAYOUT)/eco.odb: $(BASE_LAYOUT)/final.def

# Stages floorplan to route place and route the current RTL from scratch, which CI runs through
# placement. The released layout is release 1.0's routed block with the ECO below.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) flow/config.mk flow/pin_order.txt \
  flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/write_views.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.odb flow/config.mk flow/scan_stitch.tcl \
  flow/check_place.tcl flow/report_place.tcl
CTS_INPUTS = $(LAYOUT_DIR)/placed.odb flow/config.mk flow/cts_prepare.tcl \
  flow/cts_repair.tcl flow/stage_figures.tcl
GLOBAL_ROUTE_INPUTS = $(LAYOUT_DIR)/cts.odb flow/config.mk flow/global_route_figures.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/global_route.odb flow/config.mk
ECO_INPUTS = $(BASE_LAYOUT)/eco.odb flow/config.mk flow/eco.tcl $(ECO_EDITS) $(ECO_DATA)
FINAL_INPUTS = $(LAYOUT_DIR)/eco.odb flow/config.mk flow/final_prepare.tcl \
  flow/final_figures.tcl

.PHONY: floorplan place cts global-route route eco final check-floorplan picture picture-eco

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
$(LAYOUT_DIR)/eco.hash: $(BASE_LAYOUT)/final.def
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

# Engineering change on the routed block of release 1.0 (flow/eco.tcl). The
# edit scripts add the CLIP status bit and the spare cells. Only new cells
# are legalized and only their nets are routed again, in a flow folder of
# the stage's own.
ECO_EDITS ?= eco/clip_flag.tcl eco/spares.tcl
ECO_DATA := eco/spares.tsv
ECO_SETTINGS = ECO_EDITS="$(abspath $(ECO_EDITS))"
ECO_WORK = $(abspath $(LAYOUT_DIR))/eco_flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/slic/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/slic/base
ECO_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(ECO_WORK)

$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.hash
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(BASE_RESULTS)/5_route.sdc $(BASE_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS) \
	  ECO_INPUT=$(abspath $(BASE_LAYOUT)/eco.odb) ECO_OUTPUT=$(ECO_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(ECO_RESULTS)/5_4_eco_before.spef ECO_SPEF_AFTER=$(ECO_RESULTS)/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/5_4_eco_drc.rpt LAYOUT_SDC=$(abspath $(SDC))
	$(call layout_views,5_4_eco,$(LAYOUT_DIR)/eco,$(ECO_RESULTS))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.def

# The final stage takes the changed block in place of the routed one.
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.hash
	cp $(LAYOUT_DIR)/eco.odb $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(ECO_REPORTS)/6_final_figures.txt $(LAYOUT_DIR)/final_figures.txt

$(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.def

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	  --config flow/config.mk --pin-order flow/pin_order.txt

picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) \
	  LAYOUT_PICTURE=$(abspath $(LAYOUT_DIR))/slic_layout.png \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl

# The cells that the ECO of release 1.1 added: the CLIP logic and the spare clusters
ECO_CELLS = clip_* u_lane_?.clip_seen* *status_hold*18* *status_snapshot*18* spare_*

picture-eco: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_CELLS='$(ECO_CELLS)' \
	  LAYOUT_PICTURE=$(abspath $(LAYOUT_DIR))/slic_eco.png \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl

# Hand-off views
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
CORNER_CODE_slow := SS
CORNER_CODE_typical := TT
CORNER_CODE_fast := FF
corner_libs = $(foreach flavour,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)) $(MACRO_LIBS)
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _pin_order.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(LAYOUT_DIR)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(abspath $<) HANDOFF_LEF=$(abspath $@) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1

# The timing views are read against constraints without set_driving_cell, and
# each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output delays.
$(HANDOFF_DIR)/views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/views.sdc \
    flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(abspath $<) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$(CORNER_CODE_$*))" \
	  HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/views.sdc) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$*.spef) HANDOFF_LIBERTY=$(abspath $@) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_timing.tcl > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1

# The parasitics are extracted once, with vias priced, by the extractor that
# tools/tools.mk names, and copied for each corner.
$(HANDOFF_DIR)/extract/$(TOP).spef: $(LAYOUT_DIR)/final.def flow/handoff_extract.tcl flow/via_resistance.tcl
	@mkdir -p $(HANDOFF_DIR)/logs $(@D)
	HANDOFF_DEF=$(abspath $<) HANDOFF_LEFS="$(TECH_LEF) $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)" \
	  HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF=$(abspath $@) \
	  $(EXTRACTOR) $(EXTRACTOR_FLAGS) flow/handoff_extract.tcl > $(HANDOFF_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/extract.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/extract/$(TOP).spef
	cp $< $@

# Each mode's constraints are written in a session of their own on the routed block with the SS
# parasitics, so that the port delays against the mean clock arrival become numbers. The file is
# then read back in a fresh session without the sign-off's helper, and a mismatch fails the rule.
HANDOFF_SDC_SETTINGS = HANDOFF_ODB=$(abspath $(LAYOUT_DIR)/final.odb) HANDOFF_LIBS="$(call corner_libs,$(CORNER_CODE_slow))" \
  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_slow.spef) HANDOFF_REFERENCE=$(abspath $(HANDOFF_DIR)/logs/sdc_$*_reference.txt)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(SDC) flow/handoff_sdc.tcl \
    flow/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_SDC_SETTINGS) HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $(SDC)) HANDOFF_MODE_SDC=$(abspath $@) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1
	$(HANDOFF_SDC_SETTINGS) HANDOFF_MODE_SDC=$(abspath $@) HANDOFF_READBACK=$(abspath $(HANDOFF_DIR)/logs/readback_$*.sdc) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_sdc_check.tcl > $(HANDOFF_DIR)/logs/sdc_check_$*.log 2>&1 \
	  || { grep -v '^read ' $(HANDOFF_DIR)/logs/sdc_check_$*.log; exit 1; }
	grep -h '^ok ' $(HANDOFF_DIR)/logs/sdc_check_$*.log
