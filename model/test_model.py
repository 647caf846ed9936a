import os
import random
import unittest

import cfg_model
import gen_cases
from vdfe_port_model import (
    COMMAND_END, COMMAND_SWITCH, MATRIX_ENTRIES, MAX_TAPS, FeedbackSet, PortModel, level,
    pack_symbol, play, product, read_hex, slicer)


class NoClear(PortModel):
    def clear_history(self):
        pass


class ClearAll(PortModel):
    def commit(self, feedback_set, index):
        super().commit(feedback_set, index)
        self.valid_count = [0] * 4


class ClearNone(PortModel):
    def commit(self, feedback_set, index):
        kept = list(self.valid_count)
        super().commit(feedback_set, index)
        self.valid_count = kept


def replay(case, model):
    return play(case.steps, case.image, model=model)


def random_set(rng, order, count):
    lookahead = [[rng.randint(-2048, 2047) for _ in range(16)] for _ in range(4)]
    taps = [[0, 0] + [rng.randint(-2048, 2047) for _ in range(2, MAX_TAPS + 1)] for _ in range(4)]
    matrix = {entry: rng.randint(-2048, 2047) for entry in MATRIX_ENTRIES}
    return FeedbackSet(order, lookahead, taps, matrix, count)


class Arithmetic(unittest.TestCase):
    def test_slicer(self):
        cases = {
            0: (8, -64), -1: (7, 63), -1024: (0, -64), -1025: (0, -65), 1023: (15, 63),
            -2000: (0, -1040), 5000: (15, 2047), -5000: (0, -2048), 895: (14, 63), 896: (15, -64),
        }
        for x, expected in cases.items():
            self.assertEqual(slicer(x), expected, x)

    def test_product(self):
        self.assertEqual(product(512, 15), 240)
        self.assertEqual(product(512, 0), -240)
        self.assertEqual(product(100, 5), -16)
        self.assertEqual(product(-100, 5), 15)
        self.assertEqual(product(-1, 15), -4)
        self.assertEqual(product(-2048, 15), -960)
        for coef in range(-2048, 2048, 32):
            for v in range(16):
                self.assertEqual(product(coef, v) * 2048, coef * level(v))


class Packets(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(cfg_model.crc16(b"123456789", 8), 0x29B1)
        self.assertEqual(cfg_model.crc8(int.from_bytes(b"123456789", "big"), 72), 0xF4)

    def test_known_packets(self):
        self.assertEqual(cfg_model.read_request(0, 0x000), [0xA00800E0, 0x00003A39])
        self.assertEqual(cfg_model.write_request(3, 0x200, [0x89ABCDEF, 0x01234567]),
                         [0xA392003E, 0x89ABCDEF, 0x01234567, 0x00007D42])
        self.assertEqual(cfg_model.response(0, 0, cfg_model.HEADER), [0xA004001C, 0x000061CB])

    def test_framing(self):
        good = cfg_model.read_request(7, 0x000)
        engine = cfg_model.PacketEngine()
        bad_length = cfg_model.write_request(4, 0x2FE, [0x12345678, 0x0FEDCBA9])
        bad_length[0] ^= 1 << 19
        answers = [cfg_model.parse_response(words) for words in engine.run(bad_length + good)]
        self.assertEqual([answer.status for answer in answers], [cfg_model.HEADER, cfg_model.OK])

        truncated = cfg_model.write_request(2, 0x2FC, [1, 2, 3, 4])[:2]
        answers = [cfg_model.parse_response(words) for words in engine.run(truncated + good)]
        self.assertEqual([answer.status for answer in answers], [cfg_model.TIMEOUT, cfg_model.OK])
        self.assertEqual(answers[1].data, [0xAD5])

    def test_mse(self):
        residuals = [3, -4, 0, 2047, -2048, 1, 1, -1] * 2
        self.assertEqual(cfg_model.mse(residuals, 4), (9 + 16 + 2047 ** 2 + 2048 ** 2 + 3) * 2 >> 4)


class Detector(unittest.TestCase):
    def test_layout_positions(self):
        feedback_set = FeedbackSet(order=(3, 2, 1, 0), count=6)
        feedback_set.lookahead[0][1] = 0x123
        feedback_set.taps[0][2] = -1
        feedback_set.matrix[(1, 0)] = 0x7FF
        words = feedback_set.to_words()
        self.assertEqual((words[0] >> 12) & 0xFFF, 0x123)
        self.assertEqual(words[12] & 0xFFF, 0xFFF)
        self.assertEqual((words[18] >> 48) & 0xFFF, 0x7FF)
        self.assertEqual(words[19] >> 56, 0x1B)
        self.assertEqual(words[20], 6)

    def test_layout_round_trip(self):
        rng = random.Random(1)
        for _ in range(20):
            original = random_set(rng, gen_cases.random_order(rng), rng.randint(0, 15))
            copy = FeedbackSet.from_words(original.to_words())
            self.assertEqual(copy.to_words(), original.to_words())
            self.assertEqual(copy.order, original.order)
            self.assertEqual(copy.taps, original.taps)

    def test_reset_state_slices(self):
        model = PortModel()
        rng = random.Random(2)
        for _ in range(200):
            samples = [rng.randint(-2048, 2047) for _ in range(4)]
            decisions, residuals = model.decide(samples)
            self.assertEqual([slicer(x) for x in samples], list(zip(decisions, residuals)))

    def test_switch_invalidates_moved_lanes(self):
        rng = random.Random(3)
        model = PortModel(6)
        model.commit(random_set(rng, (0, 1, 2, 3), 6), 0)
        for _ in range(10):
            model.decide([0, 0, 0, 0])
        model.commit(random_set(rng, (1, 0, 2, 3), 6), 1)
        self.assertEqual(model.valid_count, [0, 0, 6, 6])
        model.decide([0, 0, 0, 0])
        model.commit(random_set(rng, (1, 0, 2, 3), 6), 2)
        self.assertEqual(model.valid_count, [1, 1, 6, 6])

    def test_bubbles_keep_history(self):
        case = gen_cases.reorder_case(6)
        dense = [step for step in case.steps if step >> 60 or (step >> 48) & 1]
        self.assertLess(len(dense), len(case.steps))
        self.assertEqual(play(dense, case.image), case.outputs)

    def test_count_clamps_to_num_taps(self):
        rng = random.Random(4)
        feedback_set = random_set(rng, (2, 3, 0, 1), 15)
        full = feedback_set.to_words() + [0] * 107
        symbols = [(1 << 48) | pack_symbol([rng.randint(-2048, 2047) for _ in range(4)]) for _ in range(40)]
        steps = [COMMAND_SWITCH << 60] + symbols + [COMMAND_END << 60]
        clamped = play(steps, full, num_taps=6)
        feedback_set.count = 6
        self.assertEqual(play(steps, feedback_set.to_words() + [0] * 107, num_taps=6), clamped)
        self.assertNotEqual(play(steps, full, num_taps=10), clamped)


class Cases(unittest.TestCase):
    def test_headroom_decides_every_symbol(self):
        case = gen_cases.headroom_case(6)
        self.assertEqual(case.errors(), (0, len(case.outputs)))
        self.assertTrue(case.clipped[0] and case.clipped[1])

    def test_wake_needs_history_clear(self):
        case = gen_cases.wake_case(6)
        self.assertNotEqual(replay(case, NoClear()), case.outputs)

    def test_reorder_invalidates_only_moved_lanes(self):
        case = gen_cases.reorder_case(6)
        self.assertNotEqual(replay(case, ClearAll()), case.outputs)
        self.assertNotEqual(replay(case, ClearNone()), case.outputs)

    def test_committed_files_replay(self):
        for name in gen_cases.CASE_NAMES:
            prefix = os.path.join(gen_cases.CASE_DIR, name)
            image = read_hex(prefix + ".coef.hex", 16)
            expected = read_hex(prefix + ".dec.hex", 16)
            self.assertEqual(len(image), 128, name)
            self.assertEqual(read_hex(prefix + ".count.hex", 8), [len(expected)], name)
            self.assertEqual(play(read_hex(prefix + ".sym.hex", 16), image), expected, name)

    def test_committed_vectors_are_current(self):
        self.assertEqual(gen_cases.check(gen_cases.CASE_DIR), [])


if __name__ == "__main__":
    unittest.main()
