#!/usr/bin/env python3
"""Holds the placed layout and the layout settings to the floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

DIE_UM = (233.28, 116.64)
STARTING_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
# The plan review showed the logic region failing at 79% with 20 um channels;
# the 12 um channels are meant to keep it near 56% after placement.
LOGIC_REGION_CEILING = 65.0
CHANNEL_WIDTH_UM = 12.0
# A release whose flow places the SRAM row with its own settings gives them in its config, where
# the flow reads them (compact/flow/macros.tcl).
CHANNEL_WIDTH_SETTING = "COMPACT_CHANNEL_WIDTH"
STORE_SETTING = "COMPACT_STORE"
# Cells in a channel should be the SRAMs' pin cells (ties, address and control
# drivers, buffers). The ceiling leaves room for the hold buffers of the
# pins, about five an input, that come with the clock tree.
CHANNEL_FILL_CEILING = 15.0
SCAN_ENABLE_MAX_FANOUT = 64
CLK_CHAINS = 7
TOP_SIGNAL_LAYER = 7
TONE_SRAM = "fakeram_256x128"
CHANNEL_STORE = "fakeram7_128x64"
TAP = re.compile(r"^TAPCELL_")
# Spare scan flops wait off the chains, with their inputs tied low, for a metal-only change.
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# Readers

def statements(text):
    """Splits a DEF or LEF section into statements ending at ';'."""
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return masters


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "special": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise CheckError(f"{path}: no {name} section")
        return found.group(1)

    for statement in statements(section("COMPONENTS")):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if fields[0] != "-" or not place:
            raise CheckError(f"{path}: unplaced or unreadable component: {statement[:80]}")
        design["components"][fields[1]] = {
            "master": fields[2], "status": place.group(1),
            "x": int(place.group(2)), "y": int(place.group(3)), "orient": place.group(4),
        }

    for statement in statements(section("PINS")):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        x, y = int(place.group(2)), int(place.group(3))
        rx0, ry0, rx1, ry1 = (int(value) for value in layer.groups()[1:])
        turned = {"N": (rx0, ry0, rx1, ry1), "S": (-rx1, -ry1, -rx0, -ry0),
                  "FN": (-rx1, ry0, -rx0, ry1), "FS": (rx0, -ry1, rx1, -ry0),
                  "E": (ry0, -rx1, ry1, -rx0), "W": (-ry1, rx0, -ry0, rx1)}
        if place.group(4) not in turned:
            raise CheckError(f"{path}: pin {name} has orientation {place.group(4)}")
        sx0, sy0, sx1, sy1 = turned[place.group(4)]
        design["pins"][name] = {
            "layer": layer.group(1), "x": x, "y": y,
            "box": (x + sx0, y + sy0, x + sx1, y + sy1),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INOUT",
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
        }

    # A routed net's wiring follows its connections, after the first '+'.
    for statement in statements(section("NETS")):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][name] = connections

    for statement in statements(section("SPECIALNETS")):
        name = statement.split()[1]
        design["special"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in statements(blockages.group(1) if blockages else ""):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if statement.startswith("- PLACEMENT") and rect:
            design["blockages"].append((tuple(int(v) for v in rect.groups()), "+ SOFT" in statement))
    return design


def read_config(path, settings=None):
    """Settings of a flow config and the configs that it includes, in make's order. A '?=' setting
    takes the environment's value when there is one, as it does in the flow, and keeps an earlier
    one. An include may name the config's own folder by a variable set to it."""
    settings = {} if settings is None else settings
    folders = {}
    with open(path) as handle:
        for line in handle:
            folder = re.match(r"\s*(\w+)\s*:?=\s*\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)\s*$", line)
            if folder:
                folders[folder.group(1)] = os.path.dirname(os.path.abspath(path))
                continue
            include = re.match(r"\s*-?include\s+(\S+)\s*$", line)
            if include:
                included = re.sub(r"\$\((\w+)\)", lambda name: folders.get(name.group(1), name.group(0)),
                                  include.group(1))
                if "$" in included:
                    raise CheckError(f"{path}: include {include.group(1)} names a variable other than the "
                                     "config's folder")
                read_config(os.path.normpath(included), settings)
                continue
            match = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
            if match:
                name, conditional, value = match.groups()
                if not conditional:
                    settings[name] = value
                elif name not in settings:
                    settings[name] = os.environ.get(name, value)
    return settings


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
                order[edge] += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
            else:
                order[edge].append(line)
    return order


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [cell for cell in cells if cell not in keywords]


# Geometry and connectivity

def size_dbu(design, masters, component):
    master = masters[component["master"]]
    width = round(master["width"] * design["dbu"])
    height = round(master["height"] * design["dbu"])
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def box(design, masters, component):
    width, height = size_dbu(design, masters, component)
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    """Connectivity of the placed design: drivers and loads by pin."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.nets_of = defaultdict(set)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(owner, pin)] = net
                self.nets_of[owner].add(net)
                master = design["components"][owner]["master"]
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def input_of(self, instance):
        for pin, direction in self.masters[self.master(instance)]["pins"].items():
            if direction == "INPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def source(self, net, through_clock_gates=False):
        """Follows a net back through buffers and inverters (and clock gates)."""
        for _ in range(1000):
            if net not in self.driver:
                return None
            owner, pin = self.driver[net]
            if owner == "PIN":
                return ("PIN", pin)
            master = self.master(owner)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.input_of(owner)
            elif through_clock_gates and master.startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
            else:
                return (owner, pin)
        return None

    def sinks(self, net, inverted=False):
        """Yields the loads reached through buffers and inverters, with their polarity."""
        for owner, pin in self.loads[net]:
            if owner != "PIN":
                master = self.master(owner)
                if BUFFER.match(master) or INVERTER.match(master):
                    flip = bool(INVERTER.match(master))
                    for output, direction in self.masters[master]["pins"].items():
                        if direction == "OUTPUT" and (owner, output) in self.net_of:
                            yield from self.sinks(self.net_of[(owner, output)], inverted != flip)
                    continue
            yield owner, pin, inverted


# Checks

class Report:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def check(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check_settings(report, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", top == f"M{TOP_SIGNAL_LAYER}",
                 f"signals route up to {top or 'an unset layer'}, M{TOP_SIGNAL_LAYER} expected")
    hooks = ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "IO_CONSTRAINTS", "MACRO_PLACEMENT_TCL",
             "TAPCELL_TCL", "PDN_TCL", "POST_GLOBAL_PLACE_TCL"]
    missing = [hook for hook in hooks if hook not in settings]
    report.check("flow hooks", not missing, "all set" if not missing else "unset: " + ", ".join(missing))


def check_outline(report, design, masters, netlist_path, planned_utilization, die_um):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("die size", (x0, y0) == (0, 0) and (width, height) == tuple(round(size * dbu) for size in die_um),
                 f"die {width / dbu:.3f} x {height / dbu:.3f} um at {x0 / dbu:g} {y0 / dbu:g}, "
                 f"{die_um[0]} x {die_um[1]} um expected")
    report.check("die aspect", width == 2 * height,
                 f"die {width / dbu:.3f} x {height / dbu:.3f} um, width over height {width / height:.4f}")
    if not design["rows"]:
        raise CheckError("the layout has no rows")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]),
            max(r[1] for r in design["rows"]) + round(masters_row_height(masters) * dbu))
    inside = core[0] > x0 and core[1] > y0 and core[2] < x1 and core[3] < y1
    report.check("core inside die", inside,
                 f"core {core[0] / dbu:.3f} {core[1] / dbu:.3f} to {core[2] / dbu:.3f} {core[3] / dbu:.3f} um")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    area = 0.0
    for master in netlist_masters(netlist_path):
        if master not in masters:
            raise CheckError(f"{netlist_path}: cell {master} is in no LEF")
        area += masters[master]["width"] * masters[master]["height"]
    utilization = 100.0 * area / core_area
    if planned_utilization is None:
        print(f"note starting utilization: {utilization:.2f}% of the core from the netlist, in the fixed outline")
    else:
        report.check("starting utilization", abs(utilization - planned_utilization) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.2f}% of the core from the netlist, {planned_utilization}% planned")
    return core


def masters_row_height(masters):
    return masters["TAPCELL_ASAP7_75t_L"]["height"]


def check_macros(report, design, masters, core, channel_width, store_place):
    dbu = design["dbu"]
    components = design["components"]
    srams = sorted((name for name, c in components.items() if c["master"] == TONE_SRAM),
                   key=lambda name: components[name]["x"])
    stores = [name for name, c in components.items() if c["master"] == CHANNEL_STORE]
    report.check("macro count", len(srams) == 6 and len(stores) == 1,
                 f"{len(srams)} tone SRAMs and {len(stores)} channel store")
    if len(srams) != 6 or len(stores) != 1:
        return None
    boxes = {name: box(design, masters, components[name]) for name in srams + stores}

    orients = [components[name]["orient"] for name in srams]
    expected = ["S", "FS"] * 3
    report.check("SRAM orientation", orients == expected,
                 "west to east " + " ".join(orients) + " (R180 and MX alternate)")
    fixed = all(components[name]["status"] == "FIXED" for name in srams + stores)
    report.check("macros fixed", fixed, "all FIXED" if fixed else "some macros may move")

    outside = [name for name in srams + stores
               if boxes[name][0] < core[0] or boxes[name][1] < core[1]
               or boxes[name][2] > core[2] or boxes[name][3] > core[3]]
    report.check("macros in core", not outside,
                 f"all {len(boxes)} inside the core" if not outside else
                 "outside the core: " + ", ".join(
                     f"{unescape(name)} at {boxes[name][0] / dbu:.3f} {boxes[name][1] / dbu:.3f} to "
                     f"{boxes[name][2] / dbu:.3f} {boxes[name][3] / dbu:.3f} um" for name in outside))

    tolerance = round(0.05 * dbu)
    south = all(abs(boxes[name][1] - core[1]) <= tolerance for name in srams)
    east = boxes[srams[-1]][2] == core[2]
    # The store stands on the south core edge, or with its top at the row's top under the north strip.
    if store_place == "north":
        row_top = max(boxes[name][3] for name in srams)
        store_edge = abs(boxes[stores[0]][3] - row_top) <= tolerance
        store_text = f", store top {boxes[stores[0]][3] / dbu:.3f} um, row top {row_top / dbu:.3f} um"
    else:
        store_edge = abs(boxes[stores[0]][1] - core[1]) <= tolerance
        store_text = ""
    report.check("SRAM row edges", south and east and store_edge,
                 f"south edges {sorted({boxes[n][1] / dbu for n in srams + stores})} um, "
                 f"east edge {boxes[srams[-1]][2] / dbu:.3f} um, core {core[1] / dbu:.3f} and {core[2] / dbu:.3f} um"
                 + store_text)

    store = stores[0]
    store_ok = (components[store]["orient"] == "N" and boxes[store][2] <= boxes[srams[0]][0])
    report.check("channel store", store_ok,
                 f"{components[store]['orient']} at {boxes[store][0] / dbu:.3f} um, "
                 f"SRAM row from {boxes[srams[0]][0] / dbu:.3f} um")

    channels = []
    row = [store] + srams
    for left, right in zip(row, row[1:]):
        gap = (boxes[left][2], max(boxes[left][1], boxes[right][1]),
               boxes[right][0], min(boxes[left][3], boxes[right][3]))
        is_channel = components[left]["orient"] == "S" and components[right]["orient"] == "FS"
        if is_channel:
            channels.append(gap)
            width = (gap[2] - gap[0]) / dbu
            covered = any(soft and b[0] <= gap[0] and b[2] >= gap[2] and b[1] <= gap[1] and b[3] >= gap[3]
                          for b, soft in design["blockages"])
            width_ok = abs(width - channel_width) <= 0.06
            report.check("SRAM channel", width_ok and covered,
                         f"{width:.3f} um between {unescape(left)} and {unescape(right)}, "
                         f"{'under' if covered else 'without'} a soft blockage"
                         + ("" if width_ok else f", {channel_width:g} um expected"))
        elif gap[2] > gap[0]:
            covered = any(not soft and b[0] <= gap[0] and b[2] >= gap[2] and b[1] <= gap[1] and b[3] >= gap[3]
                          for b, soft in design["blockages"])
            report.check("macro gap", covered,
                         f"{(gap[2] - gap[0]) / dbu:.3f} um after {unescape(left)} "
                         f"{'under' if covered else 'without'} a placement blockage")
    return {"srams": srams, "store": store, "boxes": boxes, "channels": channels}


def check_regions(report, design, masters, netlist, core, macros):
    dbu = design["dbu"]
    components = design["components"]
    row_west = macros["boxes"][macros["srams"][0]][0]
    store = macros["boxes"][macros["store"]]
    logic_area = (row_west - core[0]) * (core[3] - core[1]) - (store[2] - store[0]) * (store[3] - store[1])
    logic_cells = 0.0
    channel_cells = [0.0 for _ in macros["channels"]]
    channel_others = [0 for _ in macros["channels"]]
    sram_nets = set()
    for name in macros["srams"]:
        for pin in masters[TONE_SRAM]["pins"]:
            if (name, pin) in netlist.net_of:
                sram_nets.add(netlist.net_of[(name, pin)])
    for name, component in components.items():
        if masters[component["master"]]["block"]:
            continue
        x0, y0, x1, y1 = box(design, masters, component)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x < row_west:
            logic_cells += (x1 - x0) * (y1 - y0)
        if TAP.match(component["master"]):
            continue
        for index, channel in enumerate(macros["channels"]):
            if channel[0] <= x < channel[2] and channel[1] <= y < channel[3]:
                channel_cells[index] += (x1 - x0) * (y1 - y0)
                if not netlist.nets_of[name] & sram_nets:
                    channel_others[index] += 1
    utilization = 100.0 * logic_cells / logic_area
    report.check("logic region", utilization <= LOGIC_REGION_CEILING,
                 f"placed to {utilization:.1f}%, ceiling {LOGIC_REGION_CEILING}%")
    for index, channel in enumerate(macros["channels"]):
        fill = 100.0 * channel_cells[index] / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
        report.check(f"channel {index} fill", fill <= CHANNEL_FILL_CEILING,
                     f"cells other than taps take {fill:.1f}%, ceiling {CHANNEL_FILL_CEILING}%; "
                     f"{channel_others[index]} of them are not on an SRAM pin")


def check_taps(report, design):
    taps = defaultdict(list)
    for component in design["components"].values():
        if TAP.match(component["master"]):
            taps[component["y"]].append(component["x"])
    bare = [row for row in design["rows"]
            if not any(row[0] <= x < row[2] for x in taps[row[1]])]
    report.check("row taps", not bare,
                 f"{len(design['rows'])} row segments, {len(bare)} without a tap")


def check_pins(report, design, pin_order):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    signal_pins = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [name for names in pin_order.values() for name in names]
    unlisted = sorted(signal_pins - set(listed))
    extra = sorted(set(listed) - signal_pins)
    twice = sorted({name for name in listed if listed.count(name) > 1})
    report.check("pin list", not unlisted and not extra and not twice,
                 f"{len(signal_pins)} signal pins" + (f", unlisted {unlisted[:3]}" if unlisted else "")
                 + (f", not ports {extra[:3]}" if extra else "") + (f", listed twice {twice[:3]}" if twice else ""))
    for edge, names in pin_order.items():
        wrong_side = []
        coordinates = []
        for name in names:
            if name not in design["pins"]:
                continue
            pin = design["pins"][name]
            px0, py0, px1, py1 = pin["box"]
            side = {"north": py1 == y1, "south": py0 == y0, "west": px0 == x0, "east": px1 == x1}[edge]
            if not side:
                wrong_side.append(name)
            coordinates.append(pin["x"] if edge in ("north", "south") else pin["y"])
        ordered = all(a < b for a, b in zip(coordinates, coordinates[1:]))
        report.check(f"{edge} pins", not wrong_side and ordered,
                     f"{len(names)} pins" + (f", off the edge: {wrong_side[:3]}" if wrong_side else "")
                     + (", in order" if ordered else ", out of order"))
    high = sorted(name for name in signal_pins
                  if int(design["pins"][name]["layer"][1:]) > TOP_SIGNAL_LAYER)
    report.check("pin layers", not high,
                 f"signal pins on M{TOP_SIGNAL_LAYER} or below" if not high else f"above M{TOP_SIGNAL_LAYER}: {high[:3]}")
    supply = {name: pin["layers"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    on_m9 = bool(supply) and all(layers == {"M9"} for layers in supply.values())
    report.check("supply pins", on_m9, ", ".join(f"{name} on {sorted(layers)}" for name, layers in supply.items()))
    upper = {name for name, layers in design["special"].items() if layers & {"M8", "M9"}}
    power_only = all(design["pins"].get(name, {}).get("use") in ("POWER", "GROUND") for name in upper)
    report.check("M8 and M9", power_only, "carry only " + ", ".join(sorted(upper)))


def check_scan(report, design, masters, netlist):
    components = design["components"]
    scan_cells = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    spares = {name for name in scan_cells if name.startswith(SPARE_PREFIX)}
    flops = scan_cells - spares
    plain = sorted(name for name, c in components.items()
                   if c["master"].startswith(("DFF", "SDFL")))
    report.check("scan flops", flops and not plain,
                 f"{len(flops)} scan flops, {len(plain)} flops without scan"
                 + (f", such as {unescape(plain[0])}" if plain else "")
                 + (f", {len(spares)} spare scan flops off the chains" if spares else ""))

    def clock(flop):
        root = netlist.source(netlist.net_of.get((flop, "CLK")), through_clock_gates=True)
        return root[1] if root and root[0] == "PIN" else None

    domains = {flop: clock(flop) for flop in flops}
    unclocked = sorted(flop for flop, domain in domains.items() if domain not in ("clk", "pclk"))
    report.check("flop clocks", not unclocked,
                 "every scan flop on clk or pclk" if not unclocked else f"{len(unclocked)} on neither")

    def first_stage(flop):
        root = netlist.source(netlist.net_of.get((flop, "D")))
        if root is None:
            return False
        if root[0] == "PIN":
            return True
        return root[0] in domains and domains[root[0]] != domains[flop]

    # Each net of a chain reaches exactly one scan input or scan output, and the chain ends where it
    # reaches its own scan_out.
    on_chain = defaultdict(int)
    lengths = []
    for chain in range(CLK_CHAINS + 1):
        scan_in = f"scan_in[{chain}]"
        start = [net for net, connections in design["nets"].items() if ("PIN", scan_in) in connections]
        order = []
        net = start[0] if start else None
        ends_at_port = False
        broken = ""
        while net is not None and not broken:
            reached = [(owner, pin, inverted) for owner, pin, inverted in netlist.sinks(net)
                       if (owner == "PIN" and unescape(pin).startswith("scan_out["))
                       or (pin == "SI" and owner in flops)]
            net = None
            where = unescape(order[-1]) if order else scan_in
            if len(reached) > 1:
                broken = f"forks after {where}"
            elif reached and reached[0][0] == "PIN":
                port, inverted = unescape(reached[0][1]), reached[0][2]
                ends_at_port = port == f"scan_out[{chain}]" and not inverted
                if not ends_at_port:
                    broken = f"ends at {port}" + (" inverted" if inverted else "")
            elif reached:
                owner, _, inverted = reached[0]
                if inverted:
                    broken = f"inverted before {unescape(owner)}"
                elif owner in order:
                    broken = "loops"
                else:
                    order.append(owner)
                    net = netlist.net_of.get((owner, "QN"))
        for flop in order:
            on_chain[flop] += 1
        expected = "clk" if chain < CLK_CHAINS else "pclk"
        mixed = sorted({domains.get(flop) for flop in order} - {expected})
        last_ok = bool(order) and not first_stage(order[-1])
        passed = bool(order) and ends_at_port and not broken and not mixed and last_ok
        lengths.append(len(order))
        report.check(f"scan chain {chain}", passed,
                     f"{len(order)} flops on {expected}" + (f", also {mixed}" if mixed else "")
                     + ("" if ends_at_port else ", does not reach scan_out")
                     + (f", {broken}" if broken else "")
                     + ("" if last_ok else ", ends on a synchronizer's first stage"))
    missing = sorted(flop for flop in flops if on_chain[flop] != 1)
    report.check("chain membership", not missing,
                 "every scan flop on exactly one chain" if not missing else
                 f"{len(missing)} scan flops on no chain or several, such as {unescape(missing[0])}")
    clk_lengths = lengths[:CLK_CHAINS]
    report.check("chain balance", max(clk_lengths) - min(clk_lengths) <= 1,
                 f"clk chains of {min(clk_lengths)} to {max(clk_lengths)} flops")

    # scan_out ports, each driven by a buffer of its own
    port_nets = {unescape(pin): net for net, connections in design["nets"].items()
                 for owner, pin in connections if owner == "PIN" and unescape(pin).startswith("scan_out[")}
    unbuffered = []
    for chain in range(CLK_CHAINS + 1):
        port = f"scan_out[{chain}]"
        net = port_nets.get(port)
        driver = netlist.driver.get(net) if net else None
        if (driver is None or driver[0] == "PIN" or not BUFFER.match(netlist.master(driver[0]))
                or [(owner, unescape(pin)) for owner, pin in netlist.loads[net]] != [("PIN", port)]):
            unbuffered.append(port)
    report.check("scan_out buffers", not unbuffered,
                 f"each of the {CLK_CHAINS + 1} scan_out ports driven by a buffer of its own" if not unbuffered
                 else "without a buffer of their own: " + ", ".join(unbuffered))

    enable_net = [net for net, connections in design["nets"].items() if ("PIN", "scan_en") in connections]
    reached = set()
    widest = 0
    nets = list(enable_net)
    while nets:
        net = nets.pop()
        widest = max(widest, len(netlist.loads[net]))
        for owner, pin in netlist.loads[net]:
            if owner == "PIN":
                continue
            master = netlist.master(owner)
            if BUFFER.match(master) or INVERTER.match(master):
                for output, direction in masters[master]["pins"].items():
                    if direction == "OUTPUT" and (owner, output) in netlist.net_of:
                        nets.append(netlist.net_of[(owner, output)])
            elif pin == "SE":
                reached.add(owner)
    enabled = {name for name, c in components.items()
               if c["master"].startswith(("SDFH", "ICG")) and (name, "SE") in netlist.net_of
               and not name.startswith(SPARE_PREFIX)}
    report.check("scan enable tree", enabled <= reached and widest <= SCAN_ENABLE_MAX_FANOUT,
                 f"reaches {len(reached & enabled)} of {len(enabled)} scan enables, "
                 f"widest net {widest} loads, ceiling {SCAN_ENABLE_MAX_FANOUT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--scan-only", action="store_true",
                        help="check the scan chains and the scan enable tree alone, for a layout whose chains "
                             "change after placement")
    parser.add_argument("--netlist")
    parser.add_argument("--config")
    parser.add_argument("--pin-order")
    parser.add_argument("--utilization", default=str(STARTING_UTILIZATION),
                        help="planned starting utilization in percent, or 'report' for a layout whose outline "
                             "is fixed and whose utilization follows from its netlist")
    parser.add_argument("--die", nargs=2, type=float, default=DIE_UM, metavar=("WIDTH", "HEIGHT"),
                        help=f"die size in um, {DIE_UM[0]} x {DIE_UM[1]} by default")
    parser.add_argument("--channel-width", type=float,
                        help=f"SRAM pair channel width in um; by default the config's {CHANNEL_WIDTH_SETTING}, "
                             f"else {CHANNEL_WIDTH_UM:g}")
    arguments = parser.parse_args()
    if not arguments.scan_only and None in (arguments.netlist, arguments.config, arguments.pin_order):
        parser.error("--netlist, --config and --pin-order are needed unless --scan-only is given")
    planned_utilization = None if arguments.utilization == "report" else float(arguments.utilization)

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("ERROR FLOW_HOME is not set, so the LEF files cannot be found")
        return 2
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{TONE_SRAM}.lef"), os.path.join(lef_dir, f"{CHANNEL_STORE}.lef")]

    report = Report()
    try:
        masters = read_lef(lefs)
        design = read_def(arguments.def_path)
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"cells in no LEF: {unknown[:5]}")
        netlist = Netlist(design, masters)

        if not arguments.scan_only:
            settings = read_config(arguments.config)
            channel_width = arguments.channel_width
            if channel_width is None:
                channel_width = float(settings.get(CHANNEL_WIDTH_SETTING, CHANNEL_WIDTH_UM))
            store_place = settings.get(STORE_SETTING, "south")
            if store_place not in ("south", "north"):
                raise CheckError(f"{arguments.config}: {STORE_SETTING} is {store_place}, south or north expected")
            pin_order = read_pin_order(arguments.pin_order)

            check_settings(report, settings)
            core = check_outline(report, design, masters, arguments.netlist, planned_utilization, arguments.die)
            macros = check_macros(report, design, masters, core, channel_width, store_place)
            if macros:
                check_regions(report, design, masters, netlist, core, macros)
            check_taps(report, design)
            check_pins(report, design, pin_order)
        check_scan(report, design, masters, netlist)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR the check could not run: {error!r}")
        return 2

    print(f"{report.count} checks, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
