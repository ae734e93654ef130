# Power of the sustained workload by item, included by the top Makefile after scripts/checks.mk

.PHONY: power-items placed-power

POWER_LEFS = $(CHECK_CELL_LEFS) $(MACRO_LEFS)
POWER_CORNER = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(RELEASE_LIMITS)", "rb"))["power"]["corner"])')
power_items = python3 scripts/power_items.py --lef $(POWER_LEFS) --liberty $(MACRO_LIBS) --limits $(RELEASE_LIMITS)

# Routed block
# The sign-off's own instance table and activity, as make signoff copies them, on the routed netlist.
# The netlist is no prerequisite, so that this never starts a layout stage.
POWER_ITEMS_TABLES ?= $(SIGNOFF_COPY)
POWER_ITEMS_NETLIST ?= $(RELEASE_LAYOUT)/final.v
POWER_ITEMS := $(CHECK_DIR)/power_items.tsv

# After the sign-off, whose tables it reads
PROJECT_CHECKS += power-items

power-items: $(POWER_ITEMS_TABLES)/power/instances.tsv $(POWER_ITEMS_TABLES)/activity/activity.tcl \
    $(POWER_ITEMS_TABLES)/report.json $(RELEASE_LIMITS) scripts/power_items.py
	@mkdir -p $(CHECK_DIR)
	rm -f $(POWER_ITEMS)
	$(power_items) --instances $(POWER_ITEMS_TABLES)/power/instances.tsv \
	  --activity $(POWER_ITEMS_TABLES)/activity/activity.tcl --netlist $(POWER_ITEMS_NETLIST) \
	  --report $(POWER_ITEMS_TABLES)/report.json --output $(POWER_ITEMS)

# First placement
# The workload run of the release's bench on the placed netlist, with the kit's cell models and the
# SRAM models, gives the activity. The timer then prices every instance at the limits' corner with
# wires estimated from placement and ideal clocks, so the clock tree and the hold buffers are not
# yet in the figures.
PLACED_POWER_DIR := $(CHECK_DIR)/placed_power
PLACED_POWER_NETLIST ?= $(RELEASE_PLACED).v
PLACED_POWER_LAYOUT ?= $(RELEASE_PLACED).odb
PLACED_POWER_DESIGN = $(or $(RELEASE_DESIGN),design.json)
PLACED_POWER_MODELS = $(addprefix $(RELEASE_SOURCE)/,$(CHECK_MODELS))
PLACED_POWER_SCOPE = $(PLACED_POWER_BENCH_TOP).dut
PLACED_POWER_SAIF = $(PLACED_POWER_DIR)/workload.saif
PLACED_POWER_ACTIVITY = $(PLACED_POWER_DIR)/activity/activity.tcl
PLACED_POWER_INSTANCES = $(PLACED_POWER_DIR)/power/instances.tsv
PLACED_POWER_SUMMARY = $(PLACED_POWER_DIR)/power/session.tsv
PLACED_POWER_ITEMS = $(PLACED_POWER_DIR)/power_items.tsv

# The release's bench: its top, files, the workload run's plusargs and the period of clk
bench_field = $(shell python3 -c 'import json; design = json.load(open("$(PLACED_POWER_DESIGN)")); $(1)')
PLACED_POWER_BENCH_TOP = $(call bench_field,print(design["bench"]["top"]))
PLACED_POWER_BENCH_FILES = $(call bench_field,print(*design["bench"]["files"]))
PLACED_POWER_RUN = $(call bench_field,print(*[run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=workload"]))
PLACED_POWER_PERIOD = $(call bench_field,print(*[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]))

placed-power: $(PLACED_POWER_NETLIST) $(PLACED_POWER_LAYOUT) $(PLACED_POWER_DESIGN) $(CELL_MODELS) \
    $(RELEASE_LIMITS) $(RELEASE_SDC) scripts/workload_activity.py scripts/instance_power.tcl \
    scripts/apply_activity.tcl scripts/timing_session.tcl scripts/power_items.py
	@test -n "$(PLACED_POWER_RUN)" -a -n "$(PLACED_POWER_PERIOD)" || \
	  { echo "FAIL placed power: $(PLACED_POWER_DESIGN) has no +test=workload run or no period of clk"; exit 1; }
	@mkdir -p $(PLACED_POWER_DIR)/activity $(PLACED_POWER_DIR)/power
	rm -f $(PLACED_POWER_SAIF) $(PLACED_POWER_ACTIVITY) $(PLACED_POWER_INSTANCES) $(PLACED_POWER_SUMMARY) $(PLACED_POWER_ITEMS)
	$(call simulate_netlist,$(PLACED_POWER_BENCH_TOP),$(PLACED_POWER_BENCH_FILES) $(PLACED_POWER_NETLIST) \
	  $(CELL_MODELS) $(PLACED_POWER_MODELS),$(PLACED_POWER_RUN) +period_ns=$(PLACED_POWER_PERIOD) \
	  $(call simulation_activity,$(PLACED_POWER_SAIF),$(PLACED_POWER_SCOPE)),$(PLACED_POWER_DIR)/workload.log)
	grep -E '^(FIGURE|RUN) ' $(PLACED_POWER_DIR)/workload.log
	grep -qx 'BENCH PASS' $(PLACED_POWER_DIR)/workload.log || \
	  { echo "FAIL placed power: no BENCH PASS in $(PLACED_POWER_DIR)/workload.log"; exit 1; }
	python3 scripts/workload_activity.py --saif $(PLACED_POWER_SAIF) --scope $(PLACED_POWER_SCOPE) \
	  --netlist $(PLACED_POWER_NETLIST) --output $(PLACED_POWER_ACTIVITY)
	@$(call timing_session,$(POWER_CORNER),$(PLACED_POWER_LAYOUT),) POWER_ACTIVITY=$(PLACED_POWER_ACTIVITY) \
	  POWER_INSTANCES=$(PLACED_POWER_INSTANCES) POWER_SUMMARY=$(PLACED_POWER_SUMMARY) \
	  $(call run_timer,scripts/instance_power.tcl,$(PLACED_POWER_DIR)/power/session.log)
	$(power_items) --instances $(PLACED_POWER_INSTANCES) --activity $(PLACED_POWER_ACTIVITY) \
	  --netlist $(PLACED_POWER_NETLIST) --session $(PLACED_POWER_SUMMARY) \
	  --note "placed block: wires are estimated from placement and clocks are ideal, so the clock tree, hold buffers and spare cells are not yet in these figures" \
	  --output $(PLACED_POWER_ITEMS)
