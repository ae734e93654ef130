#!/usr/bin/env python3
"""Writes a spare table with release 1.1's clusters, kinds and counts and centres taken from a
placed layout, or checks that a table keeps release 1.1's clusters, kinds, masters and counts.

Each cluster's centre is the mean place of its unit's cells in the placed DEF; the lanes' meeting
point is the mid-point of both lanes. A centre that falls on a macro, its 1 um halo or a pair
channel moves to the nearest point outside them, and the region (logic: west of the SRAM row,
north: above it) is the one that holds it."""

import argparse
import re
import sys

# cluster: instance name prefixes of its unit
UNITS = {
    "apb": ["u_apb_config."],
    "pipe": ["u_word_pipe."],
    "egress": ["u_tone_egress."],
    "lane0": ["u_lane_0."],
    "lanes": None,
    "regfile": ["u_work_regfile."],
    "capture": ["u_tone_buffer."],
    "read": ["u_read_control."],
    "loader": ["u_chan_loader."],
    "scale": ["u_scale_unit."],
    "lane1": ["u_lane_1."],
    "ingress": ["u_tone_ingress."],
}
TONE_SRAM = "fakeram_256x128"
HALO_UM = 1.0
# a cluster of about 30 cells on a 6-column grid of 1.5 x 0.54 um spans about 9 x 3 um
CLEARANCE_UM = (5.0, 2.5)


class TableError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() and not line.startswith("#"):
                rows.append(line.split("\t"))
    if len(rows) < 3 or rows[0][:4] != ["cluster", "region", "x_um", "y_um"] or rows[1][0] != "master":
        raise TableError(f"{path}: no cluster header, master row and clusters")
    for row in rows:
        if len(row) != len(rows[0]):
            raise TableError(f"{path}: row '{' '.join(row)}' has {len(row)} fields, not {len(rows[0])}")
    return rows


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise TableError(f"{path}: no COMPONENTS section")
    cells = []
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not cells:
        raise TableError(f"{path}: no placed components")
    return die, cells


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def centres(def_path, lef_paths, margin):
    die, cells = read_def(def_path)
    sizes = read_sizes(lef_paths)
    macros = []
    for name, master, x, y, orient in cells:
        if master in (TONE_SRAM, "fakeram7_128x64"):
            width, height = sizes[master]
            macros.append((master, x, y, x + width, y + height))
    tone = [box for box in macros if box[0] == TONE_SRAM]
    if len(tone) != 6:
        raise TableError(f"{def_path}: {len(tone)} tone SRAMs, not 6")
    row_west = min(box[1] for box in tone)
    row_east = max(box[3] for box in tone)
    row_top = max(box[4] for box in tone)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    # keep-outs: every macro with its halo, and the SRAM row's full span, channels included
    keep_outs = [(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM) for _, x0, y0, x1, y1 in macros]
    keep_outs.append((row_west - HALO_UM, core[1], row_east + HALO_UM, row_top + HALO_UM))

    def free(x, y):
        dx, dy = CLEARANCE_UM
        if not (core[0] + dx <= x <= core[2] - dx and core[1] + dy <= y <= core[3] - dy):
            return False
        return all(not (x0 - dx < x < x1 + dx and y0 - dy < y < y1 + dy) for x0, y0, x1, y1 in keep_outs)

    def nearest_free(x, y):
        if free(x, y):
            return x, y
        step = 0.5
        for ring in range(1, 400):
            r = ring * step
            candidates = []
            for k in range(-ring, ring + 1):
                for px, py in ((x + k * step, y - r), (x + k * step, y + r), (x - r, y + k * step), (x + r, y + k * step)):
                    if free(px, py):
                        candidates.append(((px - x) ** 2 + (py - y) ** 2, px, py))
            if candidates:
                _, px, py = min(candidates)
                return px, py
        raise TableError(f"no free place near {x:.1f} {y:.1f}")

    found = {}
    for cluster, prefixes in UNITS.items():
        if prefixes is None:
            continue
        places = [(x, y) for name, master, x, y, _ in cells
                  if any(name.startswith(p) for p in prefixes)
                  and master not in (TONE_SRAM, "fakeram7_128x64") and not master.startswith("TAPCELL")]
        if not places:
            raise TableError(f"{def_path}: no cells of cluster {cluster} ({', '.join(prefixes)})")
        found[cluster] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places), len(places))
    found["lanes"] = ((found["lane0"][0] + found["lane1"][0]) / 2, (found["lane0"][1] + found["lane1"][1]) / 2, 0)

    result = {}
    for cluster in UNITS:
        mean_x, mean_y, count = found[cluster]
        x, y = nearest_free(mean_x, mean_y)
        region = "north" if x >= row_west and y >= row_top else "logic"
        result[cluster] = (region, x, y, mean_x, mean_y, count)
    return result


def same_kinds(table, reference):
    """Clusters, kinds, masters and counts of table against the reference table."""
    problems = []
    if table[0][4:] != reference[0][4:]:
        problems.append(f"kinds {table[0][4:]} are not {reference[0][4:]}")
    if table[1][4:] != reference[1][4:]:
        problems.append(f"masters {table[1][4:]} are not {reference[1][4:]}")
    ours = {row[0]: row[4:] for row in table[2:]}
    theirs = {row[0]: row[4:] for row in reference[2:]}
    if list(ours) != list(theirs):
        problems.append(f"clusters {list(ours)} are not {list(theirs)}")
    for cluster in theirs:
        if cluster in ours and ours[cluster] != theirs[cluster]:
            problems.append(f"cluster {cluster} has counts {ours[cluster]}, not {theirs[cluster]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="release 1.1's spare table")
    parser.add_argument("--table", required=True, help="the table to write, or to check with --check")
    parser.add_argument("--check", action="store_true", help="hold the table to the reference's clusters, kinds and counts")
    parser.add_argument("--def", dest="def_path", help="placed layout whose units give the centres")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--margin", type=float, default=2.16, help="core margin in um")
    parser.add_argument("--header", help="file whose lines head the written table")
    arguments = parser.parse_args()
    try:
        reference = read_table(arguments.reference)
        if arguments.check:
            table = read_table(arguments.table)
            problems = same_kinds(table, reference)
            for problem in problems:
                print(f"FAIL spare table {arguments.table}: {problem}")
            if problems:
                return 1
            total = sum(int(count) for row in table[2:] for count in row[4:])
            print(f"PASS spare table {arguments.table}: {len(table) - 2} clusters and {total} spares, "
                  f"the kinds, masters and counts of {arguments.reference}")
            return 0
        if not arguments.def_path or not arguments.lef:
            parser.error("--def and --lef are needed to write a table")
        places = centres(arguments.def_path, arguments.lef, arguments.margin)
    except (TableError, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL spare table: {error}")
        return 2
    lines = open(arguments.header).read().splitlines() if arguments.header else []
    lines += ["\t".join(reference[0]), "\t".join(reference[1])]
    for row in reference[2:]:
        region, x, y, mean_x, mean_y, count = places[row[0]]
        lines.append("\t".join([row[0], region, f"{x:.1f}", f"{y:.1f}"] + row[4:]))
        print(f"{row[0]:<8} {region:<6} centre {x:6.1f} {y:6.1f}  (unit mean {mean_x:6.1f} {mean_y:6.1f} of {count} cells)")
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
