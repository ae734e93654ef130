#!/usr/bin/env python3
"""Compares a block's LEF abstract with a reference abstract in outline, signal pins and power pins."""

import argparse
import os
import re
import sys
from decimal import Decimal

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
SUPPLY_USES = ("POWER", "GROUND")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE")


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report()
    try:
        abstract = read_macro(arguments.lef, arguments.macro)
        reference = read_macro(arguments.reference, arguments.macro)
        signals, supplies = compare(abstract, reference, report)
        if report.failures:
            plural = "s" if report.failures > 1 else ""
            report.say(f"FAIL abstract: {report.failures} difference{plural}")
        else:
            report.say(f"ok abstract: {arguments.lef} matches {arguments.reference} in size, class, "
                       f"{signals} signal pins and {supplies} power and ground pins")
    except (ParseError, OSError, ValueError) as error:
        report.failures += 1
        report.say(f"FAIL abstract: could not compare: {error}")

    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
