import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crc
import has
import ldpc
import ldpc_codes
import ndec_model
import tx
from ndec_model import INAV, FNAV, E6B, LEO, TYPE_NAMES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LEO_RATE_REGISTER = 0xE4E4E4E4
RATES = [(LEO_RATE_REGISTER >> (2 * (c % 16))) & 3 for c in range(64)]
RATE_NAMES = {0: "1/2", 1: "2/3", 2: "3/4", 3: "invalid"}
SOURCE_NAMES = {0: "Viterbi", 1: "LDPC", 2: "GF"}

SYM_END = "FFFFFFFFFFF"
MSG_END = "FFFFFFFFF"
WORD_END = "FFFFFFFF"
GALILEO_SIGMA = 0.6


class Case:
    def __init__(self, name, seed, ctrl=0x3, title=""):
        self.name = name
        self.rng = random.Random(seed)
        self.ctrl = ctrl
        self.title = title
        self.beats = []
        self.entries = []               # (description, expectation) for the listing
        self.sent = []                  # (index in model pages or None, bits sent)
        self.gf_runs = []
        self.info_reads = []
        self.notes = []

    # pages

    def galileo(self, signal_type, channel, sigma=GALILEO_SIGMA, header=None, flip=None):
        """A Galileo page that the model decodes to what was sent (retrying noise if not)."""
        rng = self.rng
        if signal_type == INAV:
            bits = tx.inav_bits(rng)
        elif signal_type == FNAV:
            bits = tx.fnav_bits(rng)
        else:
            bits = tx.e6b_bits(rng, tx.random_has_header(rng) if header is None else header)
        if flip is not None:
            bits[flip] ^= 1
        coded = tx.encode_page(signal_type, bits)
        while True:
            symbols = tx.channel(rng, coded, sigma)
            page = ndec_model.Page(signal_type, channel, symbols)
            ndec_model.decode_galileo(page)
            if page.bits == bits and (sigma == 0 or tx.hard_errors(symbols, coded) > 0):
                break
        self.beats += tx.beats(signal_type, channel, symbols)
        self.sent.append(bits)
        note = "%d hard errors" % tx.hard_errors(symbols, coded)
        if flip is not None:
            note += ", bit %d flipped after the CRC" % flip
        return note

    def leo(self, channel, sigma, accept, early_stop=True):
        """A LEO codeword whose model decode satisfies accept(result, codeword)."""
        rng = self.rng
        rate = RATES[channel]
        while True:
            bits = tx.leo_bits(rng, rate)
            codeword = ldpc.encode(rate, bits)
            symbols = tx.channel(rng, codeword, sigma)
            result = ldpc.decode(rate, symbols, early_stop)
            if accept(result, codeword):
                break
        self.beats += tx.beats(LEO, channel, symbols)
        self.sent.append(bits)
        return "%d hard errors" % tx.hard_errors(symbols, codeword)

    def raw_beats(self, beats, note):
        self.beats += beats
        self.sent.append(None)
        return note

    # outputs

    def run_model(self, beats=None):
        model = ndec_model.Ndec(RATES, early_stop=bool(self.ctrl & 1), has_store=bool(self.ctrl & 2))
        model.receive(self.beats if beats is None else beats)
        return model


def sym_lines(beats):
    return ["%01X%02X%08X" % (tlast, tuser, tdata) for tdata, tuser, tlast in beats] + [SYM_END]


def msg_lines(messages):
    lines = []
    for words in messages:
        for index, word in enumerate(words):
            lines.append("%01X%08X" % (int(index == len(words) - 1), word))
    return lines + [MSG_END]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_sym(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == SYM_END:
                break
            value = int(line, 16)
            beats.append((value & 0xFFFFFFFF, (value >> 32) & 0xFF, (value >> 40) & 1))
    return beats


def read_msg(path):
    messages = []
    current = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == MSG_END:
                break
            value = int(line, 16)
            current.append(value & 0xFFFFFFFF)
            if value >> 32:
                messages.append(current)
                current = []
    assert not current
    return messages


# LISTING

def listing(case, model):
    lines = [case.name, "=" * len(case.name), "", case.title, "",
             "CTRL = 0x%X, LEO_RATE0..3 = 0x%08X (channel c has rate code c %% 4)." % (case.ctrl, LEO_RATE_REGISTER), ""]
    lines.append("Packets in input order:")
    for index, (description, note) in enumerate(case.entries):
        lines.append("  %2d  %s, %s" % (index, description, note))
    lines.append("")
    lines.append("Expected messages in the order each source finishes them:")
    for source, words in model.messages:
        fields = ndec_model.decode_header(words[0])
        text = "  %-7s header %08X  channel %2d  %-5s  crc_ok %d" % (
            SOURCE_NAMES[source], words[0], fields["channel"], TYPE_NAMES[fields["type"]], fields["crc_ok"])
        if source == ndec_model.SOURCE_LDPC:
            text += "  iterations %2d  converged %d" % (fields["iterations"], fields["converged"])
        if source == ndec_model.SOURCE_GF:
            text += "  tag 0x%02X" % fields["tag"]
        text += "  %d payload words" % fields["words"]
        lines.append(text)
    lines.append("")
    leo_pages = [page for page in model.pages if page.type == LEO]
    if leo_pages:
        lines.append("LDPC schedule model (decode cycles from the first read of iteration 0 to one past the last write):")
        for page in leo_pages:
            _, cycles = ldpc.schedule(page.rate, page.result.iterations)
            lines.append("  channel %2d rate %s: %2d iterations, %4d decode cycles, figure estimate %d"
                         % (page.channel, RATE_NAMES[page.rate], page.result.iterations, cycles,
                            ldpc.figure_estimate(page.rate, page.result.iterations)))
        lines.append("")
    lines.append("PAGE_ERRORS = %d" % model.page_errors)
    lines.append("HAS_USED = 0x%08X, HAS_DROPS = %d, page-information FIFO entries = %d"
                 % (model.store.used_mask, model.store.drops, len(model.store.fifo)))
    for note in case.notes:
        lines.append("")
        lines.append(note)
    return lines


# CASES

def add(case, description, note):
    case.entries.append((description, note))


def describe(signal_type, channel):
    if signal_type == LEO:
        return "LEO ch %d (rate %s)" % (channel, RATE_NAMES[RATES[channel]])
    return "%s ch %d" % (TYPE_NAMES[signal_type], channel)


def case_inav():
    case = Case("inav", 101, title="Four I/NAV pages with channel noise; the third has a data bit flipped after its CRC was formed.")
    for channel, flip in ((1, None), (5, None), (9, 40), (62, None)):
        add(case, describe(INAV, channel), case.galileo(INAV, channel, flip=flip))
    return case


def case_fnav():
    case = Case("fnav", 102, title="Three F/NAV pages with channel noise.")
    for channel in (0, 17, 33):
        add(case, describe(FNAV, channel), case.galileo(FNAV, channel))
    return case


def case_e6b():
    case = Case("e6b", 103, title="Three E6-B pages with the dummy HAS header 0xAF3BC3, so nothing is stored.")
    for channel in (2, 23, 47):
        add(case, describe(E6B, channel), case.galileo(E6B, channel, header=has.DUMMY_HEADER))
    return case


def leo_kinds():
    return (
        ("clean", 0.0, lambda r, c: r.bits == c and r.iterations == 1),
        ("noisy, a few iterations", 0.6, lambda r, c: r.bits == c and r.converged and 2 <= r.iterations <= 4),
        ("noisy, many iterations", 0.7, lambda r, c: r.bits == c and r.converged and 5 <= r.iterations <= 9),
        ("does not converge", 0.95, lambda r, c: not r.converged and r.iterations == 10),
    )


def case_leo(rate, seed):
    name = {0: "leo_r12", 1: "leo_r23", 2: "leo_r34"}[rate]
    case = Case(name, seed, title="Four rate-%s LEO codewords: clean, two noisy ones that converge, and one that does not converge in ten iterations." % RATE_NAMES[rate])
    channels = [rate + 4 * n for n in (0, 3, 9, 15)]
    for channel, (kind, sigma, accept) in zip(channels, leo_kinds()):
        add(case, describe(LEO, channel), "%s, %s" % (kind, case.leo(channel, sigma, accept)))
    return case


def case_leo_full():
    case = Case("leo_full", 107, ctrl=0x2, title="Three rate-1/2 codewords with early stop off, so all ten iterations run.")
    kinds = (
        ("clean", 0.0, lambda r, c: r.bits == c and r.converged),
        ("noisy", 0.65, lambda r, c: r.bits == c and r.converged and not r.history[0]),
        ("does not converge", 0.95, lambda r, c: not r.converged),
    )
    for channel, (kind, sigma, accept) in zip((0, 8, 60), kinds):
        add(case, describe(LEO, channel), "%s, %s" % (kind, case.leo(channel, sigma, accept, early_stop=False)))
    return case


def case_has():
    case = Case("has", 108, title="Eight E6-B pages with HAS headers are stored in slots 0 to 7, then two GF runs combine them.")
    for channel in (3, 3, 7, 12, 20, 33, 41, 63):
        add(case, describe(E6B, channel), case.galileo(E6B, channel, sigma=0.5))
    for tag in (0x5A, 0xA7):
        coefficients = [case.rng.randrange(1, 256) if slot < 8 else 0 for slot in range(32)]
        case.gf_runs.append((coefficients, tag))
    return case


def case_malformed():
    case = Case("malformed", 109, title="Three malformed packets, each followed by a good page.")
    rng = case.rng

    bits = tx.inav_bits(rng)
    symbols = tx.channel(rng, tx.encode_page(INAV, bits), 0.0)
    beats = tx.beats(INAV, 6, symbols, last_beat=29)[:30]
    add(case, describe(INAV, 6), case.raw_beats(beats, "TLAST on beat 29 of 60, dropped"))
    add(case, describe(INAV, 7), case.galileo(INAV, 7))

    bits = tx.fnav_bits(rng)
    symbols = tx.channel(rng, tx.encode_page(FNAV, bits), 0.0)
    beats = tx.beats(FNAV, 10, symbols, last_beat=-1)
    extra = [(rng.randrange(1 << 32), (FNAV << 6) | 10, 0), (rng.randrange(1 << 32), (FNAV << 6) | 10, 1)]
    add(case, describe(FNAV, 10), case.raw_beats(beats + extra, "no TLAST on beat 60, TLAST two beats later, dropped"))
    add(case, describe(FNAV, 11), case.galileo(FNAV, 11))

    bits = tx.leo_bits(rng, 0)
    symbols = tx.channel(rng, ldpc.encode(0, bits), 0.0)
    add(case, describe(LEO, 3), case.raw_beats(tx.beats(LEO, 3, symbols), "rate code 3, dropped"))
    add(case, describe(LEO, 4), "clean, " + case.leo(4, 0.0, lambda r, c: r.bits == c))
    return case


def case_workload():
    case = Case("workload", 110, ctrl=0x2, title="Sustained mixed traffic: six rate-1/2 codewords with early stop off between Galileo pages.")
    galileo = [(INAV, 1), (FNAV, 5), (E6B, 9), (INAV, 13), (FNAV, 17), (E6B, 21)]
    for n in range(6):
        channel = 4 * n + 24
        add(case, describe(LEO, channel), "noisy, " + case.leo(channel, 0.6, lambda r, c: r.bits == c and r.converged, early_stop=False))
        signal_type, channel = galileo[n]
        add(case, describe(signal_type, channel), case.galileo(signal_type, channel))
    estimate = ldpc.figure_estimate(0, ldpc_codes.MAX_ITERATIONS)
    _, cycles = ldpc.schedule(0, ldpc_codes.MAX_ITERATIONS)
    case.notes.append(
        "Rate-1/2 figure from the schedule model: %d decode cycles for ten iterations, about %d with the "
        "load (%d) and output (about %d), against the limit of 2,000 (ldpc_r12_cycles)."
        % (cycles, estimate, ldpc_codes.LOAD_CYCLES, ldpc_codes.OUTPUT_CYCLES))
    return case


# WRITING AND CHECKING

def write_case(case):
    model = case.run_model()
    prefix = os.path.join(CASES, case.name)
    write_lines(prefix + ".sym", sym_lines(case.beats))
    page_messages = [words for source, words in model.messages]
    write_lines(prefix + ".msg", msg_lines(page_messages))

    if case.gf_runs:
        gf_lines = []
        gf_messages = []
        for coefficients, tag in case.gf_runs:
            gf_lines += ["%08X" % value for value in has.coefficient_registers(coefficients)]
            gf_lines.append("%08X" % ((tag << 8) | 1))
            gf_messages.append(model.gf_run(coefficients, tag))
        write_lines(prefix + ".gf", gf_lines + [WORD_END])
        write_lines(prefix + "_gf.msg", msg_lines(gf_messages))
        reads = []
        while model.store.fifo:
            reads.append(model.store.info_read())
        write_lines(prefix + ".info", ["%08X" % value for value in reads] + [WORD_END])
        case.notes.append("HAS_INFO reads in FIFO order: " + ", ".join("%08X" % v for v in reads) + ".")
        case.notes.append("GF runs (tag, GF_COEF0..7): " + "; ".join(
            "0x%02X: %s" % (tag, " ".join("%08X" % v for v in has.coefficient_registers(c))) for c, tag in case.gf_runs) + ".")
    write_lines(prefix + ".txt", listing(case, model))
    check_case(case, model)
    return model


def check_case(case, model):
    """Read the files back, decode them with a fresh model and compare."""
    prefix = os.path.join(CASES, case.name)
    beats = read_sym(prefix + ".sym")
    assert beats == case.beats
    fresh = case.run_model(beats)
    expected = read_msg(prefix + ".msg")
    assert expected == [words for _, words in fresh.messages]

    # every good page that was meant to decode to what was sent does so
    sent = [bits for bits in case.sent if bits is not None]
    assert len(sent) == len(fresh.pages)
    for page, bits in zip(fresh.pages, sent):
        if page.type != LEO or page.result.converged:
            assert page.bits == bits, (case.name, page.channel)
        words = ndec_model.pack_bits(page.bits)
        header = ndec_model.decode_header(page.message[0])
        assert page.message[1:] == words and header["words"] == len(words)
        assert header["crc_ok"] == (crc.crc24q(ndec_model.crc_covered(page.type, page.bits)) == 0)

    if case.gf_runs:
        gf_expected = read_msg(prefix + "_gf.msg")
        for (coefficients, tag), words in zip(case.gf_runs, gf_expected):
            payload = [0] * 14
            for slot, page in enumerate(p for p in fresh.pages if p.has_slot is not None):
                _, page_words = ndec_model.has_payload(page.bits)
                for w in range(14):
                    payload[w] ^= has.gf_word(coefficients[slot], page_words[w])
            assert words[1:] == payload and ndec_model.decode_header(words[0])["tag"] == tag


def main():
    os.makedirs(CASES, exist_ok=True)
    cases = [case_inav(), case_fnav(), case_e6b(), case_leo(0, 104), case_leo(1, 105), case_leo(2, 106),
             case_leo_full(), case_has(), case_malformed(), case_workload()]
    for case in cases:
        model = write_case(case)
        words = sum(len(words) for _, words in model.messages)
        print("%-10s %4d beats  %2d pages  %2d messages  %4d words  page_errors %d"
              % (case.name, len(case.beats), len(model.pages), len(model.messages), words, model.page_errors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
