#!/usr/bin/env python3
"""Counts the hold buffers of a netlist by what they delay: scan (a chain's scan input), SRAM
inputs (a macro's pin), ports (a chain from an input port or to an output port), other.

Hold repair names each buffer it inserts hold<N>. A chain of them is followed from its first
buffer to the loads at its end, and every buffer of the chain takes the chain's class."""

import argparse
import re
import sys
from collections import Counter

HOLD = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
MACROS = ("fakeram",)
CLASSES = ("scan", "sram_inputs", "ports", "other")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(2)
    inputs, outputs = set(), set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            (inputs if kind == "input" else outputs).add(name.strip())
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                for bit, member in enumerate(reversed(net.strip("{}").split(","))):
                    connections[f"{pin}[{bit}]"] = member.strip()
            else:
                connections[pin] = net
        cells[name.replace("\\", "")] = (master, connections)
    return inputs, outputs, cells


def bus_base(net):
    return re.sub(r"\s*\[\d+\]$", "", net.replace("\\", "")).strip()


def classify(inputs, outputs, cells):
    """Class of each hold buffer, by name."""
    loads, driver = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H") or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    classes = {}
    for name in (name for name in cells if HOLD.match(name)):
        master, pins = cells[name]
        if "A" not in pins or "Y" not in pins:
            raise ValueError(f"{name} ({master}) has no A and Y pins")
        # back to the chain's source
        source = pins["A"]
        seen = {name}
        while source in driver and HOLD.match(driver[source][0]) and driver[source][0] not in seen:
            seen.add(driver[source][0])
            source = cells[driver[source][0]][1]["A"]
        # forward to the chain's end loads
        ends, frontier, visited = [], [pins["Y"]], set()
        while frontier:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if bus_base(net) in outputs or net in outputs:
                ends.append(("port", "out"))
            for load, pin in loads.get(net, []):
                if HOLD.match(load):
                    frontier.append(cells[load][1]["Y"])
                else:
                    ends.append((load, pin))
        if any(load != "port" and cells[load][0].startswith(MACROS) for load, _ in ends):
            classes[name] = "sram_inputs"
        elif any(pin == "SI" for _, pin in ends):
            classes[name] = "scan"
        elif any(load == "port" for load, _ in ends) or bus_base(source) in inputs or source in inputs:
            classes[name] = "ports"
        else:
            classes[name] = "other"
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--by-master", action="store_true", help="also count each master's buffers by class")
    arguments = parser.parse_args()
    try:
        inputs, outputs, cells = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL hold classes: {error}")
        return 2
    try:
        classes = classify(inputs, outputs, cells)
    except ValueError as error:
        print(f"FAIL hold classes: {error}")
        return 1
    if not classes:
        print(f"FAIL hold classes: no hold buffer in {arguments.netlist}")
        return 1
    counts = Counter(classes.values())
    print(f"hold buffers {len(classes)}: " + ", ".join(f"{c} {counts[c]}" for c in CLASSES))
    if arguments.by_master:
        by_master = Counter((cells[name][0], kind) for name, kind in classes.items())
        for master in sorted({master for master, _ in by_master}):
            total = sum(by_master[master, kind] for kind in CLASSES)
            print(f"  {master} {total}: " + ", ".join(f"{c} {by_master[master, c]}" for c in CLASSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
