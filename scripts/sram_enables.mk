# SRAM clock edges of releases 1.3 and 3.0 to 3.5 on the workload, included by the top Makefile
# after scripts/read_window.mk

# The workload runs on the release's copy with a counter bound into each SRAM model, which counts
# the rising edges at the macro's own clock pin. The table and the expected clock-pin power are
# figures of the typical-only SRAM model, so they are estimates.
# Releases 3.0 to 3.5 count on their own copies, any other release on release 1.3's.
SRAM_ENABLES_SOURCE_3.0 := $(CP_SOURCE)
SRAM_ENABLES_SOURCE_3.1 := $(RC_SOURCE)
SRAM_ENABLES_SOURCE_3.2 := $(RL_SOURCE)
SRAM_ENABLES_SOURCE_3.3 := $(PR_SOURCE)
SRAM_ENABLES_SOURCE_3.4 := $(RH_SOURCE)
SRAM_ENABLES_SOURCE_3.5 := $(RS_SOURCE)
SRAM_ENABLES_RELEASE := $(if $(SRAM_ENABLES_SOURCE_$(RELEASE)),$(RELEASE),1.3)
SRAM_ENABLES_SOURCE := $(or $(SRAM_ENABLES_SOURCE_$(RELEASE)),$(LP_SOURCE))
SRAM_ENABLES_DIR := build/checks/$(SRAM_ENABLES_RELEASE)/sram_enables
SRAM_ENABLES_TABLE := build/checks/$(SRAM_ENABLES_RELEASE)/sram_enables.tsv
SRAM_ENABLES_COUNTER := tests/sram_enables/sram_edge_counter.sv
SRAM_ENABLES_RUN := +test=workload
SRAM_ENABLES_LOG = $(SRAM_ENABLES_DIR)/$(patsubst +test=%,%,$(SRAM_ENABLES_RUN)).log

SRAM_ENABLES_RTL = $(call design_list,$(SRAM_ENABLES_SOURCE)/design.json,["files"])
SRAM_ENABLES_BENCH_TOP = $(call design_list,$(SRAM_ENABLES_SOURCE)/design.json,["bench"]["top"])
SRAM_ENABLES_BENCH_FILES = $(call design_list,$(SRAM_ENABLES_SOURCE)/design.json,["bench"]["files"])

.PHONY: sram-enables
ifneq ($(filter 1.3 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),)
PROJECT_CHECKS += sram-enables
endif

sram-enables: $(SRAM_ENABLES_SOURCE)/design.json $(SRAM_ENABLES_COUNTER) scripts/sram_enables.py
	@mkdir -p $(SRAM_ENABLES_DIR)
	rm -f $(SRAM_ENABLES_LOG) $(SRAM_ENABLES_TABLE)
	( cd $(SRAM_ENABLES_SOURCE) && $(call simulate_rtl,$(SRAM_ENABLES_BENCH_TOP),$(SRAM_ENABLES_BENCH_FILES) $(SRAM_ENABLES_RTL) $(CHECK_MODELS) \
	  tests/models/ICGx1_ASAP7_75t_L.v $(abspath $(SRAM_ENABLES_COUNTER)),$(SRAM_ENABLES_RUN) +period_ns=1,$(abspath $(SRAM_ENABLES_LOG))) ) \
	  || { echo "FAIL sram-enables: the run $(SRAM_ENABLES_RUN) failed, see $(SRAM_ENABLES_LOG)"; exit 1; }
	python3 scripts/sram_enables.py $(SRAM_ENABLES_LOG) --liberty $(MACRO_LIBS) --table $(SRAM_ENABLES_TABLE)
