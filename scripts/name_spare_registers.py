#!/usr/bin/env python3
"""Writes a copy of a routed netlist in which the spare flops that a release took carry the names
of the RTL registers that they hold."""

import argparse
import re
import sys


def read_map(path):
    names = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["spare", "register"]:
        sys.exit(f"name_spare_registers: {path} has no header 'spare register'")
    for row in rows[1:]:
        if len(row) != 2 or row[0] in names:
            sys.exit(f"name_spare_registers: {path}: bad or repeated row {row}")
        names[row[0]] = row[1]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = read_map(arguments.map)
    with open(arguments.netlist) as handle:
        text = handle.read()
    for spare, register in names.items():
        # An instance line: cell, the instance name, then its pin list
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s+\()", re.M)
        found = len(pattern.findall(text))
        if found != 1:
            sys.exit(f"name_spare_registers: {spare} is {found} instances in {arguments.netlist}, not one")
        if re.search(rf"\\{re.escape(register)}\s", text):
            sys.exit(f"name_spare_registers: {register} is already an instance of {arguments.netlist}")
        text = pattern.sub(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        print(f"{spare} -> {register}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
