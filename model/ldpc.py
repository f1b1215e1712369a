import functools

import ldpc_codes
from ldpc_codes import CIRCULANT, MAX_ITERATIONS, WRITE_DELAY

APP_LIMIT = 127
CHECK_LIMIT = 31


def saturate(value, limit):
    return max(-limit, min(limit, value))


def code_for_rate(rate):
    return ldpc_codes.codes()[rate]


# ENCODER

@functools.lru_cache(maxsize=None)
def _parity_solver(rate):
    """Row-reduced parity part, as pivot rows over [parity | info syndrome]."""
    code = code_for_rate(rate)
    parity_bits = code.layer_count * CIRCULANT
    first = code.k
    rows = []
    for check, bits in code.check_rows():
        parity = 0
        for bit in bits:
            if bit >= first:
                parity |= 1 << (bit - first)
        rows.append((parity, 1 << check))
    # Gauss-Jordan elimination tracking row combinations
    pivots = []
    used = [False] * len(rows)
    for column in range(parity_bits):
        pick = None
        for index, (parity, _) in enumerate(rows):
            if not used[index] and (parity >> column) & 1:
                pick = index
                break
        if pick is None:
            raise ValueError("parity part is singular")
        used[pick] = True
        pivot_parity, pivot_combo = rows[pick]
        for index, (parity, combo) in enumerate(rows):
            if index != pick and (parity >> column) & 1:
                rows[index] = (parity ^ pivot_parity, combo ^ pivot_combo)
        pivots.append(pick)
    # parity bit j equals the XOR of the info syndromes of the checks in combo j
    return [rows[pick][1] for pick in pivots]


def encode(rate, info_bits):
    code = code_for_rate(rate)
    assert len(info_bits) == code.k
    syndrome = 0
    for check, bits in code.check_rows():
        value = 0
        for bit in bits:
            if bit < code.k:
                value ^= info_bits[bit]
        syndrome |= value << check
    parity = [bin(combo & syndrome).count("1") & 1 for combo in _parity_solver(rate)]
    return list(info_bits) + parity


def syndrome_ok(rate, codeword):
    code = code_for_rate(rate)
    for _, bits in code.check_rows():
        if sum(codeword[bit] for bit in bits) & 1:
            return False
    return True


# DECODER

class DecodeResult:
    def __init__(self, bits, iterations, converged, history):
        self.bits = bits              # hard decisions of all 384 bits
        self.iterations = iterations
        self.converged = converged
        self.history = history        # stop condition of each iteration run


def decode(rate, symbols, early_stop=True):
    code = code_for_rate(rate)
    app = [2 * s for s in symbols]
    checks = [[0] * CIRCULANT for _ in range(code.edges)]
    history = []
    converged = False
    iterations = 0
    for iteration in range(MAX_ITERATIONS):
        stop = True
        for index, layer in enumerate(code.layers):
            base = code.edge_base[index]
            for r in range(CIRCULANT):
                addresses = [column * CIRCULANT + (r + shift) % CIRCULANT for column, shift in layer]
                read = [app[a] for a in addresses]
                old = [0 if iteration == 0 else checks[base + p][r] for p in range(len(layer))]
                q = [saturate(v - o, APP_LIMIT) for v, o in zip(read, old)]

                magnitudes = [abs(v) for v in q]
                min1 = min(magnitudes)
                index1 = magnitudes.index(min1)
                min2 = min(magnitudes[:index1] + magnitudes[index1 + 1:])
                sign = 0
                for v in q:
                    sign ^= v < 0

                hard_parity = 0
                for v in read:
                    hard_parity ^= v < 0
                if hard_parity:
                    stop = False

                for p, a in enumerate(addresses):
                    m = min2 if p == index1 else min1
                    magnitude = min(max(m - 1, 0), CHECK_LIMIT)
                    negative = sign ^ (q[p] < 0)
                    new_check = -magnitude if negative else magnitude
                    new_app = saturate(q[p] + new_check, APP_LIMIT)
                    if (new_app < 0) != (read[p] < 0):
                        stop = False
                    checks[base + p][r] = new_check
                    app[a] = new_app
        iterations = iteration + 1
        history.append(stop)
        converged = stop
        if stop and early_stop:
            break
    bits = [1 if v < 0 else 0 for v in app]
    return DecodeResult(bits, iterations, converged, history)


# SCHEDULE

def schedule(rate, iterations):
    """Start cycle of every layer and the decode length, from the first read of iteration 0.

    Returns (starts, cycles) where starts[i][l] is the first read of layer l in
    iteration i and cycles is one past the last write of the last iteration.
    """
    code = code_for_rate(rate)
    starts = []
    outstanding = {}
    begin = 0
    for _ in range(iterations):
        layer_starts, end, outstanding = ldpc_codes.schedule_iteration(code.layers, begin, outstanding)
        starts.append(layer_starts)
        begin = end
    return starts, begin


def figure_estimate(rate, iterations):
    _, cycles = schedule(rate, iterations)
    return ldpc_codes.LOAD_CYCLES + cycles + ldpc_codes.OUTPUT_CYCLES


def write_cycle(start, degree, position):
    return start + degree + WRITE_DELAY + position


def main(arguments):
    rate = int(arguments[0]) if arguments else 0
    iterations = int(arguments[1]) if len(arguments) > 1 else MAX_ITERATIONS
    code = code_for_rate(rate)
    starts, cycles = schedule(rate, iterations)
    for iteration, layer_starts in enumerate(starts):
        for index, start in enumerate(layer_starts):
            print("iteration %d layer %2d degree %2d start %4d last write %4d"
                  % (iteration, index, code.degrees[index], start,
                     write_cycle(start, code.degrees[index], code.degrees[index] - 1)))
    print("decode cycles %d" % cycles)


if __name__ == "__main__":
    import sys
    main(sys.argv[1:])
