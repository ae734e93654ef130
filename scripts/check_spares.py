#!/usr/bin/env python3
"""Lists the spare cells of a layout and holds them to the spare table: each one placed, an unused
one with its outputs open and its inputs on a tie cell of its own cluster, a used one wired as marked."""

import argparse
import re
import sys
from collections import defaultdict, namedtuple

PREFIX = "spare_"
# Legalization moves a spare at most a few microns from its starting grid around the centre.
REACH_UM = 10.0
TIE_MASTER = re.compile(r"^TIE(LO|HI)x\d+_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
RELEASE = re.compile(r"\d+(\.\d+)*")
MARK_HEADER = ["release", "spare", "function", "connections"]

Mark = namedtuple("Mark", "release spare function pins")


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


def release_key(release):
    return tuple(int(part) for part in release.split("."))


def read_marks(path):
    """Marks of used spares, in file order."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.strip() and not line.startswith("#"):
                rows.append((number, line.split("\t")))
    if not rows or rows[0][1] != MARK_HEADER:
        raise CheckError(f"{path}: no header row '{' '.join(MARK_HEADER)}'")
    marks = []
    for number, row in rows[1:]:
        if len(row) != len(MARK_HEADER):
            raise CheckError(f"{path}, line {number}: {len(row)} fields, not {len(MARK_HEADER)}")
        release, spare, function, connections = (field.strip() for field in row)
        if not RELEASE.fullmatch(release) or not spare or not function:
            raise CheckError(f"{path}, line {number}: no release number, spare name or function")
        pins = {}
        for pair in connections.split():
            pin, equals, net = pair.partition("=")
            if not equals or not pin or not net or pin in pins:
                raise CheckError(f"{path}, line {number}: connection '{pair}' of {spare} is not a new PIN=NET")
            pins[pin] = net
        if not pins:
            raise CheckError(f"{path}, line {number}: {spare} has no connections")
        marks.append(Mark(release, spare, function, pins))
    return marks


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

def same_net(first, second):
    """Net names compared without the escapes that DEF puts before brackets."""
    return first.replace("\\", "") == second.replace("\\", "")


def check(spares, clusters, cells, components, input_ports, nets, marks, release):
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

    def pin_set(master, index):
        if master not in cells:
            raise CheckError(f"cell {master} is in no LEF")
        return cells[master][index]

    pins = defaultdict(dict)
    tie_nets = set()
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin] = net
            if instance in ties and pin in pin_set(components[instance][0], 1):
                tie_nets.add(net)

    def drivers(net):
        found = []
        for instance, other_pin in nets[net]:
            if instance == "PIN":
                if other_pin in input_ports:
                    found.append(f"port {other_pin}")
            elif instance not in components:
                raise CheckError(f"net {net} names {instance}, which is no component")
            elif other_pin in pin_set(components[instance][0], 1):
                found.append(instance)
        return found

    tie_loads = defaultdict(int)

    def check_tied(name, cluster, pin, net, note=""):
        found = drivers(net)
        if len(found) != 1 or ties.get(found[0]) != cluster:
            failures.append(f"input {pin} of spare {name} is on net {net}, driven by "
                            f"{', '.join(found) or 'nothing'}, not by one tie cell of cluster {cluster}{note}")
        else:
            tie_loads[found[0]] += 1

    # Marks
    marked = {}
    for mark in marks:
        if mark.spare not in spares:
            failures.append(f"mark of {mark.spare} names no spare of the table")
        elif mark.spare in marked:
            failures.append(f"spare {mark.spare} is marked twice, in releases {marked[mark.spare].release} "
                            f"and {mark.release}")
        else:
            marked[mark.spare] = mark
    used = {name for name, mark in marked.items() if release_key(mark.release) <= release_key(release)}

    rows = []
    for name, (cluster, kind, master) in spares.items():
        mark = marked.get(name)
        if name not in components:
            note = f", marked for release {mark.release}" if mark else ""
            failures.append(f"missing spare {name} ({kind}, cluster {cluster}){note}")
            continue
        placed_master, place = components[name]
        if placed_master != master:
            failures.append(f"spare {name} is a {placed_master}, not a {master}")
        if place is None:
            failures.append(f"spare {name} is not placed")
        elif max(abs(place[0] - clusters[cluster][0]), abs(place[1] - clusters[cluster][1])) > REACH_UM:
            failures.append(f"spare {name} at {place[0]:.3f} {place[1]:.3f} um lies over {REACH_UM:.0f} um "
                            f"from the centre of cluster {cluster}")
        rows.append((kind, cluster, name, placed_master, place, mark.release if name in used else "-"))
        inputs, outputs = pin_set(placed_master, 0), pin_set(placed_master, 1)
        signal_pins = inputs | outputs

        # Used spare, wired as marked
        if name in used:
            for pin in sorted(signal_pins - set(mark.pins)):
                failures.append(f"mark of spare {name} gives no net for pin {pin}")
            for pin in sorted(set(mark.pins) - signal_pins):
                failures.append(f"mark of spare {name} names pin {pin}, which {placed_master} does not have")
            for pin in sorted(set(mark.pins) & signal_pins):
                direction = "input" if pin in inputs else "output"
                wanted = mark.pins[pin]
                net = pins[name].get(pin)
                if net is None:
                    failures.append(f"{direction} {pin} of spare {name} is open, not on net {wanted} as marked")
                elif same_net(net, wanted):
                    if net in tie_nets and direction == "output":
                        failures.append(f"output {pin} of spare {name} drives tie net {net}")
                    elif net in tie_nets:
                        check_tied(name, cluster, pin, net)
                elif net in tie_nets:
                    failures.append(f"{direction} {pin} of spare {name} is still on tie net {net}, "
                                    f"not on net {wanted} as marked")
                else:
                    failures.append(f"{direction} {pin} of spare {name} is on net {net}, not on net {wanted} "
                                    f"as marked")
            continue

        # Unused spare, tied with its outputs open
        note = f", though its mark is of the later release {mark.release}" if mark else ""
        for pin in sorted(outputs):
            if pin in pins[name]:
                failures.append(f"output {pin} of spare {name} is on net {pins[name][pin]}{note}")
        for pin in sorted(inputs):
            net = pins[name].get(pin)
            if net is None:
                failures.append(f"input {pin} of spare {name} is open{note}")
            else:
                check_tied(name, cluster, pin, net, note)

    for name, cluster in sorted(ties.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        rows.append(("tie", cluster, name, components[name][0], components[name][1], "-"))
    later = sorted({mark.release for name, mark in marked.items() if name not in used}, key=release_key)
    return rows, tie_loads, later, failures


def plural(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", default="eco/spares.tsv")
    parser.add_argument("--used", default="eco/spares_used.tsv", help="table of used spares")
    parser.add_argument("--release", required=True, help="release under check, such as 1.2")
    parser.add_argument("--report", required=True, help="list of every spare and tie cell")
    arguments = parser.parse_args()
    if not RELEASE.fullmatch(arguments.release):
        print(f"ERROR the spares could not be checked: release '{arguments.release}' is no release number")
        return 2

    try:
        spares, clusters = read_table(arguments.table)
        marks = read_marks(arguments.used)
        cells = read_lefs(arguments.lef)
        components, input_ports, nets = read_def(arguments.def_path)
        rows, tie_loads, later, failures = check(spares, clusters, cells, components, input_ports, nets, marks,
                                                 arguments.release)
    except (CheckError, OSError, ValueError) as error:
        print(f"ERROR the spares could not be checked: {error}")
        return 2

    order = {cluster: index for index, cluster in enumerate(clusters)}
    rows.sort(key=lambda row: (order[row[1]], row[0] == "tie"))
    with open(arguments.report, "w") as handle:
        handle.write(f"{'kind':<6} {'cluster':<8} {'instance':<24} {'master':<22} {'x_um':>8} {'y_um':>8} "
                     f"{'used_in':>7}\n")
        for kind, cluster, name, master, place, used_in in rows:
            x, y = (f"{place[0]:8.3f}", f"{place[1]:8.3f}") if place else ("-", "-")
            handle.write(f"{kind:<6} {cluster:<8} {name:<24} {master:<22} {x:>8} {y:>8} {used_in:>7}\n")

    # Clusters
    print(f"{'cluster':<8} {'spares':>6} {'used':>5} {'ties':>5} {'area_um2':>9}")
    totals = [0, 0, 0, 0.0]
    for cluster in clusters:
        members = [row for row in rows if row[1] == cluster]
        figures = [sum(row[0] != "tie" for row in members), sum(row[5] != "-" for row in members),
                   sum(row[0] == "tie" for row in members), sum(cells[row[3]][2] for row in members)]
        totals = [total + figure for total, figure in zip(totals, figures)]
        print(f"{cluster:<8} {figures[0]:>6} {figures[1]:>5} {figures[2]:>5} {figures[3]:>9.2f}")
    print(f"{'total':<8} {totals[0]:>6} {totals[1]:>5} {totals[2]:>5} {totals[3]:>9.2f}")
    print(f"{len(spares)} spares in the table, largest tie fanout {max(tie_loads.values(), default=0)} inputs, "
          f"list in {arguments.report}")

    # Unused spares by cluster and kind
    kinds = list(dict.fromkeys(kind for _, kind, _ in spares.values()))
    unused = defaultdict(int)
    for kind, cluster, name, master, place, used_in in rows:
        if kind != "tie" and used_in == "-":
            unused[cluster, kind] += 1
    print(f"\nunused spares at release {arguments.release}")
    print(f"{'cluster':<8}" + "".join(f" {kind:>5}" for kind in kinds) + f" {'all':>5}")
    lines = [(cluster, [unused[cluster, kind] for kind in kinds]) for cluster in clusters]
    lines.append(("total", [sum(unused[cluster, kind] for cluster in clusters) for kind in kinds]))
    for cluster, numbers in lines:
        print(f"{cluster:<8}" + "".join(f" {number:>5}" for number in numbers) + f" {sum(numbers):>5}")
    if later:
        print(f"marks of release {', '.join(later)} are later than {arguments.release}, so their spares are "
              f"checked as unused")

    # Verdict
    used = totals[1]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {plural(failures, 'failure')} in {len(spares)} spares and {plural(marks, 'mark')} at release "
              f"{arguments.release}")
    else:
        print(f"PASS {len(spares)} spares at release {arguments.release}, all placed at their clusters: {used} wired "
              f"as marked and {totals[0] - used} with outputs open and inputs tied")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
