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
CTL_RESET_TAG = 0x42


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
        self.reset_runs = []            # GF runs that the bench crosses with a ctl reset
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
    coefficients = [case.rng.randrange(1, 256) if slot < 4 else 0 for slot in range(32)]
    case.reset_runs.append((coefficients, CTL_RESET_TAG))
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


# HAS_FREE AGAINST STORES
# Page 0 is stored alone and freed again many times while the bench moves a HAS_FREE
# of all ones around its store. Pages 1 to 3 then fill slots 0 to 2, a GF run starts,
# HAS_FREE of all ones is written during it, and page 4 is stored before the run ends.
# Page 4 then fills every other slot, each time during a run of its own.

HAS_FREE_RUN_TAG = 0x3D
HAS_FREE_UNIT_TAG = 0x3E
ALL_SLOTS = 0xFFFFFFFF


def case_has_free():
    case = Case("has_free", 112, title="E6-B pages stored while HAS_FREE writes of all ones reach the core.")
    for channel in (4, 11, 26, 38, 55):
        add(case, describe(E6B, channel), case.galileo(E6B, channel, sigma=0.5))
    packets = [packet_beats for _, _, packet_beats, _ in ndec_model.split_packets(case.beats)]
    model = case.run_model([])
    rng = case.rng
    states = []
    reads = []
    notes = []

    # page 0 alone, once for every trial of the bench
    model.receive(packets[0])
    reads.append(model.store.info_read())
    slot = model.pages[0].has_slot
    notes.append("Page 0 is stored in slot %d of an empty store, and HAS_INFO then reads %08X." % (slot, reads[0]))

    # a free is applied before a store of the same core cycle
    for title, free_first in (("in the store's cycle or earlier", True), ("one cycle after the store", False)):
        trial = has.HasStore()
        if free_first:
            trial.free(ALL_SLOTS)
        trial.offer(model.pages[0].has_header, [0] * has.PAGE_WORDS)
        if not free_first:
            trial.free(ALL_SLOTS)
        notes.append("HAS_FREE 0x%08X reaching the core %s leaves HAS_USED 0x%08X." % (ALL_SLOTS, title, trial.used_mask))
    model.store.free(ALL_SLOTS)

    # pages 1 to 3, then a run with HAS_FREE held while page 4 is stored
    for index in (1, 2, 3):
        model.receive(packets[index])
    states.append(model.store.used_mask)
    run_coefficients = [rng.randrange(1, 256) if s < 3 else 0 for s in range(has.SLOTS)]
    run_message = model.gf_run(run_coefficients, HAS_FREE_RUN_TAG)
    model.store.start_run()
    held = model.store.free(ALL_SLOTS)
    model.receive(packets[4])
    states.append(model.store.used_mask)
    model.store.end_run()
    states.append(model.store.used_mask)
    while model.store.fifo:
        reads.append(model.store.info_read())

    # page 4 read back through a unit row
    unit = [0] * has.SLOTS
    unit[model.pages[4].has_slot] = 1
    unit_message = model.gf_run(unit, HAS_FREE_UNIT_TAG)
    _, words = ndec_model.has_payload(model.pages[4].bits)
    assert unit_message[1:] == words
    assert held == states[0] and states[2] == 1 << model.pages[4].has_slot

    notes.append("Pages 1 to 3 fill slots 0 to 2 (HAS_USED 0x%08X). A GF run (tag 0x%02X) starts, HAS_FREE 0x%08X is "
                 "written during it and held for slots 0x%08X, and page 4 is stored in slot %d before the run ends "
                 "(HAS_USED 0x%08X). After the run HAS_USED is 0x%08X."
                 % (states[0], HAS_FREE_RUN_TAG, ALL_SLOTS, held, model.pages[4].has_slot, states[1], states[2]))
    notes.append("A second run (tag 0x%02X) with coefficient 1 for slot %d returns the HAS words of page 4."
                 % (HAS_FREE_UNIT_TAG, model.pages[4].has_slot))

    # every free slot filled during its own run, then one held free of all slots
    filled = []
    while model.store.used_mask != ALL_SLOTS:
        model.store.start_run()
        assert model.store.free(ALL_SLOTS & ~model.store.used_mask) == 0
        model.receive(packets[4])
        model.store.end_run()
        filled.append(model.pages[-1].has_slot)
        states.append(model.store.used_mask)
        reads.append(model.store.info_read())
    model.store.start_run()
    held = model.store.free(ALL_SLOTS)
    model.store.end_run()
    states.append(model.store.used_mask)
    notes.append("Page 4 is then stored %d more times, each time during a GF run in which HAS_FREE is written for every "
                 "slot that holds no page. It fills slots %s and every one is kept. A last run holds HAS_FREE 0x%08X "
                 "for slots 0x%08X, and HAS_USED is 0x%08X after it."
                 % (len(filled), ", ".join(str(slot) for slot in filled), ALL_SLOTS, held, model.store.used_mask))
    notes.append("HAS_INFO reads: " + ", ".join("%08X" % value for value in reads) + ".")
    return case, model, [(run_coefficients, HAS_FREE_RUN_TAG), (unit, HAS_FREE_UNIT_TAG)], \
        [run_message, unit_message], states, reads, notes


def write_has_free():
    case, model, runs, gf_messages, states, reads, notes = case_has_free()
    prefix = os.path.join(CASES, case.name)
    page_messages = [words for source, words in model.messages if source != ndec_model.SOURCE_GF]
    assert all(words == page_messages[4] for words in page_messages[5:])
    page_messages = page_messages[:5]
    write_lines(prefix + ".sym", sym_lines(case.beats))
    write_lines(prefix + ".msg", msg_lines(page_messages))
    write_lines(prefix + "_gf.msg", msg_lines(gf_messages))
    gf_lines = []
    for coefficients, tag in runs:
        gf_lines += ["%08X" % value for value in has.coefficient_registers(coefficients)]
        gf_lines.append("%08X" % ((tag << 8) | 1))
    write_lines(prefix + ".gf", gf_lines + [WORD_END])
    write_lines(prefix + ".info", ["%08X" % value for value in reads] + [WORD_END])
    write_lines(prefix + ".state", ["%08X" % value for value in states] + [WORD_END])
    case.notes += notes
    write_lines(prefix + ".txt", listing(case, model))

    assert read_sym(prefix + ".sym") == case.beats
    assert read_msg(prefix + ".msg") == page_messages
    assert read_msg(prefix + "_gf.msg") == gf_messages
    for page, bits in zip(model.pages, case.sent):
        assert page.bits == bits and page.crc_ok
    return case, model


# WRITING AND CHECKING

def gf_run_text(runs):
    return "; ".join("0x%02X: %s" % (tag, " ".join("%08X" % v for v in has.coefficient_registers(c))) for c, tag in runs)


def write_gf_runs(prefix, model, runs):
    gf_lines = []
    gf_messages = []
    for coefficients, tag in runs:
        gf_lines += ["%08X" % value for value in has.coefficient_registers(coefficients)]
        gf_lines.append("%08X" % ((tag << 8) | 1))
        gf_messages.append(model.gf_run(coefficients, tag))
    write_lines(prefix + ".gf", gf_lines + [WORD_END])
    write_lines(prefix + "_gf.msg", msg_lines(gf_messages))


def write_case(case):
    model = case.run_model()
    prefix = os.path.join(CASES, case.name)
    write_lines(prefix + ".sym", sym_lines(case.beats))
    page_messages = [words for source, words in model.messages]
    write_lines(prefix + ".msg", msg_lines(page_messages))

    if case.gf_runs:
        write_gf_runs(prefix, model, case.gf_runs)
        reads = []
        while model.store.fifo:
            reads.append(model.store.info_read())
        write_lines(prefix + ".info", ["%08X" % value for value in reads] + [WORD_END])
        case.notes.append("HAS_INFO reads in FIFO order: " + ", ".join("%08X" % v for v in reads) + ".")
        case.notes.append("GF runs (tag, GF_COEF0..7): " + gf_run_text(case.gf_runs) + ".")
    if case.reset_runs:
        write_gf_runs(prefix + "_reset", model, case.reset_runs)
        case.notes.append("GF runs that a ctl reset crosses, each the row that GF_COEF0..7 held at its start "
                          "(has_reset.gf, has_reset_gf.msg): " + gf_run_text(case.reset_runs) + ".")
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

    for suffix, runs in (("", case.gf_runs), ("_reset", case.reset_runs)):
        if not runs:
            continue
        gf_expected = read_msg(prefix + suffix + "_gf.msg")
        assert len(gf_expected) == len(runs)
        for (coefficients, tag), words in zip(runs, gf_expected):
            payload = [0] * 14
            for slot, page in enumerate(p for p in fresh.pages if p.has_slot is not None):
                _, page_words = ndec_model.has_payload(page.bits)
                for w in range(14):
                    payload[w] ^= has.gf_word(coefficients[slot], page_words[w])
            header = ndec_model.decode_header(words[0])
            assert words[1:] == payload and header["tag"] == tag and header["crc_ok"] == 1


def main():
    os.makedirs(CASES, exist_ok=True)
    cases = [case_inav(), case_fnav(), case_e6b(), case_leo(0, 104), case_leo(1, 105), case_leo(2, 106),
             case_leo_full(), case_has(), case_malformed(), case_workload()]
    for case in cases:
        model = write_case(case)
        words = sum(len(words) for _, words in model.messages)
        print("%-10s %4d beats  %2d pages  %2d messages  %4d words  page_errors %d"
              % (case.name, len(case.beats), len(model.pages), len(model.messages), words, model.page_errors))
    case, model = write_has_free()
    print("%-10s %4d beats  %2d pages  %2d messages  HAS_USED 0x%08X at the end"
          % (case.name, len(case.beats), len(model.pages), len(model.messages), model.store.used_mask))
    return 0


if __name__ == "__main__":
    sys.exit(main())
