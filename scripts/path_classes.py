#!/usr/bin/env python3
"""Prints the path-class tables from the timer's tables of each corner."""

import argparse
import os
import sys

from final_report import ReadError, same_layout

CORNERS = ["SS", "TT", "FF"]


def read_corner(path):
    corner = {"classes": {}, "endpoints": {}, "compared": {}, "moved": [], "worst": [], "source": None,
              "signoff": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "source" and len(fields) == 4:
                corner["source"] = fields[1:]
            elif kind == "class" and len(fields) == 11:
                corner["classes"][fields[1]] = {
                    "label": fields[2],
                    "setup": fields[3:7],
                    "hold": fields[7:11],
                }
            elif kind == "endpoints" and len(fields) == 3:
                corner["endpoints"][fields[1]] = int(fields[2])
            elif kind == "signoff" and len(fields) == 4:
                corner["signoff"] = fields[1]
            elif kind == "endpoint" and len(fields) == 6:
                corner["compared"][(fields[1], fields[2])] = (fields[3], fields[4], int(fields[5]))
            elif kind == "moved" and len(fields) == 7:
                corner["moved"].append(fields[1:])
            elif kind == "worst" and len(fields) == 11:
                corner["worst"].append(fields[1:])
            else:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
    if corner["source"] is None or not corner["classes"]:
        raise ReadError(f"{path}: no source line or no classes")
    if set(corner["endpoints"]) != {"setup", "hold"}:
        raise ReadError(f"{path}: no endpoint counts")
    return corner


def slack(value):
    return "-" if value == "none" else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs=3, help="the timer's tables at SS, TT and FF")
    parser.add_argument("--signoff", help="the sign-off's output folder of the same layout")
    parser.add_argument("--def", dest="layout_def", help="the layout's DEF, which the sign-off must name")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        corners = {name: read_corner(path) for name, path in zip(CORNERS, arguments.tables)}
        if arguments.signoff:
            same_layout(os.path.join(arguments.signoff, "report.json"), arguments.layout_def)
    except (OSError, ValueError, KeyError, ReadError) as error:
        print(f"ERROR path classes: {error}")
        return 1
    keys = list(corners["SS"]["classes"])
    for name, corner in corners.items():
        if list(corner["classes"]) != keys:
            print(f"ERROR path classes: the classes at {name} differ from those at SS")
            return 1

    lines = []
    design, parasitics = corners["SS"]["source"][1:]
    lines.append(f"Path classes of {design}, mode func, one timer session a corner")
    for name in CORNERS:
        source = corners[name]["source"]
        lines.append(f"  {name}: {source[2]}; {corners[name]['endpoints']['setup']} setup and "
                     f"{corners[name]['endpoints']['hold']} hold endpoints")
    lines.append("")

    # Slack table
    lines.append("Worst slack (ps)")
    lines.append(f"{'class':<32} {'setup SS':>9} {'TT':>8} {'FF':>8} {'hold SS':>9} {'TT':>8} {'FF':>8}")
    notes = {}
    for key in keys:
        row = [f"{corners['SS']['classes'][key]['label']:<32}"]
        for check, first in (("setup", 9), ("hold", 9)):
            for position, name in enumerate(CORNERS):
                value, note = corners[name]["classes"][key][check][:2]
                row.append(f"{slack(value):>{first if position == 0 else 8}}")
                if value == "none":
                    notes.setdefault(note, []).append(f"{key} {check}")
        lines.append(" ".join(row))
    for note, where in notes.items():
        lines.append(f"  - {note} ({', '.join(sorted(set(where)))})")
    lines.append("")

    # Worst path of each class
    lines.append("Worst setup path at SS and worst hold path at FF of each class")
    for key in keys:
        for check, name in (("setup", "SS"), ("hold", "FF")):
            value, _, start, end = corners[name]["classes"][key][check]
            if value != "none":
                lines.append(f"  {key:<20} {check:<5} {value:>8}  {start} -> {end}")
    lines.append("")

    # Ten worst setup paths at SS
    lines.append("Ten worst setup paths at SS")
    lines.append("  cells: cells between launch and capture (buffers and inverters among them); delay: from")
    lines.append("  the launch clock to the capture pin; wire: share of that delay spent on nets; clock-to-output")
    lines.append("  of the launching register or SRAM; skew: capture early clock less launch late clock")
    lines.append(f"  {'slack':>6} {'class':<18} {'cells':>9} {'delay':>7} {'wire':>6} {'clk-q':>6} {'skew':>6}  "
                 "start -> end")
    if len(corners["SS"]["worst"]) != 10:
        print(f"ERROR path classes: {len(corners['SS']['worst'])} worst paths at SS, not 10")
        return 1
    for key, value, start, end, cells, buffers, delay, wire, clock_to_output, skew in corners["SS"]["worst"]:
        lines.append(f"  {value:>6} {key:<18} {cells + ' (' + buffers + ')':>9} {delay:>7} {wire + '%':>6} "
                     f"{clock_to_output or '-':>6} {skew or '-':>6}  {start} -> {end}")
    lines.append("")

    # Sign-off comparison
    # Both tables keep the worst path of each endpoint. A class is compared on the endpoints whose
    # worst path the sign-off puts in it, so its figure can be above the class's own worst.
    if arguments.signoff:
        if not all(corners[name]["signoff"] for name in CORNERS):
            print("ERROR path classes: a corner was not compared with the sign-off's table")
            return 1
        lines.append("Against the sign-off's tables, worst slack on the endpoints whose worst path the sign-off")
        lines.append("puts in each class (ps, here - sign-off)")
        lines.append(f"{'class':<20} {'check':<5} " + " ".join(f"{name + ' here':>9} {'sign-off':>9} {'diff':>6}"
                                                              for name in CORNERS))
        largest = {}
        for key in keys:
            for check in ("setup", "hold"):
                row = [f"{key:<20} {check:<5}"]
                for name in CORNERS:
                    here, there, count = corners[name]["compared"][(key, check)]
                    if (here == "none") != (there == "none") or (here == "none") != (count == 0):
                        print(f"ERROR path classes: {key} {check} at {name} has paths on one side only")
                        return 1
                    if here == "none":
                        row.append(f"{'-':>9} {'-':>9} {'-':>6}")
                        continue
                    difference = float(here) - float(there)
                    group = "ports" if key.startswith(("out_", "feedthrough")) else "others"
                    largest[(group, check)] = max(largest.get((group, check), 0.0), abs(difference))
                    row.append(f"{here:>9} {there:>9} {difference:>6.1f}")
                lines.append(" ".join(row))
        for name in CORNERS:
            lines.append(f"  {name}: {corners[name]['signoff']}")
        for (group, check), value in sorted(largest.items()):
            lines.append(f"  largest {check} difference, {'classes ending at output ports' if group == 'ports' else 'other classes'}: "
                         f"{value:.1f} ps")
        lines.append("  endpoints whose worst path falls in another class here than in the sign-off's table:")
        for name in CORNERS:
            moved = sorted(corners[name]["moved"], key=lambda row: -abs(float(row[3]) - float(row[5])))
            if not moved:
                lines.append(f"    {name}: none")
                continue
            gaps = [abs(float(here) - float(there)) for _, _, _, here, _, there in moved]
            lines.append(f"    {name}: {len(moved)}, slack apart by at most {max(gaps):.1f} ps")
            for check, endpoint, key_here, here, key_there, there in moved[:5]:
                lines.append(f"      {check} {endpoint}: {key_here} {here} here, {key_there} {there} in the sign-off's")
            if len(moved) > 5:
                lines.append(f"      and {len(moved) - 5} more")
    else:
        lines.append("Not compared with the sign-off's tables: no table was given for every corner")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
