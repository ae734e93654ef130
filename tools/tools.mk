# Tool names, their commands and options; included by the top Makefile

# Programs
SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

SYNTH_THREADS := 8
LAYOUT_THREADS ?= 8

# Layout
# The flow's make gets the router by its full path, because an empty OPENROAD_EXE silently falls
# back to another program.
ROUTER_PATH = $(or $(shell command -v $(ROUTER)),$(error $(ROUTER) is not on PATH))
ROUTER_FLAGS = -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
ORFS_TOOLS = OPENROAD_EXE=$(ROUTER_PATH) NUM_CORES=$(LAYOUT_THREADS)

# Timer
# The router's timer counts the inputs of a gate that carry one signal as switching together, and
# the sign-off's takes them one by one. This setting times them as the sign-off does.
TIMER_SIGNOFF_SETTINGS := set_joint_inputs 0

# Extraction
# The hand-off parasitics are extracted in OpenROAD. The router's own extraction takes no via
# resistance and, on route-5, read 13% more wire capacitance than the sign-off's, which left the
# Liberty models up to 10 ps off the sign-off's port slacks.
EXTRACTOR := openroad
EXTRACTOR_FLAGS = -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# Clock tree
# The tree builder spends skew on timing unless it is bounded, so the skew bound is the router's own option.
CTS_TREE_OPTIONS := -max_skew 40
# At 833 ps the speed grade's worst paths lost 38 to 48 ps to skew between clock gates whose
# branches had one and two buffer levels, within the 40 ps bound, so its bound is tighter.
GRADE_CTS_TREE_OPTIONS := -max_skew 20

# Synthesis
SYNTH_DIR := build/synth
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
SYNTH_VERSION = $(shell $(SYNTH) --version)

$(SYNTH_STAMP): FORCE
	@python3 scripts/content_stamp.py $@ $(RTL_FILES) tools/synth.tcl $(SDC) $(LVT_SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- "$(SYNTH_VERSION)" $(TOP) $(SYNTH_THREADS)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC) SYNTH_LIBS="$(LVT_SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	SLIC_MODE=func $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cp $(SDC) $(SYNTH_SDC)

# Equivalence
# The checker refuses paths through a symbolic link (build/ may be one) and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/ below it.
EQUIV_DIR := build/c1/eqcheck

# $(1): job name, $(2): netlist, $(3): output ports that only the netlist drives (scan)
# Where the reference holds an x (an out-of-range read, for example), the job takes golden_x: dont_care,
# as gatesyn ref advises. With golden_x: free the search on this design ran out of its 20 minutes.
define equivalence_job
$(EQUIV_DIR)/$(1)/pass: $(2) $(SYNTH_STAMP)
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LVT_SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(3)) \
	    --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	python3 scripts/drop_output_ports.py $(2) $(EQUIV_DIR)/$(1)/in/net.v $(3)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/$(1)/in/ref.findings; then golden_x=dont_care; fi; \
	printf '%s\n' \
	    'input_paths:' \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    'verilog_design1_top: $(TOP)' \
	    'verilog_design2_top: $(TOP)' \
	    'liberty_files: [$(subst $(space),$(comma) ,$(strip $(ALL_SLOW_LIBS) $(MACRO_LIBS)))]' \
	    'mode: replace' \
	    'coarse_cells: true' \
	    "golden_x: $$$$golden_x" \
	    'clock: [clk, pclk]' \
	    'control_rule: off' \
	    'constants: {scan_en: 0}' \
	    "hints: ['in/stages']" \
	    'report_json: report.json' \
	    'log_file: eqcheck.log' \
	    'threads: $(SYNTH_THREADS)' \
	    'budget_wall_s: 1800' > $(EQUIV_DIR)/$(1)/job.yaml
	cd "$$$$(realpath $(EQUIV_DIR)/$(1))" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(EQUIV_DIR)/$(1)/run.log
	touch $$@
endef

comma := ,
space := $(subst ,, )
