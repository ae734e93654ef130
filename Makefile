# Upwelling-SLIC build: synthesis, layout, checks and sign-off
# The tools behind each step are named in tools/tools.mk and described in tools/README.rst.

TOP := slic
CONFIG := signoff/$(TOP).toml
SDC := constraints/$(TOP).sdc
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

# ASAP7 views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
slow_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
            OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz)
LVT_SLOW_LIBS := $(call slow_libs,LVT)
ALL_SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(call slow_libs,$(flavour)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Stage outputs
SYNTH_NETLIST := build/synth/$(TOP).v
SYNTH_SDC := build/synth/$(TOP).sdc

.PHONY: all synth equivalence equivalence-placed equivalence-final early bench ci signoff FORCE
.DELETE_ON_ERROR:
MAKEFLAGS += --no-print-directory

all: synth

FORCE:

include tools/tools.mk
-include flow/layout.mk
include scripts/checks.mk
include scripts/handoff_checks.mk
include scripts/spares.mk
include scripts/formal.mk

# Synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Equivalence with the RTL
$(eval $(call equivalence_job,synth,$(SYNTH_NETLIST),))
equivalence: $(EQUIV_DIR)/synth/pass

ifdef PLACED_NETLIST
$(eval $(call equivalence_job,placed,$(PLACED_NETLIST),scan_out))
equivalence-placed: $(EQUIV_DIR)/placed/pass

# The routed block after the ECO, against the RTL that the ECO brings it to
$(eval $(call equivalence_job,final,$(LAYOUT_DIR)/final.v,scan_out))
equivalence-final: $(EQUIV_DIR)/final/pass
PROJECT_CHECKS += equivalence-final
endif

# Sign-off checks
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS)

early: $(or $(PLACED_DEF),$(SYNTH_NETLIST))
	signoff run $(CONFIG) --early $<

# The project's own checks join by PROJECT_CHECKS += target. A failing check or sign-off still
# runs the rest, and the target fails.
PROJECT_CHECKS ?=

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# The placement of the current RTL serves the planted faults of the layout checks.
signoff: final handoff place
	status=0; signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-tables || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

# Continuous integration, in order, stopping at the first failure
ci:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) scan-sim
	$(MAKE) fourstate
	$(MAKE) bench-fourstate
	$(MAKE) early
	$(MAKE) equivalence-placed
