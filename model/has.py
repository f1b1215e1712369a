GF_POLY = 0x11D
SLOTS = 32
PAGE_WORDS = 14
FIFO_DEPTH = 8
DUMMY_HEADER = 0xAF3BC3
COUNTER_LIMIT = 0xFFFF


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
    return product


def gf_word(coefficient, word):
    result = 0
    for byte in range(4):
        result |= gf_mul(coefficient, (word >> (8 * byte)) & 0xFF) << (8 * byte)
    return result


def is_has_header(header):
    return header != DUMMY_HEADER and (header >> 22) != 3


class HasStore:
    def __init__(self):
        self.pages = [[0] * PAGE_WORDS for _ in range(SLOTS)]
        self.used = [False] * SLOTS
        self.fifo = []
        self.drops = 0
        self.page_events = 0
        self.drop_events = 0
        self.running = False
        self.held = 0

    @property
    def used_mask(self):
        return sum(1 << slot for slot in range(SLOTS) if self.used[slot])

    def offer(self, header, words):
        """A good E6-B page with store enabled; returns the slot or None when dropped."""
        if not is_has_header(header):
            return None
        free = [slot for slot in range(SLOTS) if not self.used[slot]]
        if not free or len(self.fifo) >= FIFO_DEPTH:
            self.drops = min(self.drops + 1, COUNTER_LIMIT)
            self.drop_events += 1
            return None
        slot = free[0]
        self.pages[slot] = list(words)
        self.used[slot] = True
        self.fifo.append((slot, header))
        self.page_events += 1
        return slot

    def info_read(self):
        """HAS_INFO read: head entry with valid bit, removing it; 0 when empty."""
        if not self.fifo:
            return 0
        slot, header = self.fifo.pop(0)
        return (1 << 31) | (slot << 24) | header

    def free(self, mask):
        """HAS_FREE as it reaches the core: takes the slots of mask that hold a page now."""
        taken = mask & self.used_mask

        # A run holds the slots taken here, so a page stored before it ends keeps its slot.
        if self.running:
            self.held |= taken
        else:
            self.release(taken)
        return taken

    def release(self, mask):
        for slot in range(SLOTS):
            if (mask >> slot) & 1:
                self.used[slot] = False

    def start_run(self):
        self.running = True

    def end_run(self):
        """The run's message is complete: held frees take effect."""
        self.running = False
        self.release(self.held)
        self.held = 0

    def gf_run(self, coefficients):
        """Fourteen result words of one decoding-matrix row (32 coefficients)."""
        result = []
        for w in range(PAGE_WORDS):
            accumulator = 0
            for slot in range(SLOTS):
                if coefficients[slot]:
                    accumulator ^= gf_word(coefficients[slot], self.pages[slot][w])
            result.append(accumulator)
        return result


def coefficient_registers(coefficients):
    """GF_COEF0..7 values: slot 4n + b in GF_COEFn[8b+7:8b]."""
    registers = []
    for n in range(8):
        value = 0
        for b in range(4):
            value |= coefficients[4 * n + b] << (8 * b)
        registers.append(value)
    return registers
