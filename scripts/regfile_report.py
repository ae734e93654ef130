#!/usr/bin/env python3
"""Prints the register-file report from the timer's tables of each corner, and fails on negative slack."""

import argparse
import sys

CORNERS = ["SS", "TT", "FF"]
UNITS = [
    ("register_file", "register file, storage and writes"),
    ("read_ports", "register file, read ports and bypass"),
    ("lane_0", "lane 0"),
    ("lane_1", "lane 1"),
    ("shared", "shared by several units"),
    ("unassigned", "feeding no register data input"),
]

PATHS = [("read", "setup"), ("bypass", "setup"), ("read", "hold"), ("bypass", "hold")]


class ReadError(Exception):
    pass


def read_table(path, corner):
    source, slack, area = None, [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source" and len(fields) == 4 and fields[1] == corner:
                source = fields[2:]
            elif fields[0] == "slack" and len(fields) == 8 and fields[1] == corner:
                slack.append([fields[2], fields[3]] + [float(value) for value in fields[4:]])
            elif fields[0] == "area" and len(fields) == 4:
                area[fields[1]] = (int(fields[2]), float(fields[3]))
            else:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
    if source is None or [row[0] for row in slack] != ["0", "1", "2", "3"]:
        raise ReadError(f"{path}: no source line or not the four ports at {corner}")
    if set(area) != {unit for unit, _ in UNITS}:
        raise ReadError(f"{path}: missing area rows")
    return source, slack, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs=3, help="the timer's tables at SS, TT and FF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        tables = {corner: read_table(path, corner) for corner, path in zip(CORNERS, arguments.tables)}
    except (OSError, ValueError, ReadError) as error:
        print(f"ERROR regfile report: {error}")
        return 1
    design = tables["SS"][0][0]
    area = tables["SS"][2]
    for corner in CORNERS:
        if tables[corner][0][0] != design or tables[corner][2] != area:
            print(f"ERROR regfile report: the table at {corner} is of another layout")
            return 1

    lines = [f"Register file of {design}, mode func, one timer session a corner"]
    lines += [f"  {corner}: {tables[corner][0][1]}" for corner in CORNERS]
    lines.append("")
    lines.append("Worst slack (ps)")
    lines.append(f"{'corner':<6} {'port':<4} {'lane':<4} {'read setup':>11} {'bypass setup':>13} "
                 f"{'read hold':>10} {'bypass hold':>12}")
    for corner in CORNERS:
        for port, lane, read_setup, bypass_setup, read_hold, bypass_hold in tables[corner][1]:
            lines.append(f"{corner:<6} {port:<4} {lane:<4} {read_setup:>11.1f} {bypass_setup:>13.1f} "
                         f"{read_hold:>10.1f} {bypass_hold:>12.1f}")
    lines.append("")
    lines.append("Placed area")
    lines.append(f"{'unit':<38} {'cells':>7} {'um2':>10}")
    for unit, label in UNITS:
        cells, square_microns = area[unit]
        lines.append(f"{label:<38} {cells:>7d} {square_microns:>10.1f}")
    register_file = area["register_file"][1] + area["read_ports"][1]
    lanes = area["lane_0"][1] + area["lane_1"][1]
    lines.append(f"register file over both lanes {register_file / lanes:.2f} "
                 f"({register_file:.1f} um2 against {lanes:.1f} um2)")

    # A read, bypass included, must complete in one cycle, and no path may break hold.
    negative = []
    for corner in CORNERS:
        for port, lane, *slacks in tables[corner][1]:
            for (path, check), slack in zip(PATHS, slacks):
                if slack < 0:
                    negative.append(f"FAIL regfile slack: port {port} {path} {check} {slack:.1f} ps at {corner}")
    lines.append("")
    lines += negative or ["PASS regfile slack: every read and bypass path meets setup and hold at every corner"]

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
