# Reference model checks

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from par_model import (
    ADDR_CONTEXT_BASE, ADDR_LIMIT, ADDR_STATUS, ADDR_UNDERFLOW_FLOW, ADDR_WEIGHTS_BASE,
    ADDR_WINDOW_BASE, COUNT_MAX, ERROR, OKAY, Context, Descriptor, ParModel, Segment, Window,
    bit_reverse8, choose_path, decode_release, release_word)

PAGE = 4096


def make_model(weights=(1,) * 8):
    model = ParModel()
    model.context[0] = Context(1, 0, 4, 3, 12, 0, 0xFF).encode()
    model.context[1] = Context(1, 16, 1, 0, 21, 0, 0xFF).encode()
    for index in range(32):
        model.windows[index] = Window(1, index, 0x10000000 + index * 0x100000, PAGE,
                                      0xC0DE0000 + index, index).encode()
    model.windows[16] = Window(1, 0x16, 0x40000000, 1 << 21, 0xC0DE0016, 0x16).encode()
    raw = 0
    for path, weight in enumerate(weights):
        raw |= weight << (8 * path)
    model.weights[7] = raw
    model.weights[8] = 0
    return model


class CalendarTest(unittest.TestCase):
    def test_share_over_256_segments(self):
        rng = random.Random(3)
        print("calendar: 200 weight sets, 256 consecutive slots each")
        for _ in range(200):
            weights = [rng.choice((0, rng.randint(1, 255))) for _ in range(8)]
            if sum(weights) == 0:
                weights[rng.randrange(8)] = 1
            total = sum(weights)
            start = rng.randrange(256)
            taken = [0] * 8
            for slot in range(start, start + 256):
                taken[choose_path(slot, weights)] += 1
            for path in range(8):
                self.assertLessEqual(abs(taken[path] - 256 * weights[path] / total), 1,
                                     f"weights {weights} path {path}")

    def test_equal_weights_spread_over_eight_paths(self):
        for start in range(256):
            paths = {choose_path(slot, [5] * 8) for slot in range(start, start + 8)}
            self.assertEqual(len(paths), 8)

    def test_hand_computed_slots(self):
        # Weights (2,1,1,1,1,1,1,1), T = 9: slot 1 -> h = 128 -> target 4 -> path 3
        weights = [2, 1, 1, 1, 1, 1, 1, 1]
        self.assertEqual(bit_reverse8(1), 128)
        self.assertEqual(choose_path(1, weights), 3)
        self.assertEqual(choose_path(0, weights), 0)
        self.assertEqual(choose_path(255, weights), 7)

    @unittest.expectedFailure
    def test_wrong_expected_path_is_caught(self):
        # Slot 1 takes path 3 (see above); path 4 is wrong on purpose
        self.assertEqual(choose_path(1, [2, 1, 1, 1, 1, 1, 1, 1]), 4)


class ErrorCodeTest(unittest.TestCase):
    def code(self, model, comm, rank, offset, length, flow=7, reserved=0):
        return model.resolve(Descriptor(comm, rank, offset, length, flow, reserved)).code

    def test_each_code(self):
        model = make_model()
        model.context[2] = Context(1, 0, 4, 3, 11, 0, 0xFF).encode()
        model.context[3] = Context(1, 2040, 2, 3, 12, 0, 0xFF).encode()
        model.context[4] = Context(1, 16, 1, 4, 12, 0, 0xFF).encode()
        model.context[5] = Context(1, 0, 4, 3, 12, 0, 0x00).encode()
        model.windows[2047] = Window(1, 0, 0, PAGE, 0, 0).encode()
        model.windows[3] = Window(0, 0, 0, PAGE, 0, 0).encode()
        model.windows[4] = Window(1, 0, 0, PAGE - 1, 0, 0).encode()
        self.assertEqual(self.code(model, 0, 1, 0, PAGE), 0)
        self.assertEqual(self.code(model, 2, 1, 0, 1), 1)
        self.assertEqual(self.code(model, 9, 1, 0, 1), 1)
        self.assertEqual(self.code(model, 0, 1, 0, 0), 2)
        self.assertEqual(self.code(model, 0, 4, 0, 1), 3)
        self.assertEqual(self.code(model, 0, 1, 7 * PAGE, PAGE + 1), 4)
        self.assertEqual(self.code(model, 4, 0, PAGE - 1, 8 * PAGE), 5)
        self.assertEqual(self.code(model, 4, 0, 0, 8 * PAGE), 0)
        self.assertEqual(self.code(model, 3, 0, 7 * PAGE, PAGE), 0)
        self.assertEqual(self.code(model, 3, 1, 0, 1), 6)
        self.assertEqual(self.code(model, 0, 1, 0, 1, flow=8), 7)
        self.assertEqual(self.code(model, 5, 1, 0, 1), 7)
        self.assertEqual(self.code(model, 0, 0, 2 * PAGE, 2 * PAGE), 8)
        self.assertEqual(self.code(model, 0, 0, 4 * PAGE, PAGE - 1), 0)
        self.assertEqual(self.code(model, 0, 0, 4 * PAGE, PAGE), 9)
        self.assertEqual(self.code(model, 0, 0, 4 * PAGE + 1, PAGE), 9)
        self.assertEqual(self.code(model, 0, 1, 0, 1, reserved=0x80), 10)
        self.assertEqual(self.code(model, 0, 0, 3 * PAGE, 2 * PAGE, reserved=1), 8)

    def test_underflow_code(self):
        model = make_model()
        model.submit(Descriptor(0, 1, 0, 3 * PAGE, 7))
        self.assertEqual(model.count[7], 3)
        self.assertEqual(model.complete(7, 2), [])
        self.assertEqual(model.complete(7, 2), [release_word(7, 11)])
        self.assertEqual(decode_release(model.releases[-1]), (7, 1, 11))
        self.assertEqual((model.count[7], model.sticky_underflow, model.underflow_flow), (0, 1, 7))
        self.assertEqual(model.complete(9, 1), [])
        self.assertEqual(model.underflow_flow, 9)

    def test_generation_check(self):
        model = make_model()
        model.generation_check = True
        self.assertEqual(self.code(model, 0, 1, 0, PAGE, reserved=8), 0)
        self.assertEqual(self.code(model, 0, 1, 0, 2 * PAGE, reserved=8), 10)


class SegmentTest(unittest.TestCase):
    def test_page_and_window_cuts(self):
        model = make_model(weights=(0, 0, 0, 0, 0, 0, 1, 0))
        issued = model.submit(Descriptor(0, 1, PAGE - 16, 16 + PAGE + 5, 7))
        self.assertEqual([port for port, _ in issued], [6, 6, 6])
        self.assertEqual(issued[0][1], Segment(0x10000000 + 8 * 0x100000 + 0xFF0, 16, 0xC0DE0008, 8, 8, 7, 1, 0))
        self.assertEqual(issued[1][1], Segment(0x10000000 + 9 * 0x100000, PAGE, 0xC0DE0009, 9, 9, 7, 0, 0))
        self.assertEqual(issued[2][1], Segment(0x10000000 + 10 * 0x100000, 5, 0xC0DE000A, 10, 10, 7, 0, 1))
        self.assertEqual(model.counter_word(7), 3 | 3 << 24)

    def test_small_pages_in_large_window(self):
        model = make_model()
        issued = model.submit(Descriptor(1, 0, 0x1800, 0x2000, 7))
        self.assertEqual([segment.address for _, segment in issued], [0x40001800, 0x40002000, 0x40003000])
        self.assertEqual([segment.length for _, segment in issued], [0x800, 0x1000, 0x800])

    def test_position_carries_between_chunks(self):
        model = make_model()
        first = model.submit(Descriptor(0, 1, 0, 3 * PAGE, 7))
        second = model.submit(Descriptor(0, 1, 0, 5 * PAGE, 7))
        ports = [port for port, _ in first + second]
        self.assertEqual(ports, [choose_path(slot, [1] * 8) for slot in range(8)])
        self.assertEqual(sorted(ports), list(range(8)))


class CounterTest(unittest.TestCase):
    def test_merged_update(self):
        model = make_model()
        model.count[7] = 2
        self.assertEqual(model.update(7, completed=(2, 2)), [release_word(7, 11)])
        model.count[7] = 4
        self.assertEqual(model.update(7, completed=(2, 2)), [release_word(7, 0)])
        model.count[7] = 2
        self.assertEqual(model.update(7, admitted=3, completed=(2,)), [])
        self.assertEqual(model.count[7], 3)
        model.count[7] = 0
        self.assertEqual(model.update(7, admitted=2, completed=(2,)), [release_word(7, 0)])
        model.count[7] = COUNT_MAX - 1
        model.update(7, admitted=5)
        self.assertEqual(model.count[7], COUNT_MAX)
        self.assertEqual(model.complete(7, 0), [])
        self.assertEqual(model.count[7], COUNT_MAX)
        model.count[7] = COUNT_MAX - 1
        model.update(7, admitted=5, completed=(4,))
        self.assertEqual(model.count[7], COUNT_MAX)

        # Clamp the merged sum once, after the completions
        model.count[7] = COUNT_MAX - 1
        model.update(7, admitted=5, completed=(6,))
        self.assertEqual(model.count[7], COUNT_MAX - 2)

    def test_limit_hold(self):
        model = make_model()
        model.limit = 4
        self.assertEqual(len(model.submit(Descriptor(0, 1, 0, 6 * PAGE, 7))), 6)
        self.assertEqual(model.submit(Descriptor(0, 1, 0, PAGE, 7)), [])
        self.assertEqual(model.submit(Descriptor(0, 2, 0, PAGE, 8)), [])
        self.assertTrue(model.held())
        model.complete(7, 2)
        self.assertTrue(model.held())
        model.complete(7, 1)
        self.assertFalse(model.held())
        self.assertEqual(model.count[7], 4)
        self.assertEqual(decode_release(model.releases[-1]), (8, 1, 7))


class RegisterMapTest(unittest.TestCase):
    def test_window_staging(self):
        model = ParModel()
        entry = ADDR_WINDOW_BASE + 16 * 100
        for word in range(3):
            self.assertEqual(model.ahb_write(entry + 4 * word, 0x100 + word), OKAY)
        self.assertEqual(model.ahb_read(entry), (OKAY, 0))
        self.assertEqual(model.ahb_write(entry + 16 + 12, 0x103), OKAY)
        self.assertEqual(model.windows[100], 0)
        self.assertEqual(model.windows[101], 0x103 << 96 | 0x102 << 64 | 0x101 << 32 | 0x100)
        self.assertEqual(model.ahb_write(entry, 0xBAD, size=1), ERROR)
        model.ahb_write(entry + 12, 0x203)
        self.assertEqual(model.ahb_read(entry), (OKAY, 0x100))

    def test_context_and_weights(self):
        model = ParModel()
        model.ahb_write(ADDR_CONTEXT_BASE + 8 * 3, 0x11)
        self.assertEqual(model.ahb_read(ADDR_CONTEXT_BASE + 8 * 3), (OKAY, 0))
        model.ahb_write(ADDR_CONTEXT_BASE + 8 * 3 + 4, 0x22)
        self.assertEqual(model.context[3], 0x22 << 32 | 0x11)
        model.ahb_write(ADDR_WEIGHTS_BASE + 8 * 1023, 0x01020304)
        model.ahb_write(ADDR_WEIGHTS_BASE + 8 * 1023 + 4, 0x05060708)
        self.assertEqual(model.ahb_read(ADDR_WEIGHTS_BASE + 8 * 1023 + 4), (OKAY, 0x05060708))

    def test_registers_and_errors(self):
        model = ParModel()
        self.assertEqual(model.ahb_read(ADDR_LIMIT), (OKAY, 0xFFFFFF))
        model.ahb_write(ADDR_LIMIT, 0xFFFFFFFF)
        self.assertEqual(model.ahb_read(ADDR_LIMIT), (OKAY, 0xFFFFFF))
        self.assertEqual(model.ahb_read(0x400C), (OKAY, 4))
        for address, size in ((0x0800, 2), (0x3000, 2), (0x4010, 2), (0x4002, 2), (0x4000, 0), (0x4000, 1)):
            self.assertEqual(model.ahb_write(address, 1, size), ERROR)
            self.assertEqual(model.ahb_read(address, size)[0], ERROR)
        model.complete(5, 1)
        self.assertEqual(model.ahb_read(ADDR_STATUS), (OKAY, 3))
        self.assertEqual(model.ahb_read(ADDR_UNDERFLOW_FLOW), (OKAY, 5))
        model.ahb_write(ADDR_STATUS, 2)
        self.assertEqual(model.ahb_read(ADDR_STATUS), (OKAY, 1))
        model.core_ready = False
        self.assertEqual(model.ahb_read(ADDR_STATUS)[0], ERROR)


class GeneratedCaseTest(unittest.TestCase):
    def test_segments_tile_every_chunk(self):
        import gen_cases
        for case in (gen_cases.directed(4), gen_cases.random_case(4, 1, 300)):
            print(f"case {case.name}: tiling of {len(case.model.segments)} segments")
            segments = iter(case.model.segments)
            for desc, code in zip(case.descriptors, case.codes):
                if code:
                    continue
                position = desc.offset
                while position < desc.offset + desc.length:
                    _, segment = next(segments)
                    self.assertEqual(segment.first, int(position == desc.offset))
                    self.assertGreater(segment.length, 0)
                    self.assertLessEqual(segment.length, 1 << 21)
                    self.assertEqual(segment.flow, desc.flow)
                    position += segment.length
                    self.assertEqual(segment.last, int(position == desc.offset + desc.length))
                self.assertEqual(position, desc.offset + desc.length)
            self.assertIsNone(next(segments, None))
            self.assertFalse(any(case.model.count))


if __name__ == "__main__":
    unittest.main(verbosity=2)
