#!/usr/bin/env python3
"""Gate networks of the ECO patches against their RTL expressions, over every input."""

import sys

import numpy as np

CHUNK = 1 << 20


# Cells
# Register inputs arrive as QN, because every flop of the block drives only its inverted output.

def inv(a):
    return ~a


def or2(a, b):
    return a | b


def or4(a, b, c, d):
    return a | b | c | d


def nand2(a, b):
    return ~(a & b)


def nand3(a, b, c):
    return ~(a & b & c)


def nor2(a, b):
    return ~(a | b)


def nor3(a, b, c):
    return ~(a | b | c)


def and4(a, b, c, d):
    return a & b & c & d


def xnor2(a, b):
    return ~(a ^ b)


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


def oa21(a1, a2, b):
    return (a1 | a2) & b


def aoi21(a1, a2, b):
    return ~((a1 & a2) | b)


# Helpers

def bit(value, index):
    return ((value >> index) & 1).astype(bool)


def signed(value, width):
    return value - ((value >> (width - 1)) << width)


def address_bits(value):
    return [bit(value, index) for index in range(12)]


# Release 1.1: clamp of one sample in lane stage 11
# t is the tone (12 bits) and i the rebuilt interferer (13 bits), both signed.

def clamp(values):
    difference = signed(values["t"], 12) - signed(values["i"], 13)
    return (difference > 2047) | (difference < -2048)


def clamp_formula(values):
    t, i = values["t"], values["i"]
    carry_11 = (t & 0x7FF) >= (i & 0x7FF)
    return bit(i, 12) ^ majority(bit(t, 11), bit(i, 11), ~carry_11)


def unclamped_cells(values):
    tone_qn = [~bit(values["t"], index) for index in range(12)]
    interferer_qn = [~bit(values["i"], index) for index in range(13)]
    tone = inv(tone_qn[0])
    carry = or2(tone, interferer_qn[0])
    for index in range(1, 11):
        tone = inv(tone_qn[index])
        carry = majority(tone, interferer_qn[index], carry)
    top = majority(tone_qn[11], interferer_qn[11], carry)
    return xnor2(interferer_qn[12], top)


def unclamped(values):
    return ~clamp(values)


# Release 1.1: CLIP flag data and read data bit 2
# The reset synchronisers hold rst_n and presetn, so their QN is core_reset and apb_reset. The
# four unclamped inputs are the outputs of the sample networks above.

def clip_flag_cells(values):
    unclamped_samples = [~bit(values["clamped"], sample) for sample in range(4)]
    no_clamp = and4(*unclamped_samples)
    keep_clear = oa21(~values["apply"], no_clamp, ~values["flag"])
    return nor2(keep_clear, ~values["rst_n_sync"])


def clip_flag_next(values):
    core_reset = ~values["rst_n_sync"]
    return ~core_reset & (values["flag"] | values["apply"] & (values["clamped"] != 0))


def clip_read_cells(values):
    address = address_bits(values["address"])
    high = or4(*address[8:12])
    middle = or4(*address[4:8])
    other_access = or4(~values["presetn_sync"], values["apb_write"], address[2], ~values["snapshot"])
    no_read = nand3(values["apb_sel"], values["apb_enable"], address[3])
    no_clip_read = or4(no_read, other_access, middle, high)
    return nand2(inv(values["old"]), no_clip_read)


# Release 1.2: STALL flag data and read data bit 3

def stall_flag_cells(values):
    hold = or2(~values["head_valid"], values["ready"])
    return aoi21(~values["stall"], hold, ~values["rst_n_sync"])


def stall_flag_next(values):
    core_reset = ~values["rst_n_sync"]
    tone_out_valid = values["head_valid"] & ~core_reset
    return np.where(core_reset, False, values["stall"] | (tone_out_valid & ~values["ready"]))


def stall_read_cells(values):
    address = address_bits(values["address"])
    high = or4(*address[8:12])
    middle = or4(*address[4:8])
    no_access = nand3(values["apb_sel"], values["apb_enable"], address[3])
    selected = nor3(no_access, middle, high)
    reading = nor3(~values["presetn_sync"], values["apb_write"], address[2])
    stall_read = nor2(nand2(selected, reading), ~values["snapshot"])
    return or2(values["old"], stall_read)


# STATUS read data of the APB slave
def status_read_next(values):
    apb_reset = ~values["presetn_sync"]
    access = values["apb_sel"] & values["apb_enable"] & ~apb_reset
    is_status = (values["address"] >> 2) == 2
    return values["old"] | (is_status & access & ~values["apb_write"] & values["snapshot"])


# Identities: name, inputs with their widths, gate network, specification
SAMPLE = [("t", 12), ("i", 13)]
READ = [("old", 1), ("apb_sel", 1), ("apb_enable", 1), ("apb_write", 1), ("presetn_sync", 1), ("address", 12),
        ("snapshot", 1)]
IDENTITIES = [
    ("1.1", "clamp_formula", SAMPLE, clamp_formula, clamp),
    ("1.1", "clamp_cells", SAMPLE, unclamped_cells, unclamped),
    ("1.1", "clip_flag_data", [("apply", 1), ("flag", 1), ("rst_n_sync", 1), ("clamped", 4)],
     clip_flag_cells, clip_flag_next),
    ("1.1", "clip_read_data", READ, clip_read_cells, status_read_next),
    ("1.2", "stall_flag_data", [("stall", 1), ("head_valid", 1), ("ready", 1), ("rst_n_sync", 1)],
     stall_flag_cells, stall_flag_next),
    ("1.2", "stall_read_data", READ, stall_read_cells, status_read_next),
]


def compare(inputs, network, specification):
    """Number of cases and of differences, and the inputs of the first difference."""
    width = sum(size for _, size in inputs)
    cases = 1 << width
    differences = 0
    first = None
    for start in range(0, cases, CHUNK):
        index = np.arange(start, min(start + CHUNK, cases), dtype=np.int64)
        values = {}
        shift = 0
        for name, size in inputs:
            field = (index >> shift) & ((1 << size) - 1)
            values[name] = field.astype(bool) if size == 1 else field
            shift += size
        built = np.broadcast_to(network(values), index.shape)
        wanted = np.broadcast_to(specification(values), index.shape)
        if built.dtype != bool or wanted.dtype != bool:
            raise TypeError(f"{network.__name__} or {specification.__name__} gives no logic value")
        wrong = np.flatnonzero(built != wanted)
        differences += wrong.size
        if first is None and wrong.size:
            first = {name: int(values[name][wrong[0]]) for name, _ in inputs}
    return cases, differences, first


def main():
    failures = 0
    for release, name, inputs, network, specification in IDENTITIES:
        cases, differences, first = compare(inputs, network, specification)
        if differences:
            failures += 1
            where = " ".join(f"{key}={value}" for key, value in first.items())
            print(f"FAIL release {release} {name}: {differences} of {cases} cases differ, first at {where}")
        else:
            print(f"PASS release {release} {name}: {cases} cases")
    print(f"{len(IDENTITIES)} identities, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
