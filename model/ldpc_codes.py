import functools
import itertools
import os
import random
import sys

CIRCULANT = 16
COLUMNS = 24
CODEWORD_BITS = CIRCULANT * COLUMNS
MAX_ITERATIONS = 10
WRITE_DELAY = 6
LOAD_CYCLES = 192
OUTPUT_CYCLES = 30
SEED = 20240611

RATE_NAMES = {0: "1/2", 1: "2/3", 2: "3/4"}
RATE_LAYERS = {0: 12, 1: 8, 2: 6}

# Column degrees of the information part; the parity part has degree 2 except
# one column of degree 3, which makes its base matrix nonsingular mod 2.
INFO_DEGREES = {
    0: [5] * 7 + [4] * 5,
    1: [3] * 16,
    2: [3] * 18,
}
TRIALS = {0: 60, 1: 60, 2: 60}


class Code:
    def __init__(self, rate, layers):
        self.rate = rate
        self.layers = layers                        # list of [(column, shift), ...] in read order
        self.layer_count = len(layers)
        self.info_columns = COLUMNS - self.layer_count
        self.k = CIRCULANT * self.info_columns
        self.degrees = [len(layer) for layer in layers]
        self.edge_base = list(itertools.accumulate([0] + self.degrees[:-1]))
        self.edges = sum(self.degrees)

    @property
    def name(self):
        return RATE_NAMES[self.rate]

    def column_degrees(self):
        counts = [0] * COLUMNS
        for layer in self.layers:
            for column, _ in layer:
                counts[column] += 1
        return counts

    def check_rows(self):
        """Bit-level H as a list of (check index, [bit indices])."""
        rows = []
        for index, layer in enumerate(self.layers):
            for r in range(CIRCULANT):
                bits = [column * CIRCULANT + (r + shift) % CIRCULANT for column, shift in layer]
                rows.append((index * CIRCULANT + r, bits))
        return rows


# GF(2) HELPERS

def gf2_rank(rows):
    pivots = {}
    rank = 0
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top in pivots:
                row ^= pivots[top]
            else:
                pivots[top] = row
                rank += 1
                break
    return rank


def parity_rank(code):
    first = code.info_columns * CIRCULANT
    rows = []
    for _, bits in code.check_rows():
        word = 0
        for bit in bits:
            if bit >= first:
                word |= 1 << (bit - first)
        rows.append(word)
    return gf2_rank(rows)


def has_four_cycle(layers):
    shifts = [dict(layer) for layer in layers]
    for i, j in itertools.combinations(range(len(layers)), 2):
        common = sorted(set(shifts[i]) & set(shifts[j]))
        differences = [(shifts[i][c] - shifts[j][c]) % CIRCULANT for c in common]
        if len(differences) != len(set(differences)):
            return True
    return False


# SCHEDULE

def schedule_iteration(layers, start=0, outstanding=None):
    """Start cycle of each layer of one iteration and the cycle after its last write.

    outstanding maps a column to the cycle of its last write issued so far.
    """
    outstanding = dict(outstanding or {})
    starts = []
    previous_start = None
    previous_degree = None
    last_write = start - 1
    for index, layer in enumerate(layers):
        degree = len(layer)
        if index == 0:
            begin = max(start, last_write + 1)
        else:
            begin = max(previous_start + previous_degree,
                        previous_start + 2 * previous_degree - degree)
        for position, (column, _) in enumerate(layer):
            if column in outstanding:
                begin = max(begin, outstanding[column] + 1 - position)
        for position, (column, _) in enumerate(layer):
            write = begin + degree + WRITE_DELAY + position
            outstanding[column] = write
            last_write = max(last_write, write)
        starts.append(begin)
        previous_start = begin
        previous_degree = degree
    return starts, last_write + 1, outstanding


def iteration_figures(layers):
    """Steady-state waits before each layer and cycles per iteration."""
    starts, end, _ = schedule_iteration(layers)
    degrees = [len(layer) for layer in layers]
    waits = [end - (starts[-1] + degrees[-1])]
    for index in range(1, len(layers)):
        waits.append(starts[index] - starts[index - 1] - degrees[index - 1])
    return waits, end


def rate_half_estimate(code):
    _, cycles = iteration_figures(code.layers)
    return LOAD_CYCLES + MAX_ITERATIONS * cycles + OUTPUT_CYCLES


# DESIGN SEARCH

def row_targets(layer_count, edges):
    low = edges // layer_count
    extra = edges - low * layer_count
    return [low] * (layer_count - extra) + [low + 1] * extra


def parity_rows(rng, layer_count):
    """Dual-diagonal parity part over a shuffled row order.

    Parity column j > 0 joins rows order[j-1] and order[j], column 0 joins the
    first, middle and last row of the order. The shuffle keeps the two rows of a
    column apart in layer order, so consecutive layers share no parity column.
    """
    rows = list(range(layer_count))
    while True:
        rng.shuffle(rows)
        if all(abs(a - b) >= 2 for a, b in zip(rows, rows[1:])):
            break
    middle = layer_count // 2
    parity = [tuple(sorted((rows[0], rows[middle], rows[-1])))]
    for j in range(1, layer_count):
        parity.append(tuple(sorted((rows[j - 1], rows[j]))))
    return parity


def build_support(rng, layer_count, info_degrees):
    info_columns = COLUMNS - layer_count
    parity = parity_rows(rng, layer_count)
    edges = sum(info_degrees) + sum(len(rows) for rows in parity)
    capacity = row_targets(layer_count, edges)
    pair_use = {}
    support = [None] * COLUMNS
    for index, rows in enumerate(parity):
        support[info_columns + index] = rows
        for r in rows:
            capacity[r] -= 1
        for pair in itertools.combinations(rows, 2):
            pair_use[pair] = pair_use.get(pair, 0) + 1
    if min(capacity) < 0:
        return None

    columns = list(range(info_columns))
    rng.shuffle(columns)
    columns.sort(key=lambda c: -info_degrees[c])
    for column in columns:
        degree = info_degrees[column]
        best = []
        best_cost = None
        for rows in itertools.combinations(range(layer_count), degree):
            if any(capacity[r] == 0 for r in rows):
                continue
            cost = 0.0
            for a, b in itertools.combinations(rows, 2):
                gap = b - a
                if gap == 1:
                    cost += 20
                elif gap == 2:
                    cost += 2
                cost += 0.5 * pair_use.get((a, b), 0)
            # keep room in every row for what follows
            cost -= 0.3 * sum(capacity[r] for r in rows)
            if best_cost is None or cost < best_cost - 1e-9:
                best_cost = cost
                best = [rows]
            elif abs(cost - best_cost) < 1e-9:
                best.append(rows)
        if not best:
            return None
        rows = rng.choice(best)
        for r in rows:
            capacity[r] -= 1
        for pair in itertools.combinations(rows, 2):
            pair_use[pair] = pair_use.get(pair, 0) + 1
        support[column] = rows
    return support


def parity_support_nonsingular(support, layer_count):
    info_columns = COLUMNS - layer_count
    rows = []
    for r in range(layer_count):
        word = 0
        for index in range(layer_count):
            if r in support[info_columns + index]:
                word |= 1 << index
        rows.append(word)
    return gf2_rank(rows) == layer_count


def assign_shifts(rng, support, layer_count):
    for _ in range(200):
        shifts = [dict() for _ in range(layer_count)]
        order = list(range(COLUMNS))
        rng.shuffle(order)
        failed = False
        for column in order:
            for row in support[column]:
                allowed = []
                for value in range(CIRCULANT):
                    clash = False
                    for other_row, value_other in ((r, shifts[r][column]) for r in support[column]
                                                   if column in shifts[r]):
                        for other_column, shift_here in shifts[row].items():
                            if other_column in shifts[other_row]:
                                if (value - value_other - shift_here + shifts[other_row][other_column]) % CIRCULANT == 0:
                                    clash = True
                                    break
                        if clash:
                            break
                    if not clash:
                        allowed.append(value)
                if not allowed:
                    failed = True
                    break
                shifts[row][column] = rng.choice(allowed)
            if failed:
                break
        if not failed:
            return shifts
    return None


def order_key(layers):
    waits, cycles = iteration_figures(layers)
    return (cycles, sum(waits[1:]))


def choose_read_orders(shift_rows):
    layer_count = len(shift_rows)
    sets = [set(row) for row in shift_rows]
    layers = []
    for index in range(layer_count):
        following = sets[index + 1] if index + 1 < layer_count else set()
        preceding = sets[index - 1] if index > 0 else set()

        def rank(column):
            if column in following and column not in preceding:
                return (0, column)
            if column in preceding:
                return (2, column)
            return (1, column)
        layers.append([(c, shift_rows[index][c]) for c in sorted(sets[index], key=rank)])

    # pairwise swaps inside each layer while the schedule improves
    best = order_key(layers)
    improved = True
    while improved:
        improved = False
        for index in range(layer_count):
            degree = len(layers[index])
            for a, b in itertools.combinations(range(degree), 2):
                trial = list(layers[index])
                trial[a], trial[b] = trial[b], trial[a]
                candidate = layers[:index] + [trial] + layers[index + 1:]
                key = order_key(candidate)
                if key < best:
                    best = key
                    layers = candidate
                    improved = True
    return layers


def design_code(rate):
    layer_count = RATE_LAYERS[rate]
    rng = random.Random(SEED + rate)
    best = None
    best_key = None
    trials = 0
    while trials < TRIALS[rate]:
        support = build_support(rng, layer_count, INFO_DEGREES[rate])
        if support is None or not parity_support_nonsingular(support, layer_count):
            continue
        shift_rows = assign_shifts(rng, support, layer_count)
        if shift_rows is None:
            continue
        trials += 1
        layers = choose_read_orders(shift_rows)
        shared = sum(len(set(dict(a)) & set(dict(b))) for a, b in zip(layers, layers[1:]))
        key = order_key(layers) + (shared,)
        if best_key is None or key < best_key:
            best_key = key
            best = layers
        if key[1] == 0:
            break
    code = Code(rate, best)
    assert parity_rank(code) == layer_count * CIRCULANT
    assert not has_four_cycle(code.layers)
    assert max(code.degrees) <= 16
    return code


@functools.lru_cache(maxsize=None)
def codes():
    return {rate: design_code(rate) for rate in RATE_NAMES}


# OUTPUT FILES

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def emit_rst(all_codes):
    lines = [".. Generated by model/ldpc_codes.py; do not edit.", ""]
    half = all_codes[0]
    lines.append(
        "Each code is listed layer by layer in the order the decoder processes them. A column entry "
        "``c:s`` is block column c with circulant shift s, in the order the layer reads them, and the "
        "CHK address of a circulant is its running index over this list. The wait is the number of idle "
        "read cycles before the layer's first read in steady state, and for the first layer it includes "
        "the wait for the previous iteration's last write.")
    lines.append("")
    for rate, code in all_codes.items():
        waits, cycles = iteration_figures(code.layers)
        column_degrees = code.column_degrees()
        title = "Rate %s" % code.name
        lines += [title, "~" * len(title), ""]
        info_degrees = sorted(set(column_degrees[:code.info_columns]))
        parity_degrees = sorted(set(column_degrees[code.info_columns:]))
        lines.append(
            "%d layers, %d nonzero circulants, k = %d. Information columns 0 to %d have degree %s, parity "
            "columns %d to 23 degree %s. The code has no 4-cycle. One iteration takes %d cycles."
            % (code.layer_count, code.edges, code.k, code.info_columns - 1,
               " or ".join(str(d) for d in info_degrees), code.info_columns,
               " or ".join(str(d) for d in parity_degrees), cycles))
        lines.append("")
        rows = []
        for index, layer in enumerate(code.layers):
            rows.append((index, len(layer), code.edge_base[index], waits[index],
                         " ".join("%d:%d" % (c, s) for c, s in layer)))
        lines += rst_table(("Layer", "Degree", "First edge", "Wait", "Columns in read order"), rows)
        lines.append("")
    estimate = rate_half_estimate(half)
    _, cycles = iteration_figures(half.layers)
    lines.append("Rate-1/2 estimate")
    lines.append("~~~~~~~~~~~~~~~~~")
    lines.append("")
    lines.append(
        "With all ten iterations a rate-1/2 codeword takes about %d cycles: %d to load, 10 x %d to "
        "decode and about %d to write the message, against the limit of 2,000. The model's schedule "
        "gives the exact figure for each test case." % (estimate, LOAD_CYCLES, cycles, OUTPUT_CYCLES))
    lines.append("")
    return "\n".join(lines)


def emit_rom(all_codes):
    lines = [
        "// LEO code tables, generated by model/ldpc_codes.py; do not edit.",
        "module ndec_ldpc_code_rom (",
        "  input  logic [1:0] rate,      // 0 rate 1/2, 1 rate 2/3, 2 rate 3/4",
        "  input  logic [3:0] layer,     // 0 .. layers-1",
        "  input  logic [3:0] position,  // read position 0 .. degree-1",
        "  output logic [3:0] layers,    // 12, 8 or 6 (0 for rate 3)",
        "  output logic [4:0] degree,    // degree of this layer",
        "  output logic [4:0] column,    // block column read at this position",
        "  output logic [3:0] shift,     // circulant shift: check r joins bit (r + shift) mod 16",
        "  output logic [6:0] chk_address // CHK address: running index of this circulant over the code's layers in order",
        ");",
        "",
        "  // LAYER COUNT AND DEGREE",
        "  always_comb begin",
        "    layers = 4'd0;",
        "    degree = 5'd0;",
        "    case (rate)",
    ]
    for rate, code in all_codes.items():
        lines.append("      2'd%d: begin" % rate)
        lines.append("        layers = 4'd%d;" % code.layer_count)
        lines.append("        case (layer)")
        for index, layer in enumerate(code.layers):
            lines.append("          4'd%d: degree = 5'd%d;" % (index, len(layer)))
        lines.append("          default: degree = 5'd0;")
        lines.append("        endcase")
        lines.append("      end")
    lines += [
        "      default: begin",
        "        layers = 4'd0;",
        "        degree = 5'd0;",
        "      end",
        "    endcase",
        "  end",
        "",
        "  // COLUMN, SHIFT AND EDGE",
        "  always_comb begin",
        "    column = 5'd0;",
        "    shift = 4'd0;",
        "    chk_address = 7'd0;",
        "    case ({rate, layer, position})",
    ]
    for rate, code in all_codes.items():
        for index, layer in enumerate(code.layers):
            for position, (column, shift) in enumerate(layer):
                key = (rate << 8) | (index << 4) | position
                lines.append("      10'h%03x: begin column = 5'd%d; shift = 4'd%d; chk_address = 7'd%d; end"
                             % (key, column, shift, code.edge_base[index] + position))
    lines += [
        "      default: begin",
        "        column = 5'd0;",
        "        shift = 4'd0;",
        "        chk_address = 7'd0;",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def summary(all_codes):
    lines = []
    for rate, code in all_codes.items():
        waits, cycles = iteration_figures(code.layers)
        lines.append("rate %s: %d layers, %d circulants, row degrees %s, column degrees %s, waits %s, %d cycles/iteration"
                     % (code.name, code.layer_count, code.edges, code.degrees, code.column_degrees(),
                        waits, cycles))
    lines.append("rate 1/2 estimate with 10 iterations: %d cycles (load %d, output %d)"
                 % (rate_half_estimate(all_codes[0]), LOAD_CYCLES, OUTPUT_CYCLES))
    return "\n".join(lines)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    all_codes = codes()
    with open(os.path.join(root, "doc", "ldpc_codes.inc"), "w") as handle:
        handle.write(emit_rst(all_codes))
    with open(os.path.join(root, "rtl", "ndec_ldpc_code_rom.sv"), "w") as handle:
        handle.write(emit_rom(all_codes))
    print(summary(all_codes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
