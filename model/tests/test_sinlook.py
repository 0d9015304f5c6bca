"""Sine lookup tests"""

import math
import unittest

from mme import compiler, engine, fixed

QUARTER = 1 << 30


class SineLookupTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.table = compiler.sine_table()

    def raw_magnitude(self, angle):
        """Interpolated magnitude before the clamp."""
        position = (angle >> 12) & 0x3FFFF
        if (angle >> 30) & 1:
            position ^= 0x3FFFF
        word = self.table[position >> 10]
        return (word >> 14) + fixed.rnd((word & 0x3FFF) * (position & 1023), 13)

    def test_table_words(self):
        self.assertEqual(len(self.table), 256)
        self.assertEqual(self.table[0], 6434)
        self.assertEqual(self.table[128], 92682 << 14 | 4536)
        self.assertEqual(self.table[255], 131070 << 14 | 20)

    def test_quadrant_boundaries(self):
        cases = {0: 0, QUARTER: 131071, 2 * QUARTER: 0, 3 * QUARTER: -131071,
                 QUARTER - 1: 131071, QUARTER + 1: 131071, 2 * QUARTER - 1: 0,
                 2 * QUARTER + 1: 0, (1 << 32) - 1: 0, 1: 0}
        for angle, expected in cases.items():
            with self.subTest(angle=hex(angle)):
                self.assertEqual(engine.sinlook(self.table, angle), expected)

    def test_clamp_acts_next_to_ninety_degrees(self):
        for angle in (QUARTER - 1, QUARTER, QUARTER + 4095, 3 * QUARTER - 1, 3 * QUARTER):
            with self.subTest(angle=hex(angle)):
                self.assertGreaterEqual(self.raw_magnitude(angle), 131072)
                self.assertEqual(abs(engine.sinlook(self.table, angle)), 131071)

    def test_odd_quadrants_mirror_by_ones_complement(self):
        for offset in (0, 1, 4096, 123456789, QUARTER - 4097):
            with self.subTest(offset=offset):
                self.assertEqual(engine.sinlook(self.table, QUARTER - 1 - offset),
                                 engine.sinlook(self.table, QUARTER + offset))

    def test_sine_and_cosine_track_math(self):
        for step in range(4096):
            angle = (step * 1048573 * 1021) % (1 << 32)
            sine, cosine = engine.sincos(self.table, angle)
            radians = 2 * math.pi * angle / (1 << 32)
            self.assertLessEqual(abs(sine - 131072 * math.sin(radians)), 2.5)
            self.assertLessEqual(abs(cosine - 131072 * math.cos(radians)), 2.5)


if __name__ == "__main__":
    unittest.main()
