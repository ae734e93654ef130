# Commands of the project's own checks (scripts/checks.mk), with their tools' options

CHECK_THREADS := 4
CHECK_TIME_LIMIT := 300

# Simulation
# $(1): top module, $(2): sources, $(3): plusargs, $(4): log. A netlist runs with the kit's cell
# models in zero delay, from an unknown start; poppy exits 1 on $error.
simulate_rtl = timeout $(CHECK_TIME_LIMIT) $(SIMULATOR) sim --top $(1) --threads $(CHECK_THREADS) \
  $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
simulate_netlist = timeout $(CHECK_TIME_LIMIT) $(SIMULATOR) sim --top $(1) --threads $(CHECK_THREADS) \
  -nospecify --timescale 1ns/1ps $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# Switching activity of a run, written as SAIF. $(1): file, $(2): instance path of the design in the
# bench, as bench.dut
simulation_activity = --activity $(1) --activity-scope $(2)

# Timing
# $(1): Tcl script, $(2): log
run_timer = timeout $(CHECK_TIME_LIMIT) $(ROUTER) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
  $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# Timing models
# The router's timer reads a Liberty output pin without arcs (a constant port) with this warning.
TIMER_ARCLESS_PIN_WARNING := STA-9716
