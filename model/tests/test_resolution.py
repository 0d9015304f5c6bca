"""Angle and state resolution tests"""

import unittest

from mme import compiler, engine, formats
from mme.fixed import mul, op, rnd, signed, unsigned

ANGLE_UNITS = 1 << 32
STATE_LSB = 2.0 ** -28


def blank_engine():
    model = engine.Engine()
    model.sine = compiler.sine_table()
    model.run = 1
    return model


def state(model, machine, index):
    return signed(model.state[formats.state_address(machine, index)], 32)


def set_state(model, machine, index, value):
    model.state[formats.state_address(machine, index)] = unsigned(value, 32)


class AngleTest(unittest.TestCase):
    """A 32-bit angle tells 50.000 Hz from 50.002 Hz, where a 24-bit angle cannot."""

    STEPS = 1000
    SPEEDS = (1.0, 1.00004)

    def test_close_speeds_advance_differently(self):
        machine = compiler.compile_machine(compiler.TURBOGENERATOR)
        mant, shift = machine.swing.quantized()[2]
        model = blank_engine()
        speed_words = [compiler.state_word(speed) for speed in self.SPEEDS]
        for index, speed_word in enumerate(speed_words):
            base = formats.coef_address(0, index, 0)
            model.coef[engine.MECH_LANE][base:base + engine.SLOTS] = machine.words[engine.MECH_LANE]
            set_state(model, index, engine.WORD_OMEGA, speed_word)

        # Run both machines with no torque, so that their speeds hold
        print(f"\n  running 2 machines for {self.STEPS} steps")
        for _ in range(self.STEPS):
            for index in range(len(self.SPEEDS)):
                model.step(formats.pack_flit(index, 0, 0, 0))
        angles = [state(model, index, engine.WORD_THETA) % ANGLE_UNITS for index in range(len(self.SPEEDS))]
        for index, speed_word in enumerate(speed_words):
            self.assertEqual(state(model, index, engine.WORD_OMEGA), speed_word)

        # Compare with the integral of the speed, at the compiled gain and at the exact one
        exact_gain = compiler.BASE_FREQUENCY * compiler.STEP * ANGLE_UNITS
        compiled_gain = 2 * (1 << 23) * mant / (1 << (13 + shift))
        gain_error = compiled_gain / exact_gain - 1
        print(f"  angle gain {compiled_gain:.3f} units per pu and step, exact {exact_gain:.3f} "
              f"({gain_error:+.2e})")
        for angle, speed_word in zip(angles, speed_words):
            speed = speed_word * STATE_LSB
            operand = rnd(2 * speed_word, 5)
            integral = self.STEPS * operand * mant / (1 << (13 + shift))
            exact = self.STEPS * speed * exact_gain
            print(f"  speed {speed:.6f} pu: angle {angle}, integral {integral:.1f}, "
                  f"exact integral {exact:.1f} units")
            self.assertLessEqual(abs(angle - integral % ANGLE_UNITS), self.STEPS)
            self.assertLessEqual(abs(angle - exact % ANGLE_UNITS),
                                 self.STEPS * (1 + speed * exact_gain * abs(gain_error)))
        self.assertLess(abs(gain_error), 2.0 ** -17)
        difference = self.STEPS * (self.SPEEDS[1] - self.SPEEDS[0]) * exact_gain
        self.assertLessEqual(abs((angles[1] - angles[0]) - difference), self.STEPS)
        self.assertGreater(angles[1] - angles[0], 40 * self.STEPS)

        # Repeat the angle step with a 24-bit angle
        narrow_mant, narrow_shift = compiler.quantize(compiler.BASE_FREQUENCY * compiler.STEP)
        narrow_angles = []
        for speed_word in speed_words:
            increment = rnd(mul(rnd(2 * speed_word, 5), narrow_mant, narrow_shift), 13)
            narrow_angles.append(self.STEPS * increment % (1 << 24))
            step_error = abs(increment / (1 << 24) - speed_word * STATE_LSB * compiler.BASE_FREQUENCY * compiler.STEP)
            print(f"  24-bit angle at {speed_word * STATE_LSB:.6f} pu: increment {increment}, "
                  f"{step_error * ANGLE_UNITS:.0f} units per step from the integral")
            self.assertGreater(step_error * ANGLE_UNITS, 1)
        self.assertEqual(narrow_angles[0], narrow_angles[1])


class FieldWindingTest(unittest.TestCase):
    """A slow winding keeps moving toward its final value with 32-bit preload and write-back."""

    TIME_CONSTANT = 10.0
    FINAL = 0.8
    OFFSET = 0.02
    STEPS = 2000
    MACHINE = 0

    def setUp(self):
        ratio = compiler.STEP / self.TIME_CONSTANT
        self.mant, self.shift = compiler.quantize(ratio / (1 + ratio / 2))
        self.gain = self.mant / (1 << (13 + self.shift))

        # Field flux x2 from u_f (d bus slot 4) and x2 (d bus slot 5): x2' = x2 + a (u_f - x2)
        self.words = [[0] * engine.SLOTS for _ in range(engine.LANES)]
        self.words[0][4] = formats.CoefWord(mant=self.mant, shift=self.shift, en=1, start=1, preload=1,
                                            dest=2).pack()
        self.words[0][5] = formats.CoefWord(mant=-self.mant, shift=self.shift, en=1, last=1, dest=2).pack()
        compiler.check_rules(engine.SYNCHRONOUS, self.words)
        self.model = blank_engine()
        for lane, lane_words in enumerate(self.words):
            base = formats.coef_address(0, self.MACHINE, 0)
            self.model.coef[lane][base:base + engine.SLOTS] = lane_words
        self.final = signed(compiler.state_word(self.FINAL), 32)
        set_state(self.model, self.MACHINE, engine.WORD_UF, self.final)

    def step_from(self, offset):
        """Offset of x2 from its final value after one step, in state LSBs."""
        set_state(self.model, self.MACHINE, engine.WORD_X0 + 2, self.final + offset)
        self.model.step(formats.pack_flit(self.MACHINE, 0, 0, 0))
        return state(self.model, self.MACHINE, engine.WORD_X0 + 2) - self.final

    def dead_band(self, sign):
        """Smallest offset, in state LSBs, from which one step moves x2."""
        still, moving = 1, 1 << 24
        while moving - still > 1:
            middle = (still + moving) // 2
            if self.step_from(sign * middle) == sign * middle:
                still = middle
            else:
                moving = middle
        self.assertEqual(self.step_from(sign * still), sign * still)
        self.assertNotEqual(self.step_from(sign * moving), sign * moving)
        return moving

    def test_moves_every_step(self):
        offset = round(self.OFFSET / STATE_LSB)
        set_state(self.model, self.MACHINE, engine.WORD_X0 + 2, self.final + offset)
        print(f"\n  {self.STEPS} steps from {self.OFFSET} pu above the final value, a = {self.gain:.4e}")
        offsets = [offset]
        for _ in range(self.STEPS):
            self.model.step(formats.pack_flit(self.MACHINE, 0, 0, 0))
            offsets.append(state(self.model, self.MACHINE, engine.WORD_X0 + 2) - self.final)
        print(f"  offset after {self.STEPS} steps: {offsets[-1] * STATE_LSB:.7f} pu")
        stalled = [step for step, (earlier, later) in enumerate(zip(offsets, offsets[1:]))
                   if not 0 < later < earlier]
        self.assertEqual(stalled, [])

        # A 24-bit state word rounds the same increment away
        increment = (mul(op(self.final), self.mant, self.shift)
                     + mul(op(self.final + round(self.OFFSET / STATE_LSB)), -self.mant, self.shift))
        print(f"  increment from {self.OFFSET} pu: {increment / 256:.2f} LSBs at 32 bits, "
              f"{increment / (1 << 16):.4f} LSBs at 24 bits")
        self.assertLessEqual(rnd(increment, 8), -2)
        self.assertEqual(rnd(increment, 16), 0)

    def test_dead_band(self):
        expected = STATE_LSB / 2 / self.gain
        print(f"\n  expected dead band, half an LSB over a: {expected:.4e} pu")
        for sign in (1, -1):
            band = self.dead_band(sign) * STATE_LSB
            print(f"  dead band {'above' if sign > 0 else 'below'} the final value: {band:.4e} pu")
            self.assertAlmostEqual(band / expected, 1, delta=0.01)


if __name__ == "__main__":
    unittest.main()
