TAIL = 6
WINDOW = 40
DEPTH = 40
METRIC_MODULO = 512
INITIAL_OTHER = 64


def parity(value):
    return bin(value).count("1") & 1


def branch_symbols(state, bit):
    register = (bit << 6) | state
    first = parity(register & 0o171)
    second = 1 - parity(register & 0o133)
    return first, second


def encode(bits):
    """Coded bits of one part; the six zero tail bits are appended here."""
    state = 0
    coded = []
    for bit in list(bits) + [0] * TAIL:
        coded += branch_symbols(state, bit)
        state = (bit << 5) | (state >> 1)
    return coded


def branch_cost(symbol, coded_bit):
    return symbol + 8 if coded_bit else 7 - symbol


def smaller(a, b):
    return (a - b) % METRIC_MODULO >= 256


def forward(symbols):
    """Decisions of every step; bit j of decisions[t] is new state j's decision."""
    steps = len(symbols) // 2
    metrics = [0] + [INITIAL_OTHER] * 63
    table = [[branch_symbols(state, bit) for bit in (0, 1)] for state in range(64)]
    decisions = []
    for t in range(steps):
        s1 = symbols[2 * t]
        s2 = symbols[2 * t + 1]
        costs = {}
        for c1 in (0, 1):
            for c2 in (0, 1):
                costs[(c1, c2)] = branch_cost(s1, c1) + branch_cost(s2, c2)
        new = [0] * 64
        word = 0
        for j in range(64):
            k = j & 31
            bit = j >> 5
            even = (metrics[2 * k] + costs[table[2 * k][bit]]) % METRIC_MODULO
            odd = (metrics[2 * k + 1] + costs[table[2 * k + 1][bit]]) % METRIC_MODULO
            if smaller(odd, even):
                new[j] = odd
                word |= 1 << j
            else:
                new[j] = even
        metrics = new
        decisions.append(word)
    return decisions


def traceback(decisions, start_step, stop_step):
    """Bits of steps stop_step..start_step, from state 0 after start_step."""
    state = 0
    bits = {}
    for t in range(start_step, stop_step - 1, -1):
        decision = (decisions[t] >> state) & 1
        bits[t] = state >> 5
        state = ((state << 1) & 63) | decision
    return bits


def decode(symbols):
    """Data bits (tail removed) of one part from its 2N soft symbols."""
    decisions = forward(symbols)
    steps = len(decisions)
    out = [0] * (steps - TAIL)
    k = 0
    while True:
        end = WINDOW * (k + 1) + DEPTH - 1
        first = WINDOW * k
        if end < steps - 1:
            bits = traceback(decisions, end, first)
            for t in range(first, first + WINDOW):
                out[t] = bits[t]
            k += 1
        else:
            bits = traceback(decisions, steps - 1, first)
            for t in range(first, steps - TAIL):
                out[t] = bits[t]
            return out
