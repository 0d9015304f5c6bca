"""Fixed-point primitive tests"""

import unittest

from mme import fixed


class PrimitiveTest(unittest.TestCase):
    def test_round_half_up(self):
        cases = [((5, 1), 3), ((-5, 1), -2), ((-3, 1), -1), ((-1, 1), 0),
                 ((3, 2), 1), ((-6, 2), -1), ((-7, 2), -2), ((1 << 40, 13), 1 << 27)]
        for (value, shift), expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(fixed.rnd(value, shift), expected)

    def test_saturate(self):
        self.assertEqual(fixed.sat(1 << 26, 27), (1 << 26) - 1)
        self.assertEqual(fixed.sat(-(1 << 26) - 1, 27), -(1 << 26))
        self.assertEqual(fixed.sat(-(1 << 26), 27), -(1 << 26))
        self.assertEqual(fixed.sat(12345, 18), 12345)

    def test_arithmetic_shift(self):
        self.assertEqual(fixed.asr(-1, 4), -1)
        self.assertEqual(fixed.asr(-17, 4), -2)
        self.assertEqual(fixed.asr(17, 4), 1)

    def test_state_to_operand(self):
        self.assertEqual(fixed.op(1 << 28), 1 << 23)
        self.assertEqual(fixed.op(48), 2)
        self.assertEqual(fixed.op(-48), -1)
        self.assertEqual(fixed.op((1 << 31) - 1), (1 << 26) - 1)
        self.assertEqual(fixed.op(-(1 << 31)), -(1 << 26))

    def test_short_factors(self):
        self.assertEqual(fixed.short(1 << 28), 1 << 14)
        self.assertEqual(fixed.short((1 << 31) - 1), (1 << 17) - 1)
        self.assertEqual(fixed.short(-(1 << 31)), -(1 << 17))
        self.assertEqual(fixed.shortop(1 << 23), 1 << 14)
        self.assertEqual(fixed.shortop(256), 1)
        self.assertEqual(fixed.shortop(-257), -1)
        self.assertEqual(fixed.shortop((1 << 26) - 1), (1 << 17) - 1)

    def test_coefficient_product(self):
        self.assertEqual(fixed.mul(1 << 23, 1 << 13, 0), 1 << 36)
        self.assertEqual(fixed.mul(-3, 5, 2), -4)
        self.assertEqual(fixed.mul(3, 1, 1), 1)
        self.assertEqual(fixed.mul(-1, 1, 1), -1)
        self.assertEqual(fixed.mul(-(1 << 26), -(1 << 17), 0), 1 << 43)
        self.assertEqual(fixed.mul(1 << 23, 3 << 13, 15), 3 << 21)

    def test_word_views(self):
        self.assertEqual(fixed.signed(0xFFFFFFFF, 32), -1)
        self.assertEqual(fixed.signed(0x20000, 18), -(1 << 17))
        self.assertEqual(fixed.unsigned(-1, 24), 0xFFFFFF)


if __name__ == "__main__":
    unittest.main()
