#!/usr/bin/env python3
"""Deliberate test bugs: plants one named fault in the placed, routed or hand-off views of a copy of
the build."""

import argparse
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal

NETLIST = "build/layout/placed.v"
DEF = "build/layout/placed.def"
# The routed and hand-off views of each release
RELEASE_LAYOUTS = {"1.0": "build/layout", "1.1": "build/eco/1.1/layout", "1.2": "build/eco/1.2/layout",
                   "2.0": "build/grade/layout", "1.3": "build/lowpower/layout", "3.0": "build/compact/layout",
                   "3.1": "build/recovery/layout", "3.2": "build/realign/layout",
                   "3.3": "build/pairing/layout", "3.4": "build/reach/layout",
                   "3.5": "build/restart/layout"}
RELEASE = None
FINAL_NETLIST = None
FINAL_DEF = None
CTS_DEF = None
HANDOFF = None
SIGNOFF_TABLES = None
USED_SPARES = "eco/spares_used.tsv"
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
        raise PlantError(f"{len(found)} instances named {name} in the netlist")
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


def scan_follower(text, flop):
    """The flop whose scan input the scan output of a flop reaches, through the buffers that hold
    repair may have put on the hop."""
    instances = {}
    loads = defaultdict(list)
    for master, name, body in re.findall(r"^\s*(\w+) \\?(\S+) +\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if flop not in instances or "QN" not in instances[flop][1]:
        raise PlantError(f"no flop {flop} with a scan output in the netlist")
    followers = []
    nets = [instances[flop][1]["QN"]]
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            if pin == "SI":
                followers.append(name)
            elif pin == "A" and re.match(r"(BUF|HB)", instances[name][0]) and "Y" in instances[name][1]:
                nets.append(instances[name][1]["Y"])
    if len(followers) != 1:
        raise PlantError(f"the scan output of {flop} reaches {len(followers)} scan inputs, one expected")
    return followers[0]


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
        raise PlantError(f"{what}: {count} matches")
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


def store_at_origin():
    """Macro placement misses the channel store, which stays fixed at the die's origin, outside
    the core."""
    text = read(DEF)
    text = replace_once(text, r"^(\s*- u_chan_store\.u_ram fakeram7_128x64 \+ FIXED )\( \d+ \d+ \) N ;",
                        r"\1( 0 0 ) N ;", "u_chan_store placed N")
    write(DEF, text)


# Clock-tree views

def sram_buffer_removed():
    """The hookup after the clock tree leaves out the buffer at the clock pin of tone SRAM 2, so its
    clock gate drives the 25 fF pin itself."""
    sram = re.escape("u_tone_buffer.u_tone_2.u_ram")
    text = read(CTS_DEF)
    net = re.search(rf"^\s*- \S+ [^;]*\( {sram} clk \)[^;]*;", text, re.M)
    buffer = re.search(r"\( (\S+) Y \)", net.group(0)) if net else None
    if not buffer:
        raise PlantError(f"no net with a driver at the clock pin of tone SRAM 2 in {CTS_DEF}")
    name = re.escape(buffer.group(1))
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not count:
        raise PlantError(f"no COMPONENTS count in {CTS_DEF}")
    text = replace_once(text, rf"^\s*- {name} BUF\S+ [^;]*;\n", "", f"buffer {buffer.group(1)}")
    text = replace_once(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {int(count.group(1)) - 1} ;", "COMPONENTS line")
    text = replace_once(text, rf"\( {name} Y \) ?", "", f"output of {buffer.group(1)}")
    text = replace_once(text, rf" ?\( {sram} clk \)", "", "clock pin of tone SRAM 2")
    text = replace_once(text, rf"\( {name} A \)", "( u_tone_buffer.u_tone_2.u_ram clk )", f"input of {buffer.group(1)}")
    write(CTS_DEF, text)


# Routed views

# A release whose chains are ordered on the clock tree has its cut after a flop that never ends a
# chain, a synchronizer's first stage, so that a flop always follows it and the expected end stays
# this flop in any order.
CHAIN_7_FIRST_STAGE = "u_apb_config.u_config_commit.u_config_ack_sync.first_stage$_DFF_P_"
SCAN_CUT_AFTER = {"3.1": CHAIN_7_FIRST_STAGE, "3.2": CHAIN_7_FIRST_STAGE, "3.3": CHAIN_7_FIRST_STAGE,
                  "3.4": CHAIN_7_FIRST_STAGE, "3.5": CHAIN_7_FIRST_STAGE}
SCAN_CUT_FLOP = "u_apb_config.g_staging[3].mask[2][5]$_DFFE_PP_"


def scan_input_cut():
    """An edit of the routed netlist leaves one flop of chain 7 with its scan input tied low, so
    the chain ends at the flop before it."""
    text = read(FINAL_NETLIST)
    flop = scan_follower(text, SCAN_CUT_AFTER[RELEASE]) if RELEASE in SCAN_CUT_AFTER else SCAN_CUT_FLOP
    text = connect(text, flop, "SI", "1'b0")
    write(FINAL_NETLIST, text)
    print(f"scan input of {flop} tied low")


def def_section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise PlantError(f"no {name} section in {path}")
    return found.group(1)


def scan_end_on_first_stage():
    """Chain 7 ends on the first stage of the configuration acknowledge's synchronizer: the chain's
    scan_out buffer takes the scan input that follows that flop, and the scan input takes the
    buffer's place at the old end, which leaves the rest of the chain in a loop of its own."""
    text = read(FINAL_DEF)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", def_section(text, "COMPONENTS", FINAL_DEF), re.M))
    net_of = {}
    loads = defaultdict(list)
    for net, body in re.findall(r"^\s*- (\S+) (.*?);", def_section(text, "NETS", FINAL_DEF), re.M | re.S):
        for connection in re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", body)[0]):
            net_of[connection] = net
            loads[net].append(connection)
    if (CHAIN_7_FIRST_STAGE, "QN") not in net_of:
        raise PlantError(f"{CHAIN_7_FIRST_STAGE} has no scan output in {FINAL_DEF}")
    followers = []
    nets = [net_of[(CHAIN_7_FIRST_STAGE, "QN")]]
    while nets:
        for name, pin in loads[nets.pop()]:
            if pin == "SI":
                followers.append(name)
            elif pin == "A" and re.match(r"(BUF|HB)", masters.get(name, "")) and (name, "Y") in net_of:
                nets.append(net_of[(name, "Y")])
    if len(followers) != 1:
        raise PlantError(f"the scan output of {CHAIN_7_FIRST_STAGE} reaches {len(followers)} scan inputs in "
                         f"{FINAL_DEF}, one expected")
    scan_input = f"( {followers[0]} SI )"
    tail = "( scan_out_buffer_7 A )"
    for connection in (scan_input, tail):
        if text.count(connection) != 1:
            raise PlantError(f"{text.count(connection)} connections {connection} in {FINAL_DEF}")
    marker = "\0SCAN_INPUT\0"
    text = text.replace(scan_input, marker).replace(tail, scan_input).replace(marker, tail)
    write(FINAL_DEF, text)


def filler_removed_after_signoff():
    """A fill edit after the sign-off takes the first decap out of the routed DEF, so the
    sign-off's power report is of another layout than the one handed off."""
    text = read(FINAL_DEF)
    decap = re.search(r"^\s*- (FILLER\S*) DECAP\S+ [^;]*;\n", text, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not decap or not count:
        raise PlantError(f"no decap filler or no COMPONENTS count in {FINAL_DEF}")
    text = text[:decap.start()] + text[decap.end():]
    text = replace_once(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {int(count.group(1)) - 1} ;", "COMPONENTS line")
    write(FINAL_DEF, text)


def instance_power_line_cut():
    """A copy of the sign-off's instance power table loses the last column of its first flip-flop's
    line, as a copy cut short would."""
    path = f"{SIGNOFF_TABLES}/power/instances.tsv"
    text = read(path)
    line = re.search(r"^[^\t\n]+\tSDFH\w+(?:\t[^\t\n]+){3}(\t[^\t\n]+)$", text, re.M)
    if not line:
        raise PlantError(f"no flip-flop line of six columns in {path}")
    write(path, text[:line.start(1)] + text[line.end(1):])


# Spare cells

def spare_output_used():
    """A metal-only edit hooks the output of a spare inverter of the APB cluster onto the net of
    apb_slverr, and the spare table still lists it as spare."""
    text = read(FINAL_DEF)
    text = replace_once(text, r"^(\s*- apb_slverr) (\( PIN apb_slverr \))", r"\1 ( spare_apb_inv_0 Y ) \2",
                        "net apb_slverr")
    write(FINAL_DEF, text)


def spare_missing():
    """The change leaves out one spare scan flop of the register-file cluster: its component and its
    tie connections are gone from the routed DEF."""
    name = "spare_regfile_flop_1"
    text = read(FINAL_DEF)
    component = re.search(rf"^\s*- {name} [^;]*;\n", text, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not component or not count:
        raise PlantError(f"no component {name} or no COMPONENTS count in {FINAL_DEF}")
    text = text[:component.start()] + text[component.end():]
    text = replace_once(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {int(count.group(1)) - 1} ;", "COMPONENTS line")
    text, removed = re.subn(rf" \( {name} \w+ \)", "", text)
    if removed == 0:
        raise PlantError(f"{name} is on no net in {FINAL_DEF}")
    write(FINAL_DEF, text)


# Marks of used spares
# Added marks carry release 1.1, the first release with spares, so that a check of any release
# holds the spare to its mark.

def read_marks():
    rows = [line.split("\t") for line in read(USED_SPARES).splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["release", "spare", "function", "connections"]:
        raise PlantError(f"no header row in {USED_SPARES}")
    return rows[1:]


def add_mark(spare, function, connections):
    marks = read_marks()
    if any(mark[1] == spare for mark in marks):
        raise PlantError(f"{spare} is marked already in {USED_SPARES}")
    text = read(USED_SPARES).rstrip("\n") + "\n"
    write(USED_SPARES, text + f"1.1\t{spare}\t{function}\t{connections}\n")


def net_of(text, instance, pin):
    found = re.findall(rf"^\s*- (\S+) [^;]*?\( {re.escape(instance)} {pin} \)", text, re.M)
    if len(found) != 1:
        raise PlantError(f"{instance} {pin} is on {len(found)} nets in {FINAL_DEF}")
    return found[0]


def used_spare_pin_moved():
    """The change wires the first input of the first used spare that has two inputs on different
    nets off its tie cells onto the net of the other input, against its mark."""
    text = read(FINAL_DEF)
    for release, spare, function, connections in read_marks():
        pins = dict(pair.split("=", 1) for pair in connections.split())
        inputs = [pin for pin, net in pins.items()
                  if pin not in ("Y", "QN") and not re.fullmatch(r"spare_\w+_low_\d+", net)]
        others = [pin for pin in inputs[1:] if pins[pin] != pins[inputs[0]]]
        if others:
            break
    else:
        raise PlantError(f"no mark in {USED_SPARES} has two inputs on different nets off the tie cells")
    moved, kept = inputs[0], others[0]
    text = replace_once(text, rf" \( {re.escape(spare)} {moved} \)", "", f"{spare} {moved}")
    text = replace_once(text, rf"(\( {re.escape(spare)} {kept} \))", rf"\1 ( {spare} {moved} )", f"{spare} {kept}")
    write(FINAL_DEF, text)


def used_spare_left_tied():
    """The table marks the third inverter of the egress cluster as the true head-valid bit, and the
    change leaves it on its tie cell."""
    head_valid = net_of(read(FINAL_DEF), "u_tone_egress.head_valid$_SDFFE_PP0P_", "QN")
    add_mark("spare_egress_inv_2", "head valid, true", f"A={head_valid} Y=egress_head_valid")


def spare_mark_unknown():
    """The table marks a third NAND2 of the egress cluster, which has two."""
    add_mark("spare_egress_nand2_2", "stall gate", "A=egress_head_valid B=egress_ready Y=egress_stall")


# Hand-off views

def lef_pins_swapped():
    """The abstract puts apb_ready where apb_slverr belongs on the west edge and the other way
    round."""
    path = f"{HANDOFF}.lef"
    text = read(path)
    ports = {}
    for pin in ("apb_ready", "apb_slverr"):
        found = re.findall(rf"^  PIN {re.escape(pin)}\n.*?^    PORT\n(.*?)^    END\n", text, re.M | re.S)
        if len(found) != 1:
            raise PlantError(f"pin {pin}: {len(found)} ports in {path}")
        ports[pin] = found[0]
    for pin, other in (("apb_ready", "apb_slverr"), ("apb_slverr", "apb_ready")):
        text = replace_once(text, rf"^(  PIN {re.escape(pin)}\n(?s:.*?)^    PORT\n)(?s:.*?)(^    END\n)",
                            lambda match: match.group(1) + ports[other] + match.group(2), f"pin {pin}")
    write(path, text)


def abstract_power_pin_moved():
    """The abstract has the first M9 strap of VDD 1.0 um east of where the power grid puts it."""
    path = f"{HANDOFF}.lef"
    text = read(path)
    pin = re.search(r"^  PIN VDD\n.*?^  END VDD$", text, re.M | re.S)
    if not pin:
        raise PlantError(f"no pin VDD in {path}")
    lines = pin.group(0).split("\n")
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer == "M9" and words[:1] == ["RECT"]:
            if len(words) != 6 or not all(re.fullmatch(r"-?[\d.]+", word) for word in words[1:5]):
                raise PlantError(f"unparsed VDD shape in {path}: {line.strip()}")
            x1, y1, x2, y2 = words[1:5]
            lines[index] = f"{line[:line.index('RECT')]}RECT  {Decimal(x1) + 1} {y1} {Decimal(x2) + 1} {y2} ;"
            break
    else:
        raise PlantError(f"pin VDD has no RECT on M9 in {path}")
    write(path, text[:pin.start()] + "\n".join(lines) + text[pin.end():])


def abstract_pins_swapped():
    """The abstract has the shapes of tone_in_valid and tone_in_ready in each other's places."""
    path = f"{HANDOFF}.lef"
    text = read(path)
    shapes = {}
    for name in ("tone_in_valid", "tone_in_ready"):
        pin = re.search(rf"^  PIN {name}\n.*?^  END {name}$", text, re.M | re.S)
        if not pin:
            raise PlantError(f"no pin {name} in {path}")
        port = re.search(r"^    PORT\n.*?^    END$", pin.group(0), re.M | re.S)
        if not port:
            raise PlantError(f"pin {name} has no PORT in {path}")
        shapes[name] = port.group(0)
    valid, ready = shapes["tone_in_valid"], shapes["tone_in_ready"]
    if valid == ready:
        raise PlantError(f"tone_in_valid and tone_in_ready have the same shape in {path}")
    marker = "\0PORT_OF_VALID\0"
    text = text.replace(valid, marker, 1).replace(ready, valid, 1).replace(marker, ready, 1)
    write(path, text)


def pin_order_stale():
    """The hand-off carries a pin-order file with tone_in_valid and tone_in_ready in each other's
    places."""
    path = f"{HANDOFF}_pin_order.txt"
    text = read(path)
    text = replace_once(text, r"^tone_in_valid\ntone_in_ready$", "tone_in_ready\ntone_in_valid", "tone_in_valid line")
    write(path, text)


def spef_net_lost():
    """The slow corner's parasitics lose the net of tone_in_valid."""
    path = f"{HANDOFF}_slow.spef"
    text = read(path)
    number = re.findall(r"^(\*\d+) tone_in_valid$", text, re.M)
    if len(number) != 1:
        raise PlantError(f"{len(number)} name map entries of tone_in_valid in {path}")
    text = replace_once(text, rf"^\*D_NET {re.escape(number[0])} (?s:.*?)^\*END\n\n?", "", "D_NET of tone_in_valid")
    write(path, text)


def scan_definition_swapped():
    """The hand-off scan definition names chain 7's first two flip-flops the other way round."""
    path = f"{HANDOFF}_scan.txt"
    lines = read(path).split("\n")
    places = {}
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] == "flop" and fields[1] == "7" and fields[2] in ("1", "2"):
            places[fields[2]] = index
    if sorted(places) != ["1", "2"]:
        raise PlantError(f"chain 7 has no flip-flops at positions 1 and 2 in {path}")
    first = lines[places["1"]].split("\t")
    second = lines[places["2"]].split("\t")
    first[3], second[3] = second[3], first[3]
    lines[places["1"]] = "\t".join(first)
    lines[places["2"]] = "\t".join(second)
    write(path, "\n".join(lines))


def liberty_fast_as_slow():
    """The hand-off's slow timing model is a copy of the fast one."""
    write(f"{HANDOFF}_slow.lib", read(f"{HANDOFF}_fast.lib"))


FAULTS = {function.__name__: function for function in
          (scan_gate_tied, scan_flop_skipped, sram_turned, pins_swapped, slvt_library, regfile_entry_cut,
           store_at_origin, sram_buffer_removed, scan_input_cut, scan_end_on_first_stage,
           filler_removed_after_signoff,
           instance_power_line_cut, spare_output_used, spare_missing,
           used_spare_pin_moved, used_spare_left_tied, spare_mark_unknown, lef_pins_swapped,
           abstract_power_pin_moved, abstract_pins_swapped, pin_order_stale, spef_net_lost, liberty_fast_as_slow,
           scan_definition_swapped)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--release", choices=sorted(RELEASE_LAYOUTS), required=True)
    arguments = parser.parse_args()
    global RELEASE, NETLIST, DEF, USED_SPARES, FINAL_NETLIST, FINAL_DEF, CTS_DEF, HANDOFF, SIGNOFF_TABLES
    RELEASE = arguments.release
    if arguments.release == "2.0":
        NETLIST = "build/grade/layout/placed.v"
        DEF = "build/grade/layout/placed.def"
        USED_SPARES = "grade/flow/spares_used.tsv"
    elif arguments.release == "1.3":
        NETLIST = "build/lowpower/layout/placed.v"
        DEF = "build/lowpower/layout/placed.def"
        USED_SPARES = "lowpower/flow/spares_used.tsv"
    elif arguments.release == "3.0":
        NETLIST = "build/compact/layout/placed.v"
        DEF = "build/compact/layout/placed.def"
        USED_SPARES = "compact/flow/spares_used.tsv"
    elif arguments.release == "3.1":
        NETLIST = "build/recovery/layout/placed.v"
        DEF = "build/recovery/layout/placed.def"
        USED_SPARES = "compact/flow/spares_used.tsv"
    elif arguments.release == "3.2":
        NETLIST = "build/realign/layout/placed.v"
        DEF = "build/realign/layout/placed.def"
        USED_SPARES = "compact/flow/spares_used.tsv"
    elif arguments.release == "3.3":
        NETLIST = "build/pairing/layout/placed.v"
        DEF = "build/pairing/layout/placed.def"
        USED_SPARES = "compact/flow/spares_used.tsv"
    elif arguments.release == "3.4":
        NETLIST = "build/reach/layout/placed.v"
        DEF = "build/reach/layout/placed.def"
        USED_SPARES = "compact/flow/spares_used.tsv"
    elif arguments.release == "3.5":
        NETLIST = "build/restart/layout/placed.v"
        DEF = "build/restart/layout/placed.def"
        USED_SPARES = "compact/flow/spares_used.tsv"
    FINAL_NETLIST = f"{RELEASE_LAYOUTS[arguments.release]}/final.v"
    FINAL_DEF = f"{RELEASE_LAYOUTS[arguments.release]}/final.def"
    CTS_DEF = f"{RELEASE_LAYOUTS[arguments.release]}/cts.def"
    HANDOFF = f"build/handoff/{arguments.release}/slic"
    SIGNOFF_TABLES = f"build/checks/{arguments.release}/signoff"
    try:
        FAULTS[arguments.fault]()
    except (PlantError, OSError) as error:
        print(f"ERROR {arguments.fault} could not be planted: {error}")
        return 1
    print(f"planted {arguments.fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
