#!/usr/bin/env python3
"""Lists the spare cells of a layout and holds them to the spare table: each one placed, its
outputs open and its inputs on a tie cell of its own cluster."""

import argparse
import re
import sys
from collections import defaultdict

PREFIX = "spare_"
# Legalization moves a spare at most a few microns from its starting grid around the centre.
REACH_UM = 10.0
TIE_MASTER = re.compile(r"^TIE(LO|HI)x\d+_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


class CheckError(Exception):
    pass


# Readers

def read_table(path):
    """Expected spares by name, as (cluster, kind, master), and the cluster centres in table order."""
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() and not line.startswith("#"):
                rows.append(line.split("\t"))
    if len(rows) < 3 or rows[0][:4] != ["cluster", "region", "x_um", "y_um"] or rows[1][0] != "master":
        raise CheckError(f"{path}: no cluster header, master row and clusters")
    kinds = rows[0][4:]
    masters = rows[1][4:]
    if len(masters) != len(kinds):
        raise CheckError(f"{path}: the master row has {len(masters)} cells for {len(kinds)} kinds")
    spares = {}
    clusters = {}
    for row in rows[2:]:
        if len(row) != len(rows[0]):
            raise CheckError(f"{path}: cluster row {row[0]} has {len(row)} fields, not {len(rows[0])}")
        cluster = row[0]
        if not re.fullmatch(r"[a-z][a-z0-9]*", cluster) or cluster in clusters:
            raise CheckError(f"{path}: cluster name {cluster} is not a new lower-case word")
        try:
            clusters[cluster] = (float(row[2]), float(row[3]))
        except ValueError:
            raise CheckError(f"{path}: cluster {cluster} has no centre")
        for kind, master, count in zip(kinds, masters, row[4:]):
            if not count.isdigit():
                raise CheckError(f"{path}: cluster {cluster} has count '{count}' for {kind}")
            for number in range(int(count)):
                spares[f"{PREFIX}{cluster}_{kind}_{number}"] = (cluster, kind, master)
    return spares, clusters


def read_lefs(paths):
    """Signal input and output pins and the area of every cell."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: cell {name} has no size")
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                if not direction:
                    raise CheckError(f"{path}: pin {pin} of {name} has no direction")
                (outputs if direction.group(1) in ("OUTPUT", "INOUT") else inputs).add(pin)
            cells[name] = (inputs, outputs, float(size.group(1)) * float(size.group(2)))
    return cells


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path):
    """Components, and the connections of every net that touches a cell of the spare prefix."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";")[:-1]:
        found = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            raise CheckError(f"{path}: unreadable component '{statement.strip()[:60]}'")
        name, master, rest = found.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        components[name] = (master, (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None)
    if len(components) != count:
        raise CheckError(f"{path}: {len(components)} components read, {count} declared")

    _, body = section(text, "PINS", path)
    inputs = set(re.findall(r"^\s*-\s+(\S+)\s[^;]*?\+\s*DIRECTION\s+INPUT\b", body, re.M))

    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        _, body = section(text, name, path)
        for statement in body.split(";")[:-1]:
            if PREFIX not in statement:
                continue
            found = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
            if not found:
                raise CheckError(f"{path}: unreadable net '{statement.strip()[:60]}'")
            connections = CONNECTION.findall(found.group(2))
            if any(instance.startswith(PREFIX) for instance, _ in connections):
                nets[found.group(1)] = connections
    return components, inputs, nets


# Check

def check(spares, clusters, cells, components, input_ports, nets):
    failures = []
    tie_name = re.compile(rf"{PREFIX}({'|'.join(map(re.escape, clusters))})_tie_\d+")

    ties = {}
    for name, (master, place) in components.items():
        if not name.startswith(PREFIX) or name in spares:
            continue
        found = tie_name.fullmatch(name)
        if found and TIE_MASTER.match(master) and master in cells:
            ties[name] = found.group(1)
        else:
            failures.append(f"{name} ({master}) carries the spare prefix but is no spare or tie cell of the table")

    pins = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin] = net

    def pin_set(master, index):
        if master not in cells:
            raise CheckError(f"cell {master} is in no LEF")
        return cells[master][index]

    rows = []
    tie_loads = defaultdict(int)
    for name, (cluster, kind, master) in spares.items():
        if name not in components:
            failures.append(f"missing spare {name} ({kind}, cluster {cluster})")
            continue
        placed_master, place = components[name]
        if placed_master != master:
            failures.append(f"spare {name} is a {placed_master}, not a {master}")
        if place is None:
            failures.append(f"spare {name} is not placed")
        elif max(abs(place[0] - clusters[cluster][0]), abs(place[1] - clusters[cluster][1])) > REACH_UM:
            failures.append(f"spare {name} at {place[0]:.3f} {place[1]:.3f} um lies over {REACH_UM:.0f} um "
                            f"from the centre of cluster {cluster}")
        rows.append((kind, cluster, name, placed_master, place))

        for pin in sorted(pin_set(placed_master, 1)):
            if pin in pins[name]:
                failures.append(f"output {pin} of spare {name} is on net {pins[name][pin]}")
        for pin in sorted(pin_set(placed_master, 0)):
            net = pins[name].get(pin)
            if net is None:
                failures.append(f"input {pin} of spare {name} is open")
                continue
            drivers = []
            for instance, other_pin in nets[net]:
                if instance == "PIN":
                    if other_pin in input_ports:
                        drivers.append(f"port {other_pin}")
                elif instance not in components:
                    raise CheckError(f"net {net} names {instance}, which is no component")
                elif other_pin in pin_set(components[instance][0], 1):
                    drivers.append(instance)
            if len(drivers) != 1 or ties.get(drivers[0]) != cluster:
                failures.append(f"input {pin} of spare {name} is on net {net}, driven by "
                                f"{', '.join(drivers) or 'nothing'}, not by one tie cell of cluster {cluster}")
            else:
                tie_loads[drivers[0]] += 1

    for name, cluster in sorted(ties.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        rows.append(("tie", cluster, name, components[name][0], components[name][1]))
    return rows, ties, tie_loads, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", default="eco/spares.tsv")
    parser.add_argument("--report", required=True, help="list of every spare and tie cell")
    arguments = parser.parse_args()

    try:
        spares, clusters = read_table(arguments.table)
        cells = read_lefs(arguments.lef)
        components, input_ports, nets = read_def(arguments.def_path)
        rows, ties, tie_loads, failures = check(spares, clusters, cells, components, input_ports, nets)
    except (CheckError, OSError, ValueError) as error:
        print(f"ERROR the spares could not be checked: {error}")
        return 2

    order = {cluster: index for index, cluster in enumerate(clusters)}
    rows.sort(key=lambda row: (order[row[1]], row[0] == "tie"))
    with open(arguments.report, "w") as handle:
        handle.write(f"{'kind':<6} {'cluster':<8} {'instance':<24} {'master':<22} {'x_um':>8} {'y_um':>8}\n")
        for kind, cluster, name, master, place in rows:
            x, y = (f"{place[0]:8.3f}", f"{place[1]:8.3f}") if place else ("-", "-")
            handle.write(f"{kind:<6} {cluster:<8} {name:<24} {master:<22} {x:>8} {y:>8}\n")

    print(f"{'cluster':<8} {'spares':>6} {'ties':>5} {'area_um2':>9}")
    totals = [0, 0, 0.0]
    for cluster in clusters:
        members = [row for row in rows if row[1] == cluster]
        figures = [sum(row[0] != "tie" for row in members), sum(row[0] == "tie" for row in members),
                   sum(cells[row[3]][2] for row in members)]
        totals = [total + figure for total, figure in zip(totals, figures)]
        print(f"{cluster:<8} {figures[0]:>6} {figures[1]:>5} {figures[2]:>9.2f}")
    print(f"{'total':<8} {totals[0]:>6} {totals[1]:>5} {totals[2]:>9.2f}")
    print(f"{len(spares)} spares in the table, largest tie fanout {max(tie_loads.values(), default=0)} inputs, "
          f"list in {arguments.report}")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS every spare of the table is placed at its cluster, with its outputs open and its inputs tied")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
