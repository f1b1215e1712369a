import crc
import has
import ldpc
import viterbi

INAV = 0
FNAV = 1
E6B = 2
LEO = 3
TYPE_NAMES = {INAV: "I/NAV", FNAV: "F/NAV", E6B: "E6-B", LEO: "LEO"}
PACKET_BEATS = {INAV: 60, FNAV: 61, E6B: 123, LEO: 48}
SYMBOLS_PER_BEAT = 8
INVALID_RATE = 3

SOURCE_VITERBI = 0
SOURCE_LDPC = 1
SOURCE_GF = 2

# interleaver blocks as (first received symbol, columns)
BLOCKS = {INAV: [(0, 30), (240, 30)], FNAV: [(0, 61)], E6B: [(0, 123)]}
HAS_FIRST_BIT = 14
HAS_LAST_BIT = 461
HAS_HEADER_BITS = 24


# PACKING

def pack_bits(bits):
    words = [0] * ((len(bits) + 31) // 32)
    for i, bit in enumerate(bits):
        if bit:
            words[i // 32] |= 1 << (31 - i % 32)
    return words


def header_word(channel, signal_type, crc_ok, converged, source, iterations, tag, words):
    return ((channel & 63) << 26 | (signal_type & 3) << 24 | int(crc_ok) << 23 | int(converged) << 22
            | (source & 3) << 20 | (iterations & 15) << 16 | (tag & 255) << 8 | (words & 31))


def decode_header(word):
    return {
        "channel": word >> 26, "type": (word >> 24) & 3, "crc_ok": (word >> 23) & 1,
        "converged": (word >> 22) & 1, "source": (word >> 20) & 3, "iterations": (word >> 16) & 15,
        "tag": (word >> 8) & 255, "words": word & 31,
    }


def signed4(value):
    return value - 16 if value & 8 else value


# DEINTERLEAVING

def deinterleave(received, columns):
    """Decoder order of one block: decoder symbol 8c + r is received symbol columns*r + c."""
    out = [0] * (8 * columns)
    for c in range(columns):
        for r in range(8):
            out[8 * c + r] = received[columns * r + c]
    return out


def interleave(coded, columns):
    out = [0] * (8 * columns)
    for c in range(columns):
        for r in range(8):
            out[columns * r + c] = coded[8 * c + r]
    return out


# PAGE DECODING

class Page:
    """One well-formed packet and what the model makes of it."""

    def __init__(self, signal_type, channel, symbols):
        self.type = signal_type
        self.channel = channel
        self.symbols = symbols
        self.bits = None
        self.crc_ok = None
        self.message = None
        self.rate = None
        self.result = None
        self.has_slot = None
        self.has_header = None


def crc_covered(signal_type, bits):
    if signal_type == INAV:
        return bits[0:114] + bits[114:114 + 106]
    return bits


def decode_galileo(page):
    bits = []
    for first, columns in BLOCKS[page.type]:
        block = page.symbols[first:first + 8 * columns]
        bits += viterbi.decode(deinterleave(block, columns))
    page.bits = bits
    page.crc_ok = crc.crc24q(crc_covered(page.type, bits)) == 0
    words = pack_bits(bits)
    page.message = [header_word(page.channel, page.type, page.crc_ok, 0, SOURCE_VITERBI, 0, 0, len(words))] + words


def decode_leo(page, rate, early_stop):
    code = ldpc.code_for_rate(rate)
    page.rate = rate
    page.result = ldpc.decode(rate, page.symbols[:384], early_stop)
    info = page.result.bits[:code.k]
    page.bits = info
    page.crc_ok = crc.crc24q(info) == 0
    words = pack_bits(info)
    page.message = [header_word(page.channel, LEO, page.crc_ok, page.result.converged, SOURCE_LDPC,
                                page.result.iterations, 0, len(words))] + words


def has_payload(bits):
    header = crc.bits_to_int(bits[HAS_FIRST_BIT:HAS_FIRST_BIT + HAS_HEADER_BITS])
    words = pack_bits(bits[HAS_FIRST_BIT:HAS_LAST_BIT + 1])
    return header, words


# PACKET PARSING

def split_packets(beats):
    """Cut a beat list into packets.

    beats are (tdata, tuser, tlast). Returns a list of (signal_type, channel,
    beat list, malformed reason or None).
    """
    packets = []
    i = 0
    while i < len(beats):
        tuser = beats[i][1]
        signal_type = tuser >> 6
        channel = tuser & 63
        expected = PACKET_BEATS[signal_type]
        taken = []
        reason = None
        while i < len(beats):
            taken.append(beats[i])
            i += 1
            if taken[-1][2]:
                if len(taken) < expected:
                    reason = "tlast early"
                break
            if len(taken) == expected:
                reason = "tlast missing"
                while i < len(beats):
                    last = beats[i][2]
                    i += 1
                    if last:
                        break
                break
        else:
            if reason is None and len(taken) < expected:
                reason = "incomplete"
        packets.append((signal_type, channel, taken, reason))
    return packets


def beat_symbols(packet_beats):
    symbols = []
    for tdata, _, _ in packet_beats:
        symbols += [signed4((tdata >> (4 * k)) & 15) for k in range(SYMBOLS_PER_BEAT)]
    return symbols


class Ndec:
    def __init__(self, leo_rates, early_stop=True, has_store=True):
        self.leo_rates = list(leo_rates)          # 64 rate codes
        self.early_stop = early_stop
        self.has_store = has_store
        self.store = has.HasStore()
        self.page_errors = 0
        self.pages = []
        self.messages = []                        # (source, words) in the order finished
        self.malformed = []

    def receive(self, beats):
        for signal_type, channel, packet_beats, reason in split_packets(beats):
            if reason is None and signal_type == LEO and self.leo_rates[channel] == INVALID_RATE:
                reason = "invalid rate"
            if reason == "incomplete":
                continue
            if reason is not None:
                self.page_errors = min(self.page_errors + 1, has.COUNTER_LIMIT)
                self.malformed.append((signal_type, channel, reason))
                continue
            page = Page(signal_type, channel, beat_symbols(packet_beats))
            if signal_type == LEO:
                decode_leo(page, self.leo_rates[channel], self.early_stop)
                self.messages.append((SOURCE_LDPC, page.message))
            else:
                decode_galileo(page)
                if signal_type == E6B and page.crc_ok and self.has_store:
                    header, words = has_payload(page.bits)
                    page.has_header = header
                    page.has_slot = self.store.offer(header, words)
                self.messages.append((SOURCE_VITERBI, page.message))
            self.pages.append(page)

    def gf_run(self, coefficients, tag):
        words = self.store.gf_run(coefficients)
        message = [header_word(0, E6B, 1, 0, SOURCE_GF, 0, tag, len(words))] + words
        self.messages.append((SOURCE_GF, message))
        return message

    def messages_of(self, source):
        return [words for s, words in self.messages if s == source]
