#!/usr/bin/env python3
"""Port budgets of the hand-off constraints against the block's clock pins, and the timing-model check."""

import argparse
import math
import re
import sys
from collections import defaultdict

INTERFACES = (
    ("tone input", "tone_in_"),
    ("channel input", "chan_in_"),
    ("tone output", "tone_out_"),
    ("APB", "apb_"),
    ("scan", "scan_"),
)
BUDGET_INTERFACES = ("tone input", "channel input", "tone output", "APB")
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class CheckError(Exception):
    pass


def interface_of(port):
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return None


# Readers

def read_port_delays(path):
    """Each port delay of the hand-off SDC: (kind, side, clock, value, reference pin, port)."""
    pattern = re.compile(
        r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
        r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
    delays = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise CheckError(f"{path}: unparsed port delay: {line.strip()[:100]}")
            kind, value, clock, side, pin, port = match.groups()
            delays.append((kind, side, clock, float(value), pin, port))
    if not delays:
        raise CheckError(f"{path}: no port delays")
    return delays


def read_arrivals(path):
    columns = ("clock", "port", "reference_pin", "pin_max", "pin_min", "port_max", "port_min")
    arrivals = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != columns:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            row = dict(zip(columns, fields))
            for key in columns[3:]:
                row[key] = float(row[key])
            arrivals[row["reference_pin"]] = row
    if not arrivals:
        raise CheckError(f"{path}: no reference pins")
    return arrivals


def read_netlist_ports(path):
    """Ports of the netlist's module, in declaration order, as (direction, range, name)."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module (\w+)\s*\((.*?)\);(.*?)^\s*(?:wire|endmodule)", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module header")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(3), re.M)
    if not ports:
        raise CheckError(f"{path}: no port declarations")
    return module.group(1), [(direction, width.strip(), name) for direction, width, name in ports]


# Budgets against the clock pins

def latency(arrival, side):
    """Clock arrival at the reference pin less that at the block's clock pin."""
    return arrival[f"pin_{side}"] - arrival[f"port_{side}"]


def pin_referred(kind, side, value, arrival):
    """The same port delay counted from the clock at the block's clock pin."""
    shift = latency(arrival, side)
    return value + shift if kind == "input" else value - shift


def budget_rows(delays, arrivals_by_corner):
    """Equivalent port delays by interface, direction and side, for each corner."""
    rows = defaultdict(lambda: defaultdict(set))
    for corner, arrivals in arrivals_by_corner.items():
        for kind, side, clock, value, pin, port in delays:
            interface = interface_of(port)
            if interface not in BUDGET_INTERFACES:
                continue
            if pin is None:
                raise CheckError(f"port delay of {port} has no reference pin")
            if pin not in arrivals:
                raise CheckError(f"no arrival at {pin} for the {corner} corner")
            referred = pin_referred(kind, side, value, arrivals[pin])
            rows[(interface, kind, side, clock)][corner].add(round(referred, 1))
    return rows


def command_budgets(arguments):
    delays = read_port_delays(arguments.sdc)
    arrivals_by_corner = {}
    for item in arguments.arrivals:
        corner, path = item.split("=", 1)
        arrivals_by_corner[corner] = read_arrivals(path)
    corners = list(arrivals_by_corner)

    print("Clock latency from the block's clock pin to the reference pin, ps (min / max)")
    for pin in sorted(next(iter(arrivals_by_corner.values()))):
        clock = arrivals_by_corner[corners[0]][pin]["clock"]
        figures = [f"{CORNER_CODES.get(corner, corner)} {latency(arrivals_by_corner[corner][pin], 'min'):.1f} / "
                   f"{latency(arrivals_by_corner[corner][pin], 'max'):.1f}" for corner in corners]
        print(f"  {clock:5} {pin}: " + ", ".join(figures))

    print("Port delays against the block's clock pin, ps")
    header = ["interface", "ports", "clock", "delay"] + [CORNER_CODES.get(corner, corner) for corner in corners]
    lines = [header]
    rows = budget_rows(delays, arrivals_by_corner)
    order = {name: index for index, name in enumerate(BUDGET_INTERFACES)}
    for key in sorted(rows, key=lambda key: (order[key[0]], key[1], key[2] == "min")):
        interface, kind, side, clock = key
        figures = []
        for corner in corners:
            values = sorted(rows[key][corner])
            figures.append(f"{values[0]:.1f}" if len(values) == 1 else f"{values[0]:.1f} to {values[-1]:.1f}")
        lines.append([interface, f"{kind}s", clock, side] + figures)
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  " + "  ".join(cell.rjust(width) if column >= 4 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(line, widths))))
    return 0


# Port delays counted from the sign-off's reference registers

def read_reference_pins(path):
    """The one reference pin of each clock's port delays in a constraints file."""
    pins = defaultdict(set)
    for kind, side, clock, value, pin, port in read_port_delays(path):
        if pin is None:
            raise CheckError(f"{path}: port delay of {port} has no reference pin")
        pins[clock].add(pin)
    for clock, found in pins.items():
        if len(found) != 1:
            raise CheckError(f"{path}: clock {clock} has {len(found)} reference pins, one expected")
    return {clock: found.pop() for clock, found in pins.items()}


def command_rereferenced(arguments):
    references = read_reference_pins(arguments.signoff_sdc)
    delay = re.compile(r"^(set_(?:input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{)"
                       r"(\S+)(\}\].*)$")
    lines = []
    moved = defaultdict(int)
    with open(arguments.sdc) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = delay.match(line)
            if match:
                head, clock, _, tail = match.groups()
                if clock not in references:
                    raise CheckError(f"{arguments.signoff_sdc}: no port delay on clock {clock}")
                line = head + references[clock] + tail
                moved[clock] += 1
            lines.append(line)
    if not moved:
        raise CheckError(f"{arguments.sdc}: no port delay with a reference pin")
    note = (f"# Port delays of {arguments.sdc} counted from the reference pins of {arguments.signoff_sdc}, "
            f"written by {sys.argv[0]}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join([note] + lines) + "\n")
    for clock, count in sorted(moved.items()):
        print(f"ok {clock}: {count} port delays counted from {references[clock]}")
    return 0


# Port delays counted from the clock pins, for the timing model and for the routed block

def command_pin_referred(arguments):
    delays = read_port_delays(arguments.sdc)
    arrivals = read_arrivals(arguments.arrivals)
    module, ports = read_netlist_ports(arguments.netlist)

    with open(arguments.wrapper, "w") as handle:
        names = [name for _, _, name in ports]
        handle.write(f"module {arguments.top} ({', '.join(names)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  {module} {arguments.instance} ({connections});\nendmodule\n")

    clock_pins = {row["clock"]: row["port"] for row in arrivals.values()}
    for kind, side, clock, value, pin, port in delays:
        if pin is None:
            raise CheckError(f"port delay of {port} has no reference pin")
        if pin not in arrivals or clock not in clock_pins:
            raise CheckError(f"no arrival at {pin} for clock {clock}")

    def delay_lines(reference, from_source):
        lines = []
        for kind, side, clock, value, pin, port in delays:
            if from_source:
                shift = arrivals[pin][f"pin_{side}"]
                referred = value + shift if kind == "input" else value - shift
                option = ""
            else:
                referred = pin_referred(kind, side, value, arrivals[pin])
                option = f" -reference_pin {reference(clock_pins[clock])}"
            lines.append(f"set_{kind}_delay {referred:.3f} -clock [get_clocks {{{clock}}}] -{side} -add_delay"
                         f"{option} [get_ports {{{port}}}]")
        return lines

    with open(arguments.sdc) as handle:
        lines = handle.read().splitlines()
    note = f"# Port delays counted from the clocks, written by {sys.argv[0]} from {arguments.sdc}"

    # The routed block keeps every other line of its constraints, and its port delays count from the
    # clock's source edge. Its clock ports have no pin of their own whose arrival includes the port
    # driver, which the model's clock pins do.
    kept = [line for line in lines if not line.startswith(("set_input_delay", "set_output_delay"))]
    with open(arguments.block_sdc, "w") as handle:
        handle.write("\n".join([note] + kept + delay_lines(None, True)) + "\n")

    # The model gets clocks, case analysis, drivers, loads and derates. Its arcs are written without
    # the on-chip variation, so the derates apply to them as to the cells of the block. The
    # exceptions are left out, because they name pins inside the block or ports without a delay.
    model_commands = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                      "set_load", "set_driving_cell", "set_timing_derate")
    kept = [line for line in lines if line.startswith(model_commands)]
    instance = arguments.instance
    with open(arguments.model_sdc, "w") as handle:
        handle.write("\n".join([note] + kept + delay_lines(lambda port: f"[get_pins {{{instance}/{port}}}]", False))
                     + "\n")
    return 0


# Comparison with the sign-off

def read_model_slacks(path, endpoints=False):
    """Worst slack at each port, with the end points of an input's worst paths where the table has them."""
    columns = ["port", "direction", "max", "min"] + (["max_endpoint", "min_endpoint"] if endpoints else [])
    slacks = {}
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            port, direction, worst_max, worst_min = fields[:4]
            slacks[port] = (direction, float(worst_max), float(worst_min))
            if endpoints:
                ends[port] = {"max": fields[4], "min": fields[5]}
    if not slacks:
        raise CheckError(f"{path}: no ports")
    return (slacks, ends) if endpoints else slacks


def read_signoff_slacks(path):
    """Worst sign-off slack at each port, in ps, and the start points listed at each end point."""
    ports = {}
    rows = []
    starts = defaultdict(set)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3:
                    raise CheckError(f"{path}: unparsed port row: {line.strip()}")
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise CheckError(f"{path}: unparsed slack row: {line.strip()}")
                rows.append(fields)
    if not ports or not rows:
        raise CheckError(f"{path}: no port rows or no slack rows")
    worst = {}
    for _, side, _, _, slack, end, start in rows:
        starts[(end, side)].add(start)
        for port in (end, start):
            if port in ports:
                key = (port, side)
                worst[key] = min(worst.get(key, math.inf), 1000.0 * float(slack))
    return ports, worst, starts


def command_compare(arguments):
    model = read_model_slacks(arguments.model)
    block, block_ends = read_model_slacks(arguments.block, endpoints=True)
    ports, signoff, signoff_starts = read_signoff_slacks(arguments.signoff)
    corner = arguments.corner

    tolerances = {"setup": arguments.setup_tolerance, "hold": arguments.hold_tolerance}

    def agrees(check, found, reference):
        optimism, pessimism = tolerances[check]
        return -pessimism <= found - reference <= optimism

    # The sign-off lists the worst path of each end point only. Where an input's own worst path ends
    # at a register whose worst path starts elsewhere, its rows show a later path or none, and the
    # model is then held to the routed block under the same constraints. That is so where the
    # sign-off lists no path from the input at the end point of the block's worst path from it, or
    # where the block's path is beyond the tolerance below the sign-off's.
    groups = defaultdict(lambda: {"signoff": [], "block": [], "constant": [], "failed": []})
    for port in sorted(ports):
        interface = interface_of(port)
        if interface is None:
            continue
        if port not in model or port not in block:
            print(f"FAIL {corner} {port}: not a port of the {'timing model' if port not in model else 'routed block'}")
            groups[(interface, "setup")]["failed"].append(port)
            continue
        direction = model[port][0]
        for index, side, check in ((1, "max", "setup"), (2, "min", "hold")):
            group = groups[(interface, check)]
            found, routed, reference = model[port][index], block[port][index], signoff.get((port, side))
            if abs(found) > 1e6:
                if reference is None and abs(routed) > 1e6:
                    group["constant"].append(port)
                else:
                    print(f"FAIL {corner} {port} {check}: no path in the model, "
                          f"{'no row' if reference is None else f'{reference:+.1f} ps'} at sign-off")
                    group["failed"].append(port)
                continue
            endpoint = block_ends.get(port, {}).get(side, "-")
            listed = endpoint == "-" or port in signoff_starts.get((endpoint, side), ())
            if reference is not None and agrees(check, found, reference):
                group["signoff"].append((found - reference, port))
            elif (direction == "input" and agrees(check, found, routed)
                  and (reference is None or not listed or routed < reference - tolerances[check][1])):
                group["block"].append((found - routed, port))
            else:
                print(f"FAIL {corner} {port} {check}: {found:+.1f} ps from the model, "
                      f"{'no row' if reference is None else f'{reference:+.1f} ps'} at sign-off, "
                      f"{routed:+.1f} ps on the routed block")
                group["failed"].append(port)

    def largest(pairs):
        difference, port = max(pairs, key=lambda pair: abs(pair[0]))
        return f"largest difference {difference:+.1f} ps at {port}"

    failures = 0
    for name in (name for name, _ in INTERFACES):
        for check in ("setup", "hold"):
            group = groups.get((name, check))
            if group is None or not (group["signoff"] or group["block"]):
                print(f"FAIL {corner} {name} {check}: no port compared")
                failures += 1
                continue
            parts = []
            if group["signoff"]:
                parts.append(f"{len(group['signoff'])} ports against the sign-off, {largest(group['signoff'])}")
            if group["block"]:
                count = len(group["block"])
                parts.append(f"{count} input{'s' if count > 1 else ''} against the routed block, where the "
                             f"sign-off lists another start point, {largest(group['block'])}")
            if group["constant"]:
                parts.append(f"{len(group['constant'])} without paths in either ({sample(group['constant'])})")
            if group["failed"]:
                parts.append(f"{len(group['failed'])} failed")
                failures += 1
            print(f"{'FAIL' if group['failed'] else 'ok'} {corner} {name} {check}: " + "; ".join(parts))
    return 1 if failures else 0


def sample(names, count=2):
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    budgets = commands.add_parser("budgets")
    budgets.add_argument("--sdc", required=True)
    budgets.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=TABLE")

    referred = commands.add_parser("pin-referred")
    referred.add_argument("--sdc", required=True)
    referred.add_argument("--arrivals", required=True)
    referred.add_argument("--netlist", required=True)
    referred.add_argument("--top", default="model_top")
    referred.add_argument("--instance", default="u_block")
    referred.add_argument("--wrapper", required=True)
    referred.add_argument("--model-sdc", required=True)
    referred.add_argument("--block-sdc", required=True)

    rereferenced = commands.add_parser("rereferenced")
    rereferenced.add_argument("--sdc", required=True)
    rereferenced.add_argument("--signoff-sdc", required=True)
    rereferenced.add_argument("--out", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--model", required=True)
    compare.add_argument("--block", required=True)
    compare.add_argument("--signoff", required=True)
    compare.add_argument("--corner", required=True)
    for check in ("setup", "hold"):
        compare.add_argument(f"--{check}-tolerance", type=float, nargs=2, required=True, metavar=("OPTIMISM", "PESSIMISM"),
                             help=f"ps by which the model's {check} slack may exceed the reference and fall short of it")

    arguments = parser.parse_args()
    handlers = {"budgets": command_budgets, "pin-referred": command_pin_referred, "rereferenced": command_rereferenced,
                "compare": command_compare}
    try:
        return handlers[arguments.command](arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL the check could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
