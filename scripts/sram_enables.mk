# SRAM clock edges of release 1.3 on the workload, included by the top Makefile after scripts/read_window.mk

# The workload runs on the release's copy with a counter bound into each SRAM model, which counts
# the rising edges at the macro's own clock pin. The table and the expected clock-pin power are
# figures of the typical-only SRAM model, so they are estimates.
SRAM_ENABLES_DIR := build/checks/1.3/sram_enables
SRAM_ENABLES_TABLE := build/checks/1.3/sram_enables.tsv
SRAM_ENABLES_COUNTER := tests/sram_enables/sram_edge_counter.sv
SRAM_ENABLES_RUN := +test=workload
SRAM_ENABLES_LOG = $(SRAM_ENABLES_DIR)/$(patsubst +test=%,%,$(SRAM_ENABLES_RUN)).log

LP_RTL = $(call design_list,$(LP_SOURCE)/design.json,["files"])
LP_BENCH_TOP = $(call design_list,$(LP_SOURCE)/design.json,["bench"]["top"])
LP_BENCH_FILES = $(call design_list,$(LP_SOURCE)/design.json,["bench"]["files"])

.PHONY: sram-enables
ifeq ($(RELEASE),1.3)
PROJECT_CHECKS += sram-enables
endif

sram-enables: $(LP_SOURCE)/design.json $(SRAM_ENABLES_COUNTER) scripts/sram_enables.py
	@mkdir -p $(SRAM_ENABLES_DIR)
	rm -f $(SRAM_ENABLES_LOG) $(SRAM_ENABLES_TABLE)
	( cd $(LP_SOURCE) && $(call simulate_rtl,$(LP_BENCH_TOP),$(LP_BENCH_FILES) $(LP_RTL) $(CHECK_MODELS) \
	  tests/models/ICGx1_ASAP7_75t_L.v $(abspath $(SRAM_ENABLES_COUNTER)),$(SRAM_ENABLES_RUN) +period_ns=1,$(abspath $(SRAM_ENABLES_LOG))) ) \
	  || { echo "FAIL sram-enables: the run $(SRAM_ENABLES_RUN) failed, see $(SRAM_ENABLES_LOG)"; exit 1; }
	python3 scripts/sram_enables.py $(SRAM_ENABLES_LOG) --liberty $(MACRO_LIBS) --table $(SRAM_ENABLES_TABLE)
