"""Engine unit tests"""

import unittest

from mme import compiler, engine, formats
from mme.fixed import rnd, signed, unsigned

ONE_STATE = 1 << 28
ONE_OPERAND = 1 << 23
UNITY = 1 << 13


def word(**fields):
    return formats.CoefWord(**fields).pack()


def blank_engine():
    model = engine.Engine()
    model.sine = compiler.sine_table()
    model.run = 1
    return model


def load(model, machine, entries, page=0):
    for lane, slot, value in entries:
        model.coef[lane][formats.coef_address(page, machine, slot)] = value


def set_state(model, machine, index, value):
    model.state[formats.state_address(machine, index)] = unsigned(value, 32)


def state(model, machine, index):
    return signed(model.state[formats.state_address(machine, index)], 32)


class UnitTest(unittest.TestCase):
    def test_forward_transform(self):
        sine = compiler.sine_table()
        result = engine.forward_transform(sine, 1 << 20, -(1 << 19), -(1 << 19), 0, ONE_STATE, 0)
        self.assertEqual(result.v_alpha, 8388672)
        self.assertEqual(result.v_beta, 0)
        self.assertEqual((result.vd, result.vq), (8388608, 0))
        self.assertEqual((result.vd_sum, result.vq_sum), (1 << 24, 0))

    def test_mechanical(self):
        coefficients = [(0, 0), (UNITY, 0), (67109, 7)]
        result = engine.mechanical(theta=0, omega=ONE_STATE, te_last=ONE_STATE, t_in=3 * ONE_STATE,
                                   psi_d=ONE_OPERAND, psi_q=0, i_d=0, i_q=ONE_OPERAND,
                                   coefficients=coefficients)
        self.assertEqual(result.te_new, ONE_STATE)
        self.assertEqual(result.t_sum, ONE_OPERAND)
        self.assertEqual(result.omega_new, 2 * ONE_STATE)
        self.assertEqual(result.d_theta, rnd(3 * ONE_OPERAND * 67109 >> 7, 13))
        self.assertEqual(result.theta_pred, 2 * result.d_theta)

    def test_saturation_beyond_last_segment(self):
        curve = [0] * 256
        curve[32 + 31] = formats.table_word(5000, -100)
        result = engine.saturation(curve, 1, True, 3 * ONE_OPERAND, 0)
        self.assertTrue(result.beyond)
        self.assertEqual(result.frac, 73728 - 31 * 1024)
        self.assertEqual(result.k18, 5000 + rnd(-100 * result.frac, 10))
        self.assertEqual(result.ksat_word, result.k18 << 14)
        self.assertEqual(engine.saturation(curve, 1, False, 3 * ONE_OPERAND, 0).ksat_word, 0)

    def test_inverse_guard_bit(self):
        sine = compiler.sine_table()
        full = (1 << 26) - 1
        result = engine.inverse_transform(sine, full, full, 1 << 29)
        self.assertEqual((result.i_alpha, result.i_beta), (-512, 94905855))
        self.assertEqual((result.ia, result.ib, result.ic), (-64, (1 << 23) - 1, -(1 << 23)))


class LaneTest(unittest.TestCase):
    def run_machine(self, entries, states=None, kind=engine.SYNCHRONOUS, machine=3):
        model = blank_engine()
        model.kind = kind << machine
        load(model, machine, entries)
        for index, value in (states or {}).items():
            set_state(model, machine, index, value)
        return model, model.step(formats.pack_flit(machine, 0, 0, 0))

    def test_later_slot_and_higher_lane_win(self):
        _, result = self.run_machine([
            (4, 0, word(mant=UNITY, en=1, start=1, last=1, dest=engine.DEST_IH_D)),
            (0, 7, word(mant=2 * UNITY, en=1, start=1, last=1, dest=engine.DEST_IH_D)),
            (2, 7, word(mant=3 * UNITY, en=1, start=1, last=1, dest=engine.DEST_IH_D)),
        ], states={engine.WORD_X0: ONE_STATE})
        self.assertEqual(result.results[engine.DEST_IH_D].op_result, 3 * ONE_OPERAND)
        expected = engine.inverse_transform(compiler.sine_table(), 3 * ONE_OPERAND, 0, 0)
        self.assertEqual(result.flit, formats.pack_flit(3, expected.ia, expected.ib, expected.ic))

    def test_undelivered_results_read_zero(self):
        model, result = self.run_machine([], states={2: ONE_STATE, 9: ONE_STATE, 11: 7, 12: 9})
        self.assertEqual(result.mechanical.te_new, 0)
        self.assertEqual(state(model, 3, 9), 0)
        self.assertEqual(state(model, 3, 2), ONE_STATE)
        self.assertEqual((state(model, 3, 11), state(model, 3, 12)), (7, 9))
        self.assertEqual(formats.unpack_flit(result.flit), (3, 0, 0, 0))

    def test_preload_only_for_states(self):
        model, result = self.run_machine([
            (0, 4, word(mant=UNITY, en=1, start=1, last=1, preload=1, dest=2)),
            (1, 4, word(mant=UNITY, en=1, start=1, last=1, preload=1, dest=engine.DEST_PSI_MD)),
        ], states={engine.WORD_UF: ONE_STATE, engine.WORD_X0 + 2: 5 * ONE_STATE})
        self.assertEqual(state(model, 3, engine.WORD_X0 + 2), 6 * ONE_STATE)
        self.assertEqual(result.results[engine.DEST_PSI_MD].st_result, ONE_STATE)

    def test_accumulator_carries_over_and_saturates(self):
        model = blank_engine()
        product = 1 << 43
        for machine in (0, 1):
            for index in (2, 3, 4, 5, engine.WORD_VD_LAST, engine.WORD_PSI_MD, engine.WORD_UF):
                set_state(model, machine, index, -(1 << 31))
            set_state(model, machine, engine.WORD_OMEGA, (1 << 31) - 1)
            set_state(model, machine, engine.WORD_KSAT, (1 << 31) - 1)
        load(model, 0, [(0, slot, word(mant=-(1 << 17), en=1, start=int(slot == 0)))
                        for slot in range(14)])
        load(model, 1, [(0, 0, word(mant=-(1 << 17), en=1)),
                        (0, 1, word(mant=-(1 << 17), en=1)),
                        (0, 2, word(mant=(1 << 17) - 1, en=1, last=1, dest=engine.DEST_IH_D))])
        first = model.step(formats.pack_flit(0, 0, 0, 0))
        self.assertEqual(model.accumulators[0][0], 14 * product)
        self.assertFalse(first.lane_flags[0].sat_add)
        second = model.step(formats.pack_flit(1, 0, 0, 0))
        self.assertTrue(second.lane_flags[0].sat_add)
        self.assertEqual(model.accumulators[0][0], (1 << 47) - 1 - (product - (1 << 26)))
        self.assertEqual(second.results[engine.DEST_IH_D].op_result, (1 << 26) - 1)

    def test_write_back_of_an_induction_machine(self):
        entries = [(dest, 5, word(mant=0, en=1, start=1, last=1, preload=1, dest=dest)) for dest in range(4)]
        states = {6: 0x1234, 13: 0x13, 14: 0x14, 15: 0x15}
        model, result = self.run_machine(entries, states, kind=engine.INDUCTION)
        self.assertEqual(set(result.written), {0, 1, 2, 3, 4, 5, 7, 8, 9, 10})
        self.assertEqual([state(model, 3, index) for index in (6, 13, 14, 15)], [0x1234, 0x13, 0x14, 0x15])


class PageTest(unittest.TestCase):
    def test_switch_with_run_low_is_immediate(self):
        model = engine.Engine()
        model.write(formats.TARGET_REGISTERS, formats.REG_PAGE, 1)
        self.assertEqual((model.active_page, model.page_pending), (1, False))

    def test_switch_waits_for_machine_zero(self):
        model = blank_engine()
        model.write(formats.TARGET_REGISTERS, formats.REG_PAGE, 1)
        self.assertEqual(model.read(formats.TARGET_REGISTERS, formats.REG_STATUS), 1 << 2)
        self.assertEqual(model.step(formats.pack_flit(5, 0, 0, 0)).page, 0)
        model.write(formats.TARGET_REGISTERS, formats.REG_PAGE, 1)
        self.assertEqual(model.step(formats.pack_flit(0, 0, 0, 0)).page, 1)
        self.assertEqual(model.read(formats.TARGET_REGISTERS, formats.REG_STATUS), 1 << 3)
        self.assertEqual(model.step(formats.pack_flit(0, 0, 0, 0)).page, 1)

    def test_clearing_run_applies_a_pending_switch(self):
        model = blank_engine()
        model.request_page()
        model.write(formats.TARGET_REGISTERS, formats.REG_CTRL, 0)
        self.assertEqual((model.active_page, model.page_pending), (1, False))


if __name__ == "__main__":
    unittest.main()
