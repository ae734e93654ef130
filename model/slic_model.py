"""Bit-exact transaction model of the Upwelling-SLIC canceller."""

import math
from dataclasses import dataclass, field

WORDS_PER_RB = 6
MIN_WORDS = 36
MAX_WORDS = 600
SEQ_MODULO = 64
COMMIT_ADDR = 0x004


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tanh_entry(llr):
    return math.floor(127 * math.tanh(llr / 32) + 0.5)


TANH = {llr: tanh_entry(llr) for llr in range(-128, 128)}


# Word formats

def unpack_tone(bits):
    return tuple(to_signed(bits >> (12 * i), 12) for i in range(4))


def pack_tone(tone):
    bits = 0
    for i, part in enumerate(tone):
        bits |= (part & 0xFFF) << (12 * i)
    return bits


def unpack_channel(bits):
    h0 = (to_signed(bits, 12), to_signed(bits >> 12, 12))
    h1 = (to_signed(bits >> 24, 12), to_signed(bits >> 36, 12))
    noise = (bits >> 48) & 0xFFFF
    return h0, h1, noise


def pack_channel(h0, h1, noise):
    bits = pack_tone((h0[0], h0[1], h1[0], h1[1]))
    return bits | (noise & 0xFFFF) << 48


@dataclass
class Word:
    data: int
    first: bool = False
    last: bool = False
    carrier: int = 0
    symbol: int = 0


# Arithmetic

def llr_scale(h0, h1, noise):
    power = h0[0] ** 2 + h0[1] ** 2 + h1[0] ** 2 + h1[1] ** 2
    denominator = rnd(power, 8) + noise
    if denominator == 0:
        denominator = 1
    return min(4095, ((1 << 23) // denominator + 1) >> 1)


def cancel_tone(tone, h0, h1, scale):
    y0i, y0q, y1i, y1q = tone

    # combine
    z_i = h0[0] * y0i + h0[1] * y0q + h1[0] * y1i + h1[1] * y1q
    z_q = h0[0] * y0q - h0[1] * y0i + h1[0] * y1q - h1[1] * y1i
    zs_i = sat(rnd(z_i, 10), 16)
    zs_q = sat(rnd(z_q, 10), 16)

    # LLR and soft symbol
    s_i = TANH[sat(rnd(zs_i * scale, 12), 8)]
    s_q = TANH[sat(rnd(zs_q * scale, 12), 8)]

    # rebuild and subtract
    cleaned = []
    for (h_i, h_q), y_i, y_q in ((h0, y0i, y0q), (h1, y1i, y1q)):
        r_i = rnd(h_i * s_i - h_q * s_q, 7)
        r_q = rnd(h_i * s_q + h_q * s_i, 7)
        cleaned += [sat(y_i - r_i, 12), sat(y_q - r_q, 12)]
    return tuple(cleaned)


# Configuration

@dataclass(frozen=True)
class Config:
    enable: tuple = (False, False, False, False)
    length: tuple = (1, 1, 1, 1)
    mask: tuple = ((0, 0, 0, 0),) * 4

    def cancel_mask(self, carrier, symbol):
        if self.enable[carrier] and symbol < self.length[carrier]:
            return self.mask[carrier][symbol]
        return 0

    def registers(self):
        """(address, value) of every carrier register, as written and read back."""
        values = []
        for c in range(4):
            base = 0x100 + 0x10 * c
            cfg = int(self.enable[c]) | (self.length[c] - 1) << 4
            mask01 = self.mask[c][0] | self.mask[c][1] << 16
            mask23 = self.mask[c][2] | self.mask[c][3] << 16
            values += [(base, cfg), (base + 4, mask01), (base + 8, mask23)]
        return values


DEFAULT_CONFIG = Config()


# Tone ingress

@dataclass
class ToneSymbol:
    carrier: int
    symbol: int
    config: Config
    words: list = field(default_factory=list)
    received: int = 0
    closed: bool = False
    length_error: bool = False

    @property
    def rbs(self):
        return -(-len(self.words) // WORDS_PER_RB)


@dataclass
class Status:
    pair_error: bool = False
    length_error: bool = False
    symbols: int = 0

    @property
    def value(self):
        return int(self.pair_error) | int(self.length_error) << 1 | (self.symbols & 0xFFFF) << 16


def frame_symbols(tone_words, configs, status):
    """Split the tone stream into symbols by the framing and length rules."""
    symbols = []
    open_symbol = None
    configs = iter(configs)

    def close(symbol, forced):
        words = symbol.received
        symbol.length_error = (forced or words % WORDS_PER_RB != 0 or words < MIN_WORDS
                               or words > MAX_WORDS)
        symbol.closed = True
        status.length_error |= symbol.length_error
        status.symbols += 1

    for word in tone_words:
        if word.first:
            if open_symbol is not None:
                close(open_symbol, True)
            open_symbol = ToneSymbol(word.carrier, word.symbol, next(configs))
            symbols.append(open_symbol)
        elif open_symbol is None:
            status.length_error = True
            continue

        open_symbol.received += 1
        if len(open_symbol.words) < MAX_WORDS:
            open_symbol.words.append(word.data)
        if word.last:
            close(open_symbol, False)
            open_symbol = None

    return symbols


# Channel loader and pairing

class ChannelWait(Exception):
    """The loader needs a channel RB that the stream never delivered."""


def seq(carrier, symbol):
    return (symbol * 4 + carrier) % SEQ_MODULO


def pair_symbols(symbols, chan_words, status):
    """Give every tone RB its register-file entry: (h0, h1, scale) or None when invalid.

    Returns the entries of each symbol, in order, up to the first RB that waits for channel.
    """
    head = 0
    entries = []

    def at(index):
        if index >= len(chan_words):
            raise ChannelWait
        return chan_words[index]

    try:
        for tone in symbols:
            rbs = tone.rbs if tone.closed else len(tone.words) // WORDS_PER_RB
            rb_entries = []
            entries.append(rb_entries)

            # RB 0 finds its channel symbol by tags
            if rbs == 0:
                continue
            dropped = False
            while not at(head).first:
                head += 1
                dropped = True
            status.pair_error |= dropped
            paired = True
            while True:
                channel = at(head)
                age = (seq(tone.carrier, tone.symbol) - seq(channel.carrier, channel.symbol)) % SEQ_MODULO
                if age == 0:
                    break
                if age >= 32:
                    paired = False
                    status.pair_error = True
                    break
                head += 1
                while not at(head).first:
                    head += 1

            # every RB checks the channel markers
            for k in range(rbs):
                if not paired:
                    rb_entries.append(None)
                    continue
                is_last = tone.closed and k == rbs - 1
                channel = at(head)
                if k > 0 and channel.first:
                    paired = False
                    status.pair_error = True
                    rb_entries.append(None)
                elif channel.last == is_last:
                    h0, h1, noise = unpack_channel(channel.data)
                    rb_entries.append((h0, h1, llr_scale(h0, h1, noise)))
                    head += 1
                else:
                    paired = False
                    status.pair_error = True
                    rb_entries.append(None)
                    head += 1
    except ChannelWait:
        pass
    return entries


# Read path and lanes

def output_words(symbols, entries):
    out = []
    for tone, rb_entries in zip(symbols, entries):
        if not tone.closed:
            break
        stored = len(tone.words)
        for w, data in enumerate(tone.words):
            rb = w // WORDS_PER_RB
            if rb >= len(rb_entries):
                return out
            entry = rb_entries[rb]
            mask = 0 if tone.length_error or entry is None else tone.config.cancel_mask(tone.carrier, tone.symbol)
            word = 0
            for lane in range(2):
                bits = data >> (48 * lane) & ((1 << 48) - 1)
                if mask >> ((2 * w + lane) % 12) & 1:
                    bits = pack_tone(cancel_tone(unpack_tone(bits), *entry))
                word |= bits << (48 * lane)
            out.append(Word(word, w == 0, w == stored - 1, tone.carrier, tone.symbol))
        if len(rb_entries) < tone.rbs:
            break
    return out


def run(tone_words, chan_words, configs, status=None):
    """Model the block from a core reset on.

    configs gives the active configuration at each tone `first`, in order. Returns the output
    words (up to any RB whose channel never arrives) and the status.
    """
    status = status if status is not None else Status()
    symbols = frame_symbols(tone_words, configs, status)
    entries = pair_symbols(symbols, chan_words, status)
    return output_words(symbols, entries), status
