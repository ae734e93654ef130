# Hand-off views of the release under sign-off (RELEASE_LAYOUT), included by the top Makefile
HANDOFF_DIR := build/handoff/$(RELEASE)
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

$(HANDOFF_DIR)/$(TOP).gds: $(RELEASE_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(RELEASE_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(RELEASE_LAYOUT)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(abspath $<) HANDOFF_LEF=$(abspath $@) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1

# The timing views are read against constraints without set_driving_cell, and
# each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output delays.
# From release 3.1 on, the timer takes the inputs of a gate one by one, as the
# sign-off's does, so that the models carry the sign-off's arc delays. Earlier
# releases keep the models that they were released with.
HANDOFF_SIGNOFF_TIMER_RELEASES := 3.1 3.2 3.3 3.4 3.5
HANDOFF_TIMER_SETTINGS = $(if $(filter $(RELEASE),$(HANDOFF_SIGNOFF_TIMER_RELEASES)),$(TIMER_SIGNOFF_SETTINGS))

$(HANDOFF_DIR)/views.sdc: $(RELEASE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# The model writer leaves out the paths through an arc between two outputs of a cell, such as a full
# adder's CON to SN. On pr-1 that made the setup arc of tone_in_valid 3.1 ps short at TT and 9.4 ps
# short at SS. From release 3.4 on, the session that writes a model also times each input as the
# writer does, and every setup or hold arc that lies below the timer's worst margin is raised to it,
# the whole table by the same amount.
HANDOFF_RAISED_RELEASES := 3.4 3.5
HANDOFF_RAISED = $(filter $(RELEASE),$(HANDOFF_RAISED_RELEASES))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(RELEASE_LAYOUT)/final.odb $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/views.sdc \
    flow/handoff_timing.tcl scripts/raise_model_arcs.py
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(abspath $<) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$(CORNER_CODE_$*))" \
	  HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/views.sdc) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$*.spef) \
	  HANDOFF_LIBERTY=$(abspath $(if $(HANDOFF_RAISED),$(HANDOFF_DIR)/logs/written_$*.lib,$@)) \
	  HANDOFF_MARGINS=$(if $(HANDOFF_RAISED),$(abspath $(HANDOFF_DIR)/logs/margins_$*.tsv)) \
	  HANDOFF_TIMER_SETTINGS="$(HANDOFF_TIMER_SETTINGS)" \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_timing.tcl > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1
	$(if $(HANDOFF_RAISED),python3 scripts/raise_model_arcs.py --written $(HANDOFF_DIR)/logs/written_$*.lib \
	  --margins $(HANDOFF_DIR)/logs/margins_$*.tsv --output $@ > $(HANDOFF_DIR)/logs/raise_$*.log \
	  || { cat $(HANDOFF_DIR)/logs/raise_$*.log; exit 1; })

# The parasitics are extracted once, with vias priced, by the extractor that
# tools/tools.mk names, and copied for each corner.
$(HANDOFF_DIR)/extract/$(TOP).spef: $(RELEASE_LAYOUT)/final.def flow/handoff_extract.tcl flow/via_resistance.tcl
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
HANDOFF_SDC_SETTINGS = HANDOFF_ODB=$(abspath $(RELEASE_LAYOUT)/final.odb) HANDOFF_LIBS="$(call corner_libs,$(CORNER_CODE_slow))" \
  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_slow.spef) HANDOFF_REFERENCE=$(abspath $(HANDOFF_DIR)/logs/sdc_$*_reference.txt)

# From release 3.2 on, each clock's reference register is the one nearest the mean clock arrival at
# all three corners, chosen by the sign-off's helper in a session that holds them all
# (flow/handoff_reference.tcl), and the constraints' port delays count from it. Chosen at SS alone,
# release 3.2's lay 3.1 ps later than the mean at FF, where the sign-off takes its own.
HANDOFF_REFERENCE_RELEASES := 3.2 3.3 3.4 3.5
ifneq ($(filter $(RELEASE),$(HANDOFF_REFERENCE_RELEASES)),)
HANDOFF_SDC_REFERENCE_SETTING = HANDOFF_REFERENCE_PINS=$(abspath $(HANDOFF_DIR)/logs/reference_$*.txt)
$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_DIR)/$(TOP)_$(mode).sdc: $(HANDOFF_DIR)/logs/reference_$(mode).txt))
endif

$(HANDOFF_DIR)/logs/reference_%.txt: $(RELEASE_LAYOUT)/final.odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(RELEASE_SDC) \
    flow/handoff_reference.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(abspath $(RELEASE_LAYOUT)/final.odb) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_slow.spef) \
	  HANDOFF_REFERENCE_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(CORNER_CODE_$(corner)))") \
	  HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $(RELEASE_SDC)) HANDOFF_REFERENCE_PINS=$(abspath $@) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_reference.tcl > $(HANDOFF_DIR)/logs/reference_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/reference_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(RELEASE_LAYOUT)/final.odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(RELEASE_SDC) flow/handoff_sdc.tcl \
    flow/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_SDC_SETTINGS) HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $(RELEASE_SDC)) HANDOFF_MODE_SDC=$(abspath $@) \
	  $(HANDOFF_SDC_REFERENCE_SETTING) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1
	$(HANDOFF_SDC_SETTINGS) HANDOFF_MODE_SDC=$(abspath $@) HANDOFF_READBACK=$(abspath $(HANDOFF_DIR)/logs/readback_$*.sdc) \
	  $(ROUTER) $(ROUTER_FLAGS) flow/handoff_sdc_check.tcl > $(HANDOFF_DIR)/logs/sdc_check_$*.log 2>&1 \
	  || { grep -v '^read ' $(HANDOFF_DIR)/logs/sdc_check_$*.log; exit 1; }
	grep -h '^ok ' $(HANDOFF_DIR)/logs/sdc_check_$*.log

# Scan definition, written from the routed netlist for the releases listed here
HANDOFF_SCAN_RELEASES := 3.1 3.2 3.3 3.4 3.5
HANDOFF_CELL_LEFS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)

ifneq ($(filter $(RELEASE),$(HANDOFF_SCAN_RELEASES)),)
HANDOFF_VIEWS += $(HANDOFF_DIR)/$(TOP)_scan.txt
handoff: $(HANDOFF_DIR)/$(TOP)_scan.txt

$(HANDOFF_DIR)/$(TOP)_scan.txt: $(RELEASE_LAYOUT)/final.v scripts/scan_def.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_def.py --netlist $< --lef $(HANDOFF_CELL_LEFS) --top $(TOP) --output $@
endif
