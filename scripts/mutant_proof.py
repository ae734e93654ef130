#!/usr/bin/env python3
"""Decided proofs on the tone path's control and the channel loader, for every release."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"

# Each release's RTL as make copies and patches it
RELEASES = {
    "1.0": "design.json",
    "1.1": "build/eco/1.1/design.json",
    "1.2": "build/eco/1.2/design.json",
    "2.0": "build/grade/design.json",
    "1.3": "build/lowpower/design.json",
    "3.0": "build/compact/design.json",
    "3.1": "build/recovery/design.json",
    "3.2": "build/realign/design.json",
    "3.3": "build/pairing/design.json",
    "3.4": "build/reach/design.json",
    "3.5": "build/restart/design.json",
}

# Instances left out of a proof are cut away, and their outputs become inputs that both copies
# share. A proof then holds whatever the rest of the block does.

# The tone path's control: framing and writer, SRAM pool and context queue, reader
POOL = ["u_core_reset_sync", "u_tone_ingress", "u_tone_buffer", "u_read_control"]

# The channel loader alone
LOADER = ["u_core_reset_sync", "u_chan_loader"]

# Assertions and the bind statement that gives their signals
CHECKERS = {
    "pool": ("pool_invariants.sv", "pool_bind.sv"),
    "loader": ("loader_invariants.sv", "loader_bind.sv"),
}

# Each mutant as the sign-off's mutant check describes it, with the source change that gives it.
# A register stuck at a value is written into every place that reads it (link_pending has one).
# The line is the mutant check's in release 1.0, the text is what each release's copy must hold
# exactly once.
MUTANTS = {
    2: dict(file="rtl/tone_ingress.sv", line=290,
            before="(~store | any_free)", after="(~(~store) | any_free)",
            change="u_tone_ingress.store inverted in '~store' of step_left"),
    95: dict(file="rtl/tone_buffer.sv", line=171,
             before="if (link_pending) begin", after="if (1'b1) begin",
             change="u_tone_buffer.link_pending stuck at 1"),
    103: dict(file="rtl/read_control.sv", line=103,
              before="(~active | last_word)", after="(~1'b0 | last_word)",
              change="u_read_control.active stuck at 0 in '~active' of claim_start"),
}

# The relation between the two copies of each miter: every register is equal in both, but for
# the ones named here, which are compared only through the checker's outputs (the links that the
# reader may still follow, and the reader's SRAM while it is active).
RELATED = {
    95: ["u_tone_buffer.chain_next", "u_read_control.sram", "u_read_control.sram_end"],
}

# Assertions that follow from the others within one cycle, proved that way
CONSEQUENCES = {
    "pool": ["claim_room"],
    "loader": [],
}

# Proofs and what each must give. A miter needs its cut's pool invariants proved first.
PROOFS = {
    "pool": dict(kind="invariants", keep=POOL, checker="pool", expect="PROVED",
                 title="pool invariants"),
    "loader": dict(kind="invariants", keep=LOADER, checker="loader", expect="PROVED",
                   title="loader read pointer"),
    "2": dict(kind="miter", keep=POOL, checker="pool", mutant=2, expect="PROVED", title="mutant 2"),
    "95": dict(kind="miter", keep=POOL, checker="pool", mutant=95, expect="PROVED",
               title="mutant 95"),
    "103": dict(kind="miter", keep=POOL, checker="pool", mutant=103, expect="DIFFERS",
                title="mutant 103"),
    "same": dict(kind="miter", keep=POOL, checker="pool", mutant=None, expect="PROVED",
                 title="design against itself"),
}

# Faults planted in scratch copies, each of which must make its assertion fail: a wrong
# invariant in a copy of the checker, or a fault in a copy of the RTL. A fault in a miter goes
# into one copy only and must show at the outputs.
CHECKER = "tests/formal/pool_invariants.sv"

FAULTS = {
    "free_count": dict(
        proof="pool", file=CHECKER,
        assertion="free_count",
        before="used           <= used + 3'(alloc_valid) - 3'(release_valid);",
        after="used           <= used + 3'(alloc_valid);",
        change="the ghost count misses releases"),
    "rank_range": dict(
        proof="pool", file=CHECKER,
        assertion="rank_range",
        before="ranks_in_range &= !in_use[i] || rank[i] < used;",
        after="ranks_in_range &= !in_use[i] || rank[i] < used - 3'd1;",
        change="ranks below the count less one"),
    "rank_unique": dict(
        proof="pool", file=CHECKER,
        assertion="rank_unique",
        before="rank[alloc_sram]   <= used - 3'(release_valid);",
        after="rank[alloc_sram]   <= 3'd0;",
        change="every new SRAM ranked first"),
    "reader_first": dict(
        proof="pool", file=CHECKER,
        assertion="reader_first",
        before="reader_first: assert (!active || (in_use[sram] && rank[sram] == 3'd0));",
        after="reader_first: assert (!active || (in_use[sram] && rank[sram] == 3'd1));",
        change="the reader's SRAM ranked second"),
    "reader_left": dict(
        proof="pool", file="rtl/tone_ingress.sv",
        assertion="reader_left",
        before="assign keep_current = current_valid & ~claim_hit;",
        after="assign keep_current = current_valid;",
        change="the writer keeps a claimed SRAM"),
    "reader_count": dict(
        proof="pool", file="rtl/read_control.sv",
        assertion="reader_count",
        before="last_word  <= remain == 10'd2;",
        after="last_word  <= remain == 10'd3;",
        change="the last word flagged one word early"),
    "reader_address": dict(
        proof="pool", file="rtl/read_control.sv",
        assertion="reader_address",
        before="assign inner_end        = addr + 8'd1 == sram_last;",
        after="assign inner_end        = addr + 8'd2 == sram_last;",
        change="the SRAM end flagged one word early"),
    "reader_word": dict(
        proof="pool", file=CHECKER,
        assertion="reader_word",
        before="read_position  <= read_position + W'(read_issue);",
        after="read_position  <= read_position + W'(read_issue & ~sram_end);",
        change="the ghost reader misses SRAM ends"),
    "reader_inside": dict(
        proof="pool", file=CHECKER,
        assertion="reader_inside",
        before="reader_inside: assert (in_use_count == 3'd0 || read_offset < W'(size[first]));",
        after="reader_inside: assert (in_use_count == 3'd0 || read_offset == '0);",
        change="the reader's next word always first in its SRAM"),
    "writer_last": dict(
        proof="pool", file=CHECKER,
        assertion="writer_last",
        before="&& rank[current_sram] == used - 3'd1));",
        after="&& rank[current_sram] == used - 3'd2));",
        change="the writer's SRAM ranked second last"),
    "writer_open": dict(
        proof="pool", file="rtl/tone_ingress.sv",
        assertion="writer_open",
        before="current_addr  <= keep_current ? current_addr + 8'd1 : 8'd1;",
        after="current_addr  <= keep_current ? current_addr + 8'd1 : 8'd0;",
        change="a new SRAM's next address left at 0"),
    "writer_idle": dict(
        proof="pool", file=CHECKER,
        assertion="writer_idle",
        before="writer_idle: assert (written || (in_use_count == 3'd0 && current_sram == 3'd0",
        after="writer_idle: assert (written || (in_use_count == 3'd0 && current_sram == 3'd1",
        change="the idle writer in SRAM 1"),
    "writer_previous": dict(
        proof="pool", file="rtl/tone_ingress.sv",
        assertion="writer_previous",
        before="previous_sram   <= current_sram;",
        after="previous_sram   <= target_sram;",
        change="the writer records the new SRAM as its predecessor"),
    "writer_word": dict(
        proof="pool", file=CHECKER,
        assertion="writer_word",
        before="write_position <= write_position + W'(store_step);",
        after="write_position <= write_position + W'(step);",
        change="the ghost writer counts unstored steps"),
    "origin_next": dict(
        proof="pool", file=CHECKER,
        assertion="origin_next",
        before="origin[alloc_sram] <= write_position;",
        after="origin[alloc_sram] <= write_position + W'(1);",
        change="a new SRAM's first word numbered one late"),
    "span_order": dict(
        proof="pool", file=CHECKER,
        assertion="span_order",
        before="&& origin[j] - origin[i] <= W'(rank[j] - rank[i]) * W'(256);",
        after="&& origin[j] - origin[i] <= W'(rank[j] - rank[i]) * W'(255);",
        change="at most 255 words in an SRAM"),
    "writer_span": dict(
        proof="pool", file=CHECKER,
        assertion="writer_span",
        before="&& write_position - origin[i] <= W'(used - rank[i]) * W'(256));",
        after="&& write_position - origin[i] <= W'(used - rank[i]) * W'(128));",
        change="at most 128 words in an SRAM"),
    "link_register": dict(
        proof="pool", file="rtl/tone_buffer.sv",
        assertion="link_register",
        before="link_from    <= link_sram;",
        after="link_from    <= alloc_sram;",
        change="the link written from the new SRAM"),
    "link_next": dict(
        proof="pool", file="rtl/tone_buffer.sv",
        assertion="link_next",
        before="chain_next[link_from] <= link_to;",
        after="chain_next[link_from] <= link_from;",
        change="every link names its own SRAM"),
    "link_reached": dict(
        proof="pool", file=CHECKER,
        assertion="link_reached",
        before="link_reached: assert (!(active && sram_end && !last_word) || link_due[sram]);",
        after="link_reached: assert (!(active && sram_end) || link_due[sram]);",
        change="a link due at a symbol's last word too"),
    "link_late": dict(
        proof="pool", file=CHECKER,
        assertion="link_late",
        before="link_late: assert (!(link_pending && active) || reader_stop != write_position);",
        after="link_late: assert (!(link_pending && active) || reader_stop != write_position - "
              "W'(1));",
        change="the reader's symbol never ends one word before the writer"),
    "run_last": dict(
        proof="pool", file=CHECKER,
        assertion="run_last",
        before="run_last: assert (symbol_open || queue_end == write_position);",
        after="run_last: assert (symbol_open || queue_end == read_position);",
        change="the last symbol ends at the reader"),
    "open_count": dict(
        proof="pool", file="rtl/tone_ingress.sv",
        assertion="open_count",
        before="assign at_cap     = word_count == 10'd600;",
        after="assign at_cap     = word_count == 10'd601;",
        change="a symbol capped at 601 words"),
    "words_ahead": dict(
        proof="pool", file=CHECKER,
        assertion="words_ahead",
        before="words_ahead: assert (reader_ahead <= write_ahead",
        after="words_ahead: assert (reader_ahead < write_ahead",
        change="the reader's symbol never ends at the writer"),
    "queue_shape": dict(
        proof="pool", file="rtl/context_fifo.sv",
        assertion="queue_shape",
        before="write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;",
        after="write_ptr <= write_ptr + 1'b1;",
        change="the queue's write pointer without its wrap"),
    "alloc_free": dict(
        proof="pool", file="rtl/tone_ingress.sv",
        assertion="alloc_free",
        before="assign step_kept = movable & (~store | current_valid | any_free);",
        after="assign step_kept = movable;",
        change="the writer takes an SRAM with none free"),
    "release_first": dict(
        proof="pool", file="rtl/read_control.sv",
        assertion="release_first",
        before="assign release_sram  = sram;",
        after="assign release_sram  = context_start_sram;",
        change="the next symbol's SRAM released"),
    "symbol_run": dict(
        proof="pool", file="rtl/tone_ingress.sv",
        assertion="symbol_run",
        before="assign stored_count = (next_word & ~at_cap) ? word_count + 10'd1 : word_count;",
        after="assign stored_count = word_count;",
        change="a closed symbol's count without its last word"),
    "symbol_order": dict(
        proof="pool", file=CHECKER,
        assertion="symbol_order",
        before="|| run_stop[k] - read_position <= write_ahead;",
        after="|| run_stop[k] - read_position < write_ahead;",
        change="every symbol ends before the writer's next word"),
    "claim_room": dict(
        proof="pool", file=CHECKER,
        assertion="claim_room",
        before="claim_room: assert (!claim_taken || in_use_count <= 3'd2);",
        after="claim_room: assert (!claim_taken || in_use_count <= 3'd1);",
        change="a claim with one SRAM in use at most"),
    "started": dict(
        proof="pool", file=CHECKER,
        assertion="started",
        before="settled <= 1'b1;",
        after="settled <= !settled;",
        change="the checker unsettled again"),
    "read_pointer": dict(
        proof="loader", depth=24, file="rtl/chan_loader.sv",
        assertion="read_pointer",
        before="desc_read_ptr <= (desc_read_ptr == DESC_W'(DESC_DEPTH - 1)) ? '0 : desc_read_ptr "
               "+ 1'b1;",
        after="desc_read_ptr <= desc_read_ptr + 1'b1;",
        change="the read pointer without its wrap"),
    "write_pointer": dict(
        proof="loader", depth=24, file="rtl/chan_loader.sv",
        assertion="write_pointer",
        before="desc_write_ptr <= (desc_write_ptr == DESC_W'(DESC_DEPTH - 1)) ? '0 : "
               "desc_write_ptr + 1'b1;",
        after="desc_write_ptr <= desc_write_ptr + 1'b1;",
        change="the write pointer without its wrap"),
    "sram_clock_enable": dict(
        proof="same", release="1.3", file="rtl/tone_sram.sv",
        assertion="outputs equal",
        before=".enable      (ce),",
        after=".enable      (we),",
        change="an SRAM clock gate enabled by writes alone, in one copy"),
}


class FlowError(Exception):
    pass


# Every tool and solver process takes one of these, so that the proofs keep to their cores.
SLOTS = threading.BoundedSemaphore(4)


def run(command, log, cwd, seconds=None):
    """Run a tool into its log. A tool stopped at its time limit leaves its log as far as it got."""
    with SLOTS, open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {seconds} seconds\n")
            return None


def yosys(script, work, name):
    path = work / f"{name}.ys"
    path.write_text(script)
    if run(["yosys", "-q", "-s", str(path)], work / f"{name}.log", work) != 0:
        raise FlowError(f"yosys failed, see {work}/{name}.log")


def release_files(release):
    design = ROOT / RELEASES[release]
    if not design.is_file():
        raise FlowError(f"release {release}: no {RELEASES[release]}, make builds it")
    return [ROOT / name for name in json.loads(design.read_text())["files"]]


def read_design(files):
    sources = " ".join(str(path) for path in files)
    return f"""read_verilog -sv -lib {FORMAL}/cells.v
read_slang --top slic --keep-hierarchy --single-unit --ignore-timing --ignore-assertions {sources}
hierarchy -top slic
"""


def cut_files(release, keep, work):
    """The files of the kept instances' modules and of the top, and their common hash."""
    files = release_files(release)
    yosys(read_design(files) + f"write_json {work}/hierarchy.json\n", work, "hierarchy")
    modules = json.loads((work / "hierarchy.json").read_text())["modules"]

    def source(module):
        return (work / modules[module]["attributes"]["src"].split(":")[0]).resolve()

    used = {source("slic")}
    pending = [cell["type"] for name, cell in modules["slic"]["cells"].items() if name in keep]
    if len(pending) != len(keep):
        raise FlowError(f"release {release}: the top has not every instance of {keep}")
    while pending:
        module = pending.pop()
        if module not in modules:
            raise FlowError(f"release {release}: no module {module}")
        if modules[module]["attributes"].get("blackbox"):
            continue
        used.add(source(module))
        pending += [cell["type"] for cell in modules[module]["cells"].values()
                    if not cell["type"].startswith("$")]
    total = hashlib.sha256()
    for path in sorted(used, key=lambda path: path.name):
        total.update(path.name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    return sorted(used, key=lambda path: path.name), total.hexdigest()


def copy_design(release, folder, mutant=None, plant=None):
    """Copy a release's RTL, with a mutant's or a planted fault's change found by its text."""
    folder.mkdir(parents=True)
    copies = []
    for path in release_files(release):
        shutil.copy(path, folder / path.name)
        copies.append(folder / path.name)
    found = None
    for change in (mutant, plant):
        if change is None:
            continue
        target = folder / Path(change["file"]).name
        text = target.read_text()
        if text.count(change["before"]) != 1:
            raise FlowError(f"release {release}: {change['file']} holds '{change['before']}' "
                            f"{text.count(change['before'])} times, not once")
        found = text[:text.index(change["before"])].count("\n") + 1
        target.write_text(text.replace(change["before"], change["after"]))
    return copies, found


def cut_script(files, keep, work, name, signals=()):
    # The checker's signals are kept, since a mutant may leave one of them unread.
    kept = "".join(f"setattr -set keep 1 w:{signal}\n" for signal in signals
                   if not re.search(r"[][*?]", signal))
    return read_design(files) + f"""cd slic
select c:u_*
select -del {' '.join(f"c:{instance}" for instance in keep)}
expose -evert
cd ..
flatten
cd slic
select t:fakeram_256x128 t:fakeram7_128x64
expose -evert
cd ..
proc
{kept}delete t:$scopeinfo
memory -nomap
memory_map
write_json {work}/{name}.json
"""


def ungate(design):
    """Clock each flip-flop behind a clock gate from the gate's clock, with the gate's enable.

    The gate's test enable is left out, so the proofs hold scan_en at 0. An SRAM macro behind a
    gate of its own has its clock pin compared as that gate's enable, since the macro sees an edge
    exactly where the gate is enabled.
    """
    module = design["modules"]["slic"]
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_L":
            gates[tuple(cell["connections"]["GCLK"])] = cell["connections"]
            del cells[name]
    if not gates:
        raise FlowError("no clock gate found")

    moved = 0
    for name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        clock = tuple(cell["connections"]["CLK"])
        if clock not in gates:
            continue
        gate = gates[clock]
        connections = cell["connections"]
        connections["CLK"] = gate["CLK"]
        if cell["type"] != "$dff":
            raise FlowError(f"{name} has an enable behind a clock gate")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        connections["EN"] = gate["ENA"]
        cell["port_directions"]["EN"] = "input"
        moved += 1

    macro_clocks = 0
    for name, port in module["ports"].items():
        clock = tuple(port["bits"])
        if clock in gates and port["direction"] == "output" and name.endswith(".clk"):
            port["bits"] = gates[clock]["ENA"]
            module["netnames"][name]["bits"] = gates[clock]["ENA"]
            macro_clocks += 1

    # no gated clock may be left anywhere else
    gated_bits = {bit for clock in gates for bit in clock}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if gated_bits & set(bits):
                raise FlowError(f"gated clock reaches pin {pin} of {name}")
    for name, port in module["ports"].items():
        if gated_bits & set(port["bits"]):
            raise FlowError(f"gated clock reaches port {name}")
    return moved, macro_clocks


def parse_bind(path):
    """Ports of the bound checker and the top's signals that drive them."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    match = re.search(r"bind\s+slic\s+(\w+)\s+(\w+)\s*\((.*)\)\s*;", text, re.S)
    if not match:
        raise FlowError(f"{path}: no bind statement into slic")
    module, instance, body = match.groups()
    connections = {}
    for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
        expression = " ".join(expression.split())
        if not expression:
            continue
        if expression.startswith("{"):
            connections[port] = [part.strip() for part in expression.strip("{}").split(",")]
        else:
            connections[port] = [expression]
    return module, instance, connections


def attach_checker(design, checker_name, checker_file, work):
    """Add the checker to the cut, driven from the signals that its bind statement names."""
    module_name, instance, connections = parse_bind(FORMAL / CHECKERS[checker_name][1])
    yosys(f"""read_slang --top {module_name} {checker_file}
proc
opt_clean
write_json {work}/checker.json
""", work, "checker")
    checker = json.loads((work / "checker.json").read_text())["modules"][module_name]
    top = design["modules"]["slic"]
    names = top["netnames"]
    next_bit = 2 + max(bit for net in names.values() for bit in net["bits"] if isinstance(bit, int))

    extra = set(connections) - set(checker["ports"])
    if extra:
        raise FlowError(f"the bind statement names ports that {module_name} lacks: {sorted(extra)}")
    pins = {}
    directions = {}
    for port, info in checker["ports"].items():
        directions[port] = info["direction"]
        width = len(info["bits"])
        if info["direction"] == "output":
            bits = list(range(next_bit, next_bit + width))
            next_bit += width
            name = f"{instance}.{port}"
            names[name] = dict(hide_name=0, bits=bits, attributes={})
            top["ports"][f"relation.{port}"] = dict(direction="output", bits=bits)
            pins[port] = bits
            continue
        if port not in connections:
            raise FlowError(f"checker input {port} is not bound")
        bits = []
        for signal in reversed(connections[port]):
            if signal not in names:
                raise FlowError(f"the cut has no signal {signal} for checker input {port}")
            bits += names[signal]["bits"]
        if len(bits) != width:
            raise FlowError(f"checker input {port} has {width} bits, {connections[port]} {len(bits)}")
        pins[port] = bits
    top["cells"][instance] = dict(hide_name=0, type=module_name, parameters={}, attributes={},
                                  port_directions=directions, connections=pins)
    design["modules"][module_name] = checker


def expose_state(design, related, common):
    """Make every register an output, but for those that the miter compares through the checker.

    Each register is named by a wire that both copies have, so that the miter pairs them.
    """
    module = design["modules"]["slic"]
    names = {name: net for name, net in module["netnames"].items() if name in common}
    skipped = {bit for name in related for bit in names[name]["bits"]}
    state_bits = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"] and cell["type"].startswith("$"):
            state_bits |= {bit for bit in cell["connections"]["Q"] if isinstance(bit, int)}

    def rank(name):
        return ("$" in name, len(name), name)

    chosen = {}
    for name in sorted(names, key=rank):
        for bit in names[name]["bits"]:
            if isinstance(bit, int) and bit in state_bits and bit not in chosen:
                chosen[bit] = name
    groups = {}
    for name in sorted(names):
        bits = [bit for bit in names[name]["bits"]
                if isinstance(bit, int) and chosen.get(bit) == name and bit not in skipped]
        if bits:
            groups[name] = bits
    chosen_bits = {}
    for name, bits in groups.items():
        module["ports"][f"state.{name}"] = dict(direction="output", bits=bits)
        chosen_bits[name] = [names[name]["bits"].index(bit) for bit in bits]
    return chosen_bits


def expose_like(design, chosen_bits):
    """Make the same wires outputs in the other copy, or say which one it lacks."""
    module = design["modules"]["slic"]
    for name, positions in chosen_bits.items():
        net = module["netnames"].get(name)
        if net is None or max(positions) >= len(net["bits"]):
            return name
        module["ports"][f"state.{name}"] = dict(direction="output",
                                                bits=[net["bits"][index] for index in positions])
    return None


def build_copy(release, proof, variant, work, mutant, plant, checker_file, related, checks):
    folder = work / variant
    files, found = copy_design(release, folder, mutant, plant)
    signals = [signal for path in parse_bind(FORMAL / CHECKERS[proof["checker"]][1])[2].values()
               for signal in path]
    yosys(cut_script(files, proof["keep"], work, f"{variant}_cut", signals), work, f"{variant}_cut")
    design = json.loads((work / f"{variant}_cut.json").read_text())
    design["modules"] = {"slic": design["modules"]["slic"]}
    moved, macro_clocks = ungate(design)
    attach_checker(design, proof["checker"], checker_file, folder)
    (work / f"{variant}_checked.json").write_text(json.dumps(design))
    yosys(f"""read_json {work}/{variant}_checked.json
hierarchy -top slic
flatten
opt_clean
write_json {work}/{variant}_flat.json
""", work, f"{variant}_flat")
    design = json.loads((work / f"{variant}_flat.json").read_text())
    cells = design["modules"]["slic"]["cells"]
    for name in [name for name, cell in cells.items() if cell["type"] == "$check"]:
        if checks == "drop":
            del cells[name]
        else:
            cells[name]["parameters"]["FLAVOR"] = checks
    return dict(found=found, moved=moved, macro_clocks=macro_clocks, design=design)


def prepare(work, top, outputs=True):
    # Both copies start from zeros, which holds the core reset for the synchroniser's first two
    # cycles. Undefined values (an index out of range) are made 0 in both copies alike. A model
    # of invariants alone needs no outputs, and drops the logic that only they read.
    drop = "" if outputs else f"delete -port {top}/o:*\n"
    return f"""hierarchy -top {top}
{drop}async2sync
dffunmap
opt_expr
setundef -zero -undriven
setundef -zero
setundef -zero -init
opt_clean
write_rtlil {work}/model.il
"""


SMT_SCRIPT = """read_rtlil {work}/model.il
prep -top model
hierarchy -smtcheck
scc -select; simplemap; select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
opt_clean
delete */t:$print
formalff -assume
dffunmap
write_smt2 -wires {work}/model.smt2
"""

# The solver reads one SMT-LIB file and prints sat or unsat.
SOLVER_MAIN = ("import sys, bitwuzla\n"
               "bitwuzla.Parser(bitwuzla.TermManager(), bitwuzla.Options()).parse(sys.argv[1])\n")


def solve(solver, path, seconds):
    try:
        with SLOTS:
            answer = subprocess.run([solver, "-c", SOLVER_MAIN, str(path)], capture_output=True,
                                    text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "timeout"
    words = answer.stdout.split()
    if answer.returncode != 0 or len(words) != 1 or words[0] not in ("sat", "unsat"):
        raise FlowError(f"the solver gave no answer on {path}: {answer.stdout[-200:]} "
                        f"{answer.stderr[-400:]}")
    return words[0]


def states(count):
    text = "".join(f"(declare-fun s{k} () |model_s|)\n(assert (|model_h| s{k}))\n"
                   f"(assert (|model_u| s{k}))\n" for k in range(count))
    return text + "".join(f"(assert (|model_t| s{k} s{k + 1}))\n" for k in range(count - 1))


def check(work, consequences, depth, seconds, pool, solver, only=None):
    """Prove every assertion of the model by induction, each in a query of its own.

    The base case checks every assertion from the initial state for depth+1 cycles. The step
    assumes every assertion and assumption in one cycle and asks for each invariant whether it
    can fail in the next. A consequence is asked for in the same cycle as the invariants that
    it follows from, so it may also be assumed in the step.
    """
    (work / "smt.ys").write_text(SMT_SCRIPT.format(work=work))
    if run(["yosys", "-q", "-s", str(work / "smt.ys")], work / "smt.log", work) != 0:
        raise FlowError(f"writing the SMT model failed, see {work}/smt.log")
    model = (work / "model.smt2").read_text()
    asserts = [(int(number), name) for number, name in
               re.findall(r"; yosys-smt2-assert (\d+) (\S+)", model)]
    if not asserts:
        raise FlowError(f"{work}/model.smt2 holds no assertion")
    header = "(set-logic QF_UFBV)\n" + model
    queries = work / "queries"
    queries.mkdir()

    # A checker is settled from its first core reset on, and before that only the initial
    # state exists. That is proved here as one more invariant, and assumed in the step.
    settled = [name for name in re.findall(r"; yosys-smt2-wire (\S+) 1", model)
               if name.split(".")[-2:] == ["u_pool_invariants", "settled"]
               or name == "u_pool_invariants.settled"]
    started = "".join(f"(define-fun started ((state |model_s|)) Bool (=> (not (|model_n {name}| "
                      f"state)) (|model_i| state)))\n" for name in settled[:1])
    if started:
        header += started
        assumed = "(assert (started s0))\n"
    else:
        assumed = ""

    def implied(name):
        return name.split(".")[-1] in consequences

    base = header + states(depth + 1) + "(assert (|model_i| s0))\n(assert (|model_is| s0))\n"
    base += "".join(f"(assert (not (|model_is| s{k})))\n" for k in range(1, depth + 1))
    base += "(assert (not (and " + " ".join(f"(|model_a| s{k})" for k in range(depth + 1))
    base += ")))\n(check-sat)\n"
    jobs = [("base case", queries / "base.smt2", base)]
    if started and only in (None, "started"):
        jobs.append(("started", queries / "started.smt2",
                     header + states(2) + assumed + "(assert (not (started s1)))\n(check-sat)\n"))
    for number, name in asserts:
        if only is not None and short(name).split(".")[-1] != only:
            continue
        if implied(name):
            text = header + states(1) + assumed + "".join(f"(assert (|model_a {other}| s0))\n"
                                               for other, name_other in asserts
                                               if not implied(name_other))
            text += f"(assert (not (|model_a {number}| s0)))\n(check-sat)\n"
        else:
            text = header + states(2) + assumed + "(assert (|model_a| s0))\n"
            text += f"(assert (not (|model_a {number}| s1)))\n(check-sat)\n"
        jobs.append((name, queries / f"a{number}.smt2", text))
    for _, path, text in jobs:
        path.write_text(text)

    def timed(job):
        start = time.monotonic()
        return job[0], solve(solver, job[1], seconds), time.monotonic() - start

    answers = list(pool.map(timed, jobs))
    (work / "answers.txt").write_text("".join(f"{name} {answer} {seconds:.1f}\n"
                                              for name, answer, seconds in answers))
    return answers


def bounded_difference(release, proof, work, mutant, frames, seconds):
    """Look for a difference at the outputs alone from reset, with the copies as they are."""
    for variant, change in (("plain_gold", None), ("plain_gate", mutant)):
        files, _ = copy_design(release, work / variant, change)
        yosys(cut_script(files, proof["keep"], work, variant), work, variant)
        design = json.loads((work / f"{variant}.json").read_text())
        design["modules"] = {"slic": design["modules"]["slic"]}
        ungate(design)
        (work / f"{variant}.json").write_text(json.dumps(design))
    yosys(f"""read_json {work}/plain_gold.json
rename slic gold
read_json {work}/plain_gate.json
rename slic gate
miter -equiv -flatten gold gate plain
hierarchy -top plain
async2sync
dffunmap
techmap
opt_expr
setundef -zero -undriven
setundef -zero
opt_clean
aigmap
setundef -zero -init
opt_clean
write_aiger -map {work}/plain.map {work}/plain.aig
""", work, "plain")
    run(["yosys-abc", "-c", f"read_aiger {work}/plain.aig; strash; bmc3 -F {frames} -T {seconds}; "
         "print_status"], work / "bounded.log", work, seconds + 120)
    text = (work / "bounded.log").read_text()
    asserted = re.search(r"was asserted in frame (\d+)", text)
    reached = re.findall(r"No output asserted in (\d+) frames", text)
    return int(asserted.group(1)) if asserted else None, int(reached[-1]) if reached else 0


def base_failures(work, asserts, depth, seconds, pool, solver):
    """Name the assertions that fail from the initial state, once the base case has failed."""
    model = (work / "model.smt2").read_text()
    header = "(set-logic QF_UFBV)\n" + model + states(depth + 1)
    header += "(assert (|model_i| s0))\n(assert (|model_is| s0))\n"
    header += "".join(f"(assert (not (|model_is| s{k})))\n" for k in range(1, depth + 1))
    jobs = []
    for number, name in asserts:
        path = work / "queries" / f"base_{number}.smt2"
        path.write_text(header + "(assert (not (and " + " ".join(
            f"(|model_a {number}| s{k})" for k in range(depth + 1)) + ")))\n(check-sat)\n")
        jobs.append((name, path))
    answers = pool.map(lambda job: (job[0], solve(solver, job[1], seconds)), jobs)
    return [name for name, answer in answers if answer == "sat"]


def short(name):
    """An assertion's label, or what the miter compares."""
    if name == "started":
        return name
    if "pool_invariants" in name or "loader_invariants" in name:
        return re.sub(r"^.*?_invariants\.", "", name)
    return "outputs and registers equal"


def prove(release, key, out, args, pool, solver, plant_name=None, invariants=None, depth=None):
    proof = PROOFS[key]
    name = f"{key}_{release}" if plant_name is None else f"fault_{plant_name}_{release}"
    work = (out / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    result = dict(release=release, proof=key, title=proof["title"])

    # a planted fault goes into a scratch copy of the checker or of the RTL
    checker_file = FORMAL / CHECKERS[proof["checker"]][0]
    plant = FAULTS.get(plant_name)
    rtl_plant = None
    if plant and plant["file"].startswith("tests/formal/"):
        scratch = work / "checker" / checker_file.name
        scratch.parent.mkdir()
        text = checker_file.read_text()
        if text.count(plant["before"]) != 1:
            raise FlowError(f"fault {plant_name}: the checker holds '{plant['before']}' "
                            f"{text.count(plant['before'])} times, not once")
        scratch.write_text(text.replace(plant["before"], plant["after"]))
        checker_file = scratch
    elif plant:
        rtl_plant = plant

    consequences = CONSEQUENCES[proof["checker"]]
    mutant = MUTANTS.get(proof.get("mutant"))
    if proof["kind"] == "miter" and plant:
        # a fault planted in one copy of a miter must show at the outputs
        frame, reached = bounded_difference(release, proof, work, plant, 40, args.seconds)
        found = copy_design(release, work / "located", plant)[1]
        result.update(verdict="DIFFERS" if frame is not None else "UNDECIDED", frame=frame,
                      reached=reached, found=found, seconds=time.monotonic() - start)
        return result
    if proof["kind"] == "invariants":
        copy = build_copy(release, proof, "gold", work, None, rtl_plant, checker_file, [], "assert")
        (work / "gold.json").write_text(json.dumps(copy["design"]))
        result["found"] = copy["found"]
        result["macro_clocks"] = copy["macro_clocks"]
        yosys(f"read_json {work}/gold.json\nrename slic model\n" + prepare(work, "model", False),
              work, "model")
    else:
        # The miter assumes the pool's invariants on the design's copy, which the invariant
        # proof of the same cut has proved, and compares the copies' registers and outputs.
        if invariants is None or invariants.get("verdict") != "PROVED":
            result.update(verdict="UNDECIDED", seconds=time.monotonic() - start,
                          note="the pool invariants of this cut are not proved")
            return result
        related = RELATED.get(proof.get("mutant"), [])
        gold = build_copy(release, proof, "gold", work, None, None, checker_file, related, "assume")
        gate = build_copy(release, proof, "gate", work, mutant, None, checker_file, related, "drop")
        common = (set(gold["design"]["modules"]["slic"]["netnames"])
                  & set(gate["design"]["modules"]["slic"]["netnames"]))
        chosen_bits = expose_state(gold["design"], related, common)
        lacking = expose_like(gate["design"], chosen_bits)
        for variant, copy in (("gold", gold), ("gate", gate)):
            (work / f"{variant}.json").write_text(json.dumps(copy["design"]))
        result["found"] = gate["found"]
        result["macro_clocks"] = gold["macro_clocks"]
        result["registers"] = sum(len(positions) for positions in chosen_bits.values())
        if lacking:
            result["note"] = f"the mutant has no register {lacking}, so only outputs are compared"
            frame, reached = bounded_difference(release, proof, work, mutant, 40, args.seconds)
            result.update(verdict="DIFFERS" if frame is not None else "UNDECIDED", frame=frame,
                          reached=reached, seconds=time.monotonic() - start)
            return result
        yosys(f"""read_json {work}/gold.json
rename slic gold
read_json {work}/gate.json
rename slic gate
miter -equiv -flatten -make_assert gold gate model
""" + prepare(work, "model"), work, "model")

    target = FAULTS[plant_name]["assertion"] if plant_name else None
    depth = depth or args.depth
    timed = check(work, consequences, depth, args.seconds, pool, solver, target)
    if target and len(timed) < 2:
        raise FlowError(f"fault {plant_name}: the model has no assertion {target}")
    answers = [(name, answer) for name, answer, _ in timed]
    result["solver"] = sum(seconds for _, _, seconds in timed)
    failed = [short(name) for name, answer in answers if answer == "sat" and name != "base case"]
    open_ones = [short(name) for name, answer in answers if answer == "timeout"]
    base_failed = dict(answers)["base case"] == "sat"
    if base_failed:
        model = (work / "model.smt2").read_text()
        asserts = [(int(number), label) for number, label in
                   re.findall(r"; yosys-smt2-assert (\d+) (\S+)", model)]
        result["base"] = [short(name) for name in
                          base_failures(work, asserts, depth, args.seconds, pool, solver)]
    result["failed"] = failed
    result["timeouts"] = open_ones
    result["queries"] = len(answers)

    if not failed and not open_ones and not base_failed:
        result["verdict"] = "PROVED"
    elif proof["kind"] == "miter" and plant_name is None:
        frame, reached = bounded_difference(release, proof, work, mutant, 40, args.seconds)
        result["verdict"] = "DIFFERS" if frame is not None else "UNDECIDED"
        result["frame"] = frame
        result["reached"] = reached
    elif base_failed:
        result["verdict"] = "FAILS"
    else:
        result["verdict"] = "UNDECIDED"
    result["seconds"] = time.monotonic() - start
    return result


def report(result, digest, proved_on):
    line = (f"{result['title']:26s} release {result['release']:4s} cut {digest[:12]} "
            f"{result['verdict']:9s} {result['seconds']:6.1f} s")
    notes = []
    if proved_on != result["release"]:
        notes.append(f"by the proof on release {proved_on}")
    if result.get("found"):
        mutant = MUTANTS.get(PROOFS[result["proof"]].get("mutant"), {})
        moved = mutant and mutant["line"] != result["found"]
        notes.append(f"change at line {result['found']}"
                     + (f", line {mutant['line']} in the mutant check's release 1.0" if moved else ""))
    if result.get("registers"):
        notes.append(f"{result['registers']} register bits related")
    if result.get("macro_clocks"):
        notes.append(f"{result['macro_clocks']} SRAM clocks as their gates' enables")
    if result.get("queries"):
        notes.append(f"{result['queries']} queries, {result['solver']:.0f} s of solver time")
    if result.get("base"):
        notes.append("fails from reset: " + ", ".join(sorted(set(result["base"]))))
    if result.get("failed"):
        notes.append("step fails: " + ", ".join(sorted(set(result["failed"]))))
    if result.get("timeouts"):
        notes.append("no answer in time: " + ", ".join(sorted(set(result["timeouts"]))))
    if result.get("frame") is not None:
        notes.append(f"outputs differ in frame {result['frame']}")
    elif "reached" in result:
        notes.append(f"no output difference in {result['reached']} frames")
    if result.get("note"):
        notes.append(result["note"])
    if result.get("error"):
        notes.append(result["error"])
    return line + (f" ({'; '.join(notes)})" if notes else "")


def solver_python(path):
    """The Python that carries the solver, checked before any proof starts."""
    python = ROOT / path
    try:
        subprocess.run([str(python), "-c", "import bitwuzla"], check=True, capture_output=True)
    except (OSError, subprocess.CalledProcessError):
        raise FlowError(f"no solver: {python} cannot import bitwuzla (make builds it)")
    return str(python)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", help=f"any of {', '.join(PROOFS)} (all by default)")
    parser.add_argument("--release", action="append", choices=list(RELEASES),
                        help="releases to prove (every release by default)")
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--depth", type=int, default=2, help="cycles of the base case after reset")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of one query")
    parser.add_argument("--jobs", type=int, default=4, help="solver processes at once")
    parser.add_argument("--solver-python", default="build/formal/venv/bin/python")
    parser.add_argument("--plant", choices=sorted(FAULTS), action="append",
                        help="a planted fault, which must make its assertion fail")
    parser.add_argument("--all-faults", action="store_true", help="plant every fault in turn")
    args = parser.parse_args()
    if args.all_faults:
        args.plant = list(FAULTS)

    global SLOTS
    SLOTS = threading.BoundedSemaphore(args.jobs)
    unknown = [key for key in args.proofs if key not in PROOFS]
    if unknown:
        parser.error(f"no proof {', '.join(unknown)}")
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        solver = solver_python(args.solver_python)
    except FlowError as error:
        print(error)
        return 3
    start = time.monotonic()
    status = 0

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if args.plant:
            for fault_name in args.plant:
                fault = FAULTS[fault_name]
                release = fault.get("release", "1.0")
                result = prove(release, fault["proof"], out, args, pool, solver, fault_name,
                               depth=fault.get("depth", args.depth))
                seen = {name.split(".")[-1] for name in
                        result.get("base", []) + result.get("failed", [])}
                if result["verdict"] == "DIFFERS":
                    seen.add(fault["assertion"])
                    seen.add(f"outputs differ in frame {result['frame']}")
                caught = result["verdict"] != "PROVED" and fault["assertion"] in seen
                how = ("from reset" if fault["assertion"] in
                       {name.split(".")[-1] for name in result.get("base", [])}
                       or result["verdict"] == "DIFFERS" else "in the step")
                print(f"fault {fault_name:16s} release {release:4s} "
                      f"{('caught ' + how) if caught else 'MISSED':18s} {result['seconds']:6.1f} s "
                      f"({fault['change']}; fails: {', '.join(sorted(seen)) or 'none'})",
                      flush=True)
                status |= 0 if caught else 1
            print(f"total {time.monotonic() - start:.0f} s")
            return status

        # one proof for every set of releases with byte-identical cut files
        releases = args.release or list(RELEASES)
        keys = args.proofs or list(PROOFS)
        groups = {}
        for key in keys:
            keep = tuple(PROOFS[key]["keep"])
            if keep in groups:
                continue
            groups[keep] = {}
            for release in releases:
                work = out / "cuts" / f"{PROOFS[key]['checker']}_{release}"
                if work.exists():
                    shutil.rmtree(work)
                work.mkdir(parents=True)
                files, digest = cut_files(release, list(keep), work)
                groups[keep].setdefault(digest, dict(releases=[], files=files))["releases"].append(release)
            for digest, group in groups[keep].items():
                print(f"cut {digest[:12]} ({', '.join(path.name for path in group['files'])}): "
                      f"releases {', '.join(group['releases'])}", flush=True)

        # The proofs run side by side, each miter once its cut's invariants are proved.
        tasks = {}
        with ThreadPoolExecutor(max_workers=64) as proofs:
            def one(key, digest, group):
                proof = PROOFS[key]
                first = group["releases"][0]
                invariants = None
                if proof["kind"] == "miter":
                    invariants = tasks[("pool", digest)].result()
                try:
                    return prove(first, key, out, args, pool, solver, invariants=invariants)
                except FlowError as error:
                    return dict(release=first, proof=key, title=proof["title"], verdict="ERROR",
                                seconds=0.0, error=str(error))

            needed = set(keys)
            if any(PROOFS[key]["kind"] == "miter" for key in keys):
                needed.add("pool")
            order = sorted(needed, key=lambda key: (PROOFS[key]["kind"] != "invariants", key))
            for key in order:
                for digest, group in groups[tuple(PROOFS[key]["keep"])].items():
                    tasks[(key, digest)] = proofs.submit(one, key, digest, group)
            for key in order:
                for digest, group in groups[tuple(PROOFS[key]["keep"])].items():
                    result = tasks[(key, digest)].result()
                    for release in group["releases"]:
                        print(report(dict(result, release=release), digest,
                                     group["releases"][0]), flush=True)
                    if result["verdict"] != PROOFS[key]["expect"]:
                        status = 1
    print(f"total {time.monotonic() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
