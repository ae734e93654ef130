# Release 3.5: release 3.4 with restarted numbering recognised after a core reset and new bench runs.
# Release 3.4's die, pins, floorplan, flow and settings, with a layout of its own from synthesis on
include = "signoff/slic_3_1.limits.toml"
design = "build/restart/design.json"

# The release's synthesis, for the equivalence of the routed block
[files]
synth = "build/restart/source/build/synth/slic.v"
def = "build/restart/layout/final.def"
gds = "build/restart/layout/final.gds"

# The modem takes release 3.5 in release 3.4's place. The sign-off holds the ports, pin shapes, pin
# order and outline to release 3.4's routed block, and the project's comparison of the abstracts
# (make check-abstract) the die, signal pins and M9 power pins.
[frozen]
start = "build/reach/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the modem takes release 3.5 in release 3.4's place, so it keeps rh-1's ports, pin shapes, pin order and outline; cells, wiring and the grid below the pins are its own"

# Hold margin for the chip's own variation at the block's pins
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
reason = "asynchronous reset pins, each into a two-flop synchroniser in its own domain, and presetn into a second one in clk, which with the core reset clears what a core reset alone keeps"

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

[[crossing]]
scheme = "qualified"
from = ["u_apb_config.u_status_collect.status_hold"]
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
# the copy they would otherwise rebuild the layout from synthesis. The scan shift faults run on the
# placed netlist, whose stitched chains hop straight from flop to flop, so that each plant finds its
# flop's neighbour there. The released chains, ordered on the clock tree, are held on the routed
# views by make check-chains, the scan shift of make checks-final and the scan cut below.
[[fault]]
name = "scan_gate_tied"
build = "python3 tests/faults/plant.py scan_gate_tied --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["build/restart/layout/placed.v"]

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/plant.py scan_flop_skipped --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def scan-sim"
says = "scan flops on no chain"
needs = ["build/restart/layout/placed.v"]

[[fault]]
name = "skid_count_unreset"
patch = "tests/faults/skid_count_unreset.patch"
command = "make RELEASE=3.5 fourstate"
says = "FOURSTATE FAIL"

[[fault]]
name = "ready_bits_unreset"
patch = "tests/faults/ready_bits_unreset.patch"
command = "make RELEASE=3.5 bench-fourstate"
says = "no BENCH PASS"

# STATUS reads of the stall run in the STALL window: a wrong PAIR_ERR in the window, and STALL
# still clear after it
[[fault]]
name = "stall_window_pair_error"
patch = "tests/faults/stall_window_pair_error.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=stall"
says = "with STALL either"

[[fault]]
name = "stall_rise_late"
patch = "tests/faults/stall_rise_late.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=stall"
says = "STALL reads 0"

# Release 3.2's single reload taken back: a reload that asks for a second send at the edge that
# raises its request (its channel bound is planted as release 3.4's, below)
[[fault]]
name = "reload_sent_twice"
patch = "tests/faults/reload_sent_twice.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=config"
says = "PENDING reads 1 15.15 pclk cycles after a 1-cycle core reset pulse"

# The held channel first not shown at the head: tones whose channel symbols were lost hang
[[fault]]
name = "held_head_missing"
patch = "tests/faults/pairing_held_head_missing.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "ERROR: segment 17: 1800 of 9000 output words left in 20000 cycles"

# Release 3.4's mend taken back, or its limits moved
[[fault]]
name = "reach_tone_lead_unbounded"
patch = "tests/faults/reach_tone_lead_unbounded.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case E: tone symbol 16 (carrier 0, symbol 0) RB 0 left cancelled with another channel than its own"

[[fault]]
name = "reach_tone_lead_narrow"
patch = "tests/faults/reach_tone_lead_narrow.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "segment 10: the tone port took 218 words with 4 channel symbols sent, expected 290"

[[fault]]
name = "reach_tone_waiting_ignored"
patch = "tests/faults/reach_tone_waiting_ignored.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "segment 15: 1800 of 8400 output words left in 20000 cycles"

[[fault]]
name = "reach_tone_wrap_ignored"
patch = "tests/faults/reach_tone_wrap_ignored.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "segment 11: the tone port took 290 words with 4 channel symbols sent, expected 362"

[[fault]]
name = "reach_tone_first_lead_short"
patch = "tests/faults/reach_tone_first_lead_short.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "segment 12: the tone port took 74 words with 0 channel symbols sent, expected 146"

[[fault]]
name = "reach_tone_older_early"
patch = "tests/faults/reach_tone_older_early.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "segment 16: 1800 of 2760 output words left in 20000 cycles"

[[fault]]
name = "reach_reference_reset"
patch = "tests/faults/reach_reference_reset.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case H: the tone port took 362 words before the channel source started, expected 218"

[[fault]]
name = "reach_tone_first_dropped"
patch = "tests/faults/reach_tone_first_dropped.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case F: 0 of 36 words of tone symbol 6 left, whose first the stopped port held at the last core reset"

[[fault]]
name = "reach_anchor_rearmed"
patch = "tests/faults/reach_anchor_rearmed.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case F: tone symbol 16 (carrier 0, symbol 0) RB 0 left cancelled with another channel than its own"

[[fault]]
name = "reach_anchor_ignored"
patch = "tests/faults/reach_anchor_ignored.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case E: tone symbol 16 (carrier 0, symbol 0) RB 0 left cancelled with another channel than its own"

[[fault]]
name = "reach_channel_lead_unbounded"
patch = "tests/faults/reach_channel_lead_unbounded.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case A: 2 tone words taken after the last core reset never left"

[[fault]]
name = "reach_channel_reference_opened"
patch = "tests/faults/reach_channel_reference_opened.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "segment 8: the tone input stopped at word 2 of 1080, tone_in_ready 0, with 1 of 32 channel symbols sent"

# Release 3.5's restart check taken back, or its rule moved
[[fault]]
name = "restart_ignored"
patch = "tests/faults/restart_ignored.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case I: the tone input stopped at word 2 of 288 after the core reset, tone_in_ready 0, with channel symbol 0 waiting for tone symbol 1"

[[fault]]
name = "restart_reference_kept"
patch = "tests/faults/restart_reference_kept.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case I: the tone input stopped at word 2 of 288 after the core reset, tone_in_ready 0, with channel symbol 0 waiting for tone symbol 1"

[[fault]]
name = "restart_anchor_kept"
patch = "tests/faults/restart_anchor_kept.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case M: the tone input stopped at word 2 of 288 after the core reset, tone_in_ready 0, with channel symbol 0 waiting for tone symbol 1"

[[fault]]
name = "restart_lead_wide"
patch = "tests/faults/restart_lead_wide.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case M: the tone input stopped at word 2 of 288 after the core reset, tone_in_ready 0, with channel symbol 0 waiting for tone symbol 1"

[[fault]]
name = "restart_lead_reach"
patch = "tests/faults/restart_lead_reach.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case I: the tone input stopped at word 2 of 288 after the core reset, tone_in_ready 0, with channel symbol 0 waiting for tone symbol 1"

[[fault]]
name = "restart_symbol_ignored"
patch = "tests/faults/restart_symbol_ignored.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case R: the tone port took 146 words in the 1000 cycles after the core reset before the channel source started, expected 2"

[[fault]]
name = "restart_kept_first"
patch = "tests/faults/restart_kept_first.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=core_reset"
says = "case S: the tone port took 398 words with channel symbols 0 to 2 sent, expected 254"

# Release 3.3's held channel first shown before its check
[[fault]]
name = "held_before_check"
patch = "tests/faults/held_before_check.patch"
command = "make RELEASE=3.5 bench-run BENCH_RUN=late_channel"
says = "ERROR: output word 4920:"

# Channel store data taken a cycle after their read window
[[fault]]
name = "store_data_late"
patch = "tests/faults/store_data_late.patch"
command = "make RELEASE=3.5 check-read-window"
says = "READ WINDOW FAIL slic_tb.dut.u_chan_loader.u_read_window_monitor: unknown SRAM read data taken"

[[fault]]
name = "slvt_library"
build = "python3 tests/faults/plant.py slvt_library --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def slvt-share"
says = "FAIL SLVT share"
needs = ["build/restart/layout/placed.def"]

[[fault]]
name = "sram_turned"
build = "python3 tests/faults/plant.py sram_turned --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def check-floorplan"
says = "FAIL SRAM orientation"
needs = ["build/restart/layout/placed.def", "build/restart/source/build/synth/slic.v"]

[[fault]]
name = "pins_swapped"
build = "python3 tests/faults/plant.py pins_swapped --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def check-floorplan"
says = "FAIL north pins"
needs = ["build/restart/layout/placed.def", "build/restart/source/build/synth/slic.v"]

# The release's layout settings include the compact part's, whose patch raises their top layer too.
[[fault]]
name = "signal_layer_raised"
patch = "tests/faults/compact_signal_layer_raised.patch"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def check-floorplan"
says = "FAIL routing layers"
needs = ["build/restart/layout/placed.def", "build/restart/source/build/synth/slic.v"]

# The timer reads the placed DEF here, since the database can't be edited outside the router.
[[fault]]
name = "regfile_entry_cut"
build = "python3 tests/faults/plant.py regfile_entry_cut --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def regfile-report CHECK_LAYOUT=build/restart/layout/placed.def"
says = "no timed read or bypass path into port 0 at corner SS (setup)"
needs = ["build/restart/layout/placed.def"]

[[fault]]
name = "hold_false_path_widened"
patch = "tests/faults/hold_false_path_widened.patch"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def regfile-report CHECK_LAYOUT=build/restart/layout/placed.def"
says = "port 0 at corner SS (hold)"
needs = ["build/restart/layout/placed.def"]

[[fault]]
name = "store_false_path"
patch = "tests/faults/store_false_path.patch"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def path-classes CHECK_LAYOUT=build/restart/layout/placed.def"
says = "class channel_store_write has no setup path"
needs = ["build/restart/layout/placed.def"]

# The clock-tree DEF is timed on estimates, since the database can't be edited outside the router.
[[fault]]
name = "sram_buffer_removed"
build = "python3 tests/faults/plant.py sram_buffer_removed --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/cts.def sram-clocks CHECK_LAYOUT=build/restart/layout/cts.def"
says = "FAIL sram clocks: u_tone_buffer.u_tone_2.u_ram/clk is not driven by a buffer from its clock gate at SS"
needs = ["build/restart/layout/cts.def"]

# -B remakes the hand-off SDC of mode func, which runs its read-back, from the routed database
# and the slow SPEF as they stand.
[[fault]]
name = "sdc_comment_unmarked"
patch = "tests/faults/sdc_comment_unmarked.patch"
command = "make RELEASE=3.5 -B -o build/restart/layout/final.odb -o build/handoff/3.5/slic_slow.spef build/handoff/3.5/slic_func.sdc LAYOUT_THREADS=4"
says = "does not read back"
needs = ["build/restart/layout/final.odb", "build/handoff/3.5/slic_slow.spef"]

[[fault]]
name = "sdc_line_overwritten"
patch = "tests/faults/sdc_line_overwritten.patch"
command = "make RELEASE=3.5 -B -o build/restart/layout/final.odb -o build/handoff/3.5/slic_slow.spef build/handoff/3.5/slic_func.sdc LAYOUT_THREADS=4"
says = "FAIL constraints"
needs = ["build/restart/layout/final.odb", "build/handoff/3.5/slic_slow.spef"]

[[fault]]
name = "store_at_origin"
build = "python3 tests/faults/plant.py store_at_origin --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def check-floorplan"
says = "FAIL macros in core"
needs = ["build/restart/layout/placed.def", "build/restart/source/build/synth/slic.v"]

[[fault]]
name = "setup_uncertainty_typo"
patch = "tests/faults/setup_uncertainty_typo.patch"
command = "make RELEASE=3.5 -o build/restart/layout/placed.def regfile-report CHECK_LAYOUT=build/restart/layout/placed.def"
says = "FAIL regfile slack"
needs = ["build/restart/layout/placed.def"]

# Scan chains of the routed block, as ordered on the clock tree
[[fault]]
name = "scan_end_on_first_stage"
build = "python3 tests/faults/plant.py scan_end_on_first_stage --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def check-chains"
says = "ends on a synchronizer's first stage"
needs = ["build/restart/layout/final.def"]

# Spare cells of the routed block against the spare table
[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/plant.py spare_output_used --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def check-spares"
says = "FAIL output Y of spare spare_apb_inv_0 is on net apb_slverr"
needs = ["build/restart/layout/final.def"]

[[fault]]
name = "spare_missing"
build = "python3 tests/faults/plant.py spare_missing --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def check-spares"
says = "FAIL missing spare spare_regfile_flop_1 (flop, cluster regfile)"
needs = ["build/restart/layout/final.def"]

# Used spares against their marks. The release has used no spare, so a planted mark must fail.
[[fault]]
name = "used_spare_left_tied"
build = "python3 tests/faults/plant.py used_spare_left_tied --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def check-spares"
says = "FAIL input A of spare spare_egress_inv_2 is still on tie net spare_egress_low_0, not on net"
needs = ["build/restart/layout/final.def"]

[[fault]]
name = "spare_mark_unknown"
build = "python3 tests/faults/plant.py spare_mark_unknown --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def check-spares"
says = "FAIL mark of spare_egress_nand2_2 names no spare of the table"
needs = ["build/restart/layout/final.def"]

# Logic identities of the patches
[[fault]]
name = "clamp_identity_wrong"
patch = "tests/faults/clamp_identity_wrong.patch"
command = "make check-identities"
says = "FAIL release 1.1 clamp_cells: 12584960 of 33554432 cases differ, first at t=2048 i=0"

# Hand-off views
# The view checks have no prerequisites, so they read build/handoff as it stands.
[[fault]]
name = "abstract_power_pin_moved"
build = "python3 tests/faults/plant.py abstract_power_pin_moved --release 3.5"
command = "make RELEASE=3.5 -o build/handoff/3.5/slic.lef -o build/handoff/3.4/slic.lef check-abstract"
says = "FAIL power pin VDD"
needs = ["build/handoff/3.5/slic.lef", "build/handoff/3.4/slic.lef"]

[[fault]]
name = "abstract_pins_swapped"
build = "python3 tests/faults/plant.py abstract_pins_swapped --release 3.5"
command = "make RELEASE=3.5 -o build/handoff/3.5/slic.lef -o build/handoff/3.4/slic.lef check-abstract"
says = "FAIL signal pin tone_in_ready"
needs = ["build/handoff/3.5/slic.lef", "build/handoff/3.4/slic.lef"]

[[fault]]
name = "lef_pins_swapped"
build = "python3 tests/faults/plant.py lef_pins_swapped --release 3.5"
command = "make RELEASE=3.5 check-handoff-lef"
says = "FAIL west order"
needs = ["build/handoff/3.5/slic.v"]

# Scan definition of the hand-off, held to the hand-off netlist
[[fault]]
name = "scan_definition_swapped"
build = "python3 tests/faults/plant.py scan_definition_swapped --release 3.5"
command = "make RELEASE=3.5 check-handoff-scan"
says = "FAIL scan definition: chain 7 position 1"
needs = ["build/handoff/3.5/slic.v"]

[[fault]]
name = "pin_order_stale"
build = "python3 tests/faults/plant.py pin_order_stale --release 3.5"
command = "make RELEASE=3.5 check-handoff-lef"
says = "differs from flow/pin_order.txt"
needs = ["build/handoff/3.5/slic.v"]

[[fault]]
name = "spef_net_lost"
build = "python3 tests/faults/plant.py spef_net_lost --release 3.5"
command = "make RELEASE=3.5 check-handoff-netlist"
says = "FAIL slic_slow.spef nets"
needs = ["build/handoff/3.5/slic.v", "build/handoff/3.5/slic_slow.spef", "build/handoff/3.5/slic_typical.spef",
         "build/handoff/3.5/slic_fast.spef", "build/restart/layout/final.def"]

# Routed views against the sign-off's tables
# These checks read the tables that make signoff copies to build/checks/3.5/signoff, since the fault
# copies keep only report.json of the sign-off's own folder. The routed views and the hand-off SPEF
# are named with -o, or the planted DEF would start the extraction again. The tables exist only
# after a whole sign-off, which in a clean checkout is the run that make signoff itself makes, so
# these faults run at the release, which follows make signoff.
# The scan cut ties the scan input that follows the first stage of the configuration acknowledge's
# synchronizer on chain 7, which the plant finds in the routed netlist. No chain ends on a first
# stage, so a flop always follows it, and the end named here holds in any order that the clock tree
# gives the chain.
[[fault]]
name = "scan_input_cut"
build = "python3 tests/faults/plant.py scan_input_cut --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def -o build/restart/layout/final.odb -o build/restart/layout/final.v -o build/handoff/3.5/slic_slow.spef -o build/handoff/3.5/slic_typical.spef -o build/handoff/3.5/slic_fast.spef final-report"
says = "chain 7: u_apb_config.u_config_commit.u_config_ack_sync.first_stage$_DFF_P_ reaches nothing"
needs = ["build/restart/layout/final.odb", "build/restart/layout/final.def", "build/restart/layout/final.v", "build/handoff/3.5/slic_slow.spef",
         "build/handoff/3.5/slic_typical.spef", "build/handoff/3.5/slic_fast.spef", "build/checks/3.5/signoff/report.json",
         "build/checks/3.5/signoff/power/power.tcl", "build/checks/3.5/signoff/power/instances.tsv",
         "build/checks/3.5/signoff/activity/activity.tcl"]
release = true

[[fault]]
name = "filler_removed_after_signoff"
build = "python3 tests/faults/plant.py filler_removed_after_signoff --release 3.5"
command = "make RELEASE=3.5 -o build/restart/layout/final.def -o build/restart/layout/final.odb -o build/restart/layout/final.v -o build/handoff/3.5/slic_slow.spef -o build/handoff/3.5/slic_typical.spef -o build/handoff/3.5/slic_fast.spef final-report"
says = "build/checks/3.5/signoff/report.json is of another layout"
needs = ["build/restart/layout/final.odb", "build/restart/layout/final.def", "build/restart/layout/final.v", "build/handoff/3.5/slic_slow.spef",
         "build/handoff/3.5/slic_typical.spef", "build/handoff/3.5/slic_fast.spef", "build/checks/3.5/signoff/report.json",
         "build/checks/3.5/signoff/power/power.tcl", "build/checks/3.5/signoff/power/instances.tsv",
         "build/checks/3.5/signoff/activity/activity.tcl"]
release = true

[[fault]]
name = "instance_power_line_cut"
build = "python3 tests/faults/plant.py instance_power_line_cut --release 3.5"
command = "make RELEASE=3.5 power-items"
says = "unread line"
needs = ["build/restart/layout/final.v", "build/checks/3.5/signoff/report.json",
         "build/checks/3.5/signoff/power/instances.tsv", "build/checks/3.5/signoff/activity/activity.tcl"]
release = true

[[fault]]
name = "liberty_fast_as_slow"
build = "python3 tests/faults/plant.py liberty_fast_as_slow --release 3.5"
command = "make RELEASE=3.5 check-handoff-liberty-slow LAYOUT_THREADS=4"
says = "FAIL SS tone output setup: no port compared"
needs = ["build/restart/layout/final.odb", "build/handoff/3.5/slic.v", "build/handoff/3.5/slic_slow.lib", "build/handoff/3.5/slic_fast.lib",
         "build/handoff/3.5/slic_slow.spef", "build/handoff/3.5/slic_func.sdc",
         "build/checks/3.5/signoff/timing/func/SS/sta.tsv", "build/checks/3.5/signoff/timing/func/SS/effective.sdc"]
release = true

