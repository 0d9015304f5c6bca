"""Coefficient compiler tests"""

import unittest

import numpy as np

import gen_cases
from mme import compiler, engine, formats
from mme.fixed import signed

TOLERANCE = 0.01


def time_constants(rates):
    return np.sort(1 / rates)


class TimeConstantTest(unittest.TestCase):
    def check_machine(self, name, parameters):
        machine = compiler.compile_machine(parameters)
        continuous = time_constants(-np.linalg.eigvals(machine.model.state_matrix()).real)
        update = compiler.update_matrix(machine.kind, machine.words, machine.model.size)
        step_rates = -np.log(np.linalg.eigvals(update).astype(complex)).real
        discrete = time_constants(step_rates / compiler.STEP)
        print(f"\n  {name}: continuous / quantized time constants (s)")
        for reference, measured in zip(continuous, discrete):
            error = (measured - reference) / reference
            print(f"    {reference:12.6f} {measured:12.6f} {100 * error:+8.4f} %")
        self.assertEqual(len(discrete), len(continuous))
        np.testing.assert_allclose(discrete, continuous, rtol=TOLERANCE)
        return continuous

    def test_synchronous_machine(self):
        constants = self.check_machine("synchronous machine", compiler.TURBOGENERATOR)
        self.assertGreater(constants[-1], 5.0, "field winding mode missing")

    def test_induction_machine(self):
        self.check_machine("induction machine", compiler.INDUCTION_MOTOR)


class QuantizeTest(unittest.TestCase):
    def test_largest_shift_that_fits(self):
        self.assertEqual(compiler.quantize(1.0), (1 << 16, 3))
        self.assertEqual(compiler.quantize(-16.0), (-(1 << 17), 0))
        self.assertEqual(compiler.quantize(5.2e-7), (round(5.2e-7 * (1 << 28)), 15))
        self.assertEqual(compiler.quantize(0.0), (0, 0))
        with self.assertRaises(ValueError):
            compiler.quantize(16.0)

    def test_slot_plan_matches_operand_tables(self):
        for parameters in (compiler.TURBOGENERATOR, compiler.INDUCTION_MOTOR):
            machine = compiler.compile_machine(parameters)
            decoded = compiler.decode_sums(machine.kind, machine.words)
            self.assertEqual(set(decoded), set(machine.rows))
            for dest, row in machine.rows.items():
                with self.subTest(kind=machine.kind, dest=dest):
                    np.testing.assert_allclose(decoded[dest], row, rtol=1e-4, atol=2 ** -29)


class RuleTest(unittest.TestCase):
    def words(self, lane, slot, **fields):
        words = [[0] * engine.SLOTS for _ in range(engine.LANES)]
        words[lane][slot] = formats.CoefWord(**fields).pack()
        return words

    def test_compiled_and_drawn_micro_code_pass(self):
        for parameters in (compiler.TURBOGENERATOR, compiler.INDUCTION_MOTOR):
            machine = compiler.compile_machine(parameters)
            compiler.check_rules(machine.kind, machine.words)
        case = gen_cases.microcode()
        for machine in range(gen_cases.MACHINES):
            compiler.check_rules((case.kind >> machine) & 1, case.coefficients[(0, machine)])

    def test_early_dests_by_slot_six(self):
        for dest in compiler.EARLY_DESTS:
            for kind in (engine.SYNCHRONOUS, engine.INDUCTION):
                with self.subTest(dest=dest, kind=kind):
                    compiler.check_rules(kind, self.words(1, 6, en=1, start=1, last=1, dest=dest))
                    with self.assertRaisesRegex(compiler.RuleError, "by slot 6"):
                        compiler.check_rules(kind, self.words(1, 7, en=1, start=1, last=1, dest=dest))
        for dest in (2, 3, 4, 7, 8, 9, 10, 11, 15):
            compiler.check_rules(engine.SYNCHRONOUS, self.words(2, 15, en=1, last=1, dest=dest))

    def test_preload_slot_bounds(self):
        for kind, bounds in compiler.PRELOAD_FIRST_SLOT.items():
            for dest, first in enumerate(bounds):
                with self.subTest(kind=kind, dest=dest):
                    compiler.check_rules(kind, self.words(0, first, en=1, start=1, preload=1, dest=dest))
                    if first:
                        with self.assertRaisesRegex(compiler.RuleError, f"old x{dest}"):
                            compiler.check_rules(kind, self.words(0, first - 1, en=1, start=1, preload=1,
                                                                  dest=dest))
        self.assertEqual(compiler.PRELOAD_FIRST_SLOT[engine.SYNCHRONOUS], (0, 0, 4, 5, 0))
        self.assertEqual(compiler.PRELOAD_FIRST_SLOT[engine.INDUCTION], (0, 0, 3, 0, 5))

    def test_ignored_fields_pass(self):
        compiler.check_rules(engine.SYNCHRONOUS, self.words(0, 15, last=1, dest=0))
        compiler.check_rules(engine.SYNCHRONOUS, self.words(0, 0, start=1, preload=1, dest=2))
        compiler.check_rules(engine.SYNCHRONOUS, self.words(0, 0, en=1, start=1, preload=1,
                                                            dest=engine.DEST_PSI_MD))
        compiler.check_rules(engine.INDUCTION, self.words(0, 2, en=1, preload=1, dest=2))

    def test_mechanical_words_carry_no_lane_fields(self):
        for slot in engine.MECH_SLOTS:
            with self.subTest(slot=slot):
                with self.assertRaisesRegex(compiler.RuleError, "mechanical"):
                    compiler.check_rules(engine.SYNCHRONOUS, self.words(engine.MECH_LANE, slot, mant=5, en=1))
        compiler.check_rules(engine.SYNCHRONOUS, self.words(engine.MECH_LANE, 8, mant=5, shift=15))

    def test_generator_refuses_a_bad_word(self):
        case = gen_cases.Case("bad")
        case.set_kind(3, engine.INDUCTION)
        case.set_machine(3, self.words(4, 4, en=1, start=1, last=1, preload=1, dest=4))
        with self.assertRaisesRegex(compiler.RuleError, "machine 3: lane 4 slot 4"):
            case.load_mem()


class SteadyStateTest(unittest.TestCase):
    def test_synchronous_operating_point_is_at_rest(self):
        machine = compiler.compile_machine(compiler.TURBOGENERATOR)
        curve = compiler.curve_words(*compiler.SATURATION_CURVES[0])
        point = compiler.synchronous_steady_state(machine, compiler.TURBOGENERATOR, 0.9, 0.436, 1.0, curve)
        words = [signed(word, 32) / (1 << 28) for word in point.words]
        x = np.array(words[engine.WORD_X0:engine.WORD_X0 + 5])
        inputs = np.array([words[engine.WORD_VD_LAST], words[engine.WORD_VQ_LAST], words[engine.WORD_UF],
                           x[1], x[0], point.factor * words[engine.WORD_PSI_MD],
                           point.factor * words[engine.WORD_PSI_MQ]])
        derivative = machine.model.derivative(x, inputs)
        self.assertLess(np.abs(derivative).max(), 1e-3)
        self.assertAlmostEqual(words[engine.WORD_TE_LAST], 0.9 + 0.003 * (0.9 ** 2 + 0.436 ** 2), places=4)

    def test_steady_case_fluxes_settle(self):
        case = gen_cases.steady()
        before = [signed(word, 32) for word in case.states[:16]]
        model, _ = case.simulate()
        after = [signed(word, 32) for word in model.state[:16]]
        drift = [abs(a - b) / (1 << 28) for a, b in zip(after[2:7], before[2:7])]
        print(f"\n  steady case flux drift after {case.steps} steps (pu): "
              + " ".join(f"{value:.2e}" for value in drift))
        self.assertLess(max(drift), 1e-4)
        speed = signed(model.state[engine.WORD_OMEGA], 32) / (1 << 28)
        self.assertLess(abs(speed - 1.0), 1e-6)

    def test_workload_machines_hold_their_operating_points(self):
        case = gen_cases.workload()
        model, results = case.simulate()
        for machine in range(gen_cases.MACHINES):
            base = machine * 16
            before = [signed(word, 32) for word in case.states[base + 2:base + 7]]
            after = [signed(word, 32) for word in model.state[base + 2:base + 7]]
            with self.subTest(machine=machine):
                self.assertLess(max(abs(a - b) for a, b in zip(after, before)) / (1 << 28), 1e-3)
        self.assertFalse(any(flags.sat_add or flags.sat_round for result in results for flags in result.lane_flags))

    def test_norton_history_predicts_the_next_current(self):
        case = gen_cases.steady()
        _, results = case.simulate()
        conductance = compiler.compile_machine(compiler.TURBOGENERATOR).conductance
        scale = 1 / (1 << 23)
        for step in (0, 30, 58):
            now = results[gen_cases.MACHINES * step]
            later = results[gen_cases.MACHINES * (step + 1)]
            history = np.array([now.results[engine.DEST_IH_D].op_result, now.results[engine.DEST_IH_Q].op_result])
            voltages = np.array([now.forward.vd + later.forward.vd, now.forward.vq + later.forward.vq])
            current = np.array([later.results[engine.DEST_ID].op_result, later.results[engine.DEST_IQ].op_result])
            error = current * scale - (conductance @ voltages * scale + history * scale)
            with self.subTest(step=step):
                self.assertLess(np.abs(error).max(), 2e-4)
                self.assertGreater(np.abs(current * scale).max(), 0.3)

if __name__ == "__main__":
    unittest.main()
