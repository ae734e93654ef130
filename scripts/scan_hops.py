#!/usr/bin/env python3
"""Summary of a layout's scan hops (the table of scripts/scan_hops.tcl), and its hold buffers by
class and master at each stage."""

import argparse
import csv
import os
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_classes  # noqa: E402

HOP_COLUMNS = {
    "chain": int, "position": int, "clock": str, "from": str, "to": str,
    "from_leaf": str, "from_gate": str, "from_depth": int, "to_leaf": str, "to_gate": str, "to_depth": int,
    "shared_levels": int, "unshared_levels": int, "from_arrival_ps": float, "to_arrival_ps": float,
    "derate_ps": float, "hold_buffers": int, "hold_masters": str, "other_repeaters": int, "hold_slack_ps": float,
    "from_x": float, "from_y": float, "to_x": float, "to_y": float, "hpwl_um": float,
    "from_cell_x": float, "from_cell_y": float, "to_cell_x": float, "to_cell_y": float,
}
HOLD_COLUMNS = ["name", "master", "x", "y", "place", "source", "source_master", "loads", "hold_loads",
                "load_pins", "wire_um", "hpwl_um", "delay_ps", "slack_ps"]
LEVEL_BINS = [("none (one leaf)", 0, 0), ("1 or 2", 1, 2), ("3 to 5", 3, 5), ("6 or more", 6, None)]
SKEW_BINS = [("within 2", 0, 2), ("2 to 5", 2, 5), ("5 to 10", 5, 10), ("10 to 20", 10, 20), ("over 20", 20, None)]
DERATE_BINS = [("up to 2", 0, 2), ("2 to 5", 2, 5), ("5 to 10", 5, 10), ("10 to 15", 10, 15), ("over 15", 15, None)]


class InputError(Exception):
    pass


def in_bin(value, low, high):
    """Counts take both bounds, times their upper bound and the lower one only at zero."""
    if isinstance(value, int):
        return low <= value and (high is None or value <= high)
    return (value > low or value == low == 0) and (high is None or value <= high)


def table(title, header, rows, left=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index < left else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def per(count, total):
    return f"{count / total:.2f}" if total else "-"


def share(count, total):
    return f"{100.0 * count / total:.1f}%" if total else "-"


# Hop table

def read_hops(path):
    notes, hops = {}, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = [line for line in lines if not line.startswith("#")]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            notes[key] = value
    if not rows or rows[0].split("\t") != list(HOP_COLUMNS):
        raise InputError(f"{path} has no header of scan_hops.tcl")
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HOP_COLUMNS):
            raise InputError(f"{path}: unparsed line {number}: {line[:80]}")
        try:
            hops.append({name: kind(field) for (name, kind), field in zip(HOP_COLUMNS.items(), fields)})
        except ValueError:
            raise InputError(f"{path}: unparsed line {number}: {line[:80]}")
    if not hops:
        raise InputError(f"{path} holds no scan hop")
    for key in ("layout", "north_strip"):
        if key not in notes:
            raise InputError(f"{path} does not give its {key}")
    return notes, hops


def relation(hop):
    if hop["from_leaf"] == hop["to_leaf"]:
        return "same leaf"
    gated = [hop["from_gate"] != "none", hop["to_gate"] != "none"]
    if all(gated):
        return "same gate, other leaf" if hop["from_gate"] == hop["to_gate"] else "other gates"
    if any(gated):
        return "gated and ungated"
    return "no gate, other leaves"


def hop_rows(groups, order):
    rows = []
    for name in order:
        group = groups.get(name, [])
        buffers = sum(hop["hold_buffers"] for hop in group)
        bare = sum(1 for hop in group if hop["hold_buffers"] == 0)
        rows.append([name, len(group), buffers, per(buffers, len(group)), bare,
                     f"{min(hop['hold_slack_ps'] for hop in group):.1f}" if group else "-",
                     f"{statistics.mean(hop['derate_ps'] for hop in group):.1f}" if group else "-",
                     f"{statistics.mean(abs(skew(hop)) for hop in group):.1f}" if group else "-"])
    total = [hop for name in order for hop in groups.get(name, [])]
    buffers = sum(hop["hold_buffers"] for hop in total)
    rows.append(["all", len(total), buffers, per(buffers, len(total)),
                 sum(1 for hop in total if hop["hold_buffers"] == 0),
                 f"{min(hop['hold_slack_ps'] for hop in total):.1f}",
                 f"{statistics.mean(hop['derate_ps'] for hop in total):.1f}",
                 f"{statistics.mean(abs(skew(hop)) for hop in total):.1f}"])
    return rows


def skew(hop):
    return hop["to_arrival_ps"] - hop["from_arrival_ps"]


def in_strip(x, y, strip):
    return strip[0] <= x <= strip[2] and strip[1] <= y <= strip[3]


def strip_wire(hop, strip, cells):
    """Wire of a hop whose two ends lie in the strip, whole and its horizontal part."""
    prefix = "_cell" if cells else ""
    ends = [(hop[f"from{prefix}_x"], hop[f"from{prefix}_y"]), (hop[f"to{prefix}_x"], hop[f"to{prefix}_y"])]
    if not all(in_strip(x, y, strip) for x, y in ends):
        return 0.0, 0.0
    horizontal = abs(ends[1][0] - ends[0][0])
    return horizontal + abs(ends[1][1] - ends[0][1]), horizontal


def report_hops(arguments):
    notes, hops = read_hops(arguments.table)
    strip = [float(value) for value in notes["north_strip"].split()]
    if len(strip) != 4:
        raise InputError(f"{arguments.table}: north strip '{notes['north_strip']}' is no box")
    text = [f"Scan hops of {notes['layout']}\n"
            f"parasitics {notes.get('parasitics', '?')}, mode {notes.get('mode', '?')}, "
            f"{len(hops)} hops on {len({hop['chain'] for hop in hops})} chains, "
            f"{notes.get('scan_flops_off_chain', '?')} scan flops on no chain, "
            f"{sum(1 for hop in hops if hop['other_repeaters'])} hops through other buffers or inverters\n"]

    columns = ["", "hops", "hold buffers", "per hop", "hops without", "worst hold (ps)", "mean derate (ps)",
               "mean |skew| (ps)"]
    groups = defaultdict(list)
    for hop in hops:
        for name, low, high in LEVEL_BINS:
            if in_bin(hop["unshared_levels"], low, high):
                groups[name].append(hop)
    text.append(table("Hops by clock-tree levels not shared (the deeper end's levels below the paths' parting)",
                      ["levels"] + columns[1:], hop_rows(groups, [name for name, _, _ in LEVEL_BINS])))

    groups = defaultdict(list)
    for hop in hops:
        groups[relation(hop)].append(hop)
    order = ["same leaf", "same gate, other leaf", "other gates", "gated and ungated", "no gate, other leaves"]
    text.append(table("Hops by clock leaf and gate", ["ends"] + columns[1:], hop_rows(groups, order)))

    groups = defaultdict(list)
    for hop in hops:
        for name, low, high in DERATE_BINS:
            if in_bin(hop["derate_ps"], low, high):
                groups[name].append(hop)
    text.append(table("Hops by derate on the unshared clock levels (ps)", ["derate"] + columns[1:],
                      hop_rows(groups, [name for name, _, _ in DERATE_BINS])))

    rows = []
    for buffered in (False, True):
        group = [hop for hop in hops if (hop["hold_buffers"] > 0) == buffered]
        counts = [sum(1 for hop in group if in_bin(abs(skew(hop)), low, high)) for _, low, high in SKEW_BINS]
        later = sum(1 for hop in group if skew(hop) > 2)
        rows.append(["with hold buffers" if buffered else "without", len(group)]
                    + [f"{count} ({share(count, len(group))})" for count in counts] + [later])
    text.append(table("Arrival difference of the two ends, capture less launch (ps)",
                      ["hops", "count"] + [name for name, _, _ in SKEW_BINS] + ["capture later by over 2"], rows))

    rows = []
    for chain in sorted({hop["chain"] for hop in hops}):
        group = [hop for hop in hops if hop["chain"] == chain]
        buffers = sum(hop["hold_buffers"] for hop in group)
        rows.append([chain, group[0]["clock"], len(group) + 1, len(group), buffers, per(buffers, len(group)),
                     f"{sum(hop['hpwl_um'] for hop in group) / 1000:.2f}",
                     f"{sum(strip_wire(hop, strip, False)[0] for hop in group) / 1000:.2f}"])
    text.append(table("Chains", ["chain", "clock", "flops", "hops", "hold buffers", "per hop", "scan wire (mm)",
                                 "in north strip (mm)"], rows))

    rows = []
    for label, cells in (("pin to pin (QN to SI)", False), ("cell origin to cell origin", True)):
        whole = sum(hop["hpwl_um"] if not cells else
                    abs(hop["to_cell_x"] - hop["from_cell_x"]) + abs(hop["to_cell_y"] - hop["from_cell_y"])
                    for hop in hops)
        inside = [strip_wire(hop, strip, cells) for hop in hops]
        rows.append([label, f"{whole / 1000:.2f}", f"{sum(wire for wire, _ in inside) / 1000:.2f}",
                     f"{sum(run for _, run in inside) / 1000:.2f}"])
    text.append(table(f"Scan wire, half-perimeter of each hop (mm); north strip {strip[0]:.2f} to {strip[2]:.2f} um "
                      f"by {strip[1]:.2f} to {strip[3]:.2f} um, hops with both ends in it",
                      ["measure", "all hops", "north strip", "north strip, horizontal"], rows))
    return "\n".join(text)


# Hold buffers by stage

def read_holds(path):
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != HOLD_COLUMNS:
        raise InputError(f"{path} has no header of scan_hops.tcl")
    holds = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HOLD_COLUMNS):
            raise InputError(f"{path}: unparsed line {number}")
        holds[row[0]] = dict(zip(HOLD_COLUMNS, row))
    return holds


def number(text):
    return None if text == "-" else float(text)


def report_buffers(arguments):
    stages = []
    for item in arguments.stage:
        name, _, path = item.partition("=")
        if not path:
            raise InputError(f"stage '{item}' is not NAME=NETLIST")
        try:
            inputs, outputs, cells = hold_classes.read_netlist(path)
            classes = hold_classes.classify(inputs, outputs, cells)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        except ValueError as error:
            raise InputError(str(error))
        stages.append((name, path, {holder: (cells[holder][0], kind) for holder, kind in classes.items()}))

    text = ["Hold buffers by stage, class and master\n" + "".join(f"{name}: {path}\n" for name, path, _ in stages)]
    rows = []
    for name, _, buffers in stages:
        counts = Counter(kind for _, kind in buffers.values())
        rows.append([name, len(buffers)] + [counts[kind] for kind in hold_classes.CLASSES])
        by_master = Counter(buffers.values())
        for master in sorted({master for master, _ in buffers.values()}):
            rows.append([f"  {master}", sum(by_master[master, kind] for kind in hold_classes.CLASSES)]
                        + [by_master[master, kind] for kind in hold_classes.CLASSES])
    text.append(table("Hold buffers", ["stage, master", "all"] + list(hold_classes.CLASSES), rows))

    # History of the last stage's buffers: the stage that inserted each and every resize after
    last_name, _, last = stages[-1]
    histories = Counter()
    for holder, (master, _) in last.items():
        steps, previous = [], None
        for name, _, buffers in stages:
            if holder in buffers and buffers[holder][0] != previous:
                previous = buffers[holder][0]
                steps.append(f"{'inserted at' if not steps else 'resized at'} {name} as {previous}")
        histories[master, "; ".join(steps)] += 1
    rows = [[master, history, count] for (master, history), count in sorted(histories.items())]
    text.append(table(f"Buffers of {last_name} by where they were inserted and resized", ["master", "history", "count"],
                      rows, left=2))

    if arguments.holds:
        holds = read_holds(arguments.holds)
        if set(holds) != set(last):
            raise InputError(f"{arguments.holds} holds {len(holds)} hold buffers and {last_name} {len(last)}, "
                             "not the same ones")
        rows = []
        for master in sorted({row["master"] for row in holds.values()}):
            group = [row for row in holds.values() if row["master"] == master]
            first = sum(1 for row in group if row["place"] == "1")
            alone = sum(1 for row in group if row["place"] == "1" and row["hold_loads"] == "0")
            feeding = sum(1 for row in group if row["hold_loads"] != "0")
            wires = [number(row["wire_um"]) if row["wire_um"] != "-" else number(row["hpwl_um"]) for row in group]
            delays = [number(row["delay_ps"]) for row in group if row["delay_ps"] != "-"]
            loads = [int(row["loads"]) for row in group]
            rows.append([master, len(group), share(alone, len(group)), share(first - alone, len(group)),
                         share(len(group) - first, len(group)), share(feeding, len(group)),
                         f"{statistics.mean(loads):.2f}", sum(1 for load in loads if load > 1),
                         f"{statistics.mean(wires):.2f}", f"{statistics.median(wires):.2f}",
                         f"{statistics.mean(delays):.1f}" if delays else "-"])
        text.append(table(f"Hold buffers of {last_name} by master: place in their run of hold buffers and what they drive",
                          ["master", "count", "alone", "first of a run", "later in a run", "drive a hold buffer",
                           "mean loads", "over one load", "mean wire (um)", "median wire (um)", "mean delay (ps)"],
                          rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hops = commands.add_parser("hops", help="summary tables of a hop table")
    hops.add_argument("table")
    hops.add_argument("--report", help="also write the tables to this file")
    buffers = commands.add_parser("buffers", help="hold buffers by class and master at each stage")
    buffers.add_argument("--stage", action="append", required=True, metavar="NAME=NETLIST",
                         help="a stage's netlist, in the order of the flow")
    buffers.add_argument("--holds", help="hold buffer table of scan_hops.tcl on the last stage's layout")
    buffers.add_argument("--report", help="also write the tables to this file")
    arguments = parser.parse_args()
    try:
        text = report_hops(arguments) if arguments.command == "hops" else report_buffers(arguments)
    except InputError as error:
        print(f"FAIL scan hops: {error}")
        return 1
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
