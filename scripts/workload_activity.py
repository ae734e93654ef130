#!/usr/bin/env python3
"""Writes the activity of a netlist simulation, read from its SAIF, in the form of the sign-off's
activity file: one line per connected cell pin and per port."""

import argparse
import re
import sys

import scan_chains

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class ActivityError(Exception):
    pass


# SAIF

def read_saif(path):
    """The SAIF file as nested lists, with escapes taken out of the names."""
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ActivityError(f"{path}: unbalanced ')'")
            closed = stack.pop()
            stack[-1].append(closed)
        else:
            stack[-1].append(re.sub(r"\\(.)", r"\1", token))
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise ActivityError(f"{path} is not one SAIFILE")
    return stack[0][0]


def entries(node, keyword):
    return [item for item in node[1:] if isinstance(item, list) and item and item[0] == keyword]


def one_value(node, keyword, path):
    found = entries(node, keyword)
    if len(found) != 1:
        raise ActivityError(f"{path}: {len(found)} {keyword} entries, one expected")
    return found[0][1:]


def scope_nets(saif, scope, path):
    """Toggle counts and times of every net of the scope, with the run's length in seconds."""
    timescale = one_value(saif, "TIMESCALE", path)
    found = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(timescale))
    if not found:
        raise ActivityError(f"{path}: unread TIMESCALE {' '.join(timescale)}")
    tick = int(found.group(1)) * TIME_UNITS[found.group(2)]
    duration = float(one_value(saif, "DURATION", path)[0])
    if duration <= 0:
        raise ActivityError(f"{path}: DURATION {duration}")

    node = saif
    for name in scope.split("."):
        matches = [item for item in entries(node, "INSTANCE") if item[1] == name]
        if len(matches) != 1:
            raise ActivityError(f"{path}: {len(matches)} instances {name} on the way to {scope}")
        node = matches[0]

    nets = {}
    for block in entries(node, "NET"):
        for net in block[1:]:
            if not isinstance(net, list) or len(net) < 2:
                raise ActivityError(f"{path}: unread net entry {net}")
            counts = {}
            for field in net[1:]:
                if not isinstance(field, list) or len(field) != 2:
                    raise ActivityError(f"{path}: unread field {field} of net {net[0]}")
                counts[field[0]] = float(field[1])
            if not {"T0", "T1", "TC"} <= set(counts):
                raise ActivityError(f"{path}: net {net[0]} lacks T0, T1 or TC")
            nets[net[0]] = counts
    if not nets:
        raise ActivityError(f"{path}: scope {scope} has no nets")
    return nets, duration, duration * tick


# Netlist

def read_connections(path):
    """Ports, net aliases and each instance's pins with their nets, bus pins bit by bit."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = scan_chains.TOKEN.findall(text)

    ports = []
    vectors = {}
    aliases = []
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            bits = [None]
            if statement and statement[0] == "[":
                if len(statement) < 5 or statement[2] != ":" or statement[4] != "]":
                    raise ActivityError(f"{path}: unread range in {' '.join(tokens[position:end])}")
                high, low = int(statement[1]), int(statement[3])
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if bits != [None]:
                    vectors[name] = bits
                if token != "wire":
                    ports += [name if bit is None else f"{name}[{bit}]" for bit in bits]
            position = end + 1
        elif token == "assign":
            left, position = scan_chains.net_name(tokens, position + 1)
            if tokens[position] != "=":
                raise ActivityError(f"{path}: unread assign to {left}")
            right, position = scan_chains.net_name(tokens, position + 1)
            if tokens[position] != ";":
                raise ActivityError(f"{path}: assign to {left} is not a plain connection")
            aliases.append((left, right))
            position += 1
        else:
            master = token
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise ActivityError(f"{path}: unread statement at {master} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise ActivityError(f"{path}: {name}: connections must be by name")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    close = tokens.index("}", position)
                    bits = []
                    inner = position + 1
                    while inner < close:
                        if tokens[inner] == ",":
                            inner += 1
                            continue
                        net, inner = scan_chains.net_name(tokens, inner)
                        bits += [f"{net}[{bit}]" for bit in vectors[net]] if net in vectors else [net]
                    # The first item of a concatenation is the most significant bit.
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    position = close + 1
                elif tokens[position] != ")":
                    net, position = scan_chains.net_name(tokens, position)
                    if net in vectors:
                        raise ActivityError(f"{path}: {name}.{pin} takes the whole vector {net}")
                    pins[pin] = net
                if tokens[position] != ")":
                    raise ActivityError(f"{path}: {name}.{pin}: unread connection")
                position += 1
            if tokens[position + 1] != ";":
                raise ActivityError(f"{path}: {name}: missing ';'")
            position += 2
            if name in instances:
                raise ActivityError(f"{path}: two instances named {name}")
            instances[name] = (master, pins)
    if not instances:
        raise ActivityError(f"{path} holds no instances")
    return ports, aliases, instances


# Activity file

def tcl_quoted(name):
    return re.sub(r'([\[\]$\\"])', r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="the simulation's SAIF")
    parser.add_argument("--scope", required=True, help="the design's instance path in the SAIF, as bench.dut")
    parser.add_argument("--netlist", required=True, help="the simulated gate netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        saif = read_saif(arguments.saif)
        nets, ticks, seconds = scope_nets(saif, arguments.scope, arguments.saif)
        ports, aliases, instances = read_connections(arguments.netlist)
    except (OSError, ActivityError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR workload activity: {error}")
        return 1

    # Nets joined by an assign carry one signal, which the SAIF may give under either name.
    same = {}
    for left, right in aliases:
        same.setdefault(left, right)
        same.setdefault(right, left)

    def activity(net):
        if re.fullmatch(r"1'b[01]", net):
            return 0.0, float(net[-1])
        counts = nets.get(net) or nets.get(same.get(net, ""))
        if counts is None:
            raise ActivityError(f"net {net} is not in {arguments.saif}")
        return counts["TC"] / seconds, counts["T1"] / ticks

    lines = []
    try:
        for port in ports:
            lines.append((port, activity(port)))
        pins = 0
        for name, (_, connections) in sorted(instances.items()):
            for pin, net in sorted(connections.items()):
                lines.append((f"{name}.{pin}", activity(net)))
                pins += 1
    except ActivityError as error:
        print(f"ERROR workload activity: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        for name, (density, duty) in lines:
            handle.write(f'set "::so::activity({tcl_quoted(name)})" {{{density:g} {duty:g}}}\n')
        handle.write(
            "foreach pin [get_pins -hierarchical *] {\n"
            "    set name [string map {\\\\ {} / .} [get_full_name $pin]]\n"
            "    if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $pin {*}$::so::activity($name) }\n"
            "}\n"
            "foreach port [get_ports *] {\n"
            "    set name [string map {\\\\ {} / .} [get_full_name $port]]\n"
            "    if {[info exists ::so::activity($name)]} { sta::set_power_input_port_activity $port {*}$::so::activity($name) }\n"
            "}\n")
    print(f"activity of {len(ports)} ports and {pins} pins of {len(instances)} instances over "
          f"{seconds * 1e9:.1f} ns, from {len(nets)} nets of {arguments.scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
