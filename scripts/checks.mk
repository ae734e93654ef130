# Project checks beyond sign-off, included by the top Makefile after its platform paths and tools

include tools/checks_tools.mk

CHECK_DIR := build/checks/$(RELEASE)

# Layout under check, the placed one until the routed views exist
CHECK_NETLIST ?= $(RELEASE_PLACED).v
CHECK_DEF ?= $(RELEASE_PLACED).def
CHECK_LAYOUT ?= $(RELEASE_PLACED).odb
CHECK_SPEF ?=

CHECK_CELL_LEFS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_MODELS := tests/models/fakeram_256x128.v tests/models/fakeram7_128x64.v

# $(1): corner (SS, TT or FF)
check_corner_libs = $(foreach flavour,LVT SLVT RVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  SEQ_$(flavour)_$(1)_nldm_220123.lib SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))

# Sign-off tables
# The sign-off empties its output folder on every run, and its fault copies keep only report.json
# of it, so make signoff copies the tables that our checks read into our own folder. final-report
# and path-classes fail on a copy whose report.json names another DEF.
SIGNOFF_OUTPUT ?= build/signoff/$(basename $(notdir $(CONFIG)))
SIGNOFF_COPY := $(CHECK_DIR)/signoff
SIGNOFF_TABLES := report.json power/power.tcl power/instances.tsv activity/activity.tcl \
  $(foreach corner,SS TT FF,timing/func/$(corner)/sta.tsv timing/func/$(corner)/effective.sdc)

.PHONY: signoff-tables

signoff-tables:
	rm -rf $(SIGNOFF_COPY)
	@for table in $(SIGNOFF_TABLES); do \
	  mkdir -p $(SIGNOFF_COPY)/$$(dirname $$table) && cp $(SIGNOFF_OUTPUT)/$$table $(SIGNOFF_COPY)/$$table || exit 1; \
	done
	@echo "copied $(words $(SIGNOFF_TABLES)) sign-off tables from $(SIGNOFF_OUTPUT) to $(SIGNOFF_COPY)"

# Sign-off output of the layout under check, whose timing tables the path classes are compared with;
# no comparison when empty
CHECK_SIGNOFF ?=

.PHONY: checks checks-final scan-sim fourstate bench-fourstate slvt-share regfile-report path-classes worst-paths final-report

# The checks run one after the other, each with its own threads.
.NOTPARALLEL: checks layout-checks
checks: layout-checks fourstate bench-fourstate
layout-checks: scan-sim slvt-share regfile-report path-classes

# The routed block of the release, as sign-off takes it, with the hand-off SPEF of each corner and
# the sign-off's own tables, and the release's RTL in four states
PROJECT_CHECKS += checks-final

checks-final: $(RELEASE_DESIGN)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-checks CHECK_NETLIST=$(RELEASE_LAYOUT)/final.v \
	  CHECK_DEF=$(RELEASE_LAYOUT)/final.def CHECK_LAYOUT=$(RELEASE_LAYOUT)/final.odb \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef CHECK_SPEF_TT=$(HANDOFF_DIR)/$(TOP)_typical.spef \
	  CHECK_SPEF_FF=$(HANDOFF_DIR)/$(TOP)_fast.spef CHECK_SIGNOFF=$(SIGNOFF_COPY)
	$(MAKE) -C $(RELEASE_SOURCE) fourstate bench-fourstate

# Timer sessions
# $(1): corner (SS, TT or FF), $(2): layout, $(3): SPEF, or nothing for placement estimates. Each
# session reads one corner, because several corners in one session share the slow clock latencies.
CHECK_CORNERS := SS TT FF
timing_session = echo "timer at $(1): $(2) $(3)"; TIMING_CORNER=$(1) TIMING_DESIGN=$(2) TIMING_SPEF=$(3) TIMING_SDC=$(RELEASE_SDC) \
  TIMING_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" TIMING_LIBS="$(call check_corner_libs,$(1)) $(MACRO_LIBS)" \
  TIMING_RC=$(PLATFORM_DIR)/setRC.tcl

# A corner takes the SPEF that CHECK_SPEF_SS, CHECK_SPEF_TT or CHECK_SPEF_FF names, else CHECK_SPEF.
check_spef = $(or $(CHECK_SPEF_$(1)),$(CHECK_SPEF))
CHECK_SPEFS = $(foreach corner,$(CHECK_CORNERS),$(call check_spef,$(corner)))

# Scan shift
SCAN_DIR := $(CHECK_DIR)/scan
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

scan-sim: $(CHECK_NETLIST) $(CELL_MODELS) tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) \
	  --table $(SCAN_DIR)/chains.hex
	$(call simulate_netlist,scan_shift_tb,tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(CHECK_MODELS),\
	  +chains=$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/simulation.log)
	grep -E '^chain ' $(SCAN_DIR)/simulation.log
	grep -x 'SCAN SHIFT PASS' $(SCAN_DIR)/simulation.log

# Four-state start, once for each order in which the resets are released
FOURSTATE_DIR := $(CHECK_DIR)/fourstate
FOURSTATE_RTL ?= $(RTL_FILES)
FOURSTATE_SOURCES = tests/fourstate/fourstate_tb.sv $(FOURSTATE_RTL) $(CHECK_MODELS) tests/models/ICGx1_ASAP7_75t_L.v

fourstate: $(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv
	@mkdir -p $(FOURSTATE_DIR)
	$(call simulate_rtl,fourstate_tb,$(FOURSTATE_SOURCES),+order=core_first,$(FOURSTATE_DIR)/core_first.log)
	grep -x 'FOURSTATE PASS' $(FOURSTATE_DIR)/core_first.log
	$(call simulate_rtl,fourstate_tb,$(FOURSTATE_SOURCES),+order=apb_first,$(FOURSTATE_DIR)/apb_first.log)
	grep -x 'FOURSTATE PASS' $(FOURSTATE_DIR)/apb_first.log

# The bench in four states
# The sign-off runs the bench in two states; this runs every one of its runs in the four-state
# simulator as well, so that an X that two states would hide fails here.
BENCH_FOURSTATE_DIR := $(CHECK_DIR)/bench_fourstate
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_RUNS := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"])')
BENCH_PERIOD_NS ?= 1

bench-fourstate: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_FOURSTATE_DIR)
	@for run in $(BENCH_RUNS); do \
	  log=$(BENCH_FOURSTATE_DIR)/$${run#+test=}.log; \
	  $(call simulate_rtl,$(BENCH_TOP),$(BENCH_FILES) $(RTL_FILES) $(CHECK_MODELS) tests/models/ICGx1_ASAP7_75t_L.v,$$run +period_ns=$(BENCH_PERIOD_NS),$$log); \
	  tail -1 $$log | grep -qx 'BENCH PASS' || { grep -m 8 '^ERROR' $$log; echo "$$run: no BENCH PASS in $$log"; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done

# One run of the bench in four states on the release's own sources, at the release's clock period,
# with its summary lines (make RELEASE=1.2 bench-run BENCH_RUN=stall)
BENCH_RUN ?= workload
BENCH_RUN_DESIGN = $(or $(RELEASE_DESIGN),design.json)
BENCH_RUN_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_RUN_DESIGN))

.PHONY: bench-run
bench-run: $(RELEASE_DESIGN)
	$(MAKE) -C $(RELEASE_SOURCE) bench-fourstate BENCH_RUNS=+test=$(BENCH_RUN) BENCH_PERIOD_NS=$(BENCH_RUN_PERIOD_NS)
	@grep '^RUN ' $(RELEASE_SOURCE)/$(BENCH_FOURSTATE_DIR)/$(BENCH_RUN).log

# SLVT share
slvt-share: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/slvt_share.py --def $(CHECK_DEF) --lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) \
	  > $(CHECK_DIR)/slvt_share.txt; status=$$?; cat $(CHECK_DIR)/slvt_share.txt; exit $$status

# Register-file slack and area
# A routed layout is timed with its extracted parasitics (CHECK_SPEF), a placed one with estimates.
REGFILE_DIR := $(CHECK_DIR)/regfile

regfile-report: $(CHECK_LAYOUT) $(CHECK_SPEFS) $(RELEASE_SDC) scripts/timing_session.tcl
	@mkdir -p $(REGFILE_DIR)
	rm -f $(REGFILE_DIR)/*.tsv $(CHECK_DIR)/regfile_report.txt
	@$(foreach corner,$(CHECK_CORNERS),$(call timing_session,$(corner),$(CHECK_LAYOUT),$(call check_spef,$(corner))) \
	  REGFILE_TABLE=$(REGFILE_DIR)/$(corner).tsv $(call run_timer,scripts/regfile_report.tcl,$(REGFILE_DIR)/$(corner).log);)
	python3 scripts/regfile_report.py $(foreach corner,$(CHECK_CORNERS),$(REGFILE_DIR)/$(corner).tsv) \
	  --report $(CHECK_DIR)/regfile_report.txt

# Timing by path class
PATH_CLASSES_DIR := $(CHECK_DIR)/path_classes

path-classes: $(CHECK_LAYOUT) $(CHECK_SPEFS) $(RELEASE_SDC) scripts/timing_session.tcl
	@mkdir -p $(PATH_CLASSES_DIR)
	rm -f $(PATH_CLASSES_DIR)/*.tsv $(CHECK_DIR)/path_classes.txt
	@$(foreach corner,$(CHECK_CORNERS),$(call timing_session,$(corner),$(CHECK_LAYOUT),$(call check_spef,$(corner))) \
	  PATH_CLASSES_OUTPUT=$(PATH_CLASSES_DIR)/$(corner).tsv \
	  PATH_CLASSES_SIGNOFF=$(if $(CHECK_SIGNOFF),$(CHECK_SIGNOFF)/timing/func/$(corner)/sta.tsv) \
	  $(call run_timer,scripts/path_classes.tcl,$(PATH_CLASSES_DIR)/$(corner).log);)
	python3 scripts/path_classes.py $(foreach corner,$(CHECK_CORNERS),$(PATH_CLASSES_DIR)/$(corner).tsv) \
	  $(if $(CHECK_SIGNOFF),--signoff $(CHECK_SIGNOFF) --def $(CHECK_DEF)) --report $(CHECK_DIR)/path_classes.txt

# Worst setup paths at the slow corner, with each cell's fanout, load and slew
WORST_PATHS := $(CHECK_DIR)/worst_paths_SS.txt

worst-paths: $(CHECK_LAYOUT) $(call check_spef,SS) $(RELEASE_SDC) scripts/timing_session.tcl scripts/worst_paths.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call timing_session,SS,$(CHECK_LAYOUT),$(call check_spef,SS)) WORST_PATHS_OUTPUT=$(WORST_PATHS) \
	  $(call run_timer,scripts/worst_paths.tcl,$(CHECK_DIR)/worst_paths_SS.log)
	@head -2 $(CHECK_DIR)/worst_paths_SS.log; tail -20 $(WORST_PATHS)

# Hand-off figures
# The layout being handed off, with its own SPEF at each corner and the sign-off of the same layout.
FINAL_LAYOUT ?= $(RELEASE_LAYOUT)/final.odb
FINAL_DEF ?= $(RELEASE_LAYOUT)/final.def
FINAL_NETLIST ?= $(RELEASE_LAYOUT)/final.v
FINAL_SPEF_SS ?= $(HANDOFF_DIR)/$(TOP)_slow.spef
FINAL_SPEF_TT ?= $(HANDOFF_DIR)/$(TOP)_typical.spef
FINAL_SPEF_FF ?= $(HANDOFF_DIR)/$(TOP)_fast.spef
FINAL_SIGNOFF ?= $(SIGNOFF_COPY)
FINAL_REPORT ?= $(CHECK_DIR)/final_report.txt
FINAL_DIR := $(CHECK_DIR)/final_report

FINAL_ACTIVITY = $(FINAL_SIGNOFF)/activity/activity.tcl

# The power at each corner applies the activity of the sign-off's own power check, and must come
# within a set tolerance of the sign-off's power at SS.
final-report: $(FINAL_LAYOUT) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF_SS) $(FINAL_SPEF_TT) $(FINAL_SPEF_FF) \
    $(FINAL_SIGNOFF)/report.json $(FINAL_ACTIVITY) $(RELEASE_LIMITS) $(RELEASE_SDC) scripts/timing_session.tcl
	@mkdir -p $(FINAL_DIR) $(dir $(FINAL_REPORT))
	rm -f $(FINAL_DIR)/*.tsv $(FINAL_REPORT)
	@$(foreach corner,$(CHECK_CORNERS),$(call timing_session,$(corner),$(FINAL_LAYOUT),$(FINAL_SPEF_$(corner))) \
	  LATENCY_TABLE=$(FINAL_DIR)/$(corner).tsv $(call run_timer,scripts/clock_latency.tcl,$(FINAL_DIR)/$(corner).log);)
	@$(foreach corner,$(CHECK_CORNERS),$(call timing_session,$(corner),$(FINAL_LAYOUT),$(FINAL_SPEF_$(corner))) \
	  POWER_ACTIVITY=$(FINAL_ACTIVITY) POWER_TABLE=$(FINAL_DIR)/power_$(corner).tsv \
	  $(call run_timer,scripts/corner_power.tcl,$(FINAL_DIR)/power_$(corner).log);)
	python3 scripts/final_report.py --latency $(foreach corner,$(CHECK_CORNERS),$(FINAL_DIR)/$(corner).tsv) \
	  --power $(foreach corner,$(CHECK_CORNERS),$(FINAL_DIR)/power_$(corner).tsv) \
	  --signoff $(FINAL_SIGNOFF) --def $(FINAL_DEF) --limits $(RELEASE_LIMITS) --netlist $(FINAL_NETLIST) \
	  --lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) --report $(FINAL_REPORT)

# After the sign-off, whose output it reads
PROJECT_CHECKS += final-report

# Scan chains of the routed block
# Releases 3.1 to 3.5 order their chains on the clock tree, after the placement that
# check-floorplan reads, so the same chain rules are held on the routed DEF, whose chains are the
# ones released.
CHAIN_CHECK_RELEASES := 3.1 3.2 3.3 3.4 3.5
CHAIN_CHECK_DEF ?= $(RELEASE_LAYOUT)/final.def
CHAIN_CHECK_REPORT := $(CHECK_DIR)/chains.txt

ifneq ($(filter $(RELEASE),$(CHAIN_CHECK_RELEASES)),)
PROJECT_CHECKS += check-chains
endif

.PHONY: check-chains
check-chains: $(CHAIN_CHECK_DEF) scripts/check_floorplan.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py --scan-only --def $(CHAIN_CHECK_DEF) > $(CHAIN_CHECK_REPORT); \
	  status=$$?; cat $(CHAIN_CHECK_REPORT); exit $$status

# Gated SRAM clocks of releases 1.3 and 3.0 to 3.5
# make signoff takes the routed block with the hand-off SPEF of each corner. A CHECK_LAYOUT given on
# the command line takes its place, timed on estimates unless CHECK_SPEF or CHECK_SPEF_SS, _TT and
# _FF name its parasitics, so that a clock-tree layout can be read before routing.
SRAM_CLOCKS_DIR := $(CHECK_DIR)/sram_clocks
SRAM_CLOCKS_REPORT := $(CHECK_DIR)/sram_clocks.txt

ifneq ($(filter command line environment,$(origin CHECK_LAYOUT)),)
SRAM_CLOCKS_LAYOUT = $(CHECK_LAYOUT)
sram_clocks_spef = $(call check_spef,$(1))
else
SRAM_CLOCKS_LAYOUT = $(FINAL_LAYOUT)
sram_clocks_spef = $(FINAL_SPEF_$(1))
endif

ifneq ($(filter 1.3 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),)
PROJECT_CHECKS += sram-clocks
endif

# A session that stops leaves no table, and the report fails on that corner after running the rest.
.PHONY: sram-clocks
sram-clocks: $(SRAM_CLOCKS_LAYOUT) $(foreach corner,$(CHECK_CORNERS),$(call sram_clocks_spef,$(corner))) \
    $(RELEASE_SDC) $(MACRO_LIBS) scripts/timing_session.tcl scripts/sram_clocks.tcl scripts/sram_clocks.py
	@mkdir -p $(SRAM_CLOCKS_DIR)
	rm -f $(SRAM_CLOCKS_DIR)/*.tsv $(SRAM_CLOCKS_DIR)/*.log $(SRAM_CLOCKS_REPORT)
	@$(foreach corner,$(CHECK_CORNERS),($(call timing_session,$(corner),$(SRAM_CLOCKS_LAYOUT),$(call sram_clocks_spef,$(corner))) \
	  SRAM_CLOCKS_TABLE=$(SRAM_CLOCKS_DIR)/$(corner).tsv \
	  $(call run_timer,scripts/sram_clocks.tcl,$(SRAM_CLOCKS_DIR)/$(corner).log));)
	python3 scripts/sram_clocks.py --tables $(foreach corner,$(CHECK_CORNERS),$(SRAM_CLOCKS_DIR)/$(corner).tsv) \
	  --logs $(foreach corner,$(CHECK_CORNERS),$(SRAM_CLOCKS_DIR)/$(corner).log) --liberty $(MACRO_LIBS) \
	  --report $(SRAM_CLOCKS_REPORT)
