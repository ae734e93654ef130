# Upwelling-SLIC build: synthesis, layout, checks and sign-off
# The tools behind each step are named in tools/tools.mk and described in tools/README.rst.

TOP := slic
SDC := constraints/$(TOP).sdc

# Releases
# Release 1.0 is the tree's own design (route-5), and releases 1.1 and 1.2 engineering changes in
# eco/ on the one before. Release 2.0 is the 1.2 GHz speed grade of release 1.2 (grade/), and
# release 1.3 the low-power 1.0 GHz part of release 1.2 (lowpower/), and release 3.0 the compact
# part, release 1.3 in a smaller outline (compact/), release 3.1 the compact part with its
# hold buffers and clock tree recovered (recovery/), release 3.2 release 3.1 with an RTL mend and
# new bench runs (realign/), release 3.3 release 3.2 with three pairing faults mended and new bench
# runs (pairing/), release 3.4 release 3.3 with the stream positions kept across core resets and
# new bench runs (reach/), and release 3.5 release 3.4 with restarted numbering recognised after a
# core reset and new bench runs (restart/), each with a layout of its own. RELEASE picks the release
# that make signoff and the project's checks take, by default the newest (3.5).
RELEASES := 1.0 1.1 1.2 2.0 1.3 3.0 3.1 3.2 3.3 3.4 3.5
RELEASE ?= 3.5
CONFIG_1.0 := signoff/$(TOP).toml
CONFIG_1.1 := signoff/$(TOP)_1_1.toml
CONFIG_1.2 := signoff/$(TOP)_1_2.toml
CONFIG_2.0 := signoff/$(TOP)_1200mhz.toml
CONFIG_1.3 := signoff/$(TOP)_1_3.toml
CONFIG_3.0 := signoff/$(TOP)_compact.toml
CONFIG_3.1 := signoff/$(TOP)_3_1.toml
CONFIG_3.2 := signoff/$(TOP)_3_2.toml
CONFIG_3.3 := signoff/$(TOP)_3_3.toml
CONFIG_3.4 := signoff/$(TOP)_3_4.toml
CONFIG_3.5 := signoff/$(TOP)_3_5.toml
CONFIG = $(or $(CONFIG_$(RELEASE)),$(error RELEASE $(RELEASE) is none of $(RELEASES)))
RELEASE_LAYOUT_1.0 := build/layout
RELEASE_LAYOUT_1.1 := build/eco/1.1/layout
RELEASE_LAYOUT_1.2 := build/eco/1.2/layout
RELEASE_LAYOUT_2.0 := build/grade/layout
RELEASE_LAYOUT_1.3 := build/lowpower/layout
RELEASE_LAYOUT_3.0 := build/compact/layout
RELEASE_LAYOUT_3.1 := build/recovery/layout
RELEASE_LAYOUT_3.2 := build/realign/layout
RELEASE_LAYOUT_3.3 := build/pairing/layout
RELEASE_LAYOUT_3.4 := build/reach/layout
RELEASE_LAYOUT_3.5 := build/restart/layout
RELEASE_LAYOUT = $(RELEASE_LAYOUT_$(RELEASE))
# The tree holds release 1.0's sources, and a patched copy under build/ those of a later one.
RELEASE_SOURCE_1.0 := .
RELEASE_SOURCE_1.1 := build/eco/1.1/source
RELEASE_SOURCE_1.2 := build/eco/1.2/source
RELEASE_SOURCE_2.0 := build/grade/source
RELEASE_SOURCE_1.3 := build/lowpower/source
RELEASE_SOURCE_3.0 := build/compact/source
RELEASE_SOURCE_3.1 := build/recovery/source
RELEASE_SOURCE_3.2 := build/realign/source
RELEASE_SOURCE_3.3 := build/pairing/source
RELEASE_SOURCE_3.4 := build/reach/source
RELEASE_SOURCE_3.5 := build/restart/source
RELEASE_SOURCE = $(RELEASE_SOURCE_$(RELEASE))
# Constraints and limits: the tree's, and the speed grade's, the low-power part's, the compact
# part's and release 3.1's own limits, which releases 3.2 to 3.5 keep
RELEASE_SDC = $(if $(filter 2.0,$(RELEASE)),grade/constraints/$(TOP).sdc,$(SDC))
RELEASE_LIMITS_2.0 := signoff/$(TOP)_1200mhz.limits.toml
RELEASE_LIMITS_1.3 := signoff/$(TOP)_1_3.limits.toml
RELEASE_LIMITS_3.0 := signoff/$(TOP)_compact.limits.toml
RELEASE_LIMITS_3.1 := signoff/$(TOP)_3_1.limits.toml
RELEASE_LIMITS_3.2 := signoff/$(TOP)_3_1.limits.toml
RELEASE_LIMITS_3.3 := signoff/$(TOP)_3_1.limits.toml
RELEASE_LIMITS_3.4 := signoff/$(TOP)_3_1.limits.toml
RELEASE_LIMITS_3.5 := signoff/$(TOP)_3_1.limits.toml
RELEASE_LIMITS = $(or $(RELEASE_LIMITS_$(RELEASE)),signoff/$(TOP).limits.toml)
# Placement under the layout checks: route-5's for the releases built on it, else the release's own
RELEASE_PLACED_2.0 := build/grade/layout/placed
RELEASE_PLACED_1.3 := build/lowpower/layout/placed
RELEASE_PLACED_3.0 := build/compact/layout/placed
RELEASE_PLACED_3.1 := build/recovery/layout/placed
RELEASE_PLACED_3.2 := build/realign/layout/placed
RELEASE_PLACED_3.3 := build/pairing/layout/placed
RELEASE_PLACED_3.4 := build/reach/layout/placed
RELEASE_PLACED_3.5 := build/restart/layout/placed
RELEASE_PLACED = $(or $(RELEASE_PLACED_$(RELEASE)),build/layout/placed)

# What a release's sign-off reads: its layout, the layout that its frozen comparison starts from
# (none for release 3.0, whose outline changes) and, after release 1.0, its patched copy with its
# design.json and synthesis.
FROZEN_START_1.1 := $(RELEASE_LAYOUT_1.0)/final.def
FROZEN_START_1.2 := $(RELEASE_LAYOUT_1.1)/final.def
FROZEN_START_2.0 := $(RELEASE_LAYOUT_1.2)/final.def
FROZEN_START_1.3 := $(RELEASE_LAYOUT_1.2)/final.def
FROZEN_START_3.1 := $(RELEASE_LAYOUT_3.0)/final.def
FROZEN_START_3.2 := $(RELEASE_LAYOUT_3.1)/final.def
FROZEN_START_3.3 := $(RELEASE_LAYOUT_3.2)/final.def
FROZEN_START_3.4 := $(RELEASE_LAYOUT_3.3)/final.def
FROZEN_START_3.5 := $(RELEASE_LAYOUT_3.4)/final.def
release_inputs = $(RELEASE_LAYOUT_$(1))/final.def $(RELEASE_LAYOUT_$(1))/final.gds $(FROZEN_START_$(1)) \
  $(if $(filter-out 1.0,$(1)),eco-source-$(1))
RELEASE_INPUTS = $(call release_inputs,$(RELEASE))
RELEASE_DESIGN_1.1 := build/eco/1.1/design.json
RELEASE_DESIGN_1.2 := build/eco/1.2/design.json
RELEASE_DESIGN_2.0 := build/grade/design.json
RELEASE_DESIGN_1.3 := build/lowpower/design.json
RELEASE_DESIGN_3.0 := build/compact/design.json
RELEASE_DESIGN_3.1 := build/recovery/design.json
RELEASE_DESIGN_3.2 := build/realign/design.json
RELEASE_DESIGN_3.3 := build/pairing/design.json
RELEASE_DESIGN_3.4 := build/reach/design.json
RELEASE_DESIGN_3.5 := build/restart/design.json
RELEASE_DESIGN = $(RELEASE_DESIGN_$(RELEASE))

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

.PHONY: all synth equivalence equivalence-placed equivalence-netlist equivalence-final early bench ci signoff signoff-all FORCE
.DELETE_ON_ERROR:
MAKEFLAGS += --no-print-directory

all: synth

FORCE:

include tools/tools.mk
-include flow/layout.mk
include flow/handoff.mk
include eco/eco.mk
include grade/grade.mk
include lowpower/lowpower.mk
include compact/compact.mk
include recovery/recovery.mk
include realign/realign.mk
include pairing/pairing.mk
include reach/reach.mk
include restart/restart.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff_checks.mk
include scripts/spares.mk
include scripts/formal.mk
include scripts/identities.mk
include scripts/read_window.mk
include scripts/sram_enables.mk
include scripts/scan_hops.mk

# Synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Equivalence with the RTL
$(eval $(call equivalence_job,synth,$(SYNTH_NETLIST),))
equivalence: $(EQUIV_DIR)/synth/pass

ifdef PLACED_NETLIST
$(eval $(call equivalence_job,placed,$(PLACED_NETLIST),scan_out))
equivalence-placed: $(EQUIV_DIR)/placed/pass
endif

# Any netlist that EQUIV_NETLIST names, against this tree's RTL
ifdef EQUIV_NETLIST
$(eval $(call equivalence_job,netlist,$(EQUIV_NETLIST),scan_out))
equivalence-netlist: $(EQUIV_DIR)/netlist/pass
endif

# The routed block of the release, against its own RTL: this tree's for release 1.0, else its
# patched copy's, whose synthesis gives the proof its hints. The spare flops that a release took
# keep their spare names in the layout, so the proof reads a copy of the netlist in which they
# carry the names of their registers (eco/RELEASE/registers.tsv).
EQUIV_FINAL_NETLIST = $(RELEASE_LAYOUT)/final$(if $(wildcard eco/$(RELEASE)/registers.tsv),_registers).v

build/eco/%/layout/final_registers.v: build/eco/%/layout/final.v eco/%/registers.tsv scripts/name_spare_registers.py
	python3 scripts/name_spare_registers.py $< eco/$*/registers.tsv $@

# A copy's proof of another netlist runs in the same folder, so an earlier pass is removed first.
equivalence-final: $(EQUIV_FINAL_NETLIST) $(RELEASE_INPUTS)
	rm -f $(RELEASE_SOURCE)/$(EQUIV_DIR)/netlist/pass
	$(MAKE) -C $(RELEASE_SOURCE) equivalence-netlist EQUIV_NETLIST=$(abspath $(EQUIV_FINAL_NETLIST))
PROJECT_CHECKS += equivalence-final

# Sign-off checks
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench: $(RELEASE_DESIGN)
	signoff run $(CONFIG) --only $(BENCH_CHECKS)

# The placement of the tree's RTL is release 1.0's; the speed grade, the low-power and the compact
# parts and releases 3.1 to 3.5 have their own.
EARLY_CONFIG = $(if $(filter 2.0 1.3 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE)),$(CONFIG_$(RELEASE)),$(CONFIG_1.0))

early: $(RELEASE_PLACED).def $(RELEASE_DESIGN)
	signoff run $(EARLY_CONFIG) --early $<

# The project's own checks join by PROJECT_CHECKS += target. A failing check or sign-off still
# runs the rest, and the target fails.
PROJECT_CHECKS ?=

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# The sign-off exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL too, so its last line is read, and any
# verdict but SIGNOFF PASS fails the target.
SIGNOFF_LOG = build/signoff_$(RELEASE).log
signoff_passed = tail -1 $(1) | grep -qx 'SIGNOFF PASS .*'

# The placement of the release's RTL serves the planted faults of the layout checks.
signoff: handoff $(RELEASE_PLACED).def $(RELEASE_INPUTS) $(SIGNOFF_INPUTS)
	status=0; signoff run $(CONFIG) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; cat $(SIGNOFF_LOG); \
	$(call signoff_passed,$(SIGNOFF_LOG)) || { echo "FAIL release $(RELEASE) is not signed off"; status=1; }; \
	$(MAKE) signoff-tables || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

# Every release's sign-off, at most five side by side, each with its own output folder, then the
# project's checks of the release that RELEASE names. scripts/signoff_all.py starts a sign-off only
# while the runs' memory budgets, the free memory and the disk hold one more, and gives each run its
# share of the SIGNOFF_ALL_CORES cores (-j), fewer where the budget of more cores would not fit. It
# starts fewer runs at once rather than give a run less than four cores. The
# sign-off plants each fault in a copy of the project under /var/tmp, as many copies at once as it
# has cores, and no setting moves them, so the space there for the copies and every run's output
# folder is checked before any run starts. The runs' logs, the schedule, the memory log and the
# peak memory (peak_memory.txt) go in SIGNOFF_ALL_LOGS. Any verdict but SIGNOFF PASS, or any swap in
# use, fails the target, and the project's checks are skipped when no run could start (exit 2).
SIGNOFF_ALL_CORES ?= $(shell nproc)
SIGNOFF_ALL_LOGS := build/signoff_all

# The hand-off views of each release serve its sign-off's planted faults.
HANDOFF_RELEASES := $(addprefix handoff-,$(RELEASES))
.PHONY: $(HANDOFF_RELEASES)

$(HANDOFF_RELEASES): handoff-%:
	$(MAKE) handoff RELEASE=$*

signoff-all: $(HANDOFF_RELEASES) place grade-place lowpower-place compact-place recovery-place realign-place pairing-place reach-place restart-place $(foreach release,$(RELEASES),$(call release_inputs,$(release)))
	status=0; python3 scripts/signoff_all.py --cores $(SIGNOFF_ALL_CORES) --logs $(SIGNOFF_ALL_LOGS) \
	  --signoff-flags='$(SIGNOFF_FLAGS)' $(foreach release,$(RELEASES),$(release)=$(CONFIG_$(release))) \
	  || status=$$?; [ $$status -ne 2 ] || exit 2; \
	$(MAKE) signoff-tables || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

# Continuous integration, in order, stopping at the first failure
# The bench checks, the four-state runs and the identities take the newest release's patched RTL,
# and the flow through placement, the early sign-off and the equivalence of the placed netlist its
# layout.
ci:
	$(MAKE) bench
	$(MAKE) -C $(RELEASE_SOURCE) fourstate bench-fourstate
	$(MAKE) check-identities
	$(MAKE) restart-place
	$(MAKE) check-floorplan
	$(MAKE) scan-sim
	$(MAKE) early
	$(MAKE) equivalence-restart-placed
