# Release 1.2: the STALL status bit, a metal-only change on eco-1 from its spare cells
include = "signoff/slic.limits.toml"
design = "build/eco/1.2/design.json"

# The patched copy's synthesis, for the equivalence of the changed block
[files]
synth = "build/eco/1.2/source/build/synth/slic.v"
def = "build/eco/1.2/layout/final.def"
gds = "build/eco/1.2/layout/final.gds"

[frozen]
start = "build/eco/1.1/layout/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
# The rerouted nets reach M1 through the landing pads of their new VIA12s and run up to M7, so the
# masks from M1 to M7 and V1 to V6 change. V7, M8, V8 and M9 stay as eco-1 has them.
layers = ["V7", "M8", "V8", "M9"]
reason = "the base layers of eco-1 are taken as committed to masks, so the STALL bit is built from its spare cells in metal alone"

# Metal alone: no cell is added, removed, resized or moved, and the timing stays near eco-1's
# (setup +79.4 ps at SS, hold at least +13.4 ps).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0685

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slic.sdc"]
vars = { SLIC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/slic.sdc"]
vars = { SLIC_MODE = "shift" }

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports have 40% of their chain's clock period in every mode, which is 4 ns in shift mode.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port has 4 ns in shift mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAMs, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each into a two-flop synchroniser in its own domain"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_config.u_config_commit.config_request", "u_apb_config.u_config_apply.config_ack",
        "u_apb_config.u_config_apply.core_reload", "u_apb_config.u_status_fetch.status_request",
        "u_apb_config.u_status_collect.status_ack"]
reason = "request and acknowledge levels of the four-phase handshakes, and the core reload flag, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_config.u_config_commit.committed_enable", "u_apb_config.u_config_commit.committed_length",
        "u_apb_config.u_config_commit.committed_mask"]
reason = "committed configuration, held while the request is up and copied in clk only after the synchronised request"

# The spare flop spare_apb_flop_0 holds bit 19 of the status hold register.
[[crossing]]
scheme = "qualified"
from = ["u_apb_config.u_status_collect.status_hold", "spare_apb_flop_0"]
reason = "status hold register, loaded in clk at the edge where the acknowledge rises and sampled in pclk only after the synchronised acknowledge"

# Register map
[[allow]]
what = "constant_output"
names = ["apb_rdata[12]", "apb_rdata[13]", "apb_rdata[15]"]
reason = "no APB register has a field in bits 12, 13 or 15, and the ID value has zeros there"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]",
         "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word-aligned, and no writable register has a field in bits 15 to 12 or 31 to 28"

# Power
# The copy's runs carry its vector folder in their names, and the workload is the run whose name
# holds "workload", which the sign-off takes by default.

# Planted faults for the project's own checks
# The layout checks name the placed DEF with make's -o. The stage hashes hold absolute paths, so in
# the copy they would otherwise rebuild the layout from synthesis.
[[fault]]
name = "scan_gate_tied"
build = "python3 tests/faults/plant.py scan_gate_tied --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["build/layout/placed.v"]

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/plant.py scan_flop_skipped --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def scan-sim"
says = "scan flops on no chain"
needs = ["build/layout/placed.v"]

[[fault]]
name = "skid_count_unreset"
patch = "tests/faults/skid_count_unreset.patch"
command = "make RELEASE=1.2 fourstate"
says = "FOURSTATE FAIL"

[[fault]]
name = "ready_bits_unreset"
patch = "tests/faults/ready_bits_unreset.patch"
command = "make RELEASE=1.2 bench-fourstate"
says = "no BENCH PASS"

# STATUS reads of the stall run in the STALL window: a wrong PAIR_ERR in the window, and STALL
# still clear after it
[[fault]]
name = "stall_window_pair_error"
patch = "tests/faults/stall_window_pair_error.patch"
command = "make RELEASE=1.2 bench-run BENCH_RUN=stall"
says = "with STALL either"

[[fault]]
name = "stall_rise_late"
patch = "tests/faults/stall_rise_late.patch"
command = "make RELEASE=1.2 bench-run BENCH_RUN=stall"
says = "STALL reads 0"

[[fault]]
name = "slvt_library"
build = "python3 tests/faults/plant.py slvt_library --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def slvt-share"
says = "FAIL SLVT share"
needs = ["build/layout/placed.def"]

[[fault]]
name = "sram_turned"
build = "python3 tests/faults/plant.py sram_turned --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def check-floorplan"
says = "FAIL SRAM orientation"
needs = ["build/layout/placed.def", "build/synth/slic.v"]

[[fault]]
name = "pins_swapped"
build = "python3 tests/faults/plant.py pins_swapped --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def check-floorplan"
says = "FAIL north pins"
needs = ["build/layout/placed.def", "build/synth/slic.v"]

[[fault]]
name = "signal_layer_raised"
patch = "tests/faults/signal_layer_raised.patch"
command = "make RELEASE=1.2 -o build/layout/placed.def check-floorplan"
says = "FAIL routing layers"
needs = ["build/layout/placed.def", "build/synth/slic.v"]

# The timer reads the placed DEF here, since the database can't be edited outside the router.
[[fault]]
name = "regfile_entry_cut"
build = "python3 tests/faults/plant.py regfile_entry_cut --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def regfile-report CHECK_LAYOUT=build/layout/placed.def"
says = "no timed read or bypass path into port 0 at corner SS (setup)"
needs = ["build/layout/placed.def"]

[[fault]]
name = "hold_false_path_widened"
patch = "tests/faults/hold_false_path_widened.patch"
command = "make RELEASE=1.2 -o build/layout/placed.def regfile-report CHECK_LAYOUT=build/layout/placed.def"
says = "port 0 at corner SS (hold)"
needs = ["build/layout/placed.def"]

[[fault]]
name = "store_false_path"
patch = "tests/faults/store_false_path.patch"
command = "make RELEASE=1.2 -o build/layout/placed.def path-classes CHECK_LAYOUT=build/layout/placed.def"
says = "class channel_store_write has no setup path"
needs = ["build/layout/placed.def"]

# -B remakes the hand-off SDC of mode func, which runs its read-back, from the routed database
# and the slow SPEF as they stand.
[[fault]]
name = "sdc_comment_unmarked"
patch = "tests/faults/sdc_comment_unmarked.patch"
command = "make RELEASE=1.2 -B -o build/eco/1.2/layout/final.odb -o build/handoff/1.2/slic_slow.spef build/handoff/1.2/slic_func.sdc LAYOUT_THREADS=4"
says = "does not read back"
needs = ["build/eco/1.2/layout/final.odb", "build/handoff/1.2/slic_slow.spef"]

[[fault]]
name = "sdc_line_overwritten"
patch = "tests/faults/sdc_line_overwritten.patch"
command = "make RELEASE=1.2 -B -o build/eco/1.2/layout/final.odb -o build/handoff/1.2/slic_slow.spef build/handoff/1.2/slic_func.sdc LAYOUT_THREADS=4"
says = "FAIL constraints"
needs = ["build/eco/1.2/layout/final.odb", "build/handoff/1.2/slic_slow.spef"]

[[fault]]
name = "store_at_origin"
build = "python3 tests/faults/plant.py store_at_origin --release 1.2"
command = "make RELEASE=1.2 -o build/layout/placed.def check-floorplan"
says = "FAIL macros in core"
needs = ["build/layout/placed.def", "build/synth/slic.v"]

[[fault]]
name = "setup_uncertainty_typo"
patch = "tests/faults/setup_uncertainty_typo.patch"
command = "make RELEASE=1.2 -o build/layout/placed.def regfile-report CHECK_LAYOUT=build/layout/placed.def"
says = "FAIL regfile slack"
needs = ["build/layout/placed.def"]

# Spare cells of the routed block against the spare table
[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/plant.py spare_output_used --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def check-spares"
says = "FAIL output Y of spare spare_apb_inv_0 is on net apb_slverr"
needs = ["build/eco/1.2/layout/final.def"]

[[fault]]
name = "spare_missing"
build = "python3 tests/faults/plant.py spare_missing --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def check-spares"
says = "FAIL missing spare spare_regfile_flop_1 (flop, cluster regfile)"
needs = ["build/eco/1.2/layout/final.def"]

# Used spares against their marks. The planted marks carry release 1.1, so the check holds the
# spare to them at any release.
[[fault]]
name = "used_spare_pin_moved"
build = "python3 tests/faults/plant.py used_spare_pin_moved --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def check-spares"
says = "FAIL input CLK of spare spare_egress_flop_2 is on net stall_flag_data, not on net clknet_leaf_43_clk as marked"
needs = ["build/eco/1.2/layout/final.def"]

[[fault]]
name = "used_spare_left_tied"
build = "python3 tests/faults/plant.py used_spare_left_tied --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def check-spares"
says = "FAIL input A of spare spare_egress_inv_2 is still on tie net spare_egress_low_0, not on net _07343_ as marked"
needs = ["build/eco/1.2/layout/final.def"]

[[fault]]
name = "spare_mark_unknown"
build = "python3 tests/faults/plant.py spare_mark_unknown --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def check-spares"
says = "FAIL mark of spare_egress_nand2_2 names no spare of the table"
needs = ["build/eco/1.2/layout/final.def"]

# Logic identities of the patches
[[fault]]
name = "clamp_identity_wrong"
patch = "tests/faults/clamp_identity_wrong.patch"
command = "make check-identities"
says = "FAIL release 1.1 clamp_cells: 12584960 of 33554432 cases differ, first at t=2048 i=0"

# Hand-off views
# The view checks have no prerequisites, so they read build/handoff as it stands.
[[fault]]
name = "lef_pins_swapped"
build = "python3 tests/faults/plant.py lef_pins_swapped --release 1.2"
command = "make RELEASE=1.2 check-handoff-lef"
says = "FAIL west order"
needs = ["build/handoff/1.2/slic.v"]

[[fault]]
name = "pin_order_stale"
build = "python3 tests/faults/plant.py pin_order_stale --release 1.2"
command = "make RELEASE=1.2 check-handoff-lef"
says = "differs from flow/pin_order.txt"
needs = ["build/handoff/1.2/slic.v"]

[[fault]]
name = "spef_net_lost"
build = "python3 tests/faults/plant.py spef_net_lost --release 1.2"
command = "make RELEASE=1.2 check-handoff-netlist"
says = "FAIL slic_slow.spef nets"
needs = ["build/handoff/1.2/slic.v", "build/handoff/1.2/slic_slow.spef", "build/handoff/1.2/slic_typical.spef",
         "build/handoff/1.2/slic_fast.spef", "build/eco/1.2/layout/final.def"]

# Routed views against the sign-off's tables
# These checks read the tables that make signoff copies to build/checks/1.2/signoff, since the fault
# copies keep only report.json of the sign-off's own folder. The routed views and the hand-off SPEF
# are named with -o, or the planted DEF would start the extraction again. The tables exist only
# after a whole sign-off, which in a clean checkout is the run that make signoff itself makes, so
# these faults run at the release, which follows make signoff.
[[fault]]
name = "scan_input_cut"
build = "python3 tests/faults/plant.py scan_input_cut --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def -o build/eco/1.2/layout/final.odb -o build/eco/1.2/layout/final.v -o build/handoff/1.2/slic_slow.spef -o build/handoff/1.2/slic_typical.spef -o build/handoff/1.2/slic_fast.spef final-report"
says = "chain 7: u_apb_config.g_staging[3].mask[0][5]$_DFFE_PP_ reaches nothing"
needs = ["build/eco/1.2/layout/final.odb", "build/eco/1.2/layout/final.def", "build/eco/1.2/layout/final.v", "build/handoff/1.2/slic_slow.spef",
         "build/handoff/1.2/slic_typical.spef", "build/handoff/1.2/slic_fast.spef", "build/checks/1.2/signoff/report.json",
         "build/checks/1.2/signoff/power/power.tcl", "build/checks/1.2/signoff/power/instances.tsv",
         "build/checks/1.2/signoff/activity/activity.tcl"]
release = true

[[fault]]
name = "filler_removed_after_signoff"
build = "python3 tests/faults/plant.py filler_removed_after_signoff --release 1.2"
command = "make RELEASE=1.2 -o build/eco/1.2/layout/final.def -o build/eco/1.2/layout/final.odb -o build/eco/1.2/layout/final.v -o build/handoff/1.2/slic_slow.spef -o build/handoff/1.2/slic_typical.spef -o build/handoff/1.2/slic_fast.spef final-report"
says = "build/checks/1.2/signoff/report.json is of another layout"
needs = ["build/eco/1.2/layout/final.odb", "build/eco/1.2/layout/final.def", "build/eco/1.2/layout/final.v", "build/handoff/1.2/slic_slow.spef",
         "build/handoff/1.2/slic_typical.spef", "build/handoff/1.2/slic_fast.spef", "build/checks/1.2/signoff/report.json",
         "build/checks/1.2/signoff/power/power.tcl", "build/checks/1.2/signoff/power/instances.tsv",
         "build/checks/1.2/signoff/activity/activity.tcl"]
release = true

[[fault]]
name = "liberty_fast_as_slow"
build = "python3 tests/faults/plant.py liberty_fast_as_slow --release 1.2"
command = "make RELEASE=1.2 check-handoff-liberty-slow LAYOUT_THREADS=4"
says = "FAIL SS tone output setup: no port compared"
needs = ["build/eco/1.2/layout/final.odb", "build/handoff/1.2/slic.v", "build/handoff/1.2/slic_slow.lib", "build/handoff/1.2/slic_fast.lib",
         "build/handoff/1.2/slic_slow.spef", "build/handoff/1.2/slic_func.sdc",
         "build/checks/1.2/signoff/timing/func/SS/sta.tsv"]
release = true

