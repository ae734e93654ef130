# Releases after 1.0, each an engineering change on the routed block of the release before it,
# included by the top Makefile after flow/layout.mk

ECO_DIR := build/eco

# Patches of each release, in the order in which they apply to the tree
ECO_PATCHES_1.1 := eco/1.1/clip.patch
ECO_PATCHES_1.2 := $(ECO_PATCHES_1.1) eco/1.2/stall.patch

# Patched copies
# A release's copy holds the project's files, build/ and .git aside, with its patches applied in
# order. The copy's own make synthesizes its RTL and runs the four-state checks, and its design.json
# is written again with paths from the project's root (eco_source/design.json), so that the
# sign-off runs its bench, coverage and mutants on the patched RTL. The copy keeps its build/
# when it is refreshed, and synthesis reruns only when the RTL's content changes.
ECO_SOURCES = $(shell find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort)

eco_source = $(ECO_DIR)/$(1)/source
eco_layout = $(ECO_DIR)/$(1)/layout

define eco_copy
$(ECO_DIR)/$(1)/source.sha256: FORCE
	@python3 scripts/content_stamp.py $$@ $$(ECO_SOURCES)

$(call eco_source,$(1))/design.json: $(ECO_DIR)/$(1)/source.sha256
	@mkdir -p $(call eco_source,$(1))
	find $(call eco_source,$(1)) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(call eco_source,$(1))
	for patch in $(ECO_PATCHES_$(1)); do \
	  echo "patch $$$$patch"; patch -p1 -s --no-backup-if-mismatch -d $(call eco_source,$(1)) < $$$$patch || exit 1; \
	done
	touch $$@

$(ECO_DIR)/$(1)/design.json: $(call eco_source,$(1))/design.json scripts/relocate_design.py
	python3 scripts/relocate_design.py $$< $(call eco_source,$(1)) $$@

$(call eco_source,$(1))/build/synth/$(TOP).v: $(call eco_source,$(1))/design.json
	$(MAKE) -C $(call eco_source,$(1)) synth

.PHONY: eco-source-$(1)
eco-source-$(1): $(ECO_DIR)/$(1)/design.json $(call eco_source,$(1))/build/synth/$(TOP).v
endef

$(eval $(call eco_copy,1.1))
$(eval $(call eco_copy,1.2))

# $(1): flow work folder, $(2): its results folder of the release before, whose constraints and
# clock period the finish reads
eco_flow = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(1))
eco_results = $(abspath $(1))/results/asap7/slic/base
eco_reports = $(abspath $(1))/reports/asap7/slic/base

# $(1): stage database in a flow's results folder $(3), $(2): DEF and netlist stem
define eco_views
LAYOUT_ODB=$(3)/$(1).odb LAYOUT_DEF=$(abspath $(2)).def LAYOUT_NETLIST=$(abspath $(2)).v \
  $(ROUTER) $(ROUTER_FLAGS) flow/write_views.tcl
cp $(3)/$(1).odb $(2).odb
endef

# $(1): release folder under build/eco. The final stage takes the changed block in place of the
# routed one, and writes the release's views.
define eco_final
	cp $(ECO_DIR)/$(1)/layout/eco.odb $(call eco_results,$(ECO_DIR)/$(1)/layout/flow)/5_route.odb
	$(call eco_flow,$(ECO_DIR)/$(1)/layout/flow) do-finish
	$(call eco_flow,$(ECO_DIR)/$(1)/layout/flow) do-gds
	for view in def gds v odb; do \
	  cp $(call eco_results,$(ECO_DIR)/$(1)/layout/flow)/6_final.$$view $(ECO_DIR)/$(1)/layout/final.$$view || exit 1; \
	done
	cp $(call eco_reports,$(ECO_DIR)/$(1)/layout/flow)/6_final_figures.txt $(ECO_DIR)/$(1)/layout/final_figures.txt
endef

# Release 1.1: a functional change on route-5 (eco/functional.tcl)
# The edit scripts add the CLIP status bit and the spare cells. Only new cells are legalized and
# only the nets that touch them are routed again, in a flow folder of the release's own.
ECO_1.1_EDITS := eco/1.1/clip_flag.tcl eco/1.1/spares.tcl
ECO_1.1_INPUTS = $(LAYOUT_DIR)/eco.odb flow/config.mk eco/functional.tcl $(ECO_1.1_EDITS) eco/spares.tsv
ECO_1.1_LAYOUT := $(call eco_layout,1.1)
ECO_1.1_WORK := $(ECO_1.1_LAYOUT)/flow

$(ECO_1.1_LAYOUT)/eco.hash: $(LAYOUT_DIR)/eco.def FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_1.1_INPUTS) -- "$(LAYOUT_SETTINGS)" $(ECO_1.1_EDITS)

$(ECO_1.1_LAYOUT)/eco.def: $(ECO_1.1_LAYOUT)/eco.hash
	rm -rf $(ECO_1.1_WORK)
	mkdir -p $(call eco_results,$(ECO_1.1_WORK)) $(call eco_reports,$(ECO_1.1_WORK))
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/clock_period.txt $(call eco_results,$(ECO_1.1_WORK))/
	$(call eco_flow,$(ECO_1.1_WORK)) run RUN_SCRIPT=$(abspath eco/functional.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_EDITS="$(abspath $(ECO_1.1_EDITS))" \
	  ECO_INPUT=$(abspath $(LAYOUT_DIR)/eco.odb) ECO_OUTPUT=$(call eco_results,$(ECO_1.1_WORK))/5_4_eco.odb \
	  ECO_SPEF_BEFORE=$(call eco_results,$(ECO_1.1_WORK))/5_4_eco_before.spef \
	  ECO_SPEF_AFTER=$(call eco_results,$(ECO_1.1_WORK))/5_4_eco_after.spef \
	  ECO_DRC_REPORT=$(call eco_reports,$(ECO_1.1_WORK))/5_4_eco_drc.rpt LAYOUT_SDC=$(abspath $(SDC))
	$(call eco_views,5_4_eco,$(ECO_1.1_LAYOUT)/eco,$(call eco_results,$(ECO_1.1_WORK)))

$(ECO_1.1_LAYOUT)/eco.odb: $(ECO_1.1_LAYOUT)/eco.def

$(ECO_1.1_LAYOUT)/final.def: $(ECO_1.1_LAYOUT)/eco.def flow/final_prepare.tcl flow/final_figures.tcl
	$(call eco_final,1.1)

$(addprefix $(ECO_1.1_LAYOUT)/final.,gds v odb): $(ECO_1.1_LAYOUT)/final.def

# Release 1.2: a metal-only change on eco-1 (eco/metal.tcl)
# The edit script wires spare cells of eco-1 and adds, removes, resizes and moves no cell. Only
# the nets that it touches are routed again.
ECO_1.2_EDITS := eco/1.2/stall_metal.tcl
ECO_1.2_INPUTS = $(ECO_1.1_LAYOUT)/eco.odb flow/config.mk eco/metal.tcl $(ECO_1.2_EDITS)
ECO_1.2_LAYOUT := $(call eco_layout,1.2)
ECO_1.2_WORK := $(ECO_1.2_LAYOUT)/flow

$(ECO_1.2_LAYOUT)/eco.hash: $(ECO_1.1_LAYOUT)/eco.def FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_1.2_INPUTS) -- "$(LAYOUT_SETTINGS)" $(ECO_1.2_EDITS)

$(ECO_1.2_LAYOUT)/eco.def: $(ECO_1.2_LAYOUT)/eco.hash
	rm -rf $(ECO_1.2_WORK)
	mkdir -p $(call eco_results,$(ECO_1.2_WORK)) $(call eco_reports,$(ECO_1.2_WORK))
	cp $(call eco_results,$(ECO_1.1_WORK))/5_route.sdc $(call eco_results,$(ECO_1.1_WORK))/clock_period.txt \
	  $(call eco_results,$(ECO_1.2_WORK))/
	$(call eco_flow,$(ECO_1.2_WORK)) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=5_5_metal \
	  METAL_EDITS="$(abspath $(ECO_1.2_EDITS))" METAL_INPUT=$(abspath $(ECO_1.1_LAYOUT)/eco.odb) \
	  METAL_OUTPUT=$(call eco_results,$(ECO_1.2_WORK))/5_5_metal.odb \
	  METAL_NETS=$(call eco_reports,$(ECO_1.2_WORK))/5_5_metal_nets.tsv \
	  METAL_SPEF_BEFORE=$(call eco_results,$(ECO_1.2_WORK))/5_5_metal_before.spef \
	  METAL_SPEF_AFTER=$(call eco_results,$(ECO_1.2_WORK))/5_5_metal_after.spef \
	  METAL_DRC_REPORT=$(call eco_reports,$(ECO_1.2_WORK))/5_5_metal_drc.rpt LAYOUT_SDC=$(abspath $(SDC))
	test -f $(call eco_results,$(ECO_1.2_WORK))/5_5_metal.odb
	$(call eco_views,5_5_metal,$(ECO_1.2_LAYOUT)/eco,$(call eco_results,$(ECO_1.2_WORK)))
	cp $(call eco_reports,$(ECO_1.2_WORK))/5_5_metal_nets.tsv $(ECO_1.2_LAYOUT)/metal_nets.tsv

$(ECO_1.2_LAYOUT)/eco.odb: $(ECO_1.2_LAYOUT)/eco.def

$(ECO_1.2_LAYOUT)/final.def: $(ECO_1.2_LAYOUT)/eco.def flow/final_prepare.tcl flow/final_figures.tcl
	$(call eco_final,1.2)

$(addprefix $(ECO_1.2_LAYOUT)/final.,gds v odb): $(ECO_1.2_LAYOUT)/final.def

.PHONY: eco-1.1 eco-1.2
eco-1.1: $(ECO_1.1_LAYOUT)/final.def
eco-1.2: $(ECO_1.2_LAYOUT)/final.def

# Pictures of the release's layout, and of the cells that its change added or took
ECO_CELLS_1.1 = clip_* u_lane_?.clip_seen* *status_hold*18* *status_snapshot*18* spare_*
ECO_CELLS_1.2 = $(shell awk -F '\t' '$$1 == "1.2" { print $$2 }' eco/spares_used.tsv)

.PHONY: picture-release picture-eco

picture-release: $(RELEASE_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) \
	  LAYOUT_PICTURE=$(abspath $(RELEASE_LAYOUT))/slic_layout.png \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl

picture-eco: $(RELEASE_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_CELLS='$(ECO_CELLS_$(RELEASE))' \
	  LAYOUT_PICTURE=$(abspath $(RELEASE_LAYOUT))/slic_eco.png \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl
