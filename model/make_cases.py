"""Write the testbench vectors in tests/cases/ from the reference model."""

import random
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

import slic_model as model
from slic_model import COMMIT_ADDR, Config, DEFAULT_CONFIG, Word

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMIT = [(COMMIT_ADDR, 1)]


@dataclass
class Segment:
    tone: list = field(default_factory=list)
    chan: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    apb: list = field(default_factory=list)
    after_reset: bool = False


@dataclass
class Case:
    name: str
    segments: list
    status_checks: list = field(default_factory=list)


# Random data

class Source:
    def __init__(self, seed, junk_sideband=False):
        self.rng = random.Random(seed)
        self.junk = junk_sideband

    def sample(self, amplitude):
        if self.rng.random() < 0.03:
            return self.rng.choice((-2048, 2047))
        return self.rng.randint(-amplitude, min(amplitude, 2047))

    def tone_data(self, amplitude):
        parts = [self.sample(amplitude) for _ in range(8)]
        return model.pack_tone(parts[:4]) | model.pack_tone(parts[4:]) << 48

    def channel_data(self):
        kind = self.rng.random()
        if kind < 0.04:
            return model.pack_channel((0, 0), (0, 0), 0)
        if kind < 0.08:
            return model.pack_channel((0, 0), (0, 0), self.rng.randint(1, 65535))
        if kind < 0.14:
            h = [self.rng.choice((-2048, 2047)) for _ in range(4)]
            return model.pack_channel(h[:2], h[2:], self.rng.randint(0, 255))
        amplitude = self.rng.choice((2047, 1500, 700, 300, 100, 30))
        h = [self.rng.randint(-amplitude, amplitude) for _ in range(4)]
        noise = self.rng.choice((0, self.rng.randint(0, 255), self.rng.randint(0, 4095),
                                 self.rng.randint(0, 65535), 65535))
        return model.pack_channel(h[:2], h[2:], noise)

    def sideband(self, carrier, symbol):
        if self.junk:
            return self.rng.randrange(4), self.rng.randrange(16)
        return carrier, symbol

    def tone_symbol(self, carrier, symbol, words, last=True):
        out = []
        amplitude = 2047
        for w in range(words):
            if w % model.WORDS_PER_RB == 0:
                amplitude = self.rng.choice((2047, 2047, 1024, 256, 40))
            tags = (carrier, symbol) if w == 0 else self.sideband(carrier, symbol)
            out.append(Word(self.tone_data(amplitude), w == 0, last and w == words - 1, *tags))
        return out

    def orphan_tone(self, count):
        return [Word(self.tone_data(2047), False, w == 1, *self.sideband(0, 0)) for w in range(count)]

    def chan_symbol(self, carrier, symbol, rbs, last_rb=None, first=True):
        last_rb = rbs - 1 if last_rb is None else last_rb
        out = []
        for k in range(rbs):
            tags = (carrier, symbol) if k == 0 else self.sideband(carrier, symbol)
            out.append(Word(self.channel_data(), first and k == 0, k == last_rb, *tags))
        return out


def masks_mostly_set(rng):
    def mask():
        value = 0xFFF
        for _ in range(rng.randint(0, 2)):
            value &= ~(1 << rng.randrange(12))
        return value
    return tuple(tuple(mask() for _ in range(4)) for _ in range(4))


def cancel_most(seed):
    rng = random.Random(seed)
    return Config((True,) * 4, (4,) * 4, masks_mostly_set(rng))


def segment(source, symbols, config, apb=(), after_reset=False):
    """One clean segment: symbols are (carrier, symbol, rbs) with a matching channel symbol each."""
    seg = Segment(apb=list(apb), after_reset=after_reset)
    for carrier, symbol, rbs in symbols:
        seg.tone += source.tone_symbol(carrier, symbol, rbs * model.WORDS_PER_RB)
        seg.chan += source.chan_symbol(carrier, symbol, rbs)
        seg.configs.append(config)
    return seg


def natural_tags(start, sizes, control_region=False):
    tags = []
    for n, rbs in enumerate(sizes, start):
        symbol = (n // 4) % (4 if control_region else 14)
        tags.append((n % 4, symbol, rbs))
    return tags


# Runs

def workload():
    source = Source(1)
    config = cancel_most(101)
    seg = segment(source, natural_tags(0, [100] * 9), config, config.registers() + COMMIT)
    return Case("workload", [seg])


def mixed():
    source = Source(2)
    config = cancel_most(102)
    patterns = ([100, 6, 50] * 2, [100, 50] * 2, [100, 6, 6, 6] * 2)
    segments = []
    start = 0
    for n, sizes in enumerate(patterns):
        apb = config.registers() + COMMIT if n == 0 else []
        segments.append(segment(source, natural_tags(start, sizes, True), config, apb))
        start += len(sizes)
    return Case("mixed", segments)


def late_channel():
    source = Source(3)
    config = cancel_most(103)
    late = segment(source, natural_tags(0, [50, 100, 25, 100, 60, 6, 40], True), config,
                   config.registers() + COMMIT)
    trickle = segment(source, natural_tags(7, [25, 25, 30, 20, 25], True), config)

    # no channel until the pool is full: stray words, a symbol cut short by the next first, a
    # short symbol that closes while the reader waits on the first one, and two full symbols
    full = Segment(tone=source.orphan_tone(5))
    for carrier, symbol, words, last in ((0, 3, 300, False), (1, 3, 48, True), (2, 3, 600, True),
                                         (3, 3, 600, True)):
        full.tone += source.tone_symbol(carrier, symbol, words, last)
        full.chan += source.chan_symbol(carrier, symbol, words // 6)
        full.configs.append(config)

    # a channel RB every 40 cycles, so the reader waits at the entry of every RB
    slow = segment(source, natural_tags(16, [25, 25], True), config)
    return Case("late_channel", [late, trickle, full, slow])


def backpressure():
    source = Source(4, junk_sideband=True)
    config = cancel_most(104)
    sizes = [100, 6, 37, 50, 6, 6, 80, 12, 64]
    return Case("backpressure", [segment(source, natural_tags(0, sizes, True), config,
                                         config.registers() + COMMIT)])


def ingress_delay():
    source = Source(9)
    config = cancel_most(109)
    seg = segment(source, natural_tags(0, [100, 40, 10], True), config, config.registers() + COMMIT)

    # a length error keeps the same timing
    seg.tone += source.tone_symbol(3, 0, 250)
    seg.chan += source.chan_symbol(3, 0, 42)
    seg.configs.append(config)
    return Case("ingress_delay", [seg])


def second_config(seed):
    rng = random.Random(seed)
    return Config((True, True, False, True), (2, 4, 4, 3), masks_mostly_set(rng))


def staged_only():
    return Config((True,) * 4, (4,) * 4, ((0x555, 0xAAA, 0x0F0, 0xF0F),) * 4)


def core_reset():
    source = Source(5, junk_sideband=True)
    config_a = cancel_most(105)
    config_b = second_config(205)

    # tone symbols 5 and 6 are dropped by the reset while their channel is still to come
    seg0 = Segment(apb=config_a.registers() + COMMIT)
    for symbol in range(7):
        rbs = 12 if symbol < 5 else 50
        seg0.tone += source.tone_symbol(1, symbol, rbs * 6)
        seg0.configs.append(config_a)
        if symbol < 5:
            seg0.chan += source.chan_symbol(1, symbol, rbs)

    seg1 = Segment(after_reset=True)
    for symbol in (5, 6):
        seg1.chan += source.chan_symbol(1, symbol, 50)
    for symbol in list(range(7, 14)) + list(range(4)):
        rbs = 12 if symbol >= 7 else 25
        seg1.tone += source.tone_symbol(1, symbol, rbs * 6)
        seg1.chan += source.chan_symbol(1, symbol, rbs)
        seg1.configs.append(config_a)

    # second commit, then staged words that are never committed
    apb = config_b.registers() + COMMIT + staged_only().registers()
    seg2 = segment(source, natural_tags(0, [25] * 10, True), config_b, apb)

    # the channel restarts with the tail of an interrupted symbol
    seg3 = segment(source, [(c, 4, 10) for c in range(4)] + natural_tags(0, [20] * 8, True),
                   config_b, after_reset=True)
    seg3.chan = source.chan_symbol(3, 9, 3, first=False) + seg3.chan

    seg4 = segment(source, [(c, 5, 10) for c in range(4)] + natural_tags(4, [20] * 6, True),
                   config_b, after_reset=True)
    return Case("core_reset", [seg0, seg1, seg2, seg3, seg4])


def apb_reset():
    source = Source(6)
    config_a = cancel_most(106)
    plan = ([(c, 0, 20) for c in range(4)]
            + [(c, 4, 25) for c in range(4)] + [(c, 5, 25) for c in range(4)]
            + [(0, 1, 20), (1, 1, 20), (2, 1, 20), (3, 1, 100), (0, 2, 60)]
            + [(1, 2, 15), (2, 2, 15), (3, 2, 15), (0, 3, 15)])
    seg0 = Segment(apb=config_a.registers() + COMMIT)
    for n, (carrier, symbol, rbs) in enumerate(plan):
        part = segment(source, [(carrier, symbol, rbs)], config_a if n < 12 else DEFAULT_CONFIG)
        seg0.tone += part.tone
        seg0.chan += part.chan
        seg0.configs += part.configs
    seg1 = segment(source, [(1, 3, 20), (2, 3, 20), (3, 3, 20), (0, 0, 20)], config_a,
                   config_a.registers() + COMMIT)

    # one-word symbols, each closing as an APB reset begins, with STATUS read before each. Being
    # length errors, they leave uncancelled whichever configuration they meet.
    seg2 = Segment()
    for carrier, symbol in ((1, 0), (2, 0), (3, 0), (0, 1)):
        seg2.tone += source.tone_symbol(carrier, symbol, 1)
        seg2.chan += source.chan_symbol(carrier, symbol, 1)
        seg2.configs.append(DEFAULT_CONFIG)

    checks = []
    chan = seg0.chan + seg1.chan + seg2.chan
    configs = seg0.configs + seg1.configs + seg2.configs
    for count in range(len(seg2.tone)):
        _, status = model.run(seg0.tone + seg1.tone + seg2.tone[:count], chan, configs)
        checks.append(status.value)
    return Case("apb_reset", [seg0, seg1, seg2], checks)


def errors():
    source = Source(7, junk_sideband=True)
    config = cancel_most(107)
    seg = Segment(apb=config.registers() + COMMIT)

    def tags(n):
        return n % 4, (n // 4) % 4

    def tone(n, words, last=True):
        seg.tone.extend(source.tone_symbol(*tags(n), words, last))
        seg.configs.append(config)

    def clean(n, rbs):
        tone(n, rbs * 6)
        seg.chan.extend(source.chan_symbol(*tags(n), rbs))

    clean(0, 25)
    clean(1, 10)

    # length errors with well-paired channel
    tone(2, 1)
    seg.chan += source.chan_symbol(*tags(2), 1)
    clean(3, 20)
    tone(4, 50)
    seg.chan += source.chan_symbol(*tags(4), 9)
    clean(5, 6)
    tone(6, 650)
    seg.chan += source.chan_symbol(*tags(6), 100)
    clean(7, 20)
    tone(8, 72, last=False)
    seg.chan += source.chan_symbol(*tags(8), 12)
    clean(9, 30)
    seg.tone += source.orphan_tone(3)
    clean(10, 8)

    # bad tag: an older channel symbol stands in for symbol 11's
    tone(11, 180)
    seg.chan += source.chan_symbol(0, 2, 30)
    clean(12, 20)

    # last marker early, last marker late, first marker inside, stray RBs ahead of a first
    tone(13, 300)
    seg.chan += source.chan_symbol(*tags(13), 21)
    clean(14, 12)
    tone(15, 300)
    seg.chan += source.chan_symbol(*tags(15), 53)
    clean(16, 16)
    tone(17, 300)
    seg.chan += source.chan_symbol(*tags(17), 30, last_rb=-1)
    clean(18, 15)
    seg.chan += source.chan_symbol(3, 15, 3, first=False)
    clean(19, 20)
    clean(20, 40)

    # no channel symbol at all for symbol 21
    tone(21, 120)
    clean(22, 6)

    # whole RBs, but fewer than six
    tone(23, 30)
    seg.chan += source.chan_symbol(*tags(23), 5)
    clean(24, 40)
    clean(25, 17)

    # STATUS is read before symbols 2, 4 and 11 and at the end
    checks = []
    firsts = [i for i, word in enumerate(seg.tone) if word.first]
    for ordinal in (2, 4, 11):
        _, status = model.run(seg.tone[:firsts[ordinal]], seg.chan, seg.configs)
        checks.append(status.value)
    return Case("errors", [seg], checks)


def config_run():
    source = Source(8)
    first = Config((True, True, False, True), (1, 4, 4, 2),
                   ((0xFFF, 0xABC, 0x123, 0x456), (0x0F0, 0xF0F, 0x3C3, 0x555),
                    (0xFFF, 0xFFF, 0xFFF, 0xFFF), (0x800, 0x001, 0xFFF, 0xFFF)))
    second = Config((False, True, True, True), (4, 3, 1, 4),
                    ((0xFFF, 0xFFF, 0xFFF, 0xFFF), (0xEEE, 0x777, 0x999, 0x000),
                     (0xF00, 0x0F0, 0x00F, 0xFFF), (0x001, 0x800, 0x7FE, 0xFFF)))
    symbols = [(c, s, 6 + (3 * c + s) % 5) for s in (0, 1, 2, 3, 4, 15) for c in range(4)]

    # symbols 16 on run while the second configuration is only staged, the last one holds the commit
    staged = symbols[16:] + [(1, 14, 7), (3, 1, 9), (2, 0, 6), (1, 2, 6)]
    held = [(1, 1, 60)]
    seg0 = segment(source, symbols[:16] + staged + held, first, first.registers() + COMMIT)

    after = [(0, 0, 8), (2, 0, 8), (3, 0, 8), (1, 1, 8), (2, 1, 8), (1, 2, 8), (3, 3, 8), (1, 3, 8)]
    seg1 = segment(source, after, second, second.registers())
    return Case("config", [seg0, seg1])


def edge_configs():
    """The configurations of the config_edge run: the first, then one more for each segment."""
    masks = ((0xFFF, 0xFFF, 0xFFF, 0xFFF), (0xF3C, 0xFFF, 0x000, 0x000),
             (0xFFF, 0xDB7, 0x000, 0x000), (0xFFF, 0xFFF, 0xFFF, 0xFFF))
    configs = [Config((True, False, True, True), (4, 4, 1, 4), masks)]

    # carrier 1 is switched on and off, then carrier 2's region is grown and shrunk
    for n in range(6):
        old = configs[-1]
        if n < 3:
            enable = list(old.enable)
            enable[1] = not enable[1]
            configs.append(Config(tuple(enable), old.length, masks))
        else:
            length = list(old.length)
            length[2] = 3 - length[2]
            configs.append(Config(old.enable, tuple(length), masks))
    return configs


def config_edge():
    # Each segment holds a symbol open while a commit waits, then lets it close. The core
    # copies at the second edge after the closing word is taken, and the probe symbol's first
    # word is taken one edge before that copy, at it, and one edge after it, so offset -1, 0
    # and +1. Up to and including the copy edge the probe keeps the old configuration.
    source = Source(10)
    configs = edge_configs()
    segments = []
    for n in range(6):
        old, new = configs[n], configs[n + 1]
        offset = n % 3 - 1
        probe = (1, 0, 6) if n < 3 else (2, 1, 6)
        changed = [entry for entry in new.registers() if entry not in old.registers()]
        apb = (old.registers() + COMMIT if n == 0 else []) + changed + COMMIT
        seg = segment(source, [(0, 2, 6), probe], old, apb)
        seg.configs[1] = old if offset <= 0 else new

        # the probe must tell the two configurations apart
        if old.cancel_mask(*probe[:2]) == new.cancel_mask(*probe[:2]):
            raise ValueError(f"config_edge segment {n} does not change the probe's mask")
        segments.append(seg)
    return Case("config_edge", segments)


# Files

def tone_entry(word):
    return (word.data | int(word.first) << 96 | int(word.last) << 97 | word.carrier << 98
            | word.symbol << 100)


def chan_entry(word):
    return (word.data | int(word.first) << 64 | int(word.last) << 65 | word.carrier << 66
            | word.symbol << 68)


def write_hex(path, entries, digits):
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def expected(case):
    """Model every reset-separated piece and give each segment its own output words."""
    outputs = [[] for _ in case.segments]
    status = None
    piece = []
    for index, seg in enumerate(case.segments + [Segment(after_reset=True)]):
        if seg.after_reset and piece:
            tone = [w for i in piece for w in case.segments[i].tone]
            chan = [w for i in piece for w in case.segments[i].chan]
            configs = [c for i in piece for c in case.segments[i].configs]
            words, status = model.run(tone, chan, configs)
            for i in piece:
                symbols = len(case.segments[i].configs)
                taken = [n for n, w in enumerate(words) if w.first][symbols:symbols + 1]
                cut = taken[0] if taken else len(words)
                outputs[i], words = words[:cut], words[cut:]
            piece = []
        piece.append(index)
    return outputs, status


def write_case(case):
    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    outputs, status = expected(case)
    several = len(case.segments) > 1
    for index, (seg, out) in enumerate(zip(case.segments, outputs)):
        suffix = f"_{index}" if several else ""
        write_hex(folder / f"tone_in{suffix}.hex", [tone_entry(w) for w in seg.tone], 26)
        write_hex(folder / f"chan_in{suffix}.hex", [chan_entry(w) for w in seg.chan], 18)
        write_hex(folder / f"tone_out{suffix}.hex", [tone_entry(w) for w in out], 26)
        write_hex(folder / f"apb{suffix}.hex", [addr << 32 | data for addr, data in seg.apb], 11)
    write_hex(folder / "status.hex", case.status_checks + [status.value], 8)
    words = sum(len(out) for out in outputs)
    print(f"{case.name}: {len(case.segments)} segment(s), {words} output words, "
          f"status {status.value:08x}")


def main():
    cases = [workload(), mixed(), late_channel(), backpressure(), core_reset(), apb_reset(),
             errors(), config_run(), ingress_delay(), config_edge()]
    for case in cases:
        write_case(case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
