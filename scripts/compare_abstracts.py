#!/usr/bin/env python3
"""Compares a block's LEF abstract with a reference abstract, whole or, for another outline, in its pins
and power straps."""

import argparse
import os
import re
import sys
from decimal import Decimal

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
SUPPLY_USES = ("POWER", "GROUND")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE")
EDGES = ("north", "west", "south", "east")


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.table = []
        self.failures = 0

    def say(self, line):
        self.lines.append(line)
        print(line)

    def item(self, name, passed, detail):
        if not passed:
            self.failures += 1
        self.say(f"{'ok' if passed else 'FAIL'} {name}: {detail}")


def number_text(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def normal(words):
    """Statement words with each number written the same way, so that 2.151 and 2.1510 compare equal."""
    return " ".join(number_text(Decimal(word)) if NUMBER.match(word) else word for word in words)


def sample(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# Reader

class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = re.sub(r"#[^\n]*", "", handle.read())
        except UnicodeDecodeError:
            raise ParseError(f"{path}: not a text file")
        self.path = path
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def take(self, where):
        if self.position >= len(self.words):
            raise ParseError(f"{self.path}: the file ends inside {where}")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self, where):
        words = []
        while (word := self.take(where)) != ";":
            words.append(word)
        return words

    def fail(self, where, text):
        raise ParseError(f"{self.path}: {where}: {text}")


def read_port(tokens, where, shapes):
    layer = None
    count = 0
    while (word := tokens.take(where)) != "END":
        words = tokens.statement(where)
        numeric = all(NUMBER.match(value) for value in words)
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and layer and numeric and len(words) == 4:
            x1, y1, x2, y2 = (Decimal(value) for value in words)
            shapes.add((layer, word, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            count += 1
        elif word == "POLYGON" and layer and numeric and len(words) >= 6 and len(words) % 2 == 0:
            shapes.add((layer, word, tuple(Decimal(value) for value in words)))
            count += 1
        else:
            tokens.fail(where, f"unparsed statement: {' '.join([word] + words)} ;")
    if count == 0:
        tokens.fail(where, "a PORT without shapes")


def read_pin(tokens, name):
    where = f"PIN {name}"
    pin = {"DIRECTION": None, "USE": None, "ports": 0, "shapes": set()}
    while (word := tokens.take(where)) != "END":
        if word in ("DIRECTION", "USE") and pin[word] is None:
            pin[word] = normal(tokens.statement(where))
        elif word == "PORT":
            pin["ports"] += 1
            read_port(tokens, f"{where} PORT", pin["shapes"])
        else:
            tokens.fail(where, f"unknown or repeated statement {word}")
    if tokens.take(where) != name:
        tokens.fail(where, "its END names another pin")
    if not pin["DIRECTION"] or not pin["USE"] or not pin["ports"]:
        tokens.fail(where, "no DIRECTION, USE or PORT")
    return pin


def read_macro(path, name):
    tokens = Tokens(path)
    starts = [index for index, word in enumerate(tokens.words[:-1])
              if word == "MACRO" and tokens.words[index + 1] == name]
    if len(starts) != 1:
        raise ParseError(f"{path}: {len(starts)} MACRO {name} found, one expected")
    tokens.position = starts[0] + 2
    where = f"MACRO {name}"
    macro = {"pins": {}, "obstructions": 0}

    while (word := tokens.take(where)) != "END":
        if word == "PIN":
            pin = tokens.take(where)
            if pin in macro["pins"]:
                tokens.fail(where, f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while (shape := tokens.take(f"{where} OBS")) != "END":
                macro["obstructions"] += shape in ("RECT", "POLYGON")
        elif word in MACRO_STATEMENTS and word not in macro:
            macro[word] = normal(tokens.statement(where))
        else:
            tokens.fail(where, f"unknown or repeated statement {word}")
    if tokens.take(where) != name:
        tokens.fail(where, "its END names another macro")

    # A file cut short can still hold the whole macro, so its last statement must be there.
    if tokens.words[-2:] != ["END", "LIBRARY"]:
        raise ParseError(f"{path}: no END LIBRARY at the end of the file")
    macro.setdefault("ORIGIN", "0 0")
    macro.setdefault("FOREIGN", "(none)")

    if not macro.get("CLASS") or not re.fullmatch(r"\S+ BY \S+", macro.get("SIZE", "")):
        tokens.fail(where, "no CLASS or no SIZE W BY H")
    uses = [pin["USE"] for pin in macro["pins"].values()]
    if "POWER" not in uses or "GROUND" not in uses:
        tokens.fail(where, "no USE POWER pin or no USE GROUND pin")
    if all(use in SUPPLY_USES for use in uses):
        tokens.fail(where, "no signal pins")
    return macro


# Comparison

def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(number_text(value) for value in values)}"


def pin_difference(pin, reference):
    for key in ("DIRECTION", "USE"):
        if pin[key] != reference[key]:
            return f"{key} {pin[key]}, {reference[key]} in the reference"
    if pin["ports"] != reference["ports"]:
        return f"{pin['ports']} PORTs, {reference['ports']} in the reference"
    added = sorted(pin["shapes"] - reference["shapes"])
    missing = sorted(reference["shapes"] - pin["shapes"])
    if not added and not missing:
        return None
    first = [f"{shape_text(added[0])} not in the reference"] if added else []
    first += [f"{shape_text(missing[0])} of the reference missing"] if missing else []
    counts = f"{len(added)} added, {len(missing)} missing, {len(reference['shapes'])} in the reference"
    return ", ".join(first) + f" ({counts})"


def compare(abstract, reference, report):
    size = abstract["SIZE"].replace(" BY ", " x ")
    report.item("size", abstract["SIZE"] == reference["SIZE"],
                f"{size} um" + ("" if abstract["SIZE"] == reference["SIZE"]
                                else f", {reference['SIZE'].replace(' BY ', ' x ')} um in the reference"))
    for key in ("CLASS", "ORIGIN", "FOREIGN"):
        report.item(key.lower(), abstract[key] == reference[key],
                    f"{key} {abstract[key]}" + ("" if abstract[key] == reference[key]
                                                else f", {key} {reference[key]} in the reference"))

    added = set(abstract["pins"]) - set(reference["pins"])
    missing = set(reference["pins"]) - set(abstract["pins"])
    report.item("pins", not added and not missing,
                f"{len(abstract['pins'])} pins, {len(reference['pins'])} in the reference"
                + (f", not in the reference {sample(added)}" if added else "")
                + (f", missing {sample(missing)}" if missing else ""))

    # Pins of both, grouped by the reference's use
    common = sorted(set(abstract["pins"]) & set(reference["pins"]))
    signals = [name for name in common if reference["pins"][name]["USE"] not in SUPPLY_USES]
    supplies = [name for name in common if name not in signals]
    differing = 0
    for name in signals:
        difference = pin_difference(abstract["pins"][name], reference["pins"][name])
        if difference:
            differing += 1
            report.item(f"signal pin {name}", False, difference)
    if not differing:
        report.item("signal pins", True, f"{len(signals)} pins with direction, use and shapes as in the reference")
    for name in supplies:
        pin = abstract["pins"][name]
        difference = pin_difference(pin, reference["pins"][name])
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        report.item(f"{pin['USE'].lower()} pin {name}", not difference,
                    difference or f"{len(pin['shapes'])} shapes on {', '.join(layers)} as in the reference")

    # OBS is read for its syntax only. The abstract blocks each occupied layer over the whole die, so it
    # follows the size compared above.
    report.say(f"note obstructions not compared: {abstract['obstructions']} OBS shapes, "
               f"{reference['obstructions']} in the reference")
    return len(signals), len(supplies)


# Pins of a block in another outline

def outline(macro):
    """Die box in the macro's own coordinates, which ORIGIN shifts."""
    size = macro["SIZE"].split(" BY ")
    origin = macro["ORIGIN"].split()
    if not all(NUMBER.match(value) for value in size + origin) or len(origin) != 2:
        raise ParseError(f"SIZE {macro['SIZE']} or ORIGIN {macro['ORIGIN']} is not a pair of numbers")
    width, height = (Decimal(value) for value in size)
    x, y = (Decimal(value) for value in origin)
    return (-x, -y, width - x, height - y)


def bounds(shapes):
    xs = [value for _, _, values in shapes for value in values[0::2]]
    ys = [value for _, _, values in shapes for value in values[1::2]]
    return min(xs), min(ys), max(xs), max(ys)


def place(pin, die):
    """The one die edge that a signal pin touches (None for none or a corner) and its offset along
    it: the centre's distance from the west edge on north and south, from the south edge on west and
    east."""
    x1, y1, x2, y2 = bounds(pin["shapes"])
    touched = [edge for edge, on in zip(EDGES, (y2 == die[3], x1 == die[0], y1 == die[1], x2 == die[2])) if on]
    edge = touched[0] if len(touched) == 1 else None
    offset = (x1 + x2) / 2 - die[0] if edge in ("north", "south") else (y1 + y2) / 2 - die[1]
    return edge, offset


def layers_of(pin):
    return ", ".join(sorted({layer for layer, _, _ in pin["shapes"]}))


def shape_sizes(pin):
    sizes = []
    for shape in pin["shapes"]:
        x1, y1, x2, y2 = bounds([shape])
        sizes.append(f"{shape[0]} {number_text(x2 - x1)} x {number_text(y2 - y1)}")
    return ", ".join(sorted(sizes))


def straps(pin):
    """Shapes of a supply pin by layer and direction, with their widths, centres and pitches."""
    groups = {}
    for shape in pin["shapes"]:
        x1, y1, x2, y2 = bounds([shape])
        vertical = y2 - y1 > x2 - x1
        group = groups.setdefault((shape[0], "vertical" if vertical else "horizontal"),
                                  {"widths": set(), "centres": []})
        group["widths"].add(x2 - x1 if vertical else y2 - y1)
        group["centres"].append((x1 + x2) / 2 if vertical else (y1 + y2) / 2)
    for group in groups.values():
        group["centres"].sort()
        group["pitches"] = {b - a for a, b in zip(group["centres"], group["centres"][1:])}
    return groups


def values_text(values):
    return " and ".join(number_text(value) for value in sorted(values)) or "none"


def compare_pins(abstract, reference, report):
    die = outline(abstract)
    reference_die = outline(reference)
    width, height = die[2] - die[0], die[3] - die[1]
    reference_width, reference_height = reference_die[2] - reference_die[0], reference_die[3] - reference_die[1]
    change = 100 * (width * height / (reference_width * reference_height) - 1)
    report.say(f"note size: {number_text(width)} x {number_text(height)} um ({width * height:.1f} um2), "
               f"{number_text(reference_width)} x {number_text(reference_height)} um in the reference "
               f"({reference_width * reference_height:.1f} um2), area {change:+.1f}%")
    for key in ("CLASS", "ORIGIN", "FOREIGN"):
        report.item(key.lower(), abstract[key] == reference[key],
                    f"{key} {abstract[key]}" + ("" if abstract[key] == reference[key]
                                                else f", {key} {reference[key]} in the reference"))

    added = set(abstract["pins"]) - set(reference["pins"])
    missing = set(reference["pins"]) - set(abstract["pins"])
    report.item("pins", not added and not missing,
                f"{len(abstract['pins'])} pins, {len(reference['pins'])} in the reference"
                + (f", not in the reference {sample(added)}" if added else "")
                + (f", missing {sample(missing)}" if missing else ""))

    # Signal pins one by one
    common = sorted(set(abstract["pins"]) & set(reference["pins"]))
    signals = [name for name in common if reference["pins"][name]["USE"] not in SUPPLY_USES]
    places = {name: place(abstract["pins"][name], die) for name in signals}
    reference_places = {name: place(reference["pins"][name], reference_die) for name in signals}
    differing = 0
    other_shapes = []
    for name in signals:
        pin, model = abstract["pins"][name], reference["pins"][name]
        differences = [f"{key} {pin[key]}, {model[key]} in the reference"
                       for key in ("DIRECTION", "USE") if pin[key] != model[key]]
        if layers_of(pin) != layers_of(model):
            differences.append(f"on {layers_of(pin)}, on {layers_of(model)} in the reference")
        edge, reference_edge = places[name][0], reference_places[name][0]
        if reference_edge is None:
            differences.append("on no single die edge in the reference")
        elif edge != reference_edge:
            differences.append(f"on {edge or 'no single'} edge, on {reference_edge} edge in the reference")
        if differences:
            differing += 1
            report.item(f"signal pin {name}", False, ", ".join(differences))
        if shape_sizes(pin) != shape_sizes(model):
            other_shapes.append(name)
    if not differing:
        report.item("signal pins", True, f"{len(signals)} pins with direction, use, edge and layer as in the reference")

    # Order along each edge, then positions and the table
    for edge in EDGES:
        names = [name for name in signals if places[name][0] == edge and reference_places[name][0] == edge]
        if not names:
            continue
        order = sorted(names, key=lambda name: places[name][1])
        reference_order = sorted(names, key=lambda name: reference_places[name][1])
        offsets = [places[name][1] for name in order]
        reference_offsets = [reference_places[name][1] for name in reference_order]
        moved = [index for index, (name, model) in enumerate(zip(order, reference_order)) if name != model]
        ties = len(set(offsets)) < len(offsets) or len(set(reference_offsets)) < len(reference_offsets)
        layers = sorted({layers_of(abstract["pins"][name]) for name in names})
        if moved:
            index = moved[0]
            detail = (f"{len(moved)} of {len(order)} pins out of the reference's order, first {order[index]} "
                      f"in place {index + 1}, where the reference has {reference_order[index]}")
        elif ties:
            detail = f"{len(order)} pins, two or more at the same offset, so their order is not defined"
        else:
            detail = f"{len(order)} pins on {', '.join(layers)} in the reference's order, {order[0]} to {order[-1]}"
        report.item(f"{edge} order", not moved and not ties, detail)

        shifts = [places[name][1] - reference_places[name][1] for name in order]
        pitches = [b - a for a, b in zip(offsets, offsets[1:])]
        reference_pitches = [b - a for a, b in zip(reference_offsets, reference_offsets[1:])]
        report.say(f"note {edge} positions: {number_text(offsets[0])} to {number_text(offsets[-1])} um along "
                   f"the edge, {number_text(reference_offsets[0])} to {number_text(reference_offsets[-1])} um in "
                   f"the reference, shifted by {number_text(min(shifts))} to {number_text(max(shifts))} um"
                   + (f", pin pitch {number_text(min(pitches))} to {number_text(max(pitches))} um, "
                      f"{number_text(min(reference_pitches))} to {number_text(max(reference_pitches))} um "
                      f"in the reference" if pitches else ""))
        for index, name in enumerate(order):
            report.table.append(f"{edge}\t{index + 1}\t{name}\t{layers_of(abstract['pins'][name])}\t"
                                f"{number_text(places[name][1])}\t{number_text(reference_places[name][1])}\t"
                                f"{number_text(shifts[index])}")
    example = other_shapes[0] if other_shapes else None
    report.say(f"note pin shapes: {len(other_shapes)} of {len(signals)} signal pins with shapes of other sizes "
               f"than the reference's" + (f", such as {example} ({shape_sizes(abstract['pins'][example])}, "
                                         f"{shape_sizes(reference['pins'][example])} in the reference)"
                                         if example else ""))

    # Supply pins: straps by layer and direction
    supplies = [name for name in common if name not in signals]
    for name in supplies:
        pin, model = abstract["pins"][name], reference["pins"][name]
        differences = [f"{key} {pin[key]}, {model[key]} in the reference"
                       for key in ("DIRECTION", "USE") if pin[key] != model[key]]
        groups, reference_groups = straps(pin), straps(model)
        kinds = sorted(groups)
        if kinds != sorted(reference_groups):
            differences.append(f"straps on {', '.join(' '.join(kind) for kind in kinds)}, on "
                               f"{', '.join(' '.join(kind) for kind in sorted(reference_groups))} in the reference")
        for kind in sorted(set(kinds) & set(reference_groups)):
            group, model_group = groups[kind], reference_groups[kind]
            for key in ("widths", "pitches"):
                if group[key] != model_group[key]:
                    differences.append(f"{' '.join(kind)} {key} {values_text(group[key])} um, "
                                       f"{values_text(model_group[key])} um in the reference")
        pattern = "; ".join(f"{' '.join(kind)} straps {values_text(groups[kind]['widths'])} um wide at a pitch of "
                            f"{values_text(groups[kind]['pitches'])} um" for kind in kinds)
        report.item(f"{model['USE'].lower()} pin {name}", not differences,
                    ", ".join(differences) or pattern + " as in the reference")
        for kind in kinds:
            centres = groups[kind]["centres"]
            model_centres = reference_groups.get(kind, {}).get("centres", [])
            report.say(f"note {name} {' '.join(kind)} straps: {len(centres)} centred from {number_text(centres[0])} "
                       f"to {number_text(centres[-1])} um"
                       + (f", {len(model_centres)} from {number_text(model_centres[0])} to "
                          f"{number_text(model_centres[-1])} um in the reference" if model_centres else ""))
    return len(signals), supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report")
    parser.add_argument("--keep", choices=("footprint", "pins"), default="footprint",
                        help="footprint (default): size, signal pins and power pins as in the reference; "
                             "pins: the signal pins' names, directions, uses, edges, layers and order and the "
                             "power straps' layers, widths and pitches, with the size and pin positions reported")
    arguments = parser.parse_args()

    report = Report()
    try:
        abstract = read_macro(arguments.lef, arguments.macro)
        reference = read_macro(arguments.reference, arguments.macro)
        if arguments.keep == "pins":
            signals, supplies = compare_pins(abstract, reference, report)
            kept = (f"keeps the {signals} signal pins of {arguments.reference} in name, direction, use, edge, "
                    f"layer and order, and the straps of {' and '.join(supplies)} in layer, width and pitch")
        else:
            signals, supplies = compare(abstract, reference, report)
            kept = (f"matches {arguments.reference} in size, class, "
                    f"{signals} signal pins and {supplies} power and ground pins")
        if report.failures:
            plural = "s" if report.failures > 1 else ""
            report.say(f"FAIL abstract: {report.failures} difference{plural}")
        else:
            report.say(f"ok abstract: {arguments.lef} {kept}")
    except (ParseError, OSError, ValueError, ArithmeticError) as error:
        report.failures += 1
        report.say(f"FAIL abstract: could not compare: {error}")

    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
            if report.table:
                handle.write("\nedge\tplace\tpin\tlayer\toffset_um\treference_offset_um\tshift_um\n")
                handle.write("\n".join(report.table) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
