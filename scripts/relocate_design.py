#!/usr/bin/env python3
"""Writes a patched copy's design.json with every path taken from the project's root, and gives
each bench run the copy's vector folder. A speed grade gives its clock periods with --clock."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="design.json of the copy")
    parser.add_argument("copy", help="the copy's folder, from the project's root")
    parser.add_argument("output", type=Path)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, in ns")
    parser.add_argument("--flow-config", help="layout settings of a speed grade, from the project's root")
    parser.add_argument("--sdc", action="append", help="constraints of a speed grade, from the project's root")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    prefix = arguments.copy.rstrip("/") + "/"

    def moved(path):
        if not (Path(arguments.copy) / path).exists():
            sys.exit(f"relocate_design: {path} is not in {arguments.copy}")
        return prefix + path

    try:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench["inc"]]
        if "tests/cases" not in bench["data"]:
            sys.exit("relocate_design: the bench reads no tests/cases")
        bench["data"] = [moved(path) for path in bench["data"]]
        bench["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in bench["plusargs"]]
        for key in ("spec", "model"):
            design[key] = moved(design[key])
        design["flow"]["config"] = arguments.flow_config or moved(design["flow"]["config"])
        design["flow"]["sdc"] = arguments.sdc or [moved(path) for path in design["flow"]["sdc"]]
        for path in [design["flow"]["config"], *design["flow"]["sdc"]]:
            if not Path(path).is_file():
                sys.exit(f"relocate_design: no file {path}")
        for setting in arguments.clock:
            port, _, period = setting.partition("=")
            clocks = [clock for clock in design["clocks"] if clock["port"] == port]
            if len(clocks) != 1:
                sys.exit(f"relocate_design: {len(clocks)} clocks on port {port}")
            clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"relocate_design: {arguments.design} has no usable entry {error}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
