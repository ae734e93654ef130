#!/usr/bin/env python3
"""Prints the hand-off figures: clock latency, power split, power per corner and scan chain lengths."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

import scan_chains

CORNERS = ["SS", "TT", "FF"]
MACROS = ("fakeram_256x128", "fakeram7_128x64")

# The timer's power at SS must come within this share of each of the sign-off's figures.
POWER_TOLERANCE = 0.001


class ReadError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Clock latency

def read_latency(path, corner):
    source, rows = None, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source" and len(fields) == 4 and fields[1] == corner:
                source = fields[3]
            elif fields[0] == "latency" and len(fields) == 8 and fields[1] == corner:
                rows.append((fields[2], fields[3], int(fields[4]), *map(float, fields[5:])))
            else:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
    if source is None or {row[0] for row in rows if row[1] == "registers"} != {"clk", "pclk"}:
        raise ReadError(f"{path}: no source line or no register latency of clk and pclk")
    return source, rows


# Sign-off report

def same_layout(path, layout_def):
    """The sign-off report and the DEF it names, which must be layout_def. A report may name more
    DEF files (the start of a frozen comparison), so the one at layout_def's path is taken."""
    with open(path) as handle:
        report = json.load(handle)
    defs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    matches = [name for name in defs if os.path.abspath(name) == os.path.abspath(layout_def)]
    if len(matches) != 1:
        raise ReadError(f"{path} names no DEF at {layout_def}, only {', '.join(sorted(defs)) or 'none'}")
    named = matches[0]
    digest = defs[named]
    if digest != sha256(layout_def):
        raise ReadError(f"{path} is of another layout: its DEF {named} differs from {layout_def}")
    return report, named


def read_signoff(path, layout_def):
    report, named = same_layout(path, layout_def)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise ReadError(f"{path} has no passed power check")
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1 or "test=workload" not in totals[0]:
        raise ReadError(f"{path}: the power is not that of the sustained workload (test=workload)")
    return report, named, totals[0]


def read_instances(path, specified):
    """Internal, switching and leakage power of the SRAMs and the standard cells, and the SRAMs'
    specified power, in mW."""
    sums = {"srams": [0.0, 0.0, 0.0], "cells": [0.0, 0.0, 0.0]}
    count = {"srams": 0, "cells": 0}
    fixed = 0.0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ReadError(f"{path}: columns {reader.fieldnames}, not {sorted(needed)}")
        for row in reader:
            group = "srams" if row["cell"] in MACROS else "cells"
            if group == "srams":
                fixed += specified[row["cell"]]
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w")):
                sums[group][index] += float(row[column]) * 1000.0
            count[group] += 1
    if count["srams"] != 7:
        raise ReadError(f"{path} lists {count['srams']} SRAMs, not 7")
    return sums, count["srams"], fixed


# Power per corner

def read_power(path, corner):
    source, activity, groups = None, None, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source" and len(fields) == 4 and fields[1] == corner:
                source = fields[3]
            elif fields[0] == "activity" and len(fields) == 5:
                activity = (fields[1], *map(int, fields[2:]))
            elif fields[0] == "power" and len(fields) == 6 and fields[1] in ("srams", "cells"):
                groups[fields[1]] = (int(fields[2]), *map(float, fields[3:]))
            else:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
    if source is None or activity is None or set(groups) != {"srams", "cells"}:
        raise ReadError(f"{path}: no source, activity or power lines of the SRAMs and the cells")
    if groups["srams"][0] != 7:
        raise ReadError(f"{path} counts {groups['srams'][0]} SRAMs, not 7")
    return source, activity, groups


def power_activity(signoff):
    """The activity file that the sign-off's power check applied, which must be the one in its own
    output folder."""
    path = os.path.join(signoff, "power", "power.tcl")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("here", "annotate"):
        found = re.findall(rf'^set ::so::{name} "([^"]+)"$', text, re.MULTILINE)
        if len(found) != 1:
            raise ReadError(f"{path} sets ::so::{name} {len(found)} times, not once")
        values[name] = found[0]
    folder = os.path.dirname(values["here"])
    if os.path.relpath(values["annotate"], folder) != os.path.join("activity", "activity.tcl"):
        raise ReadError(f"{path} applies the activity of {values['annotate']}, not activity/activity.tcl "
                        f"of its own output folder {folder}")
    return os.path.join(signoff, "activity", "activity.tcl")


def corner_power(groups, fixed):
    """SRAMs, standard cells, internal, switching, leakage, specified and total power in mW."""
    srams, cells = groups["srams"][1:], groups["cells"][1:]
    split = [srams[index] + cells[index] for index in range(3)]
    return [sum(srams) + fixed, sum(cells), *split, fixed, sum(srams) + sum(cells) + fixed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", nargs=3, required=True, help="the timer's latency tables at SS, TT and FF")
    parser.add_argument("--power", nargs=3, required=True, help="the timer's power tables at SS, TT and FF")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the layout")
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--limits", required=True, help="the sign-off limits with each SRAM's specified power")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        # Clock latency
        latency = {corner: read_latency(path, corner) for corner, path in zip(CORNERS, arguments.latency)}
        report_path = os.path.join(arguments.signoff, "report.json")
        report, named_def, power_text = read_signoff(report_path, arguments.layout_def)
        figures = report.get("figures", {})

        lines.append(f"Hand-off figures of {arguments.layout_def}")
        lines.append("")
        lines.append("Clock latency at the registers (ps), mode func, midway between early and late arrival")
        lines.append(f"{'corner':<6} {'clock':<5} {'sinks':<16} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} "
                     f"{'sign-off mean':>14}")
        for corner in CORNERS:
            for clock, group, count, low, mean, high in latency[corner][1]:
                key = f"clock_arrival_{clock}_func_{corner}_ns"
                if group == "registers":
                    if key not in figures:
                        raise ReadError(f"{report_path} has no figure {key}")
                    reference = f"{figures[key] * 1000.0:.1f}"
                else:
                    reference = "-"
                label = "flip-flops" if group == "registers" else "SRAM clock pins"
                lines.append(f"{corner:<6} {clock:<5} {label:<16} {count:>6} {low:>7.1f} {mean:>7.1f} {high:>7.1f} "
                             f"{reference:>14}")
        for corner in CORNERS:
            lines.append(f"  {corner}: router's timer on {latency[corner][0]}")
        lines.append(f"  sign-off mean: {report_path}, figures clock_arrival_<clock>_func_<corner>_ns")
        lines.append("")

        # Power
        instances_path = os.path.join(arguments.signoff, "power", "instances.tsv")
        with open(arguments.limits, "rb") as handle:
            specified = tomllib.load(handle)["power"]["macro_mw"]
        sums, srams, fixed = read_instances(instances_path, specified)
        total = {name: figures.get(f"{name}_power_mw") for name in
                 ("internal", "switching", "leakage", "macro", "clock", "sequential", "combinational")}
        total["all"] = figures.get("power_mw")
        if None in total.values():
            raise ReadError(f"{report_path} lacks a power figure: {total}")
        for index, name in enumerate(("internal", "switching", "leakage")):
            summed = sums["srams"][index] + sums["cells"][index]
            if abs(summed - total[name]) > 0.01:
                raise ReadError(f"{instances_path} sums to {summed:.3f} mW of {name} power, "
                                f"{report_path} gives {total[name]:.3f} mW")
        sram_liberty = sum(sums["srams"])
        cells = sum(sums["cells"])
        if abs(sram_liberty + fixed - total["macro"]) > 0.01 or abs(cells + total["macro"] - total["all"]) > 0.01:
            raise ReadError(f"the SRAM and cell power of {instances_path} and the specified SRAM power of "
                            f"{arguments.limits} do not add up to {report_path}")
        lines.append(f"Power (mW), {power_text}")
        lines.append(f"{'group':<16} {'internal':>9} {'switching':>10} {'leakage':>8} {'specified':>10} {'total':>8}")
        lines.append(f"{'SRAMs (' + str(srams) + ')':<16} {sums['srams'][0]:>9.2f} {sums['srams'][1]:>10.2f} "
                     f"{sums['srams'][2]:>8.2f} {fixed:>10.2f} {total['macro']:>8.2f}")
        lines.append(f"{'standard cells':<16} {sums['cells'][0]:>9.2f} "
                     f"{sums['cells'][1]:>10.2f} {sums['cells'][2]:>8.2f} {'-':>10} {cells:>8.2f}")
        lines.append(f"{'block':<16} {total['internal']:>9.2f} {total['switching']:>10.2f} {total['leakage']:>8.2f} "
                     f"{fixed:>10.2f} {total['all']:>8.2f}")
        lines.append(f"  standard cells by kind: clock {total['clock']:.2f}, sequential {total['sequential']:.2f}, "
                     f"combinational {total['combinational']:.2f}")
        lines.append(f"  block figures: {report_path} (layout {named_def}, the same DEF as {arguments.layout_def})")
        lines.append(f"  split by instance: {instances_path}, where the SRAMs' internal, switching and leakage power")
        lines.append("  comes from their typical Liberty view")
        lines.append(f"  specified SRAM power: {arguments.limits} (power.macro_mw), which the sign-off adds to each SRAM")
        lines.append("")

        # Power per corner
        activity = power_activity(arguments.signoff)
        corners = {corner: read_power(path, corner) for corner, path in zip(CORNERS, arguments.power)}
        for corner, (_, (used, names, pins, ports), _) in corners.items():
            if os.path.realpath(used) != os.path.realpath(activity):
                raise ReadError(f"the power at {corner} took the activity of {used}, not {activity}")
        power = {corner: corner_power(groups, fixed) for corner, (_, _, groups) in corners.items()}
        reference = [total["macro"], total["all"] - total["macro"], total["internal"], total["switching"],
                     total["leakage"], fixed, total["all"]]
        columns = ("SRAMs", "standard cells", "internal", "switching", "leakage", "specified", "total")
        shares = [(abs(here - there) / there if there > 0 else float("inf"), name, here, there)
                  for name, here, there in zip(columns, power["SS"], reference)]
        share, name, here, there = max(shares)
        if share > POWER_TOLERANCE:
            raise ReadError(f"the {name} power at SS is {here:.3f} mW here and {there:.3f} mW in "
                            f"{report_path}, more than {POWER_TOLERANCE:.1%} apart")
        lines.append("Power per corner (mW), the sign-off's activity of the sustained workload")
        lines.append(f"{'corner':<12} {'SRAMs':>7} {'std cells':>10} {'internal':>9} {'switching':>10} {'leakage':>8} "
                     f"{'specified':>10} {'total':>8}")
        for corner, values in [*power.items(), ("SS sign-off", reference)]:
            lines.append(f"{corner:<12} {values[0]:>7.2f} {values[1]:>10.2f} {values[2]:>9.2f} {values[3]:>10.2f} "
                         f"{values[4]:>8.2f} {values[5]:>10.2f} {values[6]:>8.2f}")
        lines.append(f"  SS agrees with the sign-off within {share:.3%} ({name}), against a tolerance of "
                     f"{POWER_TOLERANCE:.1%}")
        for corner in CORNERS:
            lines.append(f"  {corner}: router's timer on {corners[corner][0]}")
        used, names, pins, ports = corners["SS"][1]
        lines.append(f"  activity: {activity}, {pins} pins and {ports} ports, as the sign-off's power check")
        lines.append("  applied it; the specified SRAM power is the same at every corner, and the SRAMs'")
        lines.append("  Liberty power comes from their typical view at every corner")
        lines.append("")

        # Scan chains
        netlist = scan_chains.Netlist(*scan_chains.read_netlist(arguments.netlist),
                                      scan_chains.read_directions(arguments.lef))
        lines.append(f"Scan chains of {arguments.netlist}, traced from scan_in to scan_out")
        lines.append(f"{'chain':>5} {'clock':>6} {'flops':>6} {'inverts':>8}")
        flops_total = 0
        for chain in range(scan_chains.CHAINS):
            flops, inverted = scan_chains.trace(netlist, chain)
            clocks = {scan_chains.clock_source(netlist, flop) for flop in flops}
            if len(clocks) != 1 or None in clocks:
                raise ReadError(f"chain {chain} has no single clock: {sorted(map(str, clocks))}")
            flops_total += len(flops)
            lines.append(f"{chain:>5} {clocks.pop():>6} {len(flops):>6} {'yes' if inverted else 'no':>8}")
        lines.append(f"{'all':>5} {'':>6} {flops_total:>6}")
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError, ReadError, scan_chains.TraceError) as error:
        print(f"ERROR final report: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
