#!/usr/bin/env python3
"""Prints the gated SRAM clocks at each corner from the timer's tables, and fails on a missing or
unclocked SRAM clock pin or a transition over the macro's own limit."""

import argparse
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
CLOCK_PIN = "clk"
SRAMS = {
    "u_tone_buffer.u_tone_0.u_ram": "fakeram_256x128",
    "u_tone_buffer.u_tone_1.u_ram": "fakeram_256x128",
    "u_tone_buffer.u_tone_2.u_ram": "fakeram_256x128",
    "u_tone_buffer.u_tone_3.u_ram": "fakeram_256x128",
    "u_tone_buffer.u_tone_4.u_ram": "fakeram_256x128",
    "u_tone_buffer.u_tone_5.u_ram": "fakeram_256x128",
    "u_chan_store.u_ram": "fakeram7_128x64",
}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class ReadError(Exception):
    pass


# Liberty limits

def block(text, pattern, where):
    """The text between the braces of the first group that pattern opens."""
    found = re.search(pattern + r"\s*\{", text)
    if not found:
        raise ReadError(f"no {where}")
    depth = 1
    for position in range(found.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[found.end():position]
    raise ReadError(f"{where} is not closed")


def clock_pin_limit(path, cell):
    """The max_transition of the cell's clock pin in ps, or else the library's default."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    unit = re.search(r'\btime_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in TIME_UNITS:
        raise ReadError(f"{path}: no time_unit the report knows")
    cell_text = block(text, rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', f"cell {cell} in {path}")
    pin_text = block(cell_text, rf'\bpin\s*\(\s*"?{CLOCK_PIN}"?\s*\)', f"pin {CLOCK_PIN} of {cell} in {path}")
    limit = re.search(r"(?<![\w])max_transition\s*:\s*([-+.\deE]+)\s*;", pin_text)
    source = f"max_transition of {cell}/{CLOCK_PIN}"
    if not limit:
        limit = re.search(r"\bdefault_max_transition\s*:\s*([-+.\deE]+)\s*;", text)
        source = f"default_max_transition of {os.path.basename(path)}"
    if not limit:
        raise ReadError(f"{path}: no max_transition for {cell}/{CLOCK_PIN} and no default")
    return float(limit.group(1)) * TIME_UNITS[unit.group(1)], source


def read_limits(paths):
    texts = {}
    for path in paths:
        with open(path) as handle:
            texts[path] = handle.read()
    limits = {}
    for master in sorted(set(SRAMS.values())):
        found = [path for path, text in texts.items() if re.search(rf'\bcell\s*\(\s*"?{master}"?\s*\)', text)]
        if len(found) != 1:
            raise ReadError(f"{len(found)} of the Liberty files {' '.join(paths)} hold {master}, one expected")
        limits[master] = clock_pin_limit(found[0], master)
    return limits


# Timer tables

def read_table(path, corner):
    source, registers, srams = None, None, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source" and len(fields) == 4 and fields[1] == corner:
                source = fields[2:]
            elif fields[0] == "registers" and len(fields) == 6 and fields[1] == corner:
                registers = (int(fields[2]), *map(float, fields[3:]))
            elif fields[0] != "sram" or len(fields) < 5 or fields[1] != corner:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
            elif len(fields) == 5 and fields[4] in ("unconnected", "unclocked"):
                srams[fields[2]] = {"master": fields[3], "state": fields[4]}
            elif len(fields) == 18 and fields[4] == "clocked":
                figures = [None if value == "-" else float(value) for value in fields[5:10] + [fields[12]]
                           + fields[13:15] + [fields[17]]]
                srams[fields[2]] = {
                    "master": fields[3], "state": "clocked",
                    "rise": figures[0], "fall": figures[1], "early": figures[2], "late": figures[3],
                    "skew": figures[4], "gate_delay": figures[5], "gate_clock": figures[6],
                    "gate_output": figures[7], "buffer_delay": figures[8],
                    "gate": None if fields[10] == "-" else f"{fields[10]} ({fields[11]})",
                    "buffer": None if fields[15] == "-" else f"{fields[15]} ({fields[16]})",
                }
            else:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
    if source is None or registers is None:
        raise ReadError(f"{path}: no source or register line at {corner}")
    return source, registers, srams


def session_error(log):
    """The timer's own reason for stopping, from its log."""
    try:
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return f"no log {log}"
    errors = [line for line in lines if line.startswith(("ERROR", "[ERROR"))]
    errors += [line for line in lines if line.startswith("Error")]
    return (errors or lines[-1:] or ["empty log"])[0]


def value(figure):
    return "-" if figure is None else f"{figure:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs=3, required=True, help="the timer's tables at SS, TT and FF")
    parser.add_argument("--logs", nargs=3, required=True, help="the timer's logs at SS, TT and FF")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAM macros' Liberty files")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        limits = read_limits(arguments.liberty)
    except (OSError, ReadError) as error:
        print(f"FAIL sram clocks: {error}")
        return 1

    corners = {}
    for corner, path, log in zip(CORNERS, arguments.tables, arguments.logs):
        if not os.path.exists(path):
            failures.append(f"FAIL sram clocks: the timer's session at {corner} did not run: {session_error(log)}")
            continue
        try:
            corners[corner] = read_table(path, corner)
        except (OSError, ValueError, ReadError) as error:
            failures.append(f"FAIL sram clocks: {error}")
    designs = {table[0][0] for table in corners.values()}
    if len(designs) > 1:
        failures.append(f"FAIL sram clocks: the corners' tables are of different layouts: {' '.join(sorted(designs))}")

    lines = []
    if corners:
        lines.append(f"Gated SRAM clocks of {min(designs)}, mode func, one timer session a corner")
    for corner, (source, _, _) in corners.items():
        lines.append(f"  {corner}: {source[1]}")
    for master, (limit, where) in limits.items():
        lines.append(f"  {master} clock pin: {limit:.1f} ps transition at most ({where})")
    lines.append("")

    # Registers of clk
    lines.append("Registers of clk, late clock arrival (ps)")
    lines.append(f"{'corner':<6} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7}")
    for corner, (_, (count, low, mean, high), _) in corners.items():
        lines.append(f"{corner:<6} {count:>9d} {low:>7.1f} {mean:>7.1f} {high:>7.1f}")
    lines.append("")

    # SRAM clock pins
    lines.append("SRAM clock pins (ps). Transition at the pin, rise and fall; clock arrival at the pin, early and")
    lines.append("late; skew, the late arrival less the registers' mean; gate (CLK to GCLK) and buffer (A to Y)")
    lines.append("delay, late and rising; transition at the gate's CLK and GCLK. Arrivals are of the rising edge.")
    lines.append(f"{'corner':<6} {'macro':<29} {'rise':>6} {'fall':>6} {'early':>7} {'late':>7} {'skew':>6} "
                 f"{'gate':>6} {'buffer':>6} {'CLK':>6} {'GCLK':>6}")
    for corner, (_, _, srams) in corners.items():
        for name, master in SRAMS.items():
            sram = srams.get(name)
            if sram is None:
                failures.append(f"FAIL sram clocks: no SRAM {name} ({master}) at {corner}")
                continue
            if sram["master"] != master:
                failures.append(f"FAIL sram clocks: {name} is a {sram['master']}, not a {master}")
                continue
            if sram["state"] != "clocked":
                failures.append(f"FAIL sram clocks: {name}/{CLOCK_PIN} is {sram['state']} "
                                f"({'no net' if sram['state'] == 'unconnected' else 'clk does not reach it'}) "
                                f"at {corner}")
                lines.append(f"{corner:<6} {name:<29} {sram['state']}")
                continue
            lines.append(f"{corner:<6} {name:<29} {value(sram['rise']):>6} {value(sram['fall']):>6} "
                         f"{value(sram['early']):>7} {value(sram['late']):>7} {value(sram['skew']):>6} "
                         f"{value(sram['gate_delay']):>6} {value(sram['buffer_delay']):>6} "
                         f"{value(sram['gate_clock']):>6} {value(sram['gate_output']):>6}")
            limit = limits[master][0]
            for edge in ("rise", "fall"):
                if sram[edge] > limit:
                    failures.append(f"FAIL sram clocks: {name}/{CLOCK_PIN} {edge} transition {sram[edge]:.1f} ps "
                                    f"at {corner}, over the macro's {limit:.1f} ps")
            if sram["gate"] is None or sram["buffer"] is None:
                missing = " and ".join(part for part, found in (("clock gate", sram["gate"]),
                                                                ("buffer", sram["buffer"])) if found is None)
                failures.append(f"FAIL sram clocks: {name}/{CLOCK_PIN} is not driven by a buffer from its clock "
                                f"gate at {corner} (no {missing} found)")
    for corner, (_, _, srams) in corners.items():
        for name in sorted(set(srams) - set(SRAMS)):
            failures.append(f"FAIL sram clocks: macro {name} at {corner} is none of the seven SRAMs")
    lines.append("")

    # Clock path of each macro
    if corners:
        first = next(iter(corners.values()))[2]
        lines.append("Clock gate and buffer of each SRAM")
        for name in SRAMS:
            sram = first.get(name, {})
            lines.append(f"  {name}: gate {sram.get('gate') or '-'}, buffer {sram.get('buffer') or '-'}")
        lines.append("")

    lines += failures or ["PASS sram clocks: the seven SRAM clock pins are clocked by clk through their gates and "
                          "buffers, within their transition limit at SS, TT and FF"]
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
