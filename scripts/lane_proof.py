#!/usr/bin/env python3
"""Prove mutant 25 of the second draw equal to the design on every release, by induction."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
CHECKERS = [FORMAL / "lane_invariants.sv", FORMAL / "lane_relation.sv"]

# Releases, by the design.json of their sources, which make writes for every release after 1.0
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

# Mutant 25: an unpaired entry takes the channel store's read data instead of zero
MUTATION = dict(file="chan_loader.sv", before="load_paired ? store_rdata", after="1'b1 ? store_rdata")

# The cut keeps every unit between the channel loader and the lanes' outputs, the reader and the
# tone buffer whose entry numbers the lanes read by, and the egress that gives them advance. The
# rest is cut away, its outputs shared inputs of both copies and its inputs compared outputs: the
# APB side, the tone writer, the channel input and store, the sideband pipe and the tone buffer's
# context queue. Neither the invariants nor the relation depend on what those deliver.
KEEP = ["u_core_reset_sync", "u_read_control", "u_tone_buffer", "u_chan_loader", "u_scale_unit",
        "u_work_regfile", "u_lane_0", "u_lane_1", "u_tone_egress"]
CUT_MODULES = ["context_fifo"]
MACROS = ["fakeram_256x128", "fakeram7_128x64"]

# Internal signals given to the checkers, each a list of nets from the least significant bit.
# "pad:N" fills with zeros up to N bits.
LANE = "u_lane_{lane}."
SIGNALS = {
    "advance": ["u_tone_egress.advance"],
    "load_valid": ["u_chan_loader.load_valid"],
    "load_entry": ["u_chan_loader.load_entry"],
    "entry_next": ["u_chan_loader.entry_next"],
    "loader_in_flight": ["u_chan_loader.in_flight"],
    "room": ["u_chan_loader.room"],
    "wr0_en": ["u_chan_loader.wr0_en"],
    "wr0_entry": ["u_chan_loader.wr0_entry"],
    "channel_valid": ["u_chan_loader.channel_valid"],
    "entry_word": ["u_chan_loader.entry_word"],
    "input_valid": ["u_scale_unit.input_valid"],
    "input_entry": ["u_scale_unit.input_entry"],
    "input_data": ["u_scale_unit.input_h0", "u_scale_unit.input_h1", "u_scale_unit.input_noise"],
    "square_valid": ["u_scale_unit.square_valid"],
    "square_entry": ["u_scale_unit.square_entry"],
    "square_data": ["u_scale_unit.square[0]", "u_scale_unit.square_noise"],
    "divisor_valid": ["u_scale_unit.divisor_valid"],
    "divisor_entry": ["u_scale_unit.divisor_entry"],
    "divisor": ["u_scale_unit.divisor"],
    "divide_valid": [f"u_scale_unit.g_divide[{s}].valid" for s in range(1, 8)],
    "divide_entry": [f"u_scale_unit.g_divide[{s}].entry" for s in range(1, 8)],
    "divide_data": [net for s in range(1, 8) for net in
                    [f"u_scale_unit.g_divide[{s}].quotient", f"u_scale_unit.g_divide[{s}].saturate"]
                    + ([f"u_scale_unit.g_divide[{s}].g_carry.divisor_copy",
                        f"u_scale_unit.g_divide[{s}].g_carry.remainder"] if s < 7 else [])
                    + [f"pad:{48 * s}"]],
    "wr1_en": ["u_scale_unit.wr1_en"],
    "wr1_entry": ["u_scale_unit.wr1_entry"],
    "wr1_scale": ["u_scale_unit.wr1_scale"],
    "channel_staged_valid": ["u_work_regfile.channel_staged_valid"],
    "channel_staged_entry": ["u_work_regfile.channel_staged_entry"],
    "channel_pending": ["u_work_regfile.channel_pending"],
    "channel_staged": ["u_work_regfile.channel_staged"],
    "channel_words": ["u_work_regfile.channel_words"],
    "scale_staged_valid": ["u_work_regfile.scale_staged_valid"],
    "scale_staged_entry": ["u_work_regfile.scale_staged_entry"],
    "scale_pending": ["u_work_regfile.scale_pending"],
    "scale_staged": ["u_work_regfile.scale_staged"],
    "scale_words": ["u_work_regfile.scale_words"],
    "ready": ["u_work_regfile.ready"],
    "reader_entry": ["u_read_control.entry"],
    "reader_in_flight": ["u_read_control.in_flight"],
    "rb_word": ["u_read_control.rb_word"],
    "active": ["u_read_control.active"],
    "read_valid_0": ["u_read_control.read_valid_0"],
    "read_entry_0": ["u_read_control.read_entry_0"],
    "read_rb_last_0": ["u_read_control.read_rb_last_0"],
    "valid_1": ["u_tone_buffer.valid_1"],
    "lane0_entry_1": ["u_tone_buffer.lane0_entry_1"],
    "lane1_entry_1": ["u_tone_buffer.lane1_entry_1"],
    "rb_last_1": ["u_tone_buffer.rb_last_1"],
    "lane0_rb_last": [f"u_lane_0.rb_last_{k}" for k in range(2, 8)],
}
for lane in (0, 1):
    prefix = LANE.format(lane=lane)
    SIGNALS.update({
        f"lane{lane}_valid": [f"{prefix}valid_{k}" for k in range(2, 11)],
        f"lane{lane}_entry": [f"{prefix}entry_{k}" for k in range(2, 8)],
        f"lane{lane}_apply": [f"{prefix}apply_{k}" for k in range(8, 11)],
        f"lane{lane}_stage_2": [f"{prefix}channel_2", f"{prefix}scale_2"],
        f"lane{lane}_stage_3": [f"{prefix}combine_{part}_3[0]" for part in ("ii", "qq", "iq", "qi")]
                               + [f"{prefix}scale_3"],
        f"lane{lane}_stage_4": [f"{prefix}combine_i_4", f"{prefix}combine_q_4", f"{prefix}scale_4"],
        f"lane{lane}_stage_5": [f"{prefix}combine_i_5", f"{prefix}combine_q_5", f"{prefix}scale_5"],
        f"lane{lane}_stage_6": [f"{prefix}llr_product_i_6", f"{prefix}llr_product_q_6"],
        f"lane{lane}_stage_7": [f"{prefix}llr_i_7", f"{prefix}llr_q_7"],
        f"lane{lane}_stage_8": [f"{prefix}soft_i_8", f"{prefix}soft_q_8", f"{prefix}channel_8"],
        f"lane{lane}_stage_9": [f"{prefix}rebuild_{part}_9[0]" for part in ("ii", "qq", "iq", "qi")],
        f"lane{lane}_stage_10": [f"{prefix}interferer_i_10[0]", f"{prefix}interferer_q_10[0]"],
    })

# Bits of a guarded signal that every copy must hold equal: the channel-valid flags
SHARED_BITS = {
    "channel_staged": [48],
    "channel_words": [49 * entry + 48 for entry in range(24)],
}

# Faults planted to see the proof fail, each a text change in one file of the run
PLANTS = {
    # the lanes' stages taken as equal whatever the entry's flag
    "relation": ("lane_relation.sv", "assert (!clean[2] || gold_stage_2 == gate_stage_2);",
                 "assert (gold_stage_2 == gate_stage_2);"),
    # the write stages one entry off
    "invariant": ("lane_invariants.sv", "ahead(write_entry[k], writes_to[k], entry_next)",
                  "ahead(write_entry[k], writes_to[k] + 6'd1, entry_next)"),
    # the lanes apply the rebuilt interferer whatever the entry's flag, in both copies
    "rtl": ("lane.sv", "apply_8   <= cancel_7 & rebuild_rd_data[60];", "apply_8   <= cancel_7;"),
}


class FlowError(Exception):
    pass


def run(command, log, cwd, seconds=None):
    """Run a tool into its log, and give its return code, or None when stopped at the limit."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=seconds, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {seconds} seconds\n")
            return None


def release_files(release, make):
    """The RTL of a release, from its patched copy, which make brings up to date first."""
    design = RELEASES[release]
    if make and release != "1.0":
        log = ROOT / "build" / f"lane_proof_make_{release}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        if run(["make", "-s", f"RELEASE={release}", design], log, ROOT) != 0:
            raise FlowError(f"make RELEASE={release} {design} failed, see {log}")
    if not (ROOT / design).exists():
        raise FlowError(f"{design} is missing (make RELEASE={release} {design})")
    return [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]


def plant(path, plant_name):
    name, before, after = PLANTS[plant_name]
    if path.name != name:
        return
    text = path.read_text()
    if text.count(before) != 1:
        raise FlowError(f"plant {plant_name}: {name} does not hold '{before}' once")
    path.write_text(text.replace(before, after))


def copy_sources(work, files, same, plant_name):
    """Copy a release's RTL twice, and write the mutant's change into the second copy."""
    copies = {}
    for variant in ("gold", "gate"):
        folder = work / variant
        folder.mkdir(parents=True)
        copies[variant] = []
        for source in files:
            target = folder / source.name
            shutil.copy(source, target)
            if plant_name:
                plant(target, plant_name)
            copies[variant].append(target)

    target = work / "gate" / MUTATION["file"]
    text = target.read_text()
    if text.count(MUTATION["before"]) != 1:
        raise FlowError(f"{MUTATION['file']} does not hold '{MUTATION['before']}' exactly once")
    if not same:
        target.write_text(text.replace(MUTATION["before"], MUTATION["after"]))
    return copies


def read_script(variant, files, work):
    sources = " ".join(str(path) for path in files)
    keep = " ".join(f"c:{name}" for name in KEEP)
    return f"""read_verilog -sv -lib {FORMAL}/cells.v
read_slang --top slic --keep-hierarchy --single-unit --ignore-timing --ignore-assertions {sources}
hierarchy -top slic
cd slic
select c:u_*
select -del {keep}
expose -evert
cd ..
blackbox {' '.join(f'{name}$*' for name in CUT_MODULES)}
hierarchy -top slic
tee -q -o {work}/{variant}_modules.txt ls
flatten
cd slic
select {' '.join(f't:{name}*' for name in MACROS + CUT_MODULES)}
expose -evert
cd ..
proc -norom
delete t:$scopeinfo
memory -nomap -nordff
memory_map
opt_clean
write_json {work}/{variant}.json
"""


def cut_files(work, files):
    """Source files of the modules in the cut, by their sha256, and one hash over them all."""
    listed = (work / "gold_modules.txt").read_text().split()
    names = {name.split("$")[0].lstrip("\\") for name in listed}
    defined = {}
    for path in files:
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE):
            defined[name] = path
    kept = sorted({defined[name] for name in names if name in defined and name not in CUT_MODULES})
    table = [(path.name, hashlib.sha256(path.read_bytes()).hexdigest()) for path in kept]
    digest = hashlib.sha256("".join(f"{name} {value}\n" for name, value in table).encode())
    return table, digest.hexdigest()


def ungate(module, label):
    """Clock each flip-flop behind a clock gate from the gate's clock, with the gate's enable.

    The gate's test enable is left out, so the proof holds scan_en at 0. A gated clock that
    reaches a macro's clock pin is compared as the gate's enable.
    """
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_L":
            gates[tuple(cell["connections"]["GCLK"])] = cell["connections"]
            del cells[name]
    if not gates:
        raise FlowError(f"{label}: no clock gate found")

    for name, cell in cells.items():
        clock = tuple(cell["connections"].get("CLK", ()))
        if cell["type"] not in ("$dff", "$dffe") or clock not in gates:
            continue
        if cell["type"] == "$dffe":
            raise FlowError(f"{label}: {name} has an enable behind a clock gate")
        gate = gates[clock]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = gate["CLK"]
        cell["connections"]["EN"] = gate["ENA"]
        cell["port_directions"]["EN"] = "input"

    # macro clock pins
    macro_clocks = 0
    for name, port in module["ports"].items():
        for clock, gate in gates.items():
            if port["direction"] == "output" and list(clock) == port["bits"]:
                if not re.search(r"\.u_ram\.clk$", name):
                    raise FlowError(f"{label}: gated clock reaches port {name}")
                port["bits"] = list(gate["ENA"])
                macro_clocks += 1

    gated_bits = {bit for clock in gates for bit in clock}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if gated_bits & set(bits):
                raise FlowError(f"{label}: gated clock reaches pin {pin} of {name}")
    for name, port in module["ports"].items():
        if gated_bits & set(port["bits"]):
            raise FlowError(f"{label}: gated clock reaches port {name}")
    return len(gates), macro_clocks


# Cells whose output bit i depends only on input bits i (and on the select, for a mux)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


def tainted_registers(module, seeds):
    """Register bits whose next value may depend on the seed bits, through any path."""
    cells = module["cells"]
    readers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for index, bit in enumerate(bits):
                    readers.setdefault(bit, []).append((name, pin, index))

    tainted = set(seeds)
    work = list(seeds)
    touched_cells = set()
    while work:
        bit = work.pop()
        for name, pin, index in readers.get(bit, []):
            cell = cells[name]
            kind = cell["type"]
            if kind in ("$dff", "$dffe"):
                outputs = cell["connections"]["Q"]
                targets = [outputs[index]] if pin == "D" else outputs if pin == "EN" else []
            elif kind in BITWISE and (pin in ("A", "B") or kind == "$bwmux" and pin == "S") \
                    and len(cell["connections"][pin]) == len(cell["connections"]["Y"]):
                targets = [cell["connections"]["Y"][index]]
            else:
                if name in touched_cells:
                    continue
                touched_cells.add(name)
                targets = [bit for out, bits in cell["connections"].items()
                           if cell["port_directions"].get(out) == "output" for bit in bits]
            for target in targets:
                if isinstance(target, int) and target not in tainted:
                    tainted.add(target)
                    work.append(target)
    return tainted


def expose(module, label, checker_ports, substitute):
    """Give the checkers their signals, and sort the registers by what their next value reads.

    A control register's next value reads no guarded register, through any path, and the other
    unguarded registers are data, compared in both copies. With substitute set, the copy's
    control registers become an input (s_control), which the miters tie to the design's, and its
    guarded registers another (s_guarded), which the step miter may tie to the design's.
    """
    nets = module["netnames"]
    cells = module["cells"]
    public = {}
    for name, net in nets.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                public.setdefault(bit, []).append((name, index))

    flops = {}
    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$dffe"):
            for index, bit in enumerate(cell["connections"]["Q"]):
                flops[bit] = (name, index)
        elif cell["type"].startswith("$") and "Q" in cell["connections"]:
            raise FlowError(f"{label}: register cell {cell['type']} is not handled")

    exposed = {}
    for port, parts in SIGNALS.items():
        if port not in checker_ports:
            raise FlowError(f"{label}: no checker takes {port}")
        bits = []
        for part in parts:
            if part.startswith("pad:"):
                bits += ["0"] * (int(part[4:]) - len(bits))
            elif part not in nets:
                raise FlowError(f"{label}: net {part} not found")
            else:
                bits += nets[part]["bits"]
        if len(bits) != checker_ports[port]:
            raise FlowError(f"{label}: {port} has {len(bits)} bits, its checker port {checker_ports[port]}")
        exposed[port] = bits
    missing = {name for name in checker_ports if ":" not in name} - set(SIGNALS)
    if missing:
        raise FlowError(f"{label}: checker ports without a signal: {' '.join(sorted(missing))}")

    # guarded registers, in groups
    groups = {}
    for port, bits in exposed.items():
        if not checker_ports.get(f"gold:{port}"):
            continue
        shared = SHARED_BITS.get(port, [])
        parts = {port: range(len(bits))}
        if port == "divide_data":
            parts = {f"divide_{stage}": range(48 * (stage - 1), 48 * stage) for stage in range(1, 8)}
        for group, indices in parts.items():
            groups[group] = [bits[index] for index in indices if bits[index] != "0" and index not in shared]
    guarded = [bit for bits in groups.values() for bit in bits]
    if set(guarded) - set(flops):
        raise FlowError(f"{label}: a guarded signal holds bits that are not registers")
    if len(set(guarded)) != len(guarded):
        raise FlowError(f"{label}: guarded signals overlap")

    # control and data registers, each by its name
    tainted = tainted_registers(module, guarded)
    guarded_set = set(guarded)
    control, data = {}, {}
    for bit in flops:
        if bit in guarded_set:
            continue
        if bit not in public:
            raise FlowError(f"{label}: register bit {bit} has no name")
        (data if bit in tainted else control)[min(public[bit])] = bit

    # next value of every register bit, for the induction step
    fresh = max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)) + 1
    next_bit = {}
    for bit, (name, index) in flops.items():
        connections = cells[name]["connections"]
        if cells[name]["type"] == "$dff":
            next_bit[bit] = connections["D"][index]
        else:
            cells[f"next_{fresh}"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": format(1, "032b")},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": [bit], "B": [connections["D"][index]], "S": connections["EN"],
                                "Y": [fresh]},
            }
            next_bit[bit] = fresh
            fresh += 1

    control_keys = sorted(control)
    data_keys = sorted(data)
    ports = module["ports"]
    outputs_of_flops = {}
    if substitute:
        for bit in [control[key] for key in control_keys] + guarded:
            name, index = flops[bit]
            cells[name]["connections"]["Q"][index] = fresh
            outputs_of_flops[bit] = fresh
            fresh += 1
        ports["s_control"] = {"direction": "input", "bits": [control[key] for key in control_keys]}
        ports["s_guarded"] = {"direction": "input", "bits": guarded}
    ports["q_guarded"] = {"direction": "output", "bits": [outputs_of_flops.get(bit, bit) for bit in guarded]}
    for port, bits in exposed.items():
        ports[f"x_{port}"] = {"direction": "output", "bits": bits}
        ports[f"n_{port}"] = {"direction": "output", "bits": [next_bit.get(bit, bit) for bit in bits]}
    ports["x_control"] = {"direction": "output", "bits": [control[key] for key in control_keys]}
    ports["n_control"] = {"direction": "output", "bits": [next_bit[control[key]] for key in control_keys]}
    ports["x_data"] = {"direction": "output", "bits": [data[key] for key in data_keys]}
    ports["n_data"] = {"direction": "output", "bits": [next_bit[data[key]] for key in data_keys]}

    ranges, low = {}, 0
    for group, bits in groups.items():
        ranges[group] = (low, low + len(bits) - 1)
        low += len(bits)
    return dict(control=control_keys, data=data_keys, guarded=len(guarded), ranges=ranges)


def checker_ports(work, checkers):
    """Port widths of the checkers, and which of their signals come from both copies."""
    script = f"read_verilog -formal -sv {' '.join(str(path) for path in checkers)}\n" \
             f"proc\nwrite_json {work}/checkers.json\n"
    (work / "checkers.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(work / "checkers.ys")], work / "checkers.log", work) != 0:
        raise FlowError(f"reading the checkers failed, see {work}/checkers.log")
    modules = json.loads((work / "checkers.json").read_text())["modules"]
    ports = {}
    for module, lanes in (("lane_invariants", [None]), ("lane_relation", [None]), ("lane_relation_lane", [0, 1])):
        for name, port in modules[module]["ports"].items():
            if port["direction"] != "input" or name == "flags":
                continue
            data = name.startswith(("gold_", "gate_"))
            base = name[5:] if data else name
            for lane in lanes:
                signal = base if lane is None else f"lane{lane}_{base}"
                ports[signal] = len(port["bits"])
                if data:
                    ports[f"gold:{signal}"] = True
    return ports, modules


# Guarded groups that a step case may tie, by their guard on the current state, and the
# assertions on the next state whose registers they feed through arithmetic
TIES = {f"lane{lane}_stage_{stage}": f"clean_lane{lane}_now[{stage - 2}]"
        for lane in (0, 1) for stage in range(2, 11)}
TIES.update({"input_data": "input_clean_now", "square_data": "square_clean_now",
             "divisor": "divisor_clean_now", "wr1_scale": "wr1_clean_now"})
TIES.update({f"divide_{stage}": f"divide_clean_now[{stage - 1}]" for stage in range(1, 8)})

GOAL_TIES = {f"relation_lane{lane}_next.stage_{stage}": [f"lane{lane}_stage_{stage - 1}"]
             for lane in (0, 1) for stage in range(3, 11)}
GOAL_TIES.update({
    "relation_next.square_data": ["input_data"],
    "relation_next.divisor": ["square_data"],
    "relation_next.divide_1": ["divisor"],
    "relation_next.wr1_scale": ["divide_7"],
    "relation_next.scale_staged": ["wr1_scale"],
    "data_equal": ["lane0_stage_10", "lane1_stage_10"],
})
GOAL_TIES.update({f"relation_next.divide_{stage}": [f"divide_{stage - 1}"] for stage in range(2, 8)})


def miter_top(module_ports, checker_modules, ranges, step):
    """The miter: both copies on the same inputs, the checkers on their signals, equal outputs.

    The copy's control registers are the design's. The step miter has no registers: its
    checkers are assumed on the current state (x_) and asserted on the next one (n_), and its
    cases tie a guarded group of the copy to the design's while they assume the group's guard.
    """
    skip = ("s_control", "s_guarded")
    inputs = [(name, port) for name, port in module_ports.items()
              if port["direction"] == "input" and name not in skip]
    outputs = [(name, port) for name, port in module_ports.items() if port["direction"] == "output"]
    top = "lane_step" if step else "lane_miter"
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"  input wire [{len(port['bits']) - 1}:0] \\{name} " for name, port in inputs))
    lines.append(");")
    for name, port in outputs:
        for variant in ("gold", "gate"):
            lines.append(f"  wire [{len(port['bits']) - 1}:0] \\{variant}.{name} ;")

    width = sum(high - low + 1 for low, high in ranges.values())
    lines.append(f"  wire [{width - 1}:0] guarded;")
    if step:
        ties = list(TIES)
        for name in ("case_tie", "case_hold", "case_fail"):
            lines.append(f"  wire [{len(ties) - 1}:0] {name};")
        for group, (low, high) in ranges.items():
            own = f"\\gate.q_guarded [{high}:{low}]"
            if group in TIES:
                index = ties.index(group)
                own = f"case_tie[{index}] ? \\gold.q_guarded [{high}:{low}] : {own}"
            lines.append(f"  assign guarded[{high}:{low}] = {own};")
    else:
        lines.append("  assign guarded = \\gate.q_guarded ;")

    for variant in ("gold", "gate"):
        connections = [f".\\{name} (\\{name} )" for name, _ in inputs]
        connections += [f".\\{name} (\\{variant}.{name} )" for name, _ in outputs]
        if variant == "gate":
            connections += [".s_control(\\gold.x_control )", ".s_guarded(guarded)"]
        lines.append(f"  slic_{variant} {variant} (\n    " + ",\n    ".join(connections) + "\n  );")

    for frame in (["now", "next"] if step else ["now"]):
        prefix = "x" if frame == "now" else "n"

        def hook(signal, variant="gold"):
            return f"\\{variant}.{prefix}_{signal} "

        for module in ("lane_invariants", "lane_relation"):
            connections = []
            for name, port in checker_modules[module]["ports"].items():
                if port["direction"] == "output":
                    lines.append(f"  wire [{len(port['bits']) - 1}:0] {name}_{frame};")
                    connections.append(f".{name}({name}_{frame})")
                elif name.startswith(("gold_", "gate_")):
                    connections.append(f".{name}({hook(name[5:], name[:4])})")
                else:
                    connections.append(f".{name}({hook(name)})")
            lines.append(f"  {module} {module.replace('lane_', '')}_{frame} (\n    "
                         + ",\n    ".join(connections) + "\n  );")
        for lane in (0, 1):
            connections = []
            for name, port in checker_modules["lane_relation_lane"]["ports"].items():
                if name == "flags":
                    connections.append(f".flags(flags_{frame})")
                elif port["direction"] == "output":
                    lines.append(f"  wire [{len(port['bits']) - 1}:0] {name}_lane{lane}_{frame};")
                    connections.append(f".{name}({name}_lane{lane}_{frame})")
                elif name.startswith(("gold_", "gate_")):
                    connections.append(f".{name}({hook(f'lane{lane}_{name[5:]}', name[:4])})")
                else:
                    connections.append(f".{name}({hook(f'lane{lane}_{name}')})")
            lines.append(f"  lane_relation_lane relation_lane{lane}_{frame} (\n    "
                         + ",\n    ".join(connections) + "\n  );")

    lines.append("  always @* begin")
    for index, (name, _) in enumerate(outputs):
        if not name.startswith(("x_", "n_", "q_")):
            lines.append(f"    output_equal_{index}: assert (\\gold.{name}  == \\gate.{name} );")
    if step:
        lines.append("    data_now: assume (\\gold.x_data  == \\gate.x_data );")
        lines.append("    data_equal: assert (\\gold.n_data  == \\gate.n_data );")
        lines.append("    control_equal: assert (\\gold.n_control  == \\gate.n_control );")
        for index, guard in enumerate(TIES.values()):
            lines.append(f"    if (case_hold[{index}]) assume ({guard});")
            lines.append(f"    if (case_fail[{index}]) assume (!{guard});")
    else:
        lines.append("    data_equal: assert (\\gold.x_data  == \\gate.x_data );")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build(work, files, same, plant_name):
    """Both copies with the same cut, ungated and exposed, the miter and its induction step."""
    copies = copy_sources(work, files, same, plant_name)
    checkers = []
    for path in CHECKERS:
        target = work / path.name
        shutil.copy(path, target)
        if plant_name:
            plant(target, plant_name)
        checkers.append(target)

    ports, checker_modules = checker_ports(work, checkers)
    for variant in ("gold", "gate"):
        (work / f"{variant}.ys").write_text(read_script(variant, copies[variant], work))
    with ThreadPoolExecutor(max_workers=2) as pool:
        codes = list(pool.map(lambda variant: run(["yosys", "-q", "-s", str(work / f"{variant}.ys")],
                                                  work / f"{variant}.log", work), ("gold", "gate")))
    for variant, code in zip(("gold", "gate"), codes):
        if code != 0:
            raise FlowError(f"reading the {variant} design failed, see {work}/{variant}.log")
    details = {}
    for variant in ("gold", "gate"):
        path = work / f"{variant}.json"
        design = json.loads(path.read_text())
        module = design["modules"]["slic"]
        design["modules"] = {f"slic_{variant}": module}
        gates, macro_clocks = ungate(module, f"{path}")
        registers = expose(module, f"{path}", ports, substitute=variant == "gate")
        path.write_text(json.dumps(design))
        for kind in ("control", "data"):
            (work / f"{variant}_{kind}.txt").write_text(
                "".join(f"{name}[{index}]\n" for name, index in registers[kind]))
        details[variant] = dict(gates=gates, macro_clocks=macro_clocks,
                                ports=set(module["ports"]) - {"s_control", "s_guarded"}, **registers)
    for item in ("control", "data", "ports", "ranges"):
        if details["gold"][item] != details["gate"][item]:
            raise FlowError(f"{work}: the two copies differ in their {item}")

    module_ports = json.loads((work / "gate.json").read_text())["modules"]["slic_gate"]["ports"]
    checker_sources = " ".join(str(path) for path in checkers)
    for step in (False, True):
        name = "step" if step else "miter"
        (work / f"lane_{name}.v").write_text(miter_top(module_ports, checker_modules,
                                                      details["gold"]["ranges"], step))
        # Undefined bits of the design are 0 in both copies. The step then loses its registers,
        # whose outputs are free unless a case ties them, and its checkers on the current state
        # become assumptions.
        finish = ("delete t:$dff t:$dffe\nchformal -lower\nchformal -assert2assume t:$assert c:*_now.* %i\n"
                  "opt -fast\n" if step else "setundef -zero -init\n")
        script = f"""read_json {work}/gold.json
read_json {work}/gate.json
setundef -undriven -zero slic_gold slic_gate
read_verilog -formal -sv {checker_sources} {work}/lane_{name}.v
hierarchy -top lane_{name} -check
proc
flatten
opt_clean
{finish}opt_clean
stat
write_rtlil {work}/{name}.il
"""
        (work / f"{name}.ys").write_text(script)
    with ThreadPoolExecutor(max_workers=2) as pool:
        codes = list(pool.map(lambda name: run(["yosys", "-s", str(work / f"{name}.ys")], work / f"{name}.log", work),
                              ("miter", "step")))
    for name, code in zip(("miter", "step"), codes):
        if code != 0:
            raise FlowError(f"building the {name} failed, see {work}/{name}.log")
        if re.search(r"Resizing cell port", (work / f"{name}.log").read_text()):
            raise FlowError(f"building the {name} left a width fault, see {work}/{name}.log")
    return details["gold"]


def goals(work):
    """Assertions of the induction step, in groups by label or source line."""
    (work / "goals.ys").write_text(f"read_rtlil {work}/step.il\ntee -q -o {work}/goals.txt select -list t:$assert\n")
    if run(["yosys", "-q", "-s", str(work / "goals.ys")], work / "goals.log", work) != 0:
        raise FlowError(f"listing the step's assertions failed, see {work}/goals.log")
    groups = {}
    for line in (work / "goals.txt").read_text().split():
        name = line.split("/", 1)[1]
        found = re.match(r"\$flatten\\(\w+)\.\$assert\$.*/(\w+\.sv):(\d+)\$\d+$", name)
        if found:
            key, pattern = f"{found[1]}:{found[3]}", f"c:*{found[1]}.$assert$*/{found[2]}:{found[3]}$*"
        elif name.startswith("output_equal_"):
            key, pattern = "outputs", "c:output_equal_*"
        elif re.match(r"^[\w.]+$", name):
            key, pattern = name, f"c:{name}"
        else:
            raise FlowError(f"step assertion {name} is not understood")
        groups[key] = pattern
    return groups


def cases(groups):
    """Each goal once, or once for every way its tied groups' guards may hold."""
    ties = list(TIES)
    result = []
    for key, pattern in sorted(groups.items()):
        tied = GOAL_TIES.get(key, [])
        for choice in range(1 << len(tied)):
            tie = hold = fail = 0
            names = []
            for position, group in enumerate(tied):
                bit = 1 << ties.index(group)
                if choice >> position & 1:
                    tie |= bit
                    hold |= bit
                    names.append(f"{group} clean")
                else:
                    fail |= bit
                    names.append(f"{group} not clean")
            result.append(dict(goal=key, pattern=pattern, tie=tie, hold=hold, fail=fail,
                               label=key + (f" ({', '.join(names)})" if names else "")))
    return result


def run_cases(work, batch, index, seconds):
    """Write each case of a batch as a combinational miter, and prove each with ABC.

    A case keeps its goal's assertions, the assumptions on the current state and its own
    choice of ties and guards. Its registers' outputs become inputs, and the output of the
    miter is set when every assumption holds and an assertion fails.
    """
    width = len(TIES)
    lines = [f"read_rtlil {work}/step.il", "design -save step"]
    for number, case in batch:
        lines += [
            "design -load step",
            f"select -set goal t:$assert {case['pattern']} %i",
            f"tee -q -o {work}/case_{number}.goals select -count @goal",
            "chformal -remove t:$assert @goal %d",
            "opt_clean",
            f"connect -set case_tie {width}'d{case['tie']}",
            f"connect -set case_hold {width}'d{case['hold']}",
            f"connect -set case_fail {width}'d{case['fail']}",
            "setundef -undriven -expose",
            "opt -fast",
            "miter -assert lane_step lane_case",
            "hierarchy -top lane_case",
            "flatten",
            # the miter's record of an assumption failed in an earlier cycle, which has none
            "delete t:$ff",
            "setundef -undriven -zero",
            "techmap",
            "aigmap",
            f"write_aiger {work}/case_{number}.aig",
        ]
    (work / f"cases_{index}.ys").write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(work / f"cases_{index}.ys")], work / f"cases_{index}.log", work,
        60 * len(batch) + 600)

    outcomes = {}
    for number, case in batch:
        goals = work / f"case_{number}.goals"
        count = re.search(r"(\d+) objects", goals.read_text()) if goals.exists() else None
        if not count or int(count[1]) == 0 or not (work / f"case_{number}.aig").exists():
            # a case that proves no assertion at all would pass for nothing
            outcomes[number] = "open"
            continue
        command = f"read_aiger {work}/case_{number}.aig; strash; dc2; iprove; print_status"
        run(["yosys-abc", "-c", command], work / f"case_{number}.log", work, seconds)
        text = (work / f"case_{number}.log").read_text()
        if re.search(r"^UNSATISFIABLE", text, re.MULTILINE):
            outcomes[number] = "pass"
        elif re.search(r"^SATISFIABLE", text, re.MULTILINE):
            outcomes[number] = "fail"
        else:
            outcomes[number] = "open"
    return outcomes


def base(work, seconds):
    """The relation and equal outputs in the initial state, where both copies hold zeros."""
    (work / "base.ys").write_text(f"read_rtlil {work}/miter.il\nchformal -lower\n"
                                  f"tee -q -o {work}/base.txt sat -seq 1 -set-init-zero -prove-asserts "
                                  f"-timeout {seconds}\n")
    run(["yosys", "-q", "-s", str(work / "base.ys")], work / "base.log", work, seconds + 300)
    text = (work / "base.txt").read_text() if (work / "base.txt").exists() else ""
    if "no model found: SUCCESS!" in text:
        return "pass"
    return "fail" if "model found: FAIL!" in text else "open"


def search(work, frames, seconds, keep="c:output_equal_*"):
    """A bounded search from reset for a failure of the kept assertions (the outputs' by default)."""
    (work / "search.ys").write_text(f"""read_rtlil {work}/miter.il
chformal -lower
chformal -remove t:$assert {keep} %d
opt_clean
async2sync
techmap
opt -fast
setundef -zero
dffunmap
aigmap
setundef -zero -init
opt_clean
write_aiger -zinit -map {work}/search.aim -ywmap {work}/search.ywa {work}/search.aig
""")
    if run(["yosys", "-q", "-s", str(work / "search.ys")], work / "search.log", work) != 0:
        raise FlowError(f"writing the search's AIG failed, see {work}/search.log")
    command = (f"read_aiger {work}/search.aig; orpos; bmc3 -F {frames} -T {seconds}; print_status; "
               f"write_cex -a {work}/search.aiw")
    run(["yosys-abc", "-c", command], work / "bmc.log", work, seconds + 300)
    text = (work / "bmc.log").read_text()
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        return "fail", int(found[1])
    reached = re.findall(r"No output asserted in (\d+) frames", text)
    return "open", int(reached[-1]) if reached else 0


def proof(work, files, args, same=False, plant_name=None, only=None, search_only=False, reach=None):
    """Base, step and, when the step fails, a bounded search, with the verdict.

    For the planted faults, only keeps the step cases whose goal starts with it, search_only
    runs the bounded search alone, and reach names assertions that a bounded search from reset
    looks for a failure of after the step.
    """
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    details = build(work, files, same, plant_name)
    built = time.monotonic()
    if search_only:
        found, frame = search(work, args.frames or 40, args.seconds)
        verdict = "DIFFERS" if found == "fail" else "UNDECIDED"
        note = (f"outputs differ in cycle {frame} from reset (trace {work}/search.aiw)" if found == "fail"
                else f"no output difference in {frame} cycles from reset")
        return dict(verdict=verdict, seconds=time.monotonic() - start, note=note, failed=[], reached=None)
    step_cases = [case for case in cases(goals(work)) if not only or case["goal"].startswith(only)]
    batches = [[(number, case) for number, case in enumerate(step_cases) if number % args.jobs == worker]
               for worker in range(args.jobs)]
    outcomes = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda item: run_cases(work, item[1], item[0], args.seconds), enumerate(batches)):
            outcomes.update(result)
    stepped = time.monotonic()
    initial = base(work, args.seconds)
    (work / "times.txt").write_text(f"build {built - start:.0f} s\nstep {stepped - built:.0f} s\n"
                                    f"initial state {time.monotonic() - stepped:.0f} s\n")

    failed = [step_cases[number]["label"] for number, outcome in sorted(outcomes.items()) if outcome == "fail"]
    open_ = [step_cases[number]["label"] for number, outcome in sorted(outcomes.items()) if outcome == "open"]
    (work / "cases.txt").write_text("".join(f"{outcomes[number]} {case['label']}\n"
                                            for number, case in enumerate(step_cases)))
    note = (f"{len(details['control'])} control, {len(details['data'])} data and {details['guarded']} "
            f"guarded register bits a copy, {details['gates']} clock gates of which {details['macro_clocks']} "
            f"clock a macro, {len(step_cases)} step cases")
    reached = None
    if reach:
        found, frame = search(work, args.frames or 40, args.seconds, reach)
        reached = frame if found == "fail" else None
    if initial == "pass" and not failed and not open_ and reached is None:
        verdict = "PROVED"
    else:
        verdict = "UNDECIDED"
        if initial != "pass":
            note += f", initial state {initial}"
        if failed:
            note += f", step fails at {failed[0]}" + (f" and {len(failed) - 1} more" if len(failed) > 1 else "")
        if open_:
            note += f", step open at {open_[0]}" + (f" and {len(open_) - 1} more" if len(open_) > 1 else "")
        if reached is not None:
            note += f", the planted assertion fails from reset in cycle {reached}"
        if args.frames:
            found, frame = search(work, args.frames, args.seconds)
            if found == "fail":
                verdict = "DIFFERS"
                note += f", outputs differ in cycle {frame} from reset (trace {work}/search.aiw)"
            else:
                note += f", no output difference in {frame} cycles from reset"
    return dict(verdict=verdict, seconds=time.monotonic() - start, note=note, failed=failed, reached=reached)


def faults(args, release):
    """The unchanged design proved, and the proof seen to fail on each planted fault.

    A wrong relation or invariant must fail the step at its own goals, and the RTL fault, which
    lets the lanes apply an interferer rebuilt from an unpaired entry, must give a difference at
    the outputs.
    """
    runs = [
        ("unchanged", dict(same=True), lambda result: result["verdict"] == "PROVED"),
        ("with plant relation", dict(plant_name="relation", only="relation_lane",
                                     reach="c:relation_lane0_now.stage_2"),
         lambda result: any(".stage_2" in label for label in result["failed"])
         and result["reached"] is not None),
        ("with plant invariant", dict(plant_name="invariant", only="invariants_next"),
         lambda result: bool(result["failed"])),
        ("with plant rtl", dict(plant_name="rtl", search_only=True),
         lambda result: result["verdict"] == "DIFFERS"),
    ]
    status = 0
    try:
        files = release_files(release, not args.no_make)
    except FlowError as error:
        print(f"mutant 25 release {release}: UNDECIDED 0 s (flow fault: {error})")
        return 1
    for label, options, expected in runs:
        work = (ROOT / args.out / f"{release}_{label.split()[-1]}").resolve()
        try:
            result = proof(work, files, args, **options)
        except FlowError as error:
            result = dict(verdict="UNDECIDED", seconds=0, note=f"flow fault: {error}", failed=[], reached=None)
        seen = expected(result)
        print(f"mutant 25 release {release} {label}: {result['verdict']} {result['seconds']:.0f} s "
              f"({result['note']}), {'as expected' if seen else 'NOT AS EXPECTED'}", flush=True)
        if not seen:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("releases", nargs="*", default=list(RELEASES), help="releases, all by default")
    parser.add_argument("--out", default="build/formal_lane", help="folder of the proofs' files")
    parser.add_argument("--seconds", type=int, default=600, help="limit of each solver run")
    parser.add_argument("--frames", type=int, default=0,
                        help="cycles of the bounded search for a difference when the step fails")
    parser.add_argument("--jobs", type=int, default=4, help="tool processes at once")
    parser.add_argument("--same", action="store_true", help="leave the mutation out, to check the flow")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant a fault, to see the proof fail")
    parser.add_argument("--faults", action="store_true",
                        help="see the flow fail on each planted fault and pass on the unchanged design, "
                             "on the first release given (1.0 by default)")
    parser.add_argument("--no-make", action="store_true", help="take the releases' copies as they are")
    args = parser.parse_args()
    for release in args.releases:
        if release not in RELEASES:
            parser.error(f"release {release} is none of {' '.join(RELEASES)}")
    if args.faults:
        return faults(args, args.releases[0] if args.releases != list(RELEASES) else "1.0")

    suffix = ("_same" if args.same else "") + (f"_{args.plant}" if args.plant else "")
    label = (" unchanged" if args.same else "") + (f" with plant {args.plant}" if args.plant else "")

    # one proof for each set of releases whose cut files are the same
    def cut_of(release):
        work = (ROOT / args.out / f"cut_{release}").resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        (work / "gold.ys").write_text(read_script("gold", files[release], work))
        if run(["yosys", "-q", "-s", str(work / "gold.ys")], work / "gold.log", work) != 0:
            raise FlowError(f"reading release {release} failed, see {work}/gold.log")
        table, digest = cut_files(work, files[release])
        (work / "cut.txt").write_text("".join(f"{value}  {name}\n" for name, value in table) + f"{digest}  cut\n")
        return digest

    files, cuts = {}, {}
    for release in args.releases:
        try:
            files[release] = release_files(release, not args.no_make)
        except FlowError as error:
            files[release] = error
    def digest_or_fault(release):
        if isinstance(files[release], FlowError):
            return files[release]
        try:
            return cut_of(release)
        except FlowError as error:
            return error

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        digests = dict(zip(args.releases, pool.map(digest_or_fault, args.releases)))
    for release in args.releases:
        if isinstance(digests[release], FlowError):
            print(f"mutant 25 release {release}{label}: UNDECIDED 0 s (flow fault: {digests[release]})", flush=True)
            cuts[f"fault {release}"] = [(release, None)]
        else:
            cuts.setdefault(digests[release], []).append((release, files[release]))

    status = 0
    for digest, members in cuts.items():
        if members[0][1] is None:
            status = 1
            continue
        first = members[0][0]
        work = (ROOT / args.out / f"{first}{suffix}").resolve()
        try:
            result = proof(work, members[0][1], args, args.same, args.plant)
        except FlowError as error:
            result = dict(verdict="UNDECIDED", seconds=0, note=f"flow fault: {error}")
        for release, _ in members:
            stands = "" if release == first else f", the proof of release {first}"
            print(f"mutant 25 release {release}{label}: {result['verdict']} {result['seconds']:.0f} s "
                  f"(cut {digest[:12]}{stands}, {result['note']})", flush=True)
        if result["verdict"] != "PROVED":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
