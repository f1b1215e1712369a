import math

import crc
import has
import ldpc
import ndec_model
import viterbi
from ndec_model import INAV, FNAV, E6B, LEO

SCALE = 4


def random_bits(rng, count):
    return [rng.randint(0, 1) for _ in range(count)]


# PAGE CONTENTS

def inav_bits(rng):
    """228 payload bits: even part 114, odd part 114 with the CRC at odd bits 82 to 105."""
    even = random_bits(rng, 114)
    odd = random_bits(rng, 82)
    odd += crc.crc_bits(even + odd)
    odd += random_bits(rng, 8)
    return even + odd


def fnav_bits(rng):
    data = random_bits(rng, 214)
    return data + crc.crc_bits(data)


def e6b_bits(rng, header):
    data = random_bits(rng, 14) + crc.int_to_bits(header, 24) + random_bits(rng, 462 - 38)
    return data + crc.crc_bits(data)


def leo_bits(rng, rate):
    k = ldpc.code_for_rate(rate).k
    data = random_bits(rng, k - 24)
    return data + crc.crc_bits(data)


def random_has_header(rng):
    while True:
        header = rng.randrange(1 << 24)
        if has.is_has_header(header):
            return header


# ENCODING

def encode_page(signal_type, bits, rate=None):
    """Coded bits in received order."""
    if signal_type == LEO:
        return ldpc.encode(rate, bits)
    if signal_type == INAV:
        parts = [bits[:114], bits[114:]]
    else:
        parts = [bits]
    coded = []
    for part, (_, columns) in zip(parts, ndec_model.BLOCKS[signal_type]):
        coded += ndec_model.interleave(viterbi.encode(part), columns)
    return coded


# CHANNEL

def channel(rng, coded, sigma, scale=SCALE):
    symbols = []
    for bit in coded:
        level = (1.0 - 2.0 * bit) + (rng.gauss(0.0, sigma) if sigma > 0 else 0.0)
        symbols.append(max(-8, min(7, math.floor(level * scale + 0.5))))
    return symbols


def hard_errors(symbols, coded):
    return sum((s < 0) != bool(b) for s, b in zip(symbols, coded))


# BEATS

def beats(signal_type, channel_number, symbols, last_beat=None):
    """(tdata, tuser, tlast) beats; tlast on beat last_beat (default the final one, -1 for none)."""
    count = len(symbols) // ndec_model.SYMBOLS_PER_BEAT
    if last_beat is None:
        last_beat = count - 1
    tuser = (signal_type << 6) | channel_number
    out = []
    for b in range(count):
        tdata = 0
        for k in range(ndec_model.SYMBOLS_PER_BEAT):
            tdata |= (symbols[8 * b + k] & 15) << (4 * k)
        out.append((tdata, tuser, int(b == last_beat)))
    return out
