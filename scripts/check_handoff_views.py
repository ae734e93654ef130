#!/usr/bin/env python3
"""Checks of the hand-off LEF abstract, netlist and parasitics as the chip reads them."""

import argparse
import filecmp
import re
import sys
from collections import defaultdict

# Pin layers of flow/pins.tcl, by edge
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = [f"M{level}" for level in range(1, 10)]
POWER_NETS = {"VDD", "VSS"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        if not passed:
            self.failures += 1
        print(f"{'ok' if passed else 'FAIL'} {name}: {detail}")


def sample(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# Readers

def read_outline(path):
    with open(path) as handle:
        text = handle.read()
    width = re.search(r"^set die_width ([\d.]+)$", text, re.M)
    height = re.search(r"^set die_height ([\d.]+)$", text, re.M)
    if not width or not height:
        raise CheckError(f"{path}: no die_width or die_height")
    return float(width.group(1)), float(height.group(1))


def read_pin_order(path):
    order = defaultdict(list)
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.match(r"^edge (north|west|south|east)$", line)
            if match:
                edge = match.group(1)
                continue
            if edge is None:
                raise CheckError(f"{path}: {line} comes before any edge line")
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
            if bus:
                low, high = int(bus.group(2)), int(bus.group(3))
                order[edge] += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            elif re.match(r"^\w+$", line):
                order[edge].append(line)
            else:
                raise CheckError(f"{path}: unparsed line: {line}")
    return order


def read_lef(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\b", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: {top} has no SIZE")
    view = {
        "size": (float(size.group(1)), float(size.group(2))),
        "class": (re.search(r"^\s*CLASS (\w+)", body, re.M) or [None, None])[1],
        "origin": re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M),
        "pins": {},
        "obstructions": defaultdict(list),
    }
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                if layer is None:
                    raise CheckError(f"{path}: pin {name} has a shape before any layer")
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
            elif line and not re.match(r"^(DIRECTION|USE|PORT|END|SHAPE)\b", line):
                raise CheckError(f"{path}: pin {name}: unparsed line: {line}")
        if not direction or not use or not shapes:
            raise CheckError(f"{path}: pin {name} lacks a direction, use or shape")
        view["pins"][name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                view["obstructions"][layer].append(tuple(float(value) for value in line.split()[1:5]))
    return view


def strip_escape(name):
    """A Verilog escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module (\w+)\s*\(", text, re.M)
    if not module:
        raise CheckError(f"{path}: no module")
    ports = {}
    for direction, low_high, name in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        bounds = re.match(r"\[(\d+):(\d+)\]", low_high.strip()) if low_high else None
        if bounds:
            high, low = sorted((int(bounds.group(1)), int(bounds.group(2))), reverse=True)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: no ports")
    wires = {strip_escape(name) for name in re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", text, re.M)}
    supplies = {strip_escape(name) for name in re.findall(r"^\s*supply[01]\s+(\\\S+|\w+)\s*;", text, re.M)}

    # Instances with their cell and the nets on their pins
    instances = {}
    pins_on_net = defaultdict(int)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "endmodule"}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(text):
        if cell in keywords:
            continue
        instances[strip_escape(name)] = cell
        for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", re.sub(r"\.\w+\s*\(", "(", connections)):
            if not re.match(r"^\d+'[bhd]", net):
                pins_on_net[strip_escape(net)] += 1
    # An assign joins two names into one net, such as a port and the wire that drives it.
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        left, right = strip_escape(left), strip_escape(right)
        aliases[left] = right
        pins_on_net[right] += pins_on_net[left]
    return {"module": module.group(1), "ports": ports, "wires": wires, "supplies": supplies,
            "instances": instances, "pins_on_net": pins_on_net, "aliases": aliases}


def read_components(path):
    """Instances of a layout's DEF, by name without escapes, with their cells."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {spef_name(name): cell for name, cell in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)}
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def spef_name(name):
    """A SPEF name with its escapes removed."""
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    names = {}
    nets = set()
    instances = {}
    ports = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line in ("*NAME_MAP", "*PORTS"):
                section = line
            elif line.startswith("*D_NET "):
                section = "*D_NET"
                net = line.split()[1]
                nets.add(names.get(net, net) if net.startswith("*") else spef_name(net))
            elif line.startswith("*I "):
                fields = line.split()
                instance = fields[1].rsplit(":", 1)[0]
                instance = names.get(instance, instance) if instance.startswith("*") else spef_name(instance)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                instances[instance] = cell
            elif section == "*NAME_MAP" and line.startswith("*"):
                fields = line.split(" ", 1)
                if len(fields) != 2:
                    raise CheckError(f"{path}: unparsed name map line: {line}")
                names[fields[0]] = spef_name(fields[1])
            elif section == "*PORTS" and line and not line.startswith("*"):
                fields = line.split()
                if len(fields) < 2:
                    raise CheckError(f"{path}: unparsed port line: {line}")
                ports[spef_name(fields[0])] = fields[1]
    if design is None or not names or not nets:
        raise CheckError(f"{path}: no *DESIGN, *NAME_MAP or *D_NET")
    return {"design": design, "names": set(names.values()), "nets": nets, "instances": instances, "ports": ports}


# LEF abstract

def check_lef(arguments):
    report = Report()
    width, height = read_outline(arguments.outline)
    lef = read_lef(arguments.lef, arguments.top)
    netlist = read_netlist(arguments.netlist)
    order = read_pin_order(arguments.pin_order)

    lef_width, lef_height = lef["size"]
    report.item("outline", abs(lef_width - width) < 1e-3 and abs(lef_height - height) < 1e-3,
                f"macro {lef_width} x {lef_height} um, die {width} x {height} um")
    origin = lef["origin"]
    at_zero = origin is None or (float(origin.group(1)) == 0 and float(origin.group(2)) == 0)
    report.item("class", lef["class"] == "BLOCK" and at_zero,
                f"CLASS {lef['class']}, origin {'0 0' if at_zero else origin.group(0)}")

    # Ports against the netlist
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(netlist["ports"]) - set(signal_pins)
    extra = set(signal_pins) - set(netlist["ports"])
    report.item("ports", not missing and not extra,
                f"{len(signal_pins)} signal pins, {len(netlist['ports'])} ports in the netlist"
                + (f", missing {sample(missing)}" if missing else "") + (f", not ports {sample(extra)}" if extra else ""))
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    wrong = [name for name, pin in signal_pins.items()
             if name in netlist["ports"] and pin["direction"] != directions[netlist["ports"][name]]]
    report.item("directions", not wrong,
                "every pin as in the netlist" if not wrong else f"differ from the netlist: {sample(wrong)}")

    # Supply pins
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = {name: pin["use"] for name, pin in supplies.items()}
    layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    report.item("supply pins", uses == {"VDD": "POWER", "VSS": "GROUND"} and layers == {SUPPLY_LAYER},
                ", ".join(f"{name} {use}" for name, use in sorted(uses.items())) + f" on {sorted(layers)}")

    # Sides, layers and order of the pin-order file
    listed = [name for names in order.values() for name in names]
    unlisted = set(signal_pins) - set(listed)
    report.item("pin-order coverage", not unlisted and len(listed) == len(set(listed)),
                f"{len(listed)} pins listed" + (f", not listed {sample(unlisted)}" if unlisted else "")
                + (", some listed twice" if len(listed) != len(set(listed)) else ""))
    for edge, names in order.items():
        absent = [name for name in names if name not in signal_pins]
        off_edge, off_layer, centres = [], [], []
        for name in names:
            if name in absent:
                continue
            shapes = signal_pins[name]["shapes"]
            if any(layer != EDGE_LAYERS[edge] for layer, _ in shapes):
                off_layer.append(name)
            touches = {
                "north": any(abs(box[3] - lef_height) < 1e-4 for _, box in shapes),
                "south": any(abs(box[1]) < 1e-4 for _, box in shapes),
                "west": any(abs(box[0]) < 1e-4 for _, box in shapes),
                "east": any(abs(box[2] - lef_width) < 1e-4 for _, box in shapes),
            }[edge]
            if not touches:
                off_edge.append(name)
            box = shapes[0][1]
            centres.append((box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2)
        report.item(f"{edge} edge", not absent and not off_edge,
                    f"{len(names)} pins" + (f", absent {sample(absent)}" if absent else "")
                    + (f", off the edge {sample(off_edge)}" if off_edge else ", all at the edge"))
        report.item(f"{edge} layer", not off_layer,
                    f"on {EDGE_LAYERS[edge]}" if not off_layer else f"not on {EDGE_LAYERS[edge]}: {sample(off_layer)}")
        present = [name for name in names if name not in absent]
        swapped = [f"{first} before {second}" for first, second, a, b
                   in zip(present, present[1:], centres, centres[1:]) if not a < b]
        report.item(f"{edge} order", not swapped,
                    "as in the pin-order file" if not swapped else f"out of order: {sample(swapped, 2)}")

    # Obstruction over the die
    whole = (0.0, 0.0, lef_width, lef_height)
    open_layers = [layer for layer in OBSTRUCTED_LAYERS
                   if not any(all(abs(a - b) < 1e-4 for a, b in zip(box, whole)) for box in lef["obstructions"][layer])]
    report.item("obstruction", not open_layers,
                f"{OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]} blocked over the die" if not open_layers
                else f"not blocked over the die: {', '.join(open_layers)}")

    same = filecmp.cmp(arguments.handoff_pin_order, arguments.pin_order, shallow=False)
    report.item("pin-order file", same,
                f"{arguments.handoff_pin_order} {'equals' if same else 'differs from'} {arguments.pin_order}")
    return report


# Netlist against the parasitics

def check_spef(arguments):
    report = Report()
    netlist = read_netlist(arguments.netlist)
    # Each net goes by its names, more than one where an assign joins a port to a wire. A net with
    # fewer than two terminals, counting a port as one, has no wire, and the extractor writes no
    # D_NET for it, so it is left out and counted. These are single-pin wires and unread inputs.
    aliases = netlist["aliases"]
    ports = set(netlist["ports"])
    names_of = defaultdict(set)
    for name in (netlist["wires"] | ports) - netlist["supplies"] - POWER_NETS:
        names_of[aliases.get(name, name)].add(name)
    all_names = set().union(*names_of.values())
    open_ends = {net for net, names in names_of.items()
                 if netlist["pins_on_net"].get(net, 0) + len(names & ports) < 2}
    unloaded = sorted(name for net in open_ends for name in names_of[net] & ports)
    report.item("nets without a wire", True,
                f"{len(open_ends)} netlist nets with one terminal are left out: {len(unloaded)} ports"
                + (f" ({sample(unloaded, len(unloaded))})" if unloaded else "")
                + f" and {len(open_ends) - len(unloaded)} single-pin wires")
    for net in open_ends:
        del names_of[net]

    # Physical-only cells (fill, decap, taps) are in the layout and not in the netlist. The SPEF's
    # name map may list them, although no D_NET names them.
    components = read_components(arguments.layout_def)
    cells = set(netlist["instances"].values())
    physical = {name for name, cell in components.items() if cell not in cells}
    for path in arguments.spef:
        spef = read_spef(path)
        name = path.rsplit("/", 1)[-1]
        report.item(f"{name} design", spef["design"] == netlist["module"],
                    f"*DESIGN {spef['design']}, netlist module {netlist['module']}")
        spef_nets = spef["nets"] - POWER_NETS
        missing = {net for net, names in names_of.items() if not names & spef_nets}
        extra = spef_nets - all_names
        report.item(f"{name} nets", not missing and not extra,
                    f"{len(spef_nets)} nets, {len(names_of)} with a wire in the netlist"
                    + (f", missing {sample(missing)}" if missing else "")
                    + (f", not in the netlist {sample(extra)}" if extra else ""))
        unmapped = spef["names"] - all_names - set(netlist["instances"]) - POWER_NETS
        stray = unmapped - physical
        report.item(f"{name} name map", not stray,
                    f"{len(spef['names'])} names, each a net or an instance of the netlist, or one of "
                    f"{len(unmapped & physical)} physical-only cells of the layout" if not stray
                    else f"names in no netlist and no physical-only cell: {sample(stray)}")
        absent = set(spef["instances"]) - set(netlist["instances"])
        unused = {instance for instance, cell in netlist["instances"].items()
                  if instance not in spef["instances"]}
        other_cell = [instance for instance, cell in spef["instances"].items()
                      if instance in netlist["instances"] and cell is not None and cell != netlist["instances"][instance]]
        report.item(f"{name} instances", not absent and not unused and not other_cell,
                    f"{len(spef['instances'])} instances, {len(netlist['instances'])} in the netlist"
                    + (f", not in the netlist {sample(absent)}" if absent else "")
                    + (f", without parasitics {sample(unused)}" if unused else "")
                    + (f", other cell {sample(other_cell)}" if other_cell else ""))
        directions = {"input": "I", "output": "O", "inout": "B"}
        wrong = {port for port, direction in netlist["ports"].items()
                 if spef["ports"].get(port) != directions[direction]}
        report.item(f"{name} ports", not wrong and len(spef["ports"]) == len(netlist["ports"]),
                    f"{len(spef['ports'])} ports" + (f", missing or other direction {sample(wrong)}" if wrong else ""))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--outline", required=True)
    lef.add_argument("--pin-order", required=True)
    lef.add_argument("--handoff-pin-order", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--spef", nargs="+", required=True)
    spef.add_argument("--layout-def", required=True)
    arguments = parser.parse_args()

    try:
        report = check_lef(arguments) if arguments.command == "lef" else check_spef(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL the check could not run: {error}")
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
