"""Test vector files"""

import unittest
from pathlib import Path

import gen_cases
from mme import formats

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
CASE_NAMES = ("workload", "memories", "pageswitch", "angles", "saturation", "steady", "microcode",
              "resetpage_a", "resetpage_b")
LOAD_BUDGET = 5000


def data_lines(text):
    return [line for line in text.splitlines() if not line.startswith("//")]


def first_difference(found, expected):
    """First differing line as (line number, found, expected), or None; cheaper than a full diff."""
    found_lines = found.splitlines()
    expected_lines = expected.splitlines()
    for number, (left, right) in enumerate(zip(found_lines, expected_lines), start=1):
        if left != right:
            return number, left, right
    if len(found_lines) != len(expected_lines):
        return min(len(found_lines), len(expected_lines)) + 1, len(found_lines), len(expected_lines)
    return None


def packets(words):
    position = 0
    while position < len(words):
        header = words[position]
        count = (header >> 24) & 7 if header >> 28 == formats.OPCODE_WRITE else 0
        yield header, words[position + 1:position + 1 + count]
        position += 1 + count


class VectorFileTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.files = gen_cases.render()

    def test_files_are_current(self):
        self.assertTrue(CASES.is_dir(), f"{CASES} is missing")
        for name, text in sorted(self.files.items()):
            with self.subTest(file=name):
                path = CASES / name
                self.assertTrue(path.is_file(), f"{name} is missing, run model/gen_cases.py")
                self.assertEqual(first_difference(path.read_text(), text), None,
                                 f"{name} differs from the generator")
        stale = sorted(path.name for path in CASES.glob("*.hex")
                       if path.name.split(".")[0] in CASE_NAMES and path.name not in self.files)
        self.assertEqual(stale, [])

    def test_every_file_names_its_generator(self):
        for name, text in self.files.items():
            with self.subTest(file=name):
                self.assertEqual(text.splitlines()[0], gen_cases.HEADER)

    def test_router_words_are_write_packets(self):
        for name, text in self.files.items():
            if ".load_" not in name:
                continue
            with self.subTest(file=name):
                for header, data in packets([int(line, 16) for line in data_lines(text)]):
                    self.assertEqual(header >> 28, formats.OPCODE_WRITE)
                    self.assertEqual((header >> 16) & 15, 0)
                    self.assertEqual((header >> 27) & 1, 0)
                    self.assertGreaterEqual(len(data), 1)
                    self.assertEqual(len(data), (header >> 24) & 7)
                    self.assertLessEqual(len(data), 7)

    def test_load_sizes(self):
        totals = {}
        for case in CASE_NAMES:
            totals[case] = sum(len(data_lines(self.files[f"{case}.{kind}.hex"]))
                               for kind in ("load_mem", "load_state", "load_regs"))
        print("\n" + "\n".join(f"  {case}: {total} router words loaded" for case, total in totals.items()))
        for case, total in totals.items():
            if case != "memories":
                self.assertLess(total, LOAD_BUDGET, case)

    def test_counts_match(self):
        for case in CASE_NAMES:
            if case == "memories":
                continue
            with self.subTest(case=case):
                count = int(data_lines(self.files[f"{case}.count.hex"])[0], 16)
                flits = data_lines(self.files[f"{case}.flits.hex"])
                self.assertEqual(count >> 16, len(flits))
                self.assertEqual(len(data_lines(self.files[f"{case}.expect.hex"])), len(flits))
                self.assertEqual(len(data_lines(self.files[f"{case}.readback.hex"])), 256)
                self.assertTrue(all(len(line) == 20 for line in flits))

    def test_reset_case_resumes_on_page_one(self):
        self.assertEqual(data_lines(self.files["resetpage_b.load_mem.hex"]), [])
        registers = [int(line, 16) for line in data_lines(self.files["resetpage_b.load_regs.hex"])]
        addresses = [word & 0xFFFF for word in registers if word >> 28 == formats.OPCODE_WRITE]
        self.assertEqual(addresses, [formats.REG_KIND, formats.REG_PAGE, formats.REG_CTRL])
        self.assertEqual(self.files["resetpage_b.load_state.hex"], self.files["resetpage_a.load_state.hex"])
        first, second = gen_cases.resetpage()
        _, results = second.simulate()
        self.assertEqual([result.page for result in results], [1] * len(second.flits))
        machines = [formats.unpack_flit(flit)[0] for flit in first.flits + second.flits]
        self.assertEqual(machines, list(range(16)) * 2)


if __name__ == "__main__":
    unittest.main()
