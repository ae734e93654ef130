#!/usr/bin/env python3
"""Splits the block's power on the sustained workload into the items of the low-power plan, from an
instance power table and activity file in the sign-off's form and the netlist that they are of."""

import argparse
import json
import math
import re
import sys
import tomllib

import scan_chains
import workload_activity

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PIN = "CLK"
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
# Hold repair names each buffer that it inserts hold<N>, at the top of the hierarchy.
HOLD_BUFFER = re.compile(r"^hold\d+$")
TOLERANCE_MW = 0.01
ITEMS = [
    ("sram_fixed", "SRAMs, fixed power of the specification"),
    ("sram_clock_pins", "SRAM clock pins"),
    ("sram_leakage_data", "SRAM leakage and data pins"),
    ("clock_network", "standard cells: clock network"),
    ("flip_flops", "standard cells: flip-flops"),
    ("hold_buffers", "standard cells: hold buffers"),
    ("combinational", "standard cells: other combinational"),
    ("leakage", "standard cells: leakage"),
]


class ItemError(Exception):
    pass


# Instance table

def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ItemError(f"{path}: columns {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ItemError(f"{path}:{number}: unread line: {line.strip()}") from None
            internal, switching, leakage, total = values
            if min(values) < 0 or not all(map(math.isfinite, values)) \
                    or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ItemError(f"{path}:{number}: powers do not add up to total_w: {line.strip()}")
            if fields[0] in power:
                raise ItemError(f"{path}:{number}: second line of {fields[0]}")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        raise ItemError(f"{path} lists no instance")
    return power


# Activity file

def read_activity(path):
    """Density in transitions per second and duty of every pin and port the file names."""
    activity = {}
    applying = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.fullmatch(r'set "::so::activity\(((?:\\.|[^\\"])+)\)" \{(\S+) (\S+)\}', line.rstrip("\n"))
            if not applying and found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                try:
                    density, duty = float(found.group(2)), float(found.group(3))
                except ValueError:
                    raise ItemError(f"{path}:{number}: unread line: {line.strip()}") from None
                if density < 0 or not 0 <= duty <= 1:
                    raise ItemError(f"{path}:{number}: density {density} or duty {duty} out of range")
                activity[name] = density
            elif activity and line.startswith("foreach "):
                applying = True
            elif not applying or line.startswith("set "):
                raise ItemError(f"{path}:{number}: unread line: {line.strip()}")
    if not activity or not applying:
        raise ItemError(f"{path}: no activity lines, or no loop that applies them after them")
    return activity


def read_session(path, activity):
    """Notes from the timer session's summary, whose SRAM clock pins must carry the file's density.
    The timer keeps a clock's own density at pins that the clock reaches through no gate, which on
    a free-running SRAM clock is the file's within the run's rounding."""
    notes = []
    origins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("design", "corner", "parasitics") and len(fields) == 2:
                notes.append(f"{fields[0]}: {fields[1]}")
            elif fields[0] in ("activity", "instances"):
                continue
            elif fields[0] == "sram_clock" and len(fields) == 5:
                name, used, origin = fields[1], float(fields[3]), fields[4]
                if name not in activity or abs(used - activity[name]) > 1e-3 * activity[name] + 1.0:
                    raise ItemError(f"{path}:{number}: the timer took {used:g} ({origin}) at {name}, "
                                    f"the activity file gives {activity.get(name, 'nothing')}")
                origins[origin] = origins.get(origin, 0) + 1
            else:
                raise ItemError(f"{path}:{number}: unread line: {line.strip()}")
    if not origins or not any(note.startswith("parasitics") for note in notes):
        raise ItemError(f"{path} names no SRAM clock pin or no parasitics")
    kinds = {"user": "as set", "clock": "as the clock's own"}
    notes.append("SRAM clock pins at the activity file's density: " +
                 ", ".join(f"{count} {kinds.get(origin, origin)}" for origin, count in sorted(origins.items())))
    return notes


# SRAM Liberty

def liberty_groups(text):
    """Group tree of a Liberty file: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1][2].setdefault(token, " ".join(tokens[position + 2:end]).strip('"'))
            position = end + 1
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                position = close + 1 + (tokens[close + 1] == ";")
        else:
            raise ItemError(f"unread Liberty text at {' '.join(tokens[position:position + 5])}")
    if len(stack) != 1:
        raise ItemError("unbalanced Liberty groups")
    return root


def constant_energy(group, where):
    """Energy of one transition of an internal_power group whose tables do not depend on slew."""
    values = []
    for table in group[3]:
        if table[0] in ("rise_power", "fall_power"):
            numbers = [float(value) for item in table[2].get("values", []) for value in item.split(",")]
            if not numbers or max(numbers) != min(numbers):
                raise ItemError(f"{where}: {table[0]} depends on slew, so it needs the timer's slews")
            values.append(numbers[0])
    if len(values) != 2:
        raise ItemError(f"{where}: internal_power without one rise_power and one fall_power")
    return sum(values) / 2.0


def read_macro_energies(paths):
    """Per macro: the clock pin, its energy per transition in joules, and every input pin's energy."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            library = liberty_groups(handle.read())
        for top in library[3]:
            voltage = re.fullmatch(r"(\d+(?:\.\d+)?)(m?)V", top[2].get("voltage_unit", ""))
            capacitance = top[2].get("capacitive_load_unit")
            if not voltage or not capacitance or len(capacitance) != 2:
                raise ItemError(f"{path}: no voltage_unit or capacitive_load_unit")
            volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
            farads = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
            # Liberty prices internal energy in capacitance times voltage squared.
            joules = farads * volts * volts
            for cell in top[3]:
                if cell[0] != "cell":
                    continue
                energies = {}
                clocks = []
                for pin in cell[3]:
                    if pin[0] not in ("pin", "bus") or pin[2].get("direction") != "input":
                        continue
                    groups = [group for group in pin[3] if group[0] == "internal_power"]
                    where = f"{path}: {cell[1][0]} {pin[1][0]}"
                    found = {constant_energy(group, where) for group in groups}
                    if len(found) > 1:
                        raise ItemError(f"{where}: conditional energies differ, {sorted(found)}")
                    energies[pin[1][0]] = (found.pop() * joules if found else 0.0, pin[0] == "bus")
                    if pin[2].get("clock") == "true":
                        clocks.append(pin[1][0])
                if len(clocks) != 1:
                    raise ItemError(f"{path}: {cell[1][0]} has {len(clocks)} clock pins, one expected")
                macros[cell[1][0]] = (clocks[0], energies)
    return macros


# Classes of standard cells

def read_blocks(paths):
    blocks = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        blocks |= {name for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
                   if re.search(r"^\s*CLASS BLOCK\b", body, re.M)}
    return blocks


def clock_network(instances, aliases, directions, macros):
    """Buffers, inverters and clock gates between the clock ports and the registers' and SRAMs'
    clock pins."""
    root = {}

    def find(net):
        while net in root:
            net = root[net]
        return net

    for left, right in aliases:
        if find(left) != find(right):
            root[find(left)] = find(right)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[find(net)] = name

    pending = []
    for name, (master, pins) in instances.items():
        clock = macros[master][0] if master in macros else CLOCK_PIN
        if clock in pins:
            pending.append(pins[clock])
    network = set()
    seen = set()
    while pending:
        net = find(pending.pop())
        if net in seen or net not in driver:
            continue
        seen.add(net)
        source = driver[net]
        master, pins = instances[source]
        if CLOCK_GATE.match(master):
            network.add(source)
        elif CLOCK_BUFFER.match(master) and "A" in pins:
            network.add(source)
            pending.append(pins["A"])
    return network


def bus_width(pins, bus):
    return sum(1 for pin in pins if re.fullmatch(rf"{re.escape(bus)}\[\d+\]", pin))


def classify(name, pins, network):
    if name in network:
        return "clock_network"
    if CLOCK_PIN in pins:
        return "flip_flops"
    if HOLD_BUFFER.match(name):
        return "hold_buffers"
    return "combinational"


# Items

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance power table (instances.tsv)")
    parser.add_argument("--activity", required=True, help="activity file that the table was computed with")
    parser.add_argument("--netlist", required=True, help="gate netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAMs' Liberty files")
    parser.add_argument("--limits", required=True, help="sign-off limits with the SRAMs' specified power")
    parser.add_argument("--report", help="the sign-off's report.json, whose power the table must give")
    parser.add_argument("--session", help="the timer session's summary of a table that the project computed")
    parser.add_argument("--note", action="append", default=[], help="a line on where the figures come from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        power = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        _, aliases, instances = workload_activity.read_connections(arguments.netlist)
        directions = scan_chains.read_directions(arguments.lef)
        blocks = read_blocks(arguments.lef)
        macros = read_macro_energies(arguments.liberty)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        specified = limits.get("power", {}).get("macro_mw")
        if not specified:
            raise ItemError(f"{arguments.limits} has no [power] macro_mw")
        notes = list(arguments.note)
        report = None
        if arguments.report:
            with open(arguments.report) as handle:
                signoff = json.load(handle)
            report = signoff["figures"]
            totals = [item["text"] for item in signoff["checks"]["power"]["items"] if item["name"] == "total"]
            if len(totals) != 1:
                raise ItemError(f"{arguments.report}: {len(totals)} total items in its power check")
            notes.append(f"sign-off power check: {totals[0]}")
        if arguments.session:
            notes += read_session(arguments.session, activity)
    except (OSError, ItemError, workload_activity.ActivityError, ValueError, KeyError,
            IndexError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR power items: {error}")
        return 1

    items = {key: 0.0 for key, _ in ITEMS}
    counts = {key: 0 for key, _ in ITEMS}
    leakage_by_class = {}
    network = clock_network(instances, aliases, directions, macros)
    physical = 0
    try:
        for name, (master, pins) in instances.items():
            if name not in power:
                raise ItemError(f"{name} ({master}) of the netlist is not in {arguments.instances}")
            if power[name][0] != master:
                raise ItemError(f"{name} is a {master} in the netlist and a {power[name][0]} in the table")
        for name, (cell, internal, switching, leakage) in power.items():
            if name not in instances:
                # Fill, decap and tap cells have no signal pins and are left out of netlists.
                if internal + switching + leakage > 0:
                    raise ItemError(f"{name} ({cell}) has power but is not in {arguments.netlist}")
                physical += 1
                continue
            pins = instances[name][1]
            if cell in macros:
                if cell not in specified:
                    raise ItemError(f"{arguments.limits} gives no macro_mw for {cell}")
                clock, energies = macros[cell]
                key = f"{name}.{clock}"
                if key not in activity:
                    raise ItemError(f"{arguments.activity} has no activity for {key}")
                clock_mw = energies[clock][0] * activity[key] * 1e3
                data_mw = sum(energy * activity.get(pin_key, 0.0) * 1e3 for pin, (energy, bus) in energies.items()
                              if pin != clock
                              for pin_key in ([f"{name}.{pin}[{bit}]" for bit in range(bus_width(pins, pin))]
                                              if bus else [f"{name}.{pin}"]))
                # The timer prices the data pins at most at their Liberty energy (on release 1.2 it
                # priced them at almost nothing), so the internal power must lie between the clock
                # pin's share and that plus the data pins'. A timer that kept the free-running
                # clock's density at a gated SRAM clock lands above.
                if not clock_mw - TOLERANCE_MW <= internal * 1e3 <= clock_mw + data_mw + TOLERANCE_MW:
                    raise ItemError(f"{name}: internal power {internal * 1e3:.4f} mW in the table, against "
                                    f"{clock_mw:.4f} mW at its clock pin and at most {data_mw:.4f} mW at its "
                                    f"data pins by Liberty energy and activity")
                items["sram_fixed"] += specified[cell]
                items["sram_clock_pins"] += clock_mw
                items["sram_leakage_data"] += (internal + switching + leakage) * 1e3 - clock_mw
                for key in ("sram_fixed", "sram_clock_pins", "sram_leakage_data"):
                    counts[key] += 1
                continue
            if cell in blocks:
                raise ItemError(f"{name}: macro {cell} has no Liberty among {arguments.liberty}")
            group = classify(name, pins, network)
            items[group] += (internal + switching) * 1e3
            items["leakage"] += leakage * 1e3
            counts[group] += 1
            counts["leakage"] += 1
            leakage_by_class[group] = leakage_by_class.get(group, 0.0) + leakage * 1e3
    except ItemError as error:
        print(f"ERROR power items: {error}")
        return 1

    # Totals
    table_total = sum(sum(values[1:]) for values in power.values()) * 1e3 + items["sram_fixed"]
    item_total = sum(items.values())
    failures = []
    if abs(item_total - table_total) > TOLERANCE_MW:
        failures.append(f"items add up to {item_total:.3f} mW, the table to {table_total:.3f} mW")
    if report is not None:
        if "power_mw" not in report:
            failures.append(f"{arguments.report} has no power_mw")
        elif abs(report["power_mw"] - table_total) > TOLERANCE_MW:
            failures.append(f"the table gives {table_total:.3f} mW, the sign-off's report {report['power_mw']:.3f} mW")

    lines = [f"# {note}" for note in notes]
    lines.append(f"# instances {arguments.instances}, activity {arguments.activity}, netlist {arguments.netlist}")
    lines.append("item\tmw\tinstances\tdescription")
    for key, description in ITEMS:
        lines.append(f"{key}\t{items[key]:.3f}\t{counts[key]}\t{description}")
    lines.append(f"total\t{item_total:.3f}\t{len(power)}\tblock")
    print("\n".join(lines))
    if not failures:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    signoff = "" if report is None else f", sign-off {report.get('power_mw', float('nan')):.3f} mW"
    print(f"items {item_total:.3f} mW, instance table and SRAMs' fixed power {table_total:.3f} mW{signoff}")
    print(f"{physical} fill and tap cells without power; standard-cell leakage by class: " +
          ", ".join(f"{key} {value:.3f}" for key, value in sorted(leakage_by_class.items())))
    if report is not None:
        groups = {"clock_power_mw": ["clock_network"], "sequential_power_mw": ["flip_flops"],
                  "combinational_power_mw": ["hold_buffers", "combinational"]}
        for figure, keys in groups.items():
            ours = sum(items[key] + leakage_by_class.get(key, 0.0) for key in keys)
            print(f"sign-off {figure} {report.get(figure, float('nan')):.3f}, the same cells here with their "
                  f"leakage {ours:.3f}")
    for failure in failures:
        print(f"FAIL power items: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
