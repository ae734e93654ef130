# SRAM read window of releases 1.3 and 3.0 to 3.5, included by the top Makefile after
# scripts/checks.mk

# Release 1.3 gates each SRAM clock with its enable, so a macro's read data hold until its next
# access, where the locked model makes them unknown after any edge with ce low. A check copy of the
# release's sources takes tests/readwindow/read_window.patch, which gives that guard back on the free
# clock, and every bench run and both four-state starts must still pass on it, with a monitor bound
# into each consumer that stops at the first unknown word it takes. Releases 3.0 and 3.1, the compact
# part and its recovery, are checked on their own copies of the same sources, and releases 3.2 to 3.5
# on their mended copies; any other release takes release 1.3's.
READ_WINDOW_FROM_3.0 := $(CP_SOURCE)
READ_WINDOW_FROM_3.1 := $(RC_SOURCE)
READ_WINDOW_FROM_3.2 := $(RL_SOURCE)
READ_WINDOW_FROM_3.3 := $(PR_SOURCE)
READ_WINDOW_FROM_3.4 := $(RH_SOURCE)
READ_WINDOW_FROM_3.5 := $(RS_SOURCE)
READ_WINDOW_RELEASE := $(if $(READ_WINDOW_FROM_$(RELEASE)),$(RELEASE),1.3)
READ_WINDOW_FROM := $(or $(READ_WINDOW_FROM_$(RELEASE)),$(LP_SOURCE))
READ_WINDOW_DIR := build/checks/$(READ_WINDOW_RELEASE)/read_window
READ_WINDOW_SOURCE := $(READ_WINDOW_DIR)/source
READ_WINDOW_PATCH := tests/readwindow/read_window.patch
READ_WINDOW_MONITOR := tests/readwindow/read_window_monitor.sv
READ_WINDOW_MODELS := $(CHECK_MODELS) tests/models/ICGx1_ASAP7_75t_L.v

# $(1): design.json, $(2): its field
design_list = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))$(2); print(*v if isinstance(v, list) else [v])' $(1))

# The copy's lists are read when the recipe runs, after the copy is made.
READ_WINDOW_RTL = $(call design_list,$(READ_WINDOW_SOURCE)/design.json,["files"])
READ_WINDOW_BENCH_TOP = $(call design_list,$(READ_WINDOW_SOURCE)/design.json,["bench"]["top"])
READ_WINDOW_BENCH_FILES = $(call design_list,$(READ_WINDOW_SOURCE)/design.json,["bench"]["files"])
READ_WINDOW_RUNS = $(call design_list,$(READ_WINDOW_SOURCE)/design.json,["bench"]["plusargs"])
READ_WINDOW_ORDERS := core_first apb_first

.PHONY: check-read-window

$(READ_WINDOW_SOURCE)/design.json: $(READ_WINDOW_FROM)/design.json $(READ_WINDOW_PATCH)
	rm -rf $(READ_WINDOW_SOURCE)
	mkdir -p $(READ_WINDOW_SOURCE)
	tar -C $(READ_WINDOW_FROM) --exclude=./build -cf - . | tar -x -C $(READ_WINDOW_SOURCE)
	patch -p1 -s --no-backup-if-mismatch -d $(READ_WINDOW_SOURCE) < $(READ_WINDOW_PATCH) \
	  || { echo "FAIL read window: $(READ_WINDOW_PATCH) does not apply to release $(READ_WINDOW_RELEASE)"; exit 1; }
	touch $@

# A run passes when the simulator ends cleanly with the run's pass line and both monitors have
# reported. Each run goes on after a failure, so that every failing run is named.
# $(1): simulator status, $(2): pass line, $(3): log, $(4): run
read_window_judge = \
  monitors=$$(grep -c '^READ WINDOW MONITOR' $(3)); \
  if [ $(1) = 0 ] && grep -qx '$(2)' $(3) && [ $$monitors = 2 ]; then \
    echo "$(4): $(2), valid edges checked $$(sed -n 's/^READ WINDOW MONITOR .*\.\(u_[a-z_]*\)\.u_read_window_monitor: \([0-9]*\) valid edges checked$$/\1 \2/p' $(3) | paste -sd ' ')"; \
  else \
    grep -m 4 -E 'FAIL|ERROR|[Ee]rror' $(3) || tail -5 $(3); \
    [ $$monitors = 2 ] || echo "$(4): $$monitors of 2 read-window monitors reported"; \
    echo "FAIL read window: $(4), see $(3)"; status=1; \
  fi

check-read-window: $(READ_WINDOW_SOURCE)/design.json
	rm -f $(READ_WINDOW_DIR)/*.log
	@status=0; count=0; \
	for run in $(READ_WINDOW_RUNS); do \
	  log=$(abspath $(READ_WINDOW_DIR))/$${run#+test=}.log; count=$$((count + 1)); \
	  ( cd $(READ_WINDOW_SOURCE) && $(call simulate_rtl,$(READ_WINDOW_BENCH_TOP),$(READ_WINDOW_BENCH_FILES) \
	    $(READ_WINDOW_RTL) $(READ_WINDOW_MODELS) $(READ_WINDOW_MONITOR),$$run +period_ns=1,$$log) ) > /dev/null; \
	  simulated=$$?; $(call read_window_judge,$$simulated,BENCH PASS,$$log,$$run); \
	done; \
	for order in $(READ_WINDOW_ORDERS); do \
	  log=$(abspath $(READ_WINDOW_DIR))/fourstate_$$order.log; count=$$((count + 1)); \
	  ( cd $(READ_WINDOW_SOURCE) && $(call simulate_rtl,fourstate_tb,tests/fourstate/fourstate_tb.sv \
	    $(READ_WINDOW_RTL) $(READ_WINDOW_MODELS) $(READ_WINDOW_MONITOR),+order=$$order,$$log) ) > /dev/null; \
	  simulated=$$?; $(call read_window_judge,$$simulated,FOURSTATE PASS,$$log,four-state start $$order); \
	done; \
	if [ $$status = 0 ]; then echo "PASS read window: $$count runs of release $(READ_WINDOW_RELEASE) take SRAM read data only in the cycle after a read"; \
	else echo "FAIL read window: release $(READ_WINDOW_RELEASE) takes SRAM read data outside the cycle after a read, or a run failed"; fi; \
	exit $$status

ifneq ($(filter 1.3 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),)
PROJECT_CHECKS += check-read-window
endif
