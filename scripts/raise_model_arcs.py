#!/usr/bin/env python3
"""Raises the setup and hold arcs of a hand-off timing model to the timer's worst margins."""

import argparse
import re
import sys

# Table values are written with two decimals, so a smaller difference is rounding.
ROUNDING = 0.01


class ModelError(Exception):
    pass


def read_margins(path):
    columns = ["port", "clock", "check", "transition", "margin"]
    margins = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ModelError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
                raise ModelError(f"{path}: unparsed line: {line.strip()}")
            port, clock, check, transition, margin = fields
            margins[(port, clock, check, transition)] = float(margin)
    if not margins:
        raise ModelError(f"{path}: no margins")
    return margins


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError(f"unbalanced braces after offset {start}")


def groups(text, pattern, start=0, end=None):
    """(match, body start, body end) of each group whose head matches pattern."""
    end = len(text) if end is None else end
    position = start
    while True:
        match = re.compile(pattern).search(text, position, end)
        if not match:
            return
        brace = text.index("{", match.end() - 1)
        close = group_end(text, brace)
        yield match, brace + 1, close - 1
        position = close


def format_value(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def raise_table(text, start, end, difference):
    """The values group between start and end with difference added to every entry."""
    match = re.compile(r"values\((.*?)\);", re.S).search(text, start, end)
    if not match:
        raise ModelError(f"no values in the table at offset {start}")
    shifted = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                     lambda number: format_value(float(number.group(0)) + difference), match.group(1))
    return match.start(1), match.end(1), shifted


def first_value(text, start, end):
    match = re.compile(r'values\(\s*"\s*(-?[\d.eE+-]+)').search(text, start, end)
    if not match:
        raise ModelError(f"no values in the table at offset {start}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", required=True, help="the model as the writer left it")
    parser.add_argument("--margins", required=True, help="worst margins of each input, as the timer finds them")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.written) as handle:
            text = handle.read()
        margins = read_margins(arguments.margins)

        # Each arc's table at zero slews on both pins, which is where the writer's session times it
        edits = []
        found = set()
        above = []
        for pin, pin_start, pin_end in groups(text, r'\n    pin\("([^"]+)"\) \{'):
            port = pin.group(1)
            for timing, timing_start, timing_end in groups(text, r"\btiming\(\) \{", pin_start, pin_end):
                body = text[timing_start:timing_end]
                related = re.search(r'related_pin : "([^"]+)";', body)
                kind = re.search(r"timing_type : (setup|hold)_rising;", body)
                if not related or not kind:
                    continue
                for table, table_start, table_end in groups(text, r"\b(rise|fall)_constraint\(\w+\) \{",
                                                            timing_start, timing_end):
                    key = (port, related.group(1), kind.group(1), table.group(1))
                    if key not in margins:
                        continue
                    found.add(key)
                    written = first_value(text, table_start, table_end)
                    difference = margins[key] - written
                    if difference >= ROUNDING:
                        edits.append((raise_table(text, table_start, table_end, difference), key, written))
                    elif difference <= -ROUNDING:
                        above.append((-difference, key))

        missing = sorted(set(margins) - found)
        if missing:
            port, clock, check, transition = missing[0]
            raise ModelError(f"the model has no {check} arc against {clock} for a {transition} at {port}, "
                             f"which the timer times ({len(missing)} such arcs)")

        for (start, end, values), key, written in sorted(edits, key=lambda edit: -edit[0][0]):
            text = text[:start] + values + text[end:]
        note = (f"/* setup and hold arcs raised to the timer's worst margins by {sys.argv[0]} from "
                f"{arguments.margins}: {len(edits)} */\n")
        header_end = text.index("\n") + 1
        with open(arguments.output, "w") as handle:
            handle.write(text[:header_end] + note + text[header_end:])
    except (ModelError, OSError, ValueError) as error:
        print(f"Error: {error}")
        return 1

    for _, (port, clock, check, transition), written in sorted(edits, key=lambda edit: edit[1]):
        margin = margins[(port, clock, check, transition)]
        print(f"raised {port} {check} against {clock}, {transition}: {written:.2f} to {margin:.2f} ps "
              f"({margin - written:+.2f})")
    print(f"{len(edits)} of {len(found)} setup and hold arcs raised to the timer's margins")
    if above:
        largest, key = max(above)
        print(f"{len(above)} arcs lie above the timer's margin and stay as written, "
              f"the most {largest:.2f} ps at {key[0]} {key[2]} against {key[1]}, {key[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
