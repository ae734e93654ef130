#!/usr/bin/env python3
"""Deliberate test bugs: plants one named fault in the placed views of a copy of the build."""

import argparse
import os
import re
import sys

NETLIST = "build/layout/placed.v"
DEF = "build/layout/placed.def"
SL_LEF = "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"


class PlantError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Gate netlist

def instance_span(text, name):
    """Start and end of one instance statement, found by its escaped name."""
    found = list(re.finditer(rf"^\s*\w+ \\{re.escape(name)} +\(.*?\);", text, re.M | re.S))
    if len(found) != 1:
        raise PlantError(f"{len(found)} instances named {name} in {NETLIST}")
    return found[0].span()


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(rf"\.{pin}\(([^)]*)\)", text[start:end])
    if not found:
        raise PlantError(f"{name} has no {pin} connection")
    return found.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise PlantError(f"{name} has {count} {pin} connections")
    return text[:start] + statement + text[end:]


def scan_gate_tied():
    """The clock gate of one egress wait slot has its test enable tied low, so the slot's 104
    flops hold in shift whenever the gate's functional enable is low."""
    text = read(NETLIST)
    text = connect(text, "u_tone_egress.g_wait[0].u_wait_gate.u_cell", "SE", "1'b0")
    write(NETLIST, text)


def scan_flop_skipped():
    """Stitching leaves one register-file flop off its chain: the next flop on the chain takes
    this flop's scan input, and this flop's own scan input is tied low."""
    flop = "u_work_regfile.g_entry[0].channel_word[13]$_SDFF_PP0_"
    text = read(NETLIST)
    scan_in = connection(text, flop, "SI")
    scan_out = connection(text, flop, "QN")
    followers = re.findall(rf"^\s*\w+ \\(\S+) +\([^;]*?\.SI\({re.escape(scan_out)}\)", text, re.M)
    if len(followers) != 1:
        raise PlantError(f"{scan_out} reaches {len(followers)} scan inputs directly, one expected")
    text = connect(text, followers[0], "SI", scan_in)
    text = connect(text, flop, "SI", "1'b0")
    write(NETLIST, text)


# Placed DEF

def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise PlantError(f"{what}: {count} matches in {DEF}")
    return text


def sram_turned():
    """Macro placement gives the east SRAM of the second pair R0 in place of MX."""
    text = read(DEF)
    text = replace_once(text, r"^(\s*- u_tone_buffer\.u_tone_3\.u_ram fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FS ;",
                        r"\1 N ;", "u_tone_3 placed FS")
    write(DEF, text)


def pins_swapped():
    """Pin placement puts tone_in_ready where tone_in_valid belongs and the other way round."""
    text = read(DEF)
    places = {}
    for pin in ("tone_in_valid", "tone_in_ready"):
        found = re.findall(rf"^\s*- {pin} \+ NET [^;]*?\+ FIXED (\( \d+ \d+ \) \w+) ;", text, re.M)
        if len(found) != 1:
            raise PlantError(f"pin {pin}: {len(found)} placements in {DEF}")
        places[pin] = found[0]
    for pin, other in (("tone_in_valid", "tone_in_ready"), ("tone_in_ready", "tone_in_valid")):
        text = replace_once(text, rf"^(\s*- {pin} \+ NET [^;]*?\+ FIXED )\( \d+ \d+ \) \w+ ;",
                            lambda match: match.group(1) + places[other] + " ;", f"pin {pin}")
    write(DEF, text)


def slvt_library():
    """Synthesis reads the SLVT libraries in place of the LVT ones, so every LVT logic cell that
    has an SLVT twin is placed as SLVT."""
    if "FLOW_HOME" not in os.environ:
        raise PlantError("FLOW_HOME is not set, so the SLVT LEF cannot be found")
    twins = set(re.findall(r"^MACRO (\S+)_SL$", read(os.path.join(os.environ["FLOW_HOME"], SL_LEF)), re.M))
    text = read(DEF)
    changed = 0

    def turn(match):
        nonlocal changed
        if match.group(2) in twins and not match.group(2).startswith("TAPCELL"):
            changed += 1
            return f"{match.group(1)}{match.group(2)}_SL "
        return match.group(0)

    text = re.sub(r"^(\s*- \S+ )(\S+_ASAP7_75t)_L ", turn, text, flags=re.M)
    if changed == 0:
        raise PlantError(f"no LVT cell with an SLVT twin in {DEF}")
    write(DEF, text)


def regfile_entry_cut():
    """The lane-0 entry copy that addresses read port 0 drives nothing: its flops' outputs are
    left off their nets."""
    text = read(DEF)
    text, count = re.subn(r" ?\( u_tone_buffer\.lane0_entry_1\\\[\d+\\\]\S* QN \)", "", text)
    flops = len(re.findall(r"^\s*- u_tone_buffer\.lane0_entry_1\\\[", text, re.M))
    if count == 0 or count != flops:
        raise PlantError(f"{count} outputs of the {flops} u_tone_buffer.lane0_entry_1 flops cut in {DEF}")
    write(DEF, text)


FAULTS = {function.__name__: function for function in
          (scan_gate_tied, scan_flop_skipped, sram_turned, pins_swapped, slvt_library, regfile_entry_cut)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    arguments = parser.parse_args()
    try:
        FAULTS[arguments.fault]()
    except (PlantError, OSError) as error:
        print(f"ERROR {arguments.fault} could not be planted: {error}")
        return 1
    print(f"planted {arguments.fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
