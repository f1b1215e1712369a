import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crc
import has
import ldpc
import ldpc_codes
import ndec_model
import tx
import viterbi
from ndec_model import INAV, FNAV, E6B, LEO

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RATES = [c % 4 for c in range(64)]


def page_beats(rng, signal_type, channel, sigma=0.0, header=None):
    rate = RATES[channel] % 3 if signal_type == LEO else None
    if signal_type == INAV:
        bits = tx.inav_bits(rng)
    elif signal_type == FNAV:
        bits = tx.fnav_bits(rng)
    elif signal_type == E6B:
        bits = tx.e6b_bits(rng, tx.random_has_header(rng) if header is None else header)
    else:
        bits = tx.leo_bits(rng, rate)
    coded = tx.encode_page(signal_type, bits, rate)
    symbols = tx.channel(rng, coded, sigma)
    return bits, coded, symbols, tx.beats(signal_type, channel, symbols)


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc.crc24q_bytes(b"123456789"), 0xCDE703)

    def test_remainder_zero(self):
        rng = random.Random(1)
        for length in (196, 214, 462, 168):
            data = tx.random_bits(rng, length)
            self.assertEqual(crc.crc24q(data + crc.crc_bits(data)), 0)


class GfTest(unittest.TestCase):
    def test_identities(self):
        self.assertEqual(has.gf_mul(2, 0x80), 0x1D)
        for a in range(256):
            self.assertEqual(has.gf_mul(a, 1), a)
            self.assertEqual(has.gf_mul(a, 0), 0)
            self.assertEqual(has.gf_mul(a, 2), has.gf_mul(2, a))
        rng = random.Random(2)
        for _ in range(200):
            a, b, c = (rng.randrange(256) for _ in range(3))
            self.assertEqual(has.gf_mul(a, b ^ c), has.gf_mul(a, b) ^ has.gf_mul(a, c))
            self.assertEqual(has.gf_mul(has.gf_mul(a, b), c), has.gf_mul(a, has.gf_mul(b, c)))

    def test_inverses(self):
        for a in range(1, 256):
            self.assertEqual(sum(has.gf_mul(a, b) == 1 for b in range(1, 256)), 1)

    def test_row_of_unit_vector(self):
        store = has.HasStore()
        words = list(range(100, 114))
        slot = store.offer(0x123456, words)
        coefficients = [0] * 32
        coefficients[slot] = 1
        self.assertEqual(store.gf_run(coefficients), words)


class HasStoreTest(unittest.TestCase):
    def test_slots_fifo_and_drops(self):
        store = has.HasStore()
        self.assertIsNone(store.offer(has.DUMMY_HEADER, [0] * 14))
        self.assertIsNone(store.offer(0xC00001, [0] * 14))
        slots = [store.offer(0x100000 + n, [n] * 14) for n in range(9)]
        self.assertEqual(slots, list(range(8)) + [None])
        self.assertEqual(store.drops, 1)
        self.assertEqual(store.info_read(), (1 << 31) | 0x100000)
        store.free(0b101)
        self.assertEqual(store.offer(0x200000, [0] * 14), 0)
        self.assertEqual(store.used_mask, 0xFB)
        while store.fifo:
            store.info_read()
        self.assertEqual(store.info_read(), 0)

    def test_free_takes_used_slots_only(self):
        store = has.HasStore()
        for n in range(3):
            store.offer(0x100000 + n, [n] * 14)
        self.assertEqual(store.free(0xFFFF_FFF6), 0b110)
        self.assertEqual(store.used_mask, 0b001)
        self.assertEqual(store.free(0xFFFF_FFFE), 0)

        # store in the free's cycle, then one cycle after it
        self.assertEqual(store.free(0b010), 0)
        self.assertEqual(store.offer(0x200000, [0] * 14), 1)
        self.assertEqual(store.used_mask, 0b011)
        self.assertEqual(store.free(0b010), 0b010)
        self.assertEqual(store.used_mask, 0b001)
        self.assertEqual(len(store.fifo), 4)

    def test_free_held_during_run(self):
        store = has.HasStore()
        for n in range(3):
            store.offer(0x100000 + n, [n] * 14)
        store.start_run()
        self.assertEqual(store.free(0xFFFF_FFFF), 0b111)
        self.assertEqual(store.used_mask, 0b111)
        words = list(range(200, 214))
        self.assertEqual(store.offer(0x300000, words), 3)
        self.assertEqual(store.free(0b1_0000), 0)
        self.assertEqual(store.used_mask, 0b1111)
        store.end_run()
        self.assertEqual(store.used_mask, 0b1000)
        self.assertEqual(store.held, 0)
        self.assertEqual([store.info_read() & 0x1FFF_FFFF for _ in range(4)],
                         [0x100000, 0x1100001, 0x2100002, 0x3300000])
        coefficients = [0] * 32
        coefficients[3] = 1
        self.assertEqual(store.gf_run(coefficients), words)

        # a page stored during the run before the free reaches the core is taken by it
        store.start_run()
        self.assertEqual(store.offer(0x400000, [0] * 14), 0)
        self.assertEqual(store.free(0b0001), 0b0001)
        self.assertEqual(store.used_mask, 0b1001)
        store.end_run()
        self.assertEqual(store.used_mask, 0b1000)


class ViterbiTest(unittest.TestCase):
    def test_zero_input_symbols(self):
        self.assertEqual(viterbi.encode([0] * 4)[:8], [0, 1] * 4)

    def test_interleaver(self):
        received = list(range(8 * 61))
        decoder = ndec_model.deinterleave(received, 61)
        self.assertEqual(decoder[8 * 5 + 3], 61 * 3 + 5)
        self.assertEqual(ndec_model.interleave(decoder, 61), received)

    def test_clean_and_noisy_pages(self):
        rng = random.Random(3)
        for signal_type in (INAV, FNAV, E6B):
            for sigma in (0.0, 0.55):
                bits, coded, symbols, beats = page_beats(rng, signal_type, 1, sigma)
                model = ndec_model.Ndec(RATES)
                model.receive(beats)
                page = model.pages[0]
                self.assertEqual(page.bits, bits)
                self.assertTrue(page.crc_ok)
                if sigma:
                    self.assertGreater(tx.hard_errors(symbols, coded), 0)

    def test_corrupted_crc(self):
        rng = random.Random(4)
        bits = tx.fnav_bits(rng)
        bits[17] ^= 1
        symbols = tx.channel(rng, tx.encode_page(FNAV, bits), 0.0)
        model = ndec_model.Ndec(RATES)
        model.receive(tx.beats(FNAV, 2, symbols))
        self.assertEqual(model.pages[0].bits, bits)
        self.assertFalse(model.pages[0].crc_ok)
        header = ndec_model.decode_header(model.messages[0][1][0])
        self.assertEqual((header["crc_ok"], header["words"], header["channel"]), (0, 8, 2))


class LdpcTest(unittest.TestCase):
    def test_code_properties(self):
        for rate, code in ldpc_codes.codes().items():
            self.assertEqual(code.layer_count, ldpc_codes.RATE_LAYERS[rate])
            self.assertEqual(ldpc_codes.parity_rank(code), code.layer_count * 16)
            self.assertFalse(ldpc_codes.has_four_cycle(code.layers))
            self.assertLessEqual(max(code.degrees), 16)
            degrees = code.column_degrees()
            self.assertGreaterEqual(min(degrees), 2)
            self.assertGreaterEqual(min(degrees[:code.info_columns]), 3)
        self.assertEqual(ldpc_codes.codes()[0].edges, 80)

    def test_generated_files_current(self):
        all_codes = ldpc_codes.codes()
        with open(os.path.join(ROOT, "doc", "ldpc_codes.inc")) as handle:
            self.assertEqual(handle.read(), ldpc_codes.emit_rst(all_codes))
        with open(os.path.join(ROOT, "rtl", "ndec_ldpc_code_rom.sv")) as handle:
            self.assertEqual(handle.read(), ldpc_codes.emit_rom(all_codes))

    def test_encoder_systematic(self):
        rng = random.Random(5)
        for rate in (0, 1, 2):
            info = tx.leo_bits(rng, rate)
            codeword = ldpc.encode(rate, info)
            self.assertEqual(codeword[:len(info)], info)
            self.assertTrue(ldpc.syndrome_ok(rate, codeword))

    def test_clean_decode(self):
        rng = random.Random(6)
        for rate in (0, 1, 2):
            info = tx.leo_bits(rng, rate)
            codeword = ldpc.encode(rate, info)
            symbols = tx.channel(rng, codeword, 0.0)
            result = ldpc.decode(rate, symbols)
            self.assertEqual((result.iterations, result.converged, result.bits), (1, True, codeword))
            result = ldpc.decode(rate, symbols, early_stop=False)
            self.assertEqual((result.iterations, result.converged, result.bits), (10, True, codeword))

    def test_noisy_decode_corrects(self):
        rng = random.Random(7)
        for rate in (0, 1, 2):
            info = tx.leo_bits(rng, rate)
            codeword = ldpc.encode(rate, info)
            symbols = tx.channel(rng, codeword, 0.55)
            self.assertGreater(tx.hard_errors(symbols, codeword), 5)
            result = ldpc.decode(rate, symbols)
            self.assertEqual(result.bits, codeword)
            self.assertTrue(result.converged)
            self.assertGreater(result.iterations, 1)

    def test_saturation(self):
        symbols = [-8 if n % 3 == 0 else 7 for n in range(384)]
        result = ldpc.decode(0, symbols, early_stop=False)
        self.assertEqual(result.iterations, 10)
        self.assertEqual(len(result.bits), 384)

    def test_schedule_rules(self):
        for rate, code in ldpc_codes.codes().items():
            starts, cycles = ldpc.schedule(rate, 3)
            reads = {}
            writes = {}
            pending = {}
            previous = None
            for iteration, layer_starts in enumerate(starts):
                for index, start in enumerate(layer_starts):
                    layer = code.layers[index]
                    degree = len(layer)
                    for position, (column, _) in enumerate(layer):
                        cycle = start + position
                        self.assertNotIn(cycle, reads)
                        reads[cycle] = column
                        self.assertLess(pending.get(column, -1), cycle)
                        write = ldpc.write_cycle(start, degree, position)
                        self.assertNotIn(write, writes)
                        self.assertLessEqual(write - cycle, degree + 7)
                        writes[write] = column
                        pending[column] = write
                    if index == 0 and previous is not None:
                        self.assertGreater(start, previous)
                previous = max(writes)
            self.assertEqual(cycles, max(writes) + 1)
            _, per_iteration = ldpc_codes.iteration_figures(code.layers)
            self.assertEqual(cycles, 3 * per_iteration)


class PacketTest(unittest.TestCase):
    def test_malformed(self):
        rng = random.Random(8)
        stream = []
        _, _, _, beats = page_beats(rng, INAV, 1)
        stream += beats[:20]
        stream[-1] = stream[-1][:2] + (1,)
        good_bits, _, _, beats = page_beats(rng, FNAV, 2)
        stream += beats
        _, _, _, beats = page_beats(rng, FNAV, 2)
        stream += [b[:2] + (0,) for b in beats] + [(1, 0x42, 0), (2, 0x42, 1)]
        _, _, _, beats = page_beats(rng, LEO, 3)
        stream += beats
        model = ndec_model.Ndec(RATES)
        model.receive(stream)
        self.assertEqual(model.page_errors, 3)
        self.assertEqual(len(model.pages), 1)
        self.assertEqual(model.pages[0].bits, good_bits)

    def test_packing(self):
        words = ndec_model.pack_bits([1] + [0] * 31 + [0, 1])
        self.assertEqual(words, [0x80000000, 0x40000000])


if __name__ == "__main__":
    unittest.main()
