#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import sys
import tempfile

import cfg_model
from vdfe_port_model import (
    COEF_WORDS, COMMAND_END, COMMAND_IDLE, COMMAND_SWITCH, MATRIX_ENTRIES, MAX_TAPS,
    NUM_TAPS, PAIRS, SET_COUNT, SET_WORDS, FeedbackSet, level, pack_symbol, play,
    product, saturate, unpack_decisions, write_hex)

SEED = 4021
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

CASE_NAMES = ("base", "baud", "headroom", "reorder", "wake", "reset_state")

# largest tap magnitude per tap number, in 1/2048 of a level unit
TAP_LIMITS = (0, 512, 256, 160, 100, 64, 40, 24, 24, 24, 24)
FIRST_TAP_MINIMUM = 160
MATRIX_LIMIT = 200


def random_coef(rng):
    return rng.randint(-2048, 2047)


def pair_taps(rng, first=None):
    taps = [0] * (MAX_TAPS + 1)
    if first is None:
        first = rng.choice((-1, 1)) * rng.randint(FIRST_TAP_MINIMUM, TAP_LIMITS[1])
    taps[1] = first
    for t in range(2, MAX_TAPS + 1):
        taps[t] = rng.randint(-TAP_LIMITS[t], TAP_LIMITS[t])
    return taps


def random_matrix(rng, limit=MATRIX_LIMIT):
    return {entry: rng.randint(-limit, limit) for entry in MATRIX_ENTRIES}


def random_order(rng):
    order = list(range(PAIRS))
    rng.shuffle(order)
    return tuple(order)


# fields that the count or NUM_TAPS switch off get random values, so that a
# datapath reading them anyway gives wrong decisions
def channel_set(rng, order, taps_by_pair, matrix, count, num_taps):
    used = min(count, num_taps)
    lookahead = []
    lane_taps = []
    channel_taps = []
    for k in range(PAIRS):
        source = taps_by_pair[order[k]]
        if used >= 1:
            lookahead.append([product(source[1], v) for v in range(16)])
        else:
            lookahead.append([random_coef(rng) for _ in range(16)])
        row = [0, 0]
        for t in range(2, MAX_TAPS + 1):
            row.append(source[t] if t <= used else random_coef(rng))
        lane_taps.append(row)
        channel_taps.append([0] + [source[t] / 2048 for t in range(1, used + 1)])

    feedback_set = FeedbackSet(order, lookahead, lane_taps, matrix, count)
    channel = {
        "order": tuple(order),
        "taps": channel_taps,
        "matrix": {entry: value / 2048 for entry, value in matrix.items()},
    }
    return feedback_set, channel


def stress_set(rng):
    lookahead = [[random_coef(rng) for _ in range(16)] for _ in range(PAIRS)]
    taps = [[0, 0] + [random_coef(rng) for _ in range(2, MAX_TAPS + 1)] for _ in range(PAIRS)]
    matrix = {entry: random_coef(rng) for entry in MATRIX_ENTRIES}
    return FeedbackSet(random_order(rng), lookahead, taps, matrix, rng.randint(0, 15))


class Case:
    def __init__(self, name, number, num_taps, noise=4.0):
        self.name = name
        self.rng = random.Random(SEED * 16 + number)
        self.num_taps = num_taps
        self.noise = noise
        self.steps = []
        self.image = [0] * COEF_WORDS
        self.channels = {}
        self.channel = None
        self.sent = [[None] * MAX_TAPS for _ in range(PAIRS)]
        self.transmitted = []
        self.clipped = [0, 0]
        self.slot = 0

    def store(self, index, feedback_set, channel=None):
        self.image[SET_WORDS * index:SET_WORDS * (index + 1)] = feedback_set.to_words()
        self.channels[index] = channel

    def fill_unused(self):
        for index in range(SET_COUNT):
            if index not in self.channels:
                self.store(index, stress_set(self.rng))

    def switch(self, index):
        self.steps.append((COMMAND_SWITCH << 60) | (index << 48))
        self.channel = self.channels[index]

    def idle(self):
        self.steps.append(COMMAND_IDLE << 60)
        self.sent = [[None] * MAX_TAPS for _ in range(PAIRS)]

    def bubble(self):
        self.steps.append(self.rng.getrandbits(48))
        self.slot += 1

    def pad(self, baud, extra=0.0, burst=0.0):
        if baud and self.slot % 9 == 8:
            self.bubble()
        if self.rng.random() < extra:
            for _ in range(self.rng.randint(1, 3)):
                self.bubble()
        if self.rng.random() < burst:
            for _ in range(self.rng.randint(8, 24)):
                self.bubble()

    def noise_sample(self):
        limit = 3 * self.noise
        return saturate(self.rng.gauss(0.0, self.noise), -limit, limit)

    def synthesize(self, levels):
        channel = self.channel
        samples = [0] * PAIRS
        for k in range(PAIRS):
            pair = channel["order"][k]
            value = level(levels[pair]) + self.noise_sample()
            for t in range(1, len(channel["taps"][k])):
                earlier = self.sent[pair][t - 1]
                if earlier is not None:
                    value += channel["taps"][k][t] * level(earlier)
            for j in range(k):
                value += channel["matrix"][(k, j)] * level(levels[channel["order"][j]])
            value = int(round(value))
            if value > 2047:
                self.clipped[0] += 1
            if value < -2048:
                self.clipped[1] += 1
            samples[pair] = saturate(value, -2048, 2047)
        return samples

    def symbol(self, levels=None, samples=None, override=None):
        if samples is None:
            if levels is None:
                levels = [self.rng.randrange(16) for _ in range(PAIRS)]
            samples = self.synthesize(levels)
            for pair in range(PAIRS):
                self.sent[pair] = [levels[pair]] + self.sent[pair][:-1]
        else:
            levels = None
            self.sent = [[None] * MAX_TAPS for _ in range(PAIRS)]
        if override:
            for pair, value in override.items():
                samples[pair] = value
        self.steps.append((1 << 48) | pack_symbol(samples))
        self.transmitted.append(levels)
        self.slot += 1

    def traffic(self, count, baud=False, extra=0.0, burst=0.0, impulses=0):
        marked = set(self.rng.sample(range(count), impulses))
        for i in range(count):
            self.pad(baud, extra, burst)
            override = None
            if i in marked:
                override = {self.rng.randrange(PAIRS): self.rng.choice((2047, -2048))}
            self.symbol(override=override)

    def finish(self):
        self.steps.append(COMMAND_END << 60)
        self.outputs = play(self.steps, self.image, self.num_taps)
        if len(self.outputs) != len(self.transmitted):
            raise AssertionError("%s: %d outputs for %d symbols" % (self.name, len(self.outputs),
                                                                      len(self.transmitted)))
        return self

    def decisions(self, index):
        return unpack_decisions(self.outputs[index])[0]

    def errors(self):
        wrong = 0
        compared = 0
        for index, levels in enumerate(self.transmitted):
            if levels is not None:
                compared += 1
                wrong += self.decisions(index) != levels
        return wrong, compared

    def write(self, folder):
        prefix = os.path.join(folder, self.name)
        write_hex(prefix + ".coef.hex", self.image, 16)
        write_hex(prefix + ".sym.hex", self.steps, 16)
        write_hex(prefix + ".dec.hex", self.outputs, 16)
        write_hex(prefix + ".count.hex", [len(self.outputs)], 8)


def base_case(num_taps):
    case = Case("base", 1, num_taps)
    rng = case.rng
    taps = [pair_taps(rng) for _ in range(PAIRS)]
    realistic, channel = channel_set(rng, random_order(rng), taps, random_matrix(rng), num_taps, num_taps)
    case.store(0, realistic, channel)

    extreme = stress_set(rng)
    extreme.count = 15
    case.store(1, extreme)
    case.fill_unused()

    case.switch(0)
    case.traffic(600, impulses=6)

    # full-range stress
    case.switch(1)
    for _ in range(200):
        samples = []
        for _ in range(PAIRS):
            choice = rng.random()
            if choice < 0.5:
                samples.append(rng.randint(-2048, 2047))
            elif choice < 0.75:
                samples.append(rng.choice((-2048, 2047)))
            else:
                samples.append(level(rng.randrange(16)) + rng.randint(-20, 20))
        case.symbol(samples=samples)

    case.switch(0)
    case.traffic(200)
    case.finish()

    residuals = [r for word in case.outputs for r in unpack_decisions(word)[1]]
    if 2047 not in residuals or -2048 not in residuals:
        raise AssertionError("base: the residual never saturates")
    return case


def baud_case(num_taps):
    case = Case("baud", 2, num_taps)
    rng = case.rng
    taps = [pair_taps(rng) for _ in range(PAIRS)]

    feedback_set, channel = channel_set(rng, random_order(rng), taps, random_matrix(rng), 4, num_taps)
    case.store(2, feedback_set, channel)

    # tap 3 is the last active tap at a count of 3, and is kept well away from
    # zero so that every residual shows whether it was applied
    strong = [list(row) for row in taps]
    for row in strong:
        row[3] = rng.choice((-1, 1)) * rng.randint(96, TAP_LIMITS[3])
    feedback_set, channel = channel_set(rng, random_order(rng), strong, random_matrix(rng), 3, num_taps)
    case.store(3, feedback_set, channel)
    feedback_set, channel = channel_set(rng, random_order(rng), taps, random_matrix(rng), 1, num_taps)
    case.store(4, feedback_set, channel)
    feedback_set, channel = channel_set(rng, random_order(rng), taps, random_matrix(rng), 0, num_taps)
    case.store(5, feedback_set, channel)
    case.fill_unused()

    case.switch(2)
    case.traffic(320, baud=True, extra=0.05, burst=0.01, impulses=2)

    case.switch(3)
    case.traffic(120, baud=True, extra=0.05)

    case.switch(4)
    case.traffic(80, baud=True, extra=0.05)
    for _ in range(40):
        case.bubble()
        case.symbol()
    for _ in range(20):
        case.bubble()
        case.bubble()
        case.symbol()

    case.switch(5)
    case.traffic(150, baud=True, extra=0.1, burst=0.02)
    return case.finish()


def headroom_case(num_taps):
    case = Case("headroom", 3, num_taps, noise=3.0)
    rng = case.rng

    # tap 1 is 0.25 on every pair, and the matrix is sized so that runs of
    # outer levels on every pair take the last position 10 to 25 LSB past the
    # 12-bit range. the canceller clips those samples, and every decision must
    # still hold. multiples of 32 keep every product exact.
    shape = [0, 512, 256, 128, 64, 32, 32, 0, 0, 0, 0]
    taps = [list(shape) for _ in range(PAIRS)]
    postcursor = sum(shape[1:num_taps + 1])
    last_row = [0, 0, 0]
    step = 0
    while 960 * (2048 + postcursor + sum(last_row)) < (2047 + 10) * 2048:
        last_row[step % 3] += 32
        step += 1
    matrix = {(k, j): last_row[j] for k, j in MATRIX_ENTRIES}
    feedback_set, channel = channel_set(rng, (2, 0, 3, 1), taps, matrix, num_taps, num_taps)
    case.store(0, feedback_set, channel)
    case.fill_unused()

    case.switch(0)
    for _ in range(24):
        kind = rng.randrange(4)
        for _ in range(rng.randint(6, 20)):
            if kind == 0:
                levels = [15] * PAIRS
            elif kind == 1:
                levels = [0] * PAIRS
            elif kind == 2:
                levels = [rng.choice((0, 15)) for _ in range(PAIRS)]
            else:
                levels = [rng.randrange(16) for _ in range(PAIRS)]
            case.symbol(levels)
    case.finish()

    wrong, compared = case.errors()
    if wrong:
        raise AssertionError("headroom: %d of %d symbols decided wrong" % (wrong, compared))
    if not case.clipped[0] or not case.clipped[1]:
        raise AssertionError("headroom: the canceller range is never reached")
    return case


def reorder_case(num_taps):
    case = Case("reorder", 4, num_taps)
    rng = case.rng
    taps = [pair_taps(rng) for _ in range(PAIRS)]

    # (1,3,0,2) to (3,1,0,2) moves the pairs of lanes 0 and 1, then a set with
    # the same order keeps every history, then (3,1,2,0) moves lanes 2 and 3
    feedback_set, channel = channel_set(rng, (1, 3, 0, 2), taps, random_matrix(rng), num_taps, num_taps)
    case.store(3, feedback_set, channel)
    feedback_set, channel = channel_set(rng, (3, 1, 0, 2), taps, random_matrix(rng), num_taps, num_taps)
    case.store(5, feedback_set, channel)
    retrained = [pair_taps(rng, first=row[1]) for row in taps]
    feedback_set, channel = channel_set(rng, (3, 1, 0, 2), retrained, random_matrix(rng), num_taps, num_taps)
    case.store(0, feedback_set, channel)
    feedback_set, channel = channel_set(rng, (3, 1, 2, 0), retrained, random_matrix(rng), num_taps, num_taps)
    case.store(2, feedback_set, channel)
    case.fill_unused()

    case.switch(3)
    case.traffic(180, baud=True, extra=0.03)
    case.switch(5)
    case.bubble()
    case.traffic(120, baud=True, extra=0.03)
    case.switch(0)
    case.traffic(100, baud=True, extra=0.03)
    case.switch(2)
    case.bubble()
    case.bubble()
    case.traffic(100, baud=True, extra=0.03)
    return case.finish()


def wake_case(num_taps):
    case = Case("wake", 5, num_taps)
    rng = case.rng
    taps = [pair_taps(rng, first=512) for _ in range(PAIRS)]
    feedback_set, channel = channel_set(rng, (0, 2, 1, 3), taps, random_matrix(rng), num_taps, num_taps)
    case.store(1, feedback_set, channel)
    feedback_set, channel = channel_set(rng, (3, 2, 1, 0), taps, random_matrix(rng), num_taps, num_taps)
    case.store(4, feedback_set, channel)
    case.fill_unused()

    checks = []
    case.switch(1)
    case.traffic(150)
    for _ in range(3):
        case.symbol([15] * PAIRS)
    checks.append((len(case.transmitted) - 1, 15))
    case.idle()
    case.symbol([7] * PAIRS)
    checks.append((len(case.transmitted) - 1, 7))
    case.traffic(150, baud=True, extra=0.03)

    # a switch still pending at idle entry commits on the first symbol after the wake
    for _ in range(3):
        case.symbol([0] * PAIRS)
    checks.append((len(case.transmitted) - 1, 0))
    case.switch(4)
    case.idle()
    case.symbol([8] * PAIRS)
    checks.append((len(case.transmitted) - 1, 8))
    case.traffic(100, baud=True, extra=0.03)
    case.finish()

    for index, expected in checks:
        if case.decisions(index) != [expected] * PAIRS:
            raise AssertionError("wake: symbol %d decided %s" % (index, case.decisions(index)))
    return case


def reset_state_case(num_taps):
    case = Case("reset_state", 6, num_taps)
    rng = case.rng
    for index in range(SET_COUNT):
        taps = [pair_taps(rng) for _ in range(PAIRS)]
        feedback_set, _ = channel_set(rng, random_order(rng), taps, random_matrix(rng), num_taps, num_taps)
        case.store(index, feedback_set)

    edges = [-2048, -1025, 1024, 2047]
    for v in range(17):
        edge = -1024 + 128 * v
        edges += [edge - 1, edge]

    def sample():
        choice = rng.random()
        if choice < 0.4:
            return rng.choice(edges)
        if choice < 0.7:
            return rng.randint(-2048, 2047)
        return level(rng.randrange(16)) + rng.randint(-40, 40)

    for half in range(2):
        for _ in range(130):
            case.pad(baud=half == 1, extra=0.05)
            case.symbol(samples=[sample() for _ in range(PAIRS)])
        if half == 0:
            case.idle()
    return case.finish()


PACKET_REQUEST = 1
PACKET_RESPONSE = 2
PACKET_GAP = 3
PACKET_END = 15


def packet_groups():
    read = cfg_model.read_request
    write = cfg_model.write_request
    top = cfg_model.TOP_TARGET

    def header_flipped(words, bit):
        return [words[0] ^ (1 << bit)] + words[1:]

    def crc_damaged(words, mask):
        return words[:-1] + [words[-1] ^ mask]

    return [
        read(0, 0x000),
        read(top, 0x000),
        write(3, 0x2FC, [0x89ABCDEF, 0x01234567]),
        read(3, 0x2FC, 2),
        read(6, 0x002, 4),
        read(5, 0x004, 3),
        write(1, 0x000, [0x00000001]),
        write(2, 0x001, [0x00000006]),
        read(top, 0x010),
        write(top, 0x010, [0x00000003]),
        write(top, 0x010, [0x0000010C]) + read(top, 0x010),
        read(top, 0x020, 8) + read(top, 0x008, 8) + read(top, 0x001),
        write(top, 0x010, [0x00000108]),
        cfg_model.request(9, 0, 0x000, length=1) + read(7, 0x000),
        header_flipped(write(4, 0x2FE, [0x12345678, 0x0FEDCBA9]), 19) + read(4, 0x000),
        crc_damaged(write(top, 0x010, [0x00000104]), 0x0001) + read(top, 0x010),
        crc_damaged(read(0, 0x000), 0x10000) + read(0, 0x000),
        write(2, 0x2FC, [0x13572468, 0x24681357])[:3] + write(2, 0x2FC, [0x0F1E2D3C, 0x4B5A6978])
        + read(2, 0x2FC, 2),
        write(6, 0x2FE, [0x11111111] * 8)[:3] + read(6, 0x000) + [cfg_model.GAP],
        read(top, 0x000),
    ]


def packets_lines(num_taps):
    engine = cfg_model.PacketEngine(num_taps)
    whole = cfg_model.PacketEngine(num_taps)
    lines = []
    expected = []
    stream = []
    for group in packet_groups():
        for word in group:
            if word is cfg_model.GAP:
                lines.append(PACKET_GAP << 60)
            else:
                lines.append((PACKET_REQUEST << 60) | word)
        for answer in engine.run(group):
            cfg_model.parse_response(answer)
            expected.append(answer)
            lines += [(PACKET_RESPONSE << 60) | word for word in answer]
        stream += group
    if whole.run(stream) != expected:
        raise AssertionError("packets: the groups do not end between packets")
    lines.append(PACKET_END << 60)
    return lines


CASES = {
    "base": base_case,
    "baud": baud_case,
    "headroom": headroom_case,
    "reorder": reorder_case,
    "wake": wake_case,
    "reset_state": reset_state_case,
}


def generate(folder, num_taps=NUM_TAPS, report=None):
    for name in CASE_NAMES:
        case = CASES[name](num_taps)
        case.write(folder)
        if report:
            wrong, compared = case.errors()
            report.write("%-12s %5d steps %5d vectors %4d of %4d channel symbols decided wrong\n"
                         % (name, len(case.steps), len(case.outputs), wrong, compared))
    lines = packets_lines(num_taps)
    write_hex(os.path.join(folder, "packets.hex"), lines, 16)
    if report:
        report.write("%-12s %5d lines\n" % ("packets", len(lines)))


def vector_files():
    names = []
    for name in CASE_NAMES:
        names += [name + suffix for suffix in (".coef.hex", ".sym.hex", ".dec.hex", ".count.hex")]
    return names + ["packets.hex"]


def check(folder, num_taps=NUM_TAPS):
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh, num_taps)
        stale = []
        for name in vector_files():
            committed = os.path.join(folder, name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(fresh, name),
                                                                 shallow=False):
                stale.append(name)
        return stale


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of the detector")
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("--num-taps", type=int, default=NUM_TAPS)
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with fresh ones instead of writing")
    options = parser.parse_args()

    if options.check:
        stale = check(options.out, options.num_taps)
        for name in stale:
            print("differs from the generator: %s" % name)
        print("vectors %s" % ("STALE" if stale else "up to date"))
        return 1 if stale else 0

    os.makedirs(options.out, exist_ok=True)
    generate(options.out, options.num_taps, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
