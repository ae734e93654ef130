#!/usr/bin/env python3
"""Counts the clock edges that reach each SRAM macro in one bench run and gives the power that
the macros' Liberty charges for them at the clock pin, beside the figure for free-running clocks."""

import argparse
import re
import sys
from pathlib import Path

MACRO_COUNT = 7

EDGE_LINE = re.compile(r"^SRAM EDGES (\S+)\.u_edge_counter (\S+) edges (\d+) unknown (\d+) reads (\d+) "
                       r"writes (\d+) at ([0-9.]+) ns$")
CYCLES_LINE = re.compile(r"^FIGURE cycles (\d+)$")


def fail(message):
    print(f"FAIL sram-enables: {message}")
    sys.exit(1)


def clock_energy(liberty):
    """Energy in pJ of one clock edge at the macro's clk pin, or None where rise and fall differ
    or depend on the slew."""
    text = liberty.read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{", text)
    if not cell or not pin:
        return None, None
    values = []
    for kind in ("rise_power", "fall_power"):
        table = re.compile(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", re.S).search(text, pin.end())
        if not table:
            return cell.group(1), None
        values += [float(value) for value in table.group(1).split(",")]
    if len(set(values)) != 1:
        return cell.group(1), None
    return cell.group(1), values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="simulation log of the run")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="the macros' Liberty files")
    parser.add_argument("--table", type=Path, required=True, help="table to write")
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        fail(f"no log {arguments.log}")
    lines = arguments.log.read_text().splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines) or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the run in {arguments.log} did not pass")

    # Energy of a clock edge for each macro, from its Liberty
    energy = {}
    for liberty in arguments.liberty:
        cell, value = clock_energy(liberty)
        if value is None:
            fail(f"no single clk pin energy for {cell or 'any cell'} in {liberty}")
        energy[cell] = value

    # Counts of each macro, and the run's end
    macros = {}
    times = set()
    cycles = None
    for line in lines:
        line = line.strip()
        if line.startswith("SRAM EDGES"):
            match = EDGE_LINE.match(line)
            if not match:
                fail(f"unread line in {arguments.log}: {line}")
            path, model, edges, unknown, reads, writes, time = match.groups()
            instance = path.split(".", 2)[-1] if path.count(".") >= 2 else path
            if instance in macros:
                fail(f"{instance} is counted twice")
            macros[instance] = (model, int(edges), int(unknown), int(reads), int(writes))
            times.add(float(time))
        match = CYCLES_LINE.match(line)
        if match:
            cycles = int(match.group(1))

    if len(macros) != MACRO_COUNT:
        fail(f"found {len(macros)} SRAM macros in {arguments.log}, not {MACRO_COUNT}")
    if len(times) != 1 or not min(times) > 0:
        fail(f"no single run time in {arguments.log}")
    if cycles is None or cycles <= 0:
        fail(f"no clock cycle count in {arguments.log}")
    run_ns = times.pop()

    total_edges = sum(counts[1] for counts in macros.values())
    if total_edges == 0:
        fail("no enabled clock edge was counted")
    for instance, (model, edges, unknown, reads, writes) in macros.items():
        if model not in energy:
            fail(f"no Liberty for {model} of {instance}")
        if edges != reads + writes:
            fail(f"{instance} saw {edges} clock edges for {reads} reads and {writes} writes")

    # Table and power
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with arguments.table.open("w") as table:
        table.write("macro\tenabled_edges\treads\twrites\n")
        for instance, (model, edges, unknown, reads, writes) in macros.items():
            table.write(f"{instance}\t{edges}\t{reads}\t{writes}\n")

    print(f"{'macro':<30} {'enabled edges':>13} {'reads':>7} {'writes':>7} {'gated mW':>9} {'free mW':>8}")
    gated_total = 0.0
    free_total = 0.0
    for instance, (model, edges, unknown, reads, writes) in macros.items():
        # An edge is charged once rising and once falling.
        gated = edges * 2 * energy[model] / run_ns
        free = cycles * 2 * energy[model] / run_ns
        gated_total += gated
        free_total += free
        print(f"{instance:<30} {edges:>13} {reads:>7} {writes:>7} {gated:>9.3f} {free:>8.3f}")
    print(f"{'total':<30} {total_edges:>13} {sum(m[3] for m in macros.values()):>7} "
          f"{sum(m[4] for m in macros.values()):>7} {gated_total:>9.3f} {free_total:>8.3f}")
    print(f"run time {run_ns:.3f} ns, {cycles} clock cycles; table in {arguments.table}")
    unknown = sum(counts[2] for counts in macros.values())
    if unknown:
        print(f"note: {unknown} rises to x at the clock pins, while the gates' enables were unknown before "
              f"reset, are not counted")
    print(f"PASS sram-enables: {total_edges} enabled SRAM clock edges, expected SRAM clock-pin power "
          f"{gated_total:.2f} mW against {free_total:.2f} mW free-running")


if __name__ == "__main__":
    main()
