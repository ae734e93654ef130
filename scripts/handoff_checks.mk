# Checks of the hand-off views as the chip reads them, after make handoff

# Views under check
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_LAYOUT ?= $(RELEASE_LAYOUT)/final.odb
HANDOFF_CHECK_DEF ?= $(RELEASE_LAYOUT)/final.def
HANDOFF_CHECK_SIGNOFF ?= $(SIGNOFF_COPY)/timing/func
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_CHECK_CLOCKS := clk pclk

# Port slack of the timing model against the sign-off, as ps above it and ps below it
# The views carry the sign-off's own extraction. On route-5, wherever the sign-off reports a port's
# own path, the routed block timed by the router agrees with it within 0.4 ps at SS and 1.5 ps at TT
# and FF, where the sign-off picks other reference registers, but for two effects. The router's
# timer counts the inputs of a gate that carry one signal as switching together and the sign-off's
# does not, which costs up to 9.7 ps on some APB and channel paths. A Liberty pin also carries its net as one lumped load, so on the
# longest input wires (tone_in_carrier, scan_in[5]) the model sees the input up to 9.3 ps later than
# the routed block does. The model then lay between 0.5 ps above and 11.7 ps below the sign-off at
# setup, and between 9.5 ps above and 9.2 ps below it at hold. A model above the sign-off would hide
# a miss from the chip, so setup may exceed it by no more than the 1.5 ps of the reference registers
# and some room. On the speed grade the routed block read apb_addr[5] 11.1 ps below the sign-off at TT
# and the model 12.4 ps below it, so a model may lie up to 15 ps below. On the compact part the
# routed block read apb_rdata[17] 15.1 ps below the sign-off at SS and the model 19.8 ps below it,
# on APB paths with 1.5 ns of slack, so its model may lie up to 20 ps below. A model below the
# sign-off only costs the chip margin. That gap is the router's allowance for joint inputs on two
# OA332x1 gates of the read-data multiplexer (15.1 ps), and the model's clock pin, which the router's
# timer takes late at the launch of a port-to-port path and early at its capture (4.3 ps). From
# release 3.1 on the models are written, and the routed block is timed, with a gate's inputs taken
# one by one as the sign-off takes them (HANDOFF_TIMER_SETTINGS), and the tolerance is 15 ps again.
HANDOFF_SETUP_TOLERANCE := 3 $(if $(filter 3.0,$(RELEASE)),20,15)
HANDOFF_HOLD_TOLERANCE := 10 10

HANDOFF_CHECK_PARTS := check-handoff-lef check-handoff-netlist check-handoff-sdc check-handoff-liberty handoff-budgets
ifneq ($(filter $(RELEASE),$(HANDOFF_SCAN_RELEASES)),)
HANDOFF_CHECK_PARTS += check-handoff-scan
endif
HANDOFF_ARRIVAL_RUNS := $(addprefix handoff-arrivals-,$(HANDOFF_CORNERS))
HANDOFF_MODEL_CHECKS := $(addprefix check-handoff-liberty-,$(HANDOFF_CORNERS))

.PHONY: check-handoff $(HANDOFF_CHECK_PARTS) $(HANDOFF_ARRIVAL_RUNS) $(HANDOFF_MODEL_CHECKS)

PROJECT_CHECKS += check-handoff

# Every part runs, and the target fails if any part failed.
check-handoff:
	status=0; for part in $(HANDOFF_CHECK_PARTS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$part || status=1; done; exit $$status

# LEF abstract and pin order
# The compact part's outline is its own, and releases 3.1 to 3.5 keep it.
HANDOFF_OUTLINE = $(if $(filter 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),compact/flow/outline.tcl,flow/outline.tcl)

check-handoff-lef:
	python3 scripts/check_handoff_views.py lef --lef $(HANDOFF_CHECK_VIEWS)/$(TOP).lef \
	  --netlist $(HANDOFF_CHECK_VIEWS)/$(TOP).v --top $(TOP) --outline $(HANDOFF_OUTLINE) \
	  --pin-order flow/pin_order.txt --handoff-pin-order $(HANDOFF_CHECK_VIEWS)/$(TOP)_pin_order.txt

# Netlist against each corner's parasitics, with the layout's DEF for its physical-only cells
check-handoff-netlist:
	python3 scripts/check_handoff_views.py spef --netlist $(HANDOFF_CHECK_VIEWS)/$(TOP).v \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_VIEWS)/$(TOP)_$(corner).spef) \
	  --layout-def $(HANDOFF_CHECK_DEF)

# Constraints
# make handoff reads each mode's file back on the routed block when it writes it; this shows the
# outcome that it logged.
check-handoff-sdc:
	@status=0; for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_CHECK_VIEWS)/logs/sdc_check_$$mode.log; \
	  if [ ! -f $$log ]; then echo "FAIL $$mode: no read-back log $$log"; status=1; continue; fi; \
	  grep -E '^(ok|FAIL) ' $$log | sed "s/^\(ok\|FAIL\) /\1 $$mode read-back /"; \
	  if ! grep -q '^ok ' $$log || grep -q '^FAIL ' $$log; then status=1; fi; \
	done; exit $$status

# Clock arrival at the reference pins, on the routed block at each corner
$(HANDOFF_ARRIVAL_RUNS): handoff-arrivals-%:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@ARRIVAL_LIBS="$(call corner_libs,$(CORNER_CODE_$*))" ARRIVAL_LAYOUT=$(HANDOFF_CHECK_LAYOUT) \
	  ARRIVAL_SDC=$(HANDOFF_CHECK_VIEWS)/$(TOP)_func.sdc ARRIVAL_SPEF=$(HANDOFF_CHECK_VIEWS)/$(TOP)_$*.spef \
	  ARRIVAL_TABLE=$(HANDOFF_CHECK_DIR)/arrivals_$*.tsv \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/handoff_arrivals.tcl > $(HANDOFF_CHECK_DIR)/arrivals_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/arrivals_$*.log; exit 1; }

# Port delays against the block's clock pins
handoff-budgets: $(HANDOFF_ARRIVAL_RUNS)
	@python3 scripts/handoff_timing.py budgets --sdc $(HANDOFF_CHECK_VIEWS)/$(TOP)_func.sdc \
	  --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CHECK_DIR)/arrivals_$(corner).tsv)

# Timing models
# Each corner's model is timed as one cell, and the routed block as it stands, both under the
# hand-off constraints with the port delays counted from the clock pins, and both are compared
# with the sign-off's slack at each port. The sign-off lists one path an end point, so where it
# lists no path from an input at the end point of the block's worst path from it, its row for that
# input is a later path (on pr-1 at SS, apb_addr[5]'s row ends at apb_rdata[1], 14.2 ps after its
# path to apb_rdata[24], whose row starts at apb_addr[3]), and the model is held to the block.
#
# The hand-off constraints count the port delays from one register for all corners, while the
# sign-off takes the register nearest the mean clock arrival at each corner. On rs-1 the two lay
# 3.1 ps apart at SS, which showed as the model reading 3.1 ps above the sign-off at every input,
# though the model and the routed block agreed within 0.1 ps. From release 3.5 on the model and the
# block are therefore timed here from the sign-off's own reference register of each corner, so that
# the comparison measures the model alone. The hand-off constraints themselves are held by their
# read-back and by handoff-budgets.
HANDOFF_SIGNOFF_REFERENCE_RELEASES := 3.5
ifneq ($(filter $(RELEASE),$(HANDOFF_SIGNOFF_REFERENCE_RELEASES)),)
handoff_model_sdc = $(HANDOFF_CHECK_DIR)/func_$(1).sdc
handoff_model_arrivals = $(HANDOFF_CHECK_DIR)/arrivals_signoff_$(1).tsv
else
handoff_model_sdc = $(HANDOFF_CHECK_VIEWS)/$(TOP)_func.sdc
handoff_model_arrivals = $(HANDOFF_CHECK_DIR)/arrivals_$(1).tsv
endif

check-handoff-liberty:
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-handoff-liberty-$$corner || status=1; done; exit $$status

$(HANDOFF_MODEL_CHECKS): check-handoff-liberty-%: handoff-arrivals-%
ifneq ($(filter $(RELEASE),$(HANDOFF_SIGNOFF_REFERENCE_RELEASES)),)
	python3 scripts/handoff_timing.py rereferenced --sdc $(HANDOFF_CHECK_VIEWS)/$(TOP)_func.sdc \
	  --signoff-sdc $(HANDOFF_CHECK_SIGNOFF)/$(CORNER_CODE_$*)/effective.sdc --out $(call handoff_model_sdc,$*)
	@ARRIVAL_LIBS="$(call corner_libs,$(CORNER_CODE_$*))" ARRIVAL_LAYOUT=$(HANDOFF_CHECK_LAYOUT) \
	  ARRIVAL_SDC=$(call handoff_model_sdc,$*) ARRIVAL_SPEF=$(HANDOFF_CHECK_VIEWS)/$(TOP)_$*.spef \
	  ARRIVAL_TABLE=$(call handoff_model_arrivals,$*) \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/handoff_arrivals.tcl > $(HANDOFF_CHECK_DIR)/arrivals_signoff_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/arrivals_signoff_$*.log; exit 1; }
endif
	python3 scripts/handoff_timing.py pin-referred --sdc $(call handoff_model_sdc,$*) \
	  --arrivals $(call handoff_model_arrivals,$*) --netlist $(HANDOFF_CHECK_VIEWS)/$(TOP).v \
	  --wrapper $(HANDOFF_CHECK_DIR)/model_$*.v --model-sdc $(HANDOFF_CHECK_DIR)/model_$*.sdc \
	  --block-sdc $(HANDOFF_CHECK_DIR)/block_$*.sdc
	@BLOCK_LIBS="$(call corner_libs,$(CORNER_CODE_$*))" BLOCK_LAYOUT=$(HANDOFF_CHECK_LAYOUT) \
	  BLOCK_SDC=$(HANDOFF_CHECK_DIR)/block_$*.sdc BLOCK_SPEF=$(HANDOFF_CHECK_VIEWS)/$(TOP)_$*.spef \
	  BLOCK_SLACKS=$(HANDOFF_CHECK_DIR)/block_slacks_$*.tsv BLOCK_TIMER_SETTINGS="$(HANDOFF_TIMER_SETTINGS)" \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/handoff_block.tcl > $(HANDOFF_CHECK_DIR)/block_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/block_$*.log; exit 1; }
	@MODEL_CELL_LIBS="$(call corner_libs,$(CORNER_CODE_$*))" MODEL_LIBERTY=$(HANDOFF_CHECK_VIEWS)/$(TOP)_$*.lib \
	  MODEL_CORNER=$(CORNER_CODE_$*) MODEL_CELL=$(TOP) MODEL_CLOCKS="$(HANDOFF_CHECK_CLOCKS)" \
	  MODEL_ARCLESS_WARNING="$(TIMER_ARCLESS_PIN_WARNING)" \
	  MODEL_WRAPPER=$(HANDOFF_CHECK_DIR)/model_$*.v MODEL_TOP=model_top MODEL_SDC=$(HANDOFF_CHECK_DIR)/model_$*.sdc \
	  MODEL_SLACKS=$(HANDOFF_CHECK_DIR)/model_slacks_$*.tsv \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/handoff_model.tcl > $(HANDOFF_CHECK_DIR)/model_$*.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) ' $(HANDOFF_CHECK_DIR)/model_$*.log; \
	  if [ $$status -ne 0 ]; then grep -v -E '^(ok|FAIL) ' $(HANDOFF_CHECK_DIR)/model_$*.log | tail -3; exit 1; fi
	python3 scripts/handoff_timing.py compare --corner $(CORNER_CODE_$*) \
	  --setup-tolerance $(HANDOFF_SETUP_TOLERANCE) --hold-tolerance $(HANDOFF_HOLD_TOLERANCE) \
	  --model $(HANDOFF_CHECK_DIR)/model_slacks_$*.tsv --block $(HANDOFF_CHECK_DIR)/block_slacks_$*.tsv \
	  --signoff $(HANDOFF_CHECK_SIGNOFF)/$(CORNER_CODE_$*)/sta.tsv

# Scan definition
# The chains are traced again in the hand-off netlist and compared with the definition, chain by
# chain and flip-flop by flip-flop.
.PHONY: check-handoff-scan

check-handoff-scan:
	python3 scripts/scan_def.py --netlist $(HANDOFF_CHECK_VIEWS)/$(TOP).v --lef $(HANDOFF_CELL_LEFS) \
	  --check $(HANDOFF_CHECK_VIEWS)/$(TOP)_scan.txt

# Abstract against the release whose place it takes
# The speed grade and the low-power part take release 1.2's place in the chip's floorplan, release
# 3.1 release 3.0's, release 3.2 release 3.1's, release 3.3 release 3.2's, release 3.4 release
# 3.3's and release 3.5 release 3.4's. The sign-off's frozen check holds their signal pins, pin order and outline to the routed
# block of the release that they replace, and this one the abstract's size, signal pins and M9 power
# pins as well.
ABSTRACT_REFERENCE_RELEASE_3.1 := 3.0
ABSTRACT_REFERENCE_RELEASE_3.2 := 3.1
ABSTRACT_REFERENCE_RELEASE_3.3 := 3.2
ABSTRACT_REFERENCE_RELEASE_3.4 := 3.3
ABSTRACT_REFERENCE_RELEASE_3.5 := 3.4
ABSTRACT_REFERENCE_RELEASE := $(or $(ABSTRACT_REFERENCE_RELEASE_$(RELEASE)),1.2)
ABSTRACT_REFERENCE := build/handoff/$(ABSTRACT_REFERENCE_RELEASE)/$(TOP).lef

.PHONY: check-abstract
ifneq ($(filter 2.0 1.3 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),)
PROJECT_CHECKS += check-abstract
# The planted abstract faults of the sign-off run the check in a copy of the project, so the
# reference abstract must exist before the sign-off starts.
SIGNOFF_INPUTS += $(ABSTRACT_REFERENCE)

$(ABSTRACT_REFERENCE): FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) RELEASE=$(ABSTRACT_REFERENCE_RELEASE) $@
endif

# Abstract of the compact part against release 1.3's
# The compact part has an outline of its own, so its abstract keeps release 1.3's signal pins in
# name, direction, use, edge, layer and order along each edge, and the M9 straps of each supply in
# layer, width and pitch. Its size and pin positions are reported, with a table of each pin's shift
# in the report.
COMPACT_ABSTRACT_REFERENCE := build/handoff/1.3/$(TOP).lef

ifeq ($(RELEASE),3.0)
PROJECT_CHECKS += check-abstract
SIGNOFF_INPUTS += $(COMPACT_ABSTRACT_REFERENCE)

$(COMPACT_ABSTRACT_REFERENCE): FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) RELEASE=1.3 $@

check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(COMPACT_ABSTRACT_REFERENCE)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/compare_abstracts.py --keep pins --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --reference $(COMPACT_ABSTRACT_REFERENCE) --macro $(TOP) --report $(CHECK_DIR)/abstract.txt
else
check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_REFERENCE)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/compare_abstracts.py --lef $(HANDOFF_DIR)/$(TOP).lef --reference $(ABSTRACT_REFERENCE) \
	  --macro $(TOP) --report $(CHECK_DIR)/abstract.txt
endif
