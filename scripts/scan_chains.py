#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
# Spare scan flops wait off the chains, with their inputs tied low, for a metal-only change.
SPARE_PREFIX = "spare_"


class TraceError(Exception):
    pass


# Readers

def read_directions(paths):
    """Pin directions of every cell, from the LEF files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            directions[name] = pins
    return directions


def net_name(tokens, position):
    """Reads one net reference, a name with an optional bit select, or a constant."""
    name = tokens[position].lstrip("\\")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)

    ports = {}
    instances = {}
    aliases = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if token == "module" else position + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            bits = [None]
            if statement and statement[0] == "[":
                close = statement.index("]")
                high, low = int(statement[1]), int(statement[3])
                bits = range(min(high, low), max(high, low) + 1)
                statement = statement[close + 1:]
            if token != "wire":
                for name in statement:
                    if name != ",":
                        for bit in bits:
                            ports[name.lstrip("\\") + ("" if bit is None else f"[{bit}]")] = token
            position = end + 1
        elif token == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                raise TraceError(f"unreadable assign to {left}")
            right, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                raise TraceError(f"assign to {left} is not a plain connection")
            aliases.append((left, right))
            position += 1
        else:
            master = token
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise TraceError(f"unreadable statement at {master} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise TraceError(f"{name}: connections must be by name")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    close = tokens.index("}", position)
                    pins[pin] = None
                    position = close + 1
                elif tokens[position] == ")":
                    pins[pin] = None
                else:
                    pins[pin], position = net_name(tokens, position)
                position += 1
            if tokens[position + 1] != ";":
                raise TraceError(f"{name}: missing ';'")
            position += 2
            instances[name] = (master, pins)
    return ports, instances, aliases


# Connectivity

class Netlist:
    def __init__(self, ports, instances, aliases, directions):
        self.instances = instances
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.driver[self.find(name)] = ("port", name)
            elif direction == "output":
                self.output_ports[self.find(name)].append(name)
        for name, (master, pins) in instances.items():
            if master not in directions:
                raise TraceError(f"{name}: cell {master} is in no LEF")
            for pin, net in pins.items():
                if net is None or "'" in net:
                    continue
                net = self.find(net)
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def master(self, instance):
        return self.instances[instance][0]

    def is_scan_flop(self, instance):
        return {"SI", "SE"} <= set(self.instances[instance][1])


def endpoints(netlist, net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        found += [("port", name, inverted) for name in netlist.output_ports.get(net, [])
                  if name.startswith("scan_out[")]
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if pin == "SI" and netlist.is_scan_flop(instance):
                found.append((instance, pin, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = netlist.net(instance, "Y")
                if output is not None:
                    pending.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def clock_source(netlist, instance):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = netlist.net(instance, "CLK")
    for _ in range(1000):
        if net is None or net not in netlist.driver:
            return None
        source, pin = netlist.driver[net]
        if source == "port":
            return pin
        master = netlist.master(source)
        if CLOCK_GATE.match(master):
            net = netlist.net(source, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(source, "A")
        else:
            return None
    return None


def trace(netlist, chain):
    flops = []
    inverted = 0
    net = netlist.find(f"scan_in[{chain}]")
    seen = set()
    while True:
        reached = endpoints(netlist, net)
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in reached) or "nothing"
            raise TraceError(f"chain {chain}: {where} reaches {names}")
        instance, pin, path_inverted = reached[0]
        inverted ^= path_inverted
        if instance == "port":
            if pin != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {pin}")
            return flops, inverted
        if instance in seen:
            raise TraceError(f"chain {chain} loops at {instance}")
        seen.add(instance)
        flops.append(instance)
        pins = netlist.instances[instance][1]
        if pins.get("QN") is not None:
            net = netlist.net(instance, "QN")
            inverted ^= 1
        elif pins.get("Q") is not None:
            net = netlist.net(instance, "Q")
        else:
            raise TraceError(f"chain {chain}: {instance} drives nothing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(*read_netlist(arguments.netlist), read_directions(arguments.lef))
        chains = [trace(netlist, chain) for chain in range(CHAINS)]
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"ERROR the chains could not be traced: {error}")
        return 2

    failures = []
    rows = []
    chained = set()
    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'inverts':>8}  first / last flop")
    for chain, (flops, inverted) in enumerate(chains):
        clocks = {clock_source(netlist, flop) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else None
        clock_label = clock or ("mixed" if clocks else "none")
        print(f"{chain:>5} {clock_label:>6} {len(flops):>6} {'yes' if inverted else 'no':>8}  "
              f"{flops[0] if flops else '-'} / {flops[-1] if flops else '-'}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        if clock != CHAIN_CLOCKS[chain]:
            failures.append(f"chain {chain} is clocked by {clock_label}, not {CHAIN_CLOCKS[chain]}")
        chained.update(flops)
        rows.append(f"{len(flops) | inverted << 16 | (clock == 'pclk') << 17:05x}")

    scan_flops = {name for name in netlist.instances if netlist.is_scan_flop(name)}
    other_flops = sorted(name for name, (master, pins) in netlist.instances.items()
                         if "CLK" in pins and ("QN" in pins or "Q" in pins) and name not in scan_flops)
    spares = sorted(name for name in scan_flops - chained if name.startswith(SPARE_PREFIX))
    off_chain = sorted(scan_flops - chained - set(spares))
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if other_flops:
        failures.append(f"{len(other_flops)} flops without scan, such as {other_flops[0]}")
    print(f"{len(chained)} of {len(scan_flops) - len(spares)} scan flops on the chains")
    print(f"{len(spares)} spare scan flops off the chains")

    with open(arguments.table, "w") as handle:
        handle.write(f"{CHAINS:05x}\n" + "\n".join(rows) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
