B1 reference model against A0: clamp, overflow flag, ID, overflow vector files, model tests.
Made with git diff against A0; make b1-rtl applies it with patch -p1, and make b1-vectors
writes the B1 vectors from it.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 32fca10..4eb9794 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -146,6 +146,7 @@ class Case:
             "expect": hex_lines([result.flit for result in results], 20),
             "readback": hex_lines(model.state, 8),
             "count": hex_lines([len(self.flits) << 16 | self.steps], 8),
+            "overflow": hex_lines([int(result.overflow) for result in results], 1),
         }
         if self.events:
             files["events"] = hex_lines([index << 16 | event for index, event in self.events], 8)
@@ -375,7 +376,8 @@ def saturation():
     case = Case("saturation")
     synchronous = compiler.compile_machine(compiler.TURBOGENERATOR, LANES)
     induction = compiler.compile_machine(compiler.INDUCTION_MOTOR, LANES)
-    case.curves[0] = compiler.curve_words(*compiler.SATURATION_CURVES[0])
+    for curve, parameters in enumerate(compiler.SATURATION_CURVES):
+        case.curves[curve] = compiler.curve_words(*parameters)
     case.curves[4] = [formats.table_word(1000 + 300 * segment, 300) for segment in range(32)]
     case.curves[5] = [formats.table_word(131071 - 4000 * segment, -4000) for segment in range(32)]
 
diff --git a/model/mme/engine.py b/model/mme/engine.py
index 0051cc3..aececfa 100644
--- a/model/mme/engine.py
+++ b/model/mme/engine.py
@@ -200,7 +200,7 @@ def saturation(satcurve, curve, enable, md, mq):
     g_raw = squared >> 25
     beyond = g_raw > 31
     segment = 31 if beyond else g_raw
-    frac = (squared >> 15) - 31 * 1024 if beyond else (squared >> 15) & 1023
+    frac = 1023 if beyond else (squared >> 15) & 1023
     word = satcurve[(curve << 5) | segment]
     value = signed(word >> 14, 18)
     slope = signed(word, 14)
@@ -246,6 +246,7 @@ class MachineStep:
     inverse: Inverse
     written: dict = field(default_factory=dict)
     flit: int = 0
+    overflow: bool = False
 
 
 class Engine:
@@ -276,6 +277,7 @@ class Engine:
         self.active_page = 0
         self.page_pending = False
         self.steps = 0
+        self.overflow = False
 
     # Host access
 
@@ -311,6 +313,9 @@ class Engine:
             self.monitor = (value >> 1) & 1
             if not self.run:
                 self.apply_pending_page()
+        elif address == formats.REG_STATUS:
+            if value & formats.STATUS_OVERFLOW:
+                self.overflow = False
         elif address == formats.REG_PAGE:
             if value & 1:
                 self.request_page()
@@ -325,7 +330,7 @@ class Engine:
         if address == formats.REG_CTRL:
             return self.monitor << 1 | self.run
         if address == formats.REG_STATUS:
-            return int(self.page_pending) << 2 | self.active_page << 3
+            return int(self.page_pending) << 2 | self.active_page << 3 | int(self.overflow) << 4
         if address == formats.REG_KIND:
             return self.kind
         if address == formats.REG_SATSEL0:
@@ -403,6 +408,8 @@ class Engine:
             lane_deliveries, flags = run_lane(lane, lane_words, dbus, qbus, old_states, self.accumulators[lane])
             deliveries.extend(lane_deliveries)
             lane_flags.append(flags)
+            if flags.sat_add or flags.sat_round:
+                self.overflow = True
 
         # Collect results, later slot then higher lane wins
         results = {}
@@ -448,4 +455,4 @@ class Engine:
             self.steps = (self.steps + 1) & 0xFFFF
 
         return MachineStep(machine, kind, page, forward, operands, deliveries, lane_flags,
-                           results, mech, satur, inverse, written, flit_out)
+                           results, mech, satur, inverse, written, flit_out, self.overflow)
diff --git a/model/mme/formats.py b/model/mme/formats.py
index abb03db..d4047f0 100644
--- a/model/mme/formats.py
+++ b/model/mme/formats.py
@@ -23,7 +23,8 @@ REG_SATSEL0 = 4
 REG_SATSEL1 = 5
 REG_STEPS = 6
 REG_ID = 7
-ID_VALUE = 0x4D4D0A00
+ID_VALUE = 0x4D4D0B01
+STATUS_OVERFLOW = 1 << 4
 
 
 def coef_target(lane):
diff --git a/model/tests/test_engine.py b/model/tests/test_engine.py
index 471286f..09f628e 100644
--- a/model/tests/test_engine.py
+++ b/model/tests/test_engine.py
@@ -59,11 +59,21 @@ class UnitTest(unittest.TestCase):
         curve[32 + 31] = formats.table_word(5000, -100)
         result = engine.saturation(curve, 1, True, 3 * ONE_OPERAND, 0)
         self.assertTrue(result.beyond)
-        self.assertEqual(result.frac, 73728 - 31 * 1024)
-        self.assertEqual(result.k18, 5000 + rnd(-100 * result.frac, 10))
+        self.assertEqual(result.frac, 1023)
+        self.assertEqual(result.k18, 5000 + rnd(-100 * 1023, 10))
         self.assertEqual(result.ksat_word, result.k18 << 14)
         self.assertEqual(engine.saturation(curve, 1, False, 3 * ONE_OPERAND, 0).ksat_word, 0)
 
+    def test_clamp_at_the_last_breakpoint(self):
+        curve = [0] * 256
+        curve[31] = formats.table_word(20000, 8191)
+        below = engine.saturation(curve, 0, True, (1 << 24) - (1 << 9), 182 << 9)
+        at = engine.saturation(curve, 0, True, 1 << 24, 0)
+        beyond = engine.saturation(curve, 0, True, (1 << 26) - 1, (1 << 26) - 1)
+        self.assertEqual((below.beyond, below.segment, below.frac), (False, 31, 1023))
+        self.assertEqual((at.beyond, at.squared), (True, 1 << 30))
+        self.assertEqual({below.k18, at.k18, beyond.k18}, {20000 + 8183})
+
     def test_inverse_guard_bit(self):
         sine = compiler.sine_table()
         full = (1 << 26) - 1
@@ -136,6 +146,28 @@ class LaneTest(unittest.TestCase):
         self.assertEqual([state(model, 3, index) for index in (6, 13, 14, 15)], [0x1234, 0x13, 0x14, 0x15])
 
 
+class OverflowTest(unittest.TestCase):
+    def test_flag_is_sticky_and_cleared_by_a_write(self):
+        model = blank_engine()
+        load(model, 2, [(4, 0, word(mant=(1 << 17) - 1, en=1, start=1, last=1, dest=11))])
+        set_state(model, 2, engine.WORD_X0, 4 * ONE_STATE)
+        status = formats.REG_STATUS
+        self.assertEqual(model.read(formats.TARGET_REGISTERS, status), 0)
+        self.assertTrue(model.step(formats.pack_flit(2, 0, 0, 0)).overflow)
+        self.assertFalse(model.step(formats.pack_flit(5, 0, 0, 0)).lane_flags[4].sat_round)
+        self.assertEqual(model.read(formats.TARGET_REGISTERS, status), formats.STATUS_OVERFLOW)
+        model.write(formats.TARGET_REGISTERS, status, ~formats.STATUS_OVERFLOW)
+        self.assertEqual(model.read(formats.TARGET_REGISTERS, status), formats.STATUS_OVERFLOW)
+        model.write(formats.TARGET_REGISTERS, status, formats.STATUS_OVERFLOW)
+        self.assertEqual(model.read(formats.TARGET_REGISTERS, status), 0)
+        model.step(formats.pack_flit(2, 0, 0, 0))
+        model.core_reset()
+        self.assertEqual(model.read(formats.TARGET_REGISTERS, status), 0)
+
+    def test_stepping(self):
+        self.assertEqual(engine.Engine().read(formats.TARGET_REGISTERS, formats.REG_ID), 0x4D4D0B01)
+
+
 class PageTest(unittest.TestCase):
     def test_switch_with_run_low_is_immediate(self):
         model = engine.Engine()
