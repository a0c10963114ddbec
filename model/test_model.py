import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vla_model as model  # noqa: E402

# The eight-iteration CORDIC leaves a residual rotation of at most atan(2^-8),
# which is 41 angle units, and a gain error near 0.1%.
ANGLE_TOLERANCE = 48
MAGNITUDE_TOLERANCE = 0.003


def true_angle(x, y):
    return round(math.atan2(y, x) / (2 * math.pi) * 65536) % 65536


def angle_error(a, b):
    difference = (a - b) % 65536
    return min(difference, 65536 - difference)


class CordicTest(unittest.TestCase):
    def check_vector(self, x, y):
        magnitude, angle = model.cordic(x, y)
        expected = math.hypot(x, y)
        self.assertLessEqual(abs(magnitude - expected), MAGNITUDE_TOLERANCE * expected + 2,
                             f"magnitude of ({x}, {y})")
        self.assertLessEqual(angle_error(angle, true_angle(x, y)), ANGLE_TOLERANCE,
                             f"angle of ({x}, {y})")
        return magnitude, angle

    def test_corner_vectors(self):
        corners = [(-32768, -32768), (-32768, 0), (0, -32768), (32767, 32767), (32767, -32768),
                   (-32768, 32767), (32767, 0), (0, 32767), (-32767, -32767), (1000, -1000),
                   (-1000, 1000), (12345, -23456)]
        for x, y in corners:
            self.check_vector(x, y)

    def test_negative_diagonal_is_third_quadrant(self):
        magnitude, angle = model.cordic(-32768, -32768)
        self.assertEqual((magnitude, angle), (46387, 0x9FDF))
        self.assertGreater(angle, 0x9000)
        self.assertLess(angle, 0xB000)

    def test_axes_exact(self):
        self.assertEqual(model.cordic(-32768, 0), (32800, 0x8000))
        self.assertEqual(model.cordic(0, -32768), (32800, 0xC000))
        self.assertEqual(model.cordic(100, 0), (100, 0x0000))
        self.assertEqual(model.cordic(0, 100), (100, 0x4000))

    def test_zero_vector(self):
        # A zero vector keeps y non-negative in every iteration, so z sums every step.
        self.assertEqual(model.cordic(0, 0), (0, 0x26DE))

    def test_magnitude_limit(self):
        worst = max(model.cordic(x, y)[0] for x in (-32768, 32767) for y in (-32768, 32767))
        self.assertEqual(worst, 46387)

    def test_sweep(self):
        for step in range(0, 360, 7):
            radius = 20000
            x = round(radius * math.cos(math.radians(step)))
            y = round(radius * math.sin(math.radians(step)))
            self.check_vector(x, y)


class AluTest(unittest.TestCase):
    def test_arithmetic(self):
        self.assertEqual(model.alu(1, 0xFFFF, 2), (1, None))
        self.assertEqual(model.alu(2, 0, 1), (0xFFFF, None))
        self.assertEqual(model.alu(6, 0x8001, 17), (0x0002, None))
        self.assertEqual(model.alu(7, 0x8000, 15), (1, None))
        self.assertEqual(model.alu(8, 0x8000, 15), (0xFFFF, None))
        self.assertEqual(model.alu(9, 0xFFFF, 1), (0xFFFF, None))
        self.assertEqual(model.alu(10, 0xFFFF, 1), (1, None))
        self.assertEqual(model.alu(11, 0xFFFE, 0), (2, None))
        self.assertEqual(model.alu(15, 0xFFFB, 3), (8, None))
        self.assertEqual(model.alu(15, 0x0064, 0x8066), (0x7FFE, None))

    def test_abs_saturates(self):
        edges = {0x8000: 0x7FFF, 0x8001: 0x7FFF, 0x7FFF: 0x7FFF, 0x0000: 0x0000, 0xFFFF: 0x0001}
        for operand, result in edges.items():
            self.assertEqual(model.alu(11, operand, 0x8000), (result, None), f"abs of {operand:#06x}")

    def test_absdiff_saturates(self):
        edges = {(0x7FFF, 0x8000): 0x7FFF, (0x8000, 0x7FFF): 0x7FFF, (0x0000, 0x8000): 0x7FFF,
                 (0xFFFF, 0x7FFF): 0x7FFF, (0x0064, 0x8065): 0x7FFF, (0x7FFF, 0x0000): 0x7FFF}
        for (a, b), result in edges.items():
            self.assertEqual(model.alu(15, a, b), (result, None), f"absdiff of {a:#06x} and {b:#06x}")

    def test_compares(self):
        self.assertEqual(model.alu(12, 0xFFFF, 0), (1, 1))
        self.assertEqual(model.alu(14, 0xFFFF, 0), (0, 0))
        self.assertEqual(model.alu(13, 5, 5), (1, 1))


class MacTest(unittest.TestCase):
    def test_wrap(self):
        acc = 0
        for _ in range(600):
            acc = model.wrap(acc + 32767 * 32767, 40)
        self.assertLess(acc, 0)
        self.assertEqual(model.mac_readout(acc, 0, 0), acc & 0xFFFF)

    def test_readout(self):
        self.assertEqual(model.mac_readout(-5, 1, 0), 0xFFFD)
        self.assertEqual(model.mac_readout(1 << 20, 0, 1), 0x7FFF)
        self.assertEqual(model.mac_readout(-(1 << 20), 0, 1), 0x8000)
        self.assertEqual(model.mac_readout(1 << 20, 5, 0), 0x8000)

    def test_chain_and_visibility(self):
        config = model.Config()
        lanes = model.Lanes(config)
        blank = dict.fromkeys(model.FIELD_NAMES, 0)
        lanes.step({**blank, "imm": 3, "mac_a": 3, "mac_b": 3, "mac_op": 1})
        lanes.step({**blank, "imm": 0xFFFE, "mac_a": 3, "mac_op": 2})
        for _ in range(2):
            lanes.step(blank)
        self.assertEqual(lanes.results["mac"][0], 0)
        lanes.step(blank)
        self.assertEqual(lanes.results["mac"][0], 9)
        lanes.step(blank)
        self.assertEqual(lanes.results["mac"][0], (9 - 2 * 3) & 0xFFFF)


class LaneTest(unittest.TestCase):
    def test_out_of_range_register(self):
        lanes = model.Lanes()
        blank = dict.fromkeys(model.FIELD_NAMES, 0)
        lanes.step({**blank, "ws": 3, "wd": 28, "imm": 7})
        lanes.step({**blank, "ws": 1, "ra": 28, "wd": 2})
        lanes.step(blank)
        self.assertEqual(lanes.bank[0][2], 0)

    def test_cordic_busy(self):
        lanes = model.Lanes()
        blank = dict.fromkeys(model.FIELD_NAMES, 0)
        lanes.step({**blank, "imm": 300, "cor_x": 3, "cor_y": 3, "cor_go": 1})
        lanes.step({**blank, "imm": 5, "cor_x": 3, "cor_y": 3, "cor_go": 1})
        for _ in range(7):
            lanes.step(blank)
        self.assertEqual(lanes.results["mag"][0], model.cordic(300, 300)[0])

    def test_pixel_stores(self):
        lanes = model.Lanes()
        blank = dict.fromkeys(model.FIELD_NAMES, 0)
        lanes.step({**blank, "ws": 3, "wd": 1, "imm": 0x1111})
        lanes.step({**blank, "ws": 3, "wd": 2, "imm": 0x2222})
        lanes.step({**blank, "ra": 1, "lm_op": 2, "lm_pix": 0, "imm": 12})
        lanes.step({**blank, "ra": 2, "lm_op": 2, "lm_pix": 1, "imm": 12})
        self.assertEqual(lanes.local[12][5], [0x1111, 0x2222])


class RingTest(unittest.TestCase):
    def test_rules(self):
        ring = model.Ring()
        self.assertEqual(ring.flit(model.make_flit(1, 3, 0x00)), model.make_flit(1, 2, 0x00))
        self.assertEqual(ring.flit(model.make_flit(1, 0, 0x00)), model.make_flit(3, 63, 0x00, 0x7A01))
        self.assertEqual(ring.flit(model.make_flit(0, 0, 0x10, 0x0123)),
                         model.make_flit(2, 63, 0x10, 0x0123))
        self.assertEqual(ring.read(0x10), 0x0123)
        self.assertEqual(ring.flit(model.make_flit(0, 0, 0x01, 0xFFFF), core_in_reset=True),
                         model.make_flit(0, 63, 0x01, 0xFFFF))
        self.assertEqual(ring.read(0x01), 0)
        self.assertEqual(ring.flit(model.make_flit(3, 0, 0x10, 0x55)), model.make_flit(3, 63, 0x10, 0x55))
        ring.write(0x03, 0xFFFF)
        self.assertEqual(ring.read(0x03), 0x3F)


if __name__ == "__main__":
    result = unittest.main(exit=False).result
    sys.exit(0 if result.wasSuccessful() else 1)
