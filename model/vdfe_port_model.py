NUM_TAPS = 10
MAX_TAPS = 10
PAIRS = 4
SET_COUNT = 6
SET_WORDS = 21
COEF_WORDS = 128
NO_SET = 7

LOOKAHEAD_BASE = 0
TAP_BASE = 768
MATRIX_BASE = 1200
ORDER_BASE = 1272
COUNT_BASE = 1280

MATRIX_ENTRIES = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))

COMMAND_CYCLE = 0
COMMAND_SWITCH = 1
COMMAND_IDLE = 2
COMMAND_END = 15

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def level(v):
    return 128 * v - 960


def product(coef, v):
    total = 0
    for i in range(4):
        term = coef >> (5 - i)
        if (v >> i) & 1:
            total += term
        else:
            total -= term
    return total


def slicer(x):
    clipped = saturate(x, -1024, 1023)
    v = ((clipped + 1024) >> 7) & 15
    residual = saturate(x - level(v), -2048, 2047)
    return v, residual


class FeedbackSet:
    def __init__(self, order=(0, 1, 2, 3), lookahead=None, taps=None, matrix=None, count=0):
        self.order = tuple(order)
        if lookahead is None:
            lookahead = [[0] * 16 for _ in range(PAIRS)]
        self.lookahead = [list(row) for row in lookahead]

        # taps[k][t] for t = 2..10, entries 0 and 1 unused
        if taps is None:
            taps = [[0] * (MAX_TAPS + 1) for _ in range(PAIRS)]
        self.taps = [list(row) for row in taps]

        self.matrix = {entry: 0 for entry in MATRIX_ENTRIES}
        if matrix:
            self.matrix.update(matrix)
        self.count = count

    def to_words(self):
        vector = 0

        def put(position, width, value):
            nonlocal vector
            vector |= (value & ((1 << width) - 1)) << position

        for k in range(PAIRS):
            for v in range(16):
                put(LOOKAHEAD_BASE + 12 * (16 * k + v), 12, self.lookahead[k][v])
            for t in range(2, MAX_TAPS + 1):
                put(TAP_BASE + 12 * (9 * k + t - 2), 12, self.taps[k][t])
            put(ORDER_BASE + 2 * k, 2, self.order[k])
        for e, entry in enumerate(MATRIX_ENTRIES):
            put(MATRIX_BASE + 12 * e, 12, self.matrix[entry])
        put(COUNT_BASE, 4, self.count)

        return [(vector >> (64 * i)) & MASK64 for i in range(SET_WORDS)]

    @classmethod
    def from_words(cls, words):
        if len(words) != SET_WORDS:
            raise ValueError("a feedback set is %d words, got %d" % (SET_WORDS, len(words)))
        vector = 0
        for i, word in enumerate(words):
            vector |= (word & MASK64) << (64 * i)

        def field(position, width):
            return (vector >> position) & ((1 << width) - 1)

        def coef(position):
            return to_signed(field(position, 12), 12)

        lookahead = [[coef(LOOKAHEAD_BASE + 12 * (16 * k + v)) for v in range(16)] for k in range(PAIRS)]
        taps = [[0, 0] + [coef(TAP_BASE + 12 * (9 * k + t - 2)) for t in range(2, MAX_TAPS + 1)]
                for k in range(PAIRS)]
        matrix = {entry: coef(MATRIX_BASE + 12 * e) for e, entry in enumerate(MATRIX_ENTRIES)}
        order = [field(ORDER_BASE + 2 * k, 2) for k in range(PAIRS)]
        count = field(COUNT_BASE, 4)
        return cls(order, lookahead, taps, matrix, count)


def set_from_image(image, index):
    if not 0 <= index < SET_COUNT:
        raise ValueError("set index %d is not 0..%d" % (index, SET_COUNT - 1))
    first = SET_WORDS * index
    return FeedbackSet.from_words(image[first:first + SET_WORDS])


def pack_symbol(samples):
    word = 0
    for pair, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * pair)
    return word


def unpack_symbol(word):
    return [to_signed(word >> (12 * pair), 12) for pair in range(PAIRS)]


def pack_decisions(decisions, residuals):
    word = 0
    for pair in range(PAIRS):
        word |= (decisions[pair] & 0xF) << (4 * pair)
        word |= (residuals[pair] & 0xFFF) << (16 + 12 * pair)
    return word


def unpack_decisions(word):
    decisions = [(word >> (4 * pair)) & 0xF for pair in range(PAIRS)]
    residuals = [to_signed(word >> (16 + 12 * pair), 12) for pair in range(PAIRS)]
    return decisions, residuals


class PortModel:
    def __init__(self, num_taps=NUM_TAPS):
        if not 4 <= num_taps <= MAX_TAPS:
            raise ValueError("NUM_TAPS must lie in 4..%d" % MAX_TAPS)
        self.num_taps = num_taps
        self.reset()

    def reset(self):
        self.working = FeedbackSet()
        self.active_set = NO_SET
        self.history = [[0] * self.num_taps for _ in range(PAIRS)]
        self.valid_count = [0] * PAIRS
        self.symbol_count = 0
        self.switch_count = 0

    def clear_history(self):
        self.valid_count = [0] * PAIRS

    # the set takes effect from the next valid symbol, which is also the first
    # one to see the invalidated history of a lane whose pair moved
    def commit(self, feedback_set, index):
        for k in range(PAIRS):
            if feedback_set.order[k] != self.working.order[k]:
                self.valid_count[k] = 0
        self.working = feedback_set
        self.active_set = index
        self.switch_count = self.symbol_count & 0xFFFF

    def active_taps(self):
        return min(self.working.count, self.num_taps)

    def decide(self, samples):
        active = self.working
        taps_used = self.active_taps()
        decisions = [0] * PAIRS
        residuals = [0] * PAIRS

        for k in range(PAIRS):
            history = self.history[k]
            known = self.valid_count[k]
            x = samples[active.order[k]]

            if taps_used >= 1 and known >= 1:
                x -= active.lookahead[k][history[0]]
            for t in range(2, taps_used + 1):
                if t <= known:
                    x -= product(active.taps[k][t], history[t - 1])
            for j in range(k):
                x -= product(active.matrix[(k, j)], decisions[j])

            decisions[k], residuals[k] = slicer(to_signed(x, 16))

        # history shifts on valid symbols only
        for k in range(PAIRS):
            self.history[k] = [decisions[k]] + self.history[k][:-1]
            self.valid_count[k] = min(self.valid_count[k] + 1, self.num_taps)
        self.symbol_count = (self.symbol_count + 1) & 0xFFFFFFFF

        pair_decisions = [0] * PAIRS
        pair_residuals = [0] * PAIRS
        for k in range(PAIRS):
            pair_decisions[active.order[k]] = decisions[k]
            pair_residuals[active.order[k]] = residuals[k]
        return pair_decisions, pair_residuals

    def step(self, samples):
        return pack_decisions(*self.decide(samples))


def play(steps, image, num_taps=NUM_TAPS, model=None):
    if model is None:
        model = PortModel(num_taps)
    outputs = []
    for line, word in enumerate(steps):
        command = word >> 60
        if command == COMMAND_CYCLE:
            if (word >> 48) & 1:
                outputs.append(model.step(unpack_symbol(word & MASK48)))
        elif command == COMMAND_SWITCH:
            index = (word >> 48) & 7
            model.commit(set_from_image(image, index), index)
        elif command == COMMAND_IDLE:
            model.clear_history()
        elif command == COMMAND_END:
            return outputs
        else:
            raise ValueError("step %d: unknown command %d" % (line, command))
    raise ValueError("stream has no end command")


def read_hex(path, digits):
    values = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.strip()
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits, got %r" % (path, number, digits, text))
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write("%0*x\n" % (digits, value))
