diff --git a/model/gen_cases.py b/model/gen_cases.py
index 26b5ea1..dd1eef8 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,8 @@ words are packed {im, re}, the symbols and outputs as 12 + 12 bits, the taps as
                              configuration index, flags}, 8 bits each
     taps.hex                 j(-1), j(0), j(1) of every symbol
     out_l0.hex, out_l1.hex   expected output, as the input
+    saturated.hex            SATURATED.COUNT of every symbol, the subcarriers of
+                             both layers with a saturated component (4 digits)
 
 Before the first symbol, and whenever the load index changes, the testbench
 commits the symbol's configuration and then sends that load. The load must
@@ -357,7 +359,7 @@ def write_file(path, lines):
 
 def write_case(case, directory):
     directory.mkdir(parents=True, exist_ok=True)
-    lines = {name: [] for name in ("sym_l0", "sym_l1", "plan", "taps", "out_l0", "out_l1")}
+    lines = {name: [] for name in ("sym_l0", "sym_l1", "plan", "taps", "out_l0", "out_l1", "saturated")}
 
     for symbol in case.symbols:
         words = None if symbol.load == NO_LOAD else case.loads[symbol.load]
@@ -370,6 +372,7 @@ def write_case(case, directory):
         lines["taps"] += map(tap_word, taps)
         lines["plan"].append("%02x%02x%02x%02x" % (symbol.number, symbol.load, symbol.config,
                                                    flag_bits(flags)))
+        lines["saturated"].append("%04x" % flags.saturated_count)
 
     lines["est"] = ["%016x" % word for load in case.loads for word in load]
     lines["config"] = []
diff --git a/model/pnc_model.py b/model/pnc_model.py
index 26a7e54..dad8fd1 100644
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -56,6 +56,7 @@ class Flags:
     saturation: bool = False
     chunk_range: bool = False
     no_estimate: bool = False
+    saturated_count: int = 0
 
 
 # rounding and saturation
@@ -250,19 +251,30 @@ def solve(gram_matrix, rhs, loading, identity):
 
 # sweep
 
-def sweep(y_layer, taps):
+def sweep_subcarriers(y_layer, taps):
     minus, centre, plus = (conj(tap) for tap in taps)
     out_layer = []
-    saturation = False
+    saturated = []
     for k in range(SUBCARRIERS):
         total = add(add(product(plus, y_layer[(k + 1) % SUBCARRIERS]),
                         product(centre, y_layer[k])),
                     product(minus, y_layer[k - 1]))
         exact = (rnd(total[0], TAP_FRACTION), rnd(total[1], TAP_FRACTION))
         value = (sat(exact[0], SAMPLE_BITS), sat(exact[1], SAMPLE_BITS))
-        saturation |= value != exact
         out_layer.append(value)
-    return out_layer, saturation
+        saturated.append(value != exact)
+    return out_layer, saturated
+
+
+def sweep(y_layer, taps):
+    out_layer, saturated = sweep_subcarriers(y_layer, taps)
+    return out_layer, any(saturated)
+
+
+# SATURATED register, SYMBOL above COUNT
+
+def saturated_register(symbol_count, saturated_count):
+    return (symbol_count & 0xFFFF) << 16 | saturated_count
 
 
 # one symbol
@@ -277,7 +289,8 @@ def process_symbol(y0, y1, est_words, config):
         taps, flags.singular = solve(gram_matrix, rhs, config.loading, counted == 0)
         flags.singular |= counted == 0
 
-    out0, saturation0 = sweep(y0, taps)
-    out1, saturation1 = sweep(y1, taps)
-    flags.saturation = saturation0 or saturation1
+    out0, saturated0 = sweep_subcarriers(y0, taps)
+    out1, saturated1 = sweep_subcarriers(y1, taps)
+    flags.saturated_count = sum(saturated0) + sum(saturated1)
+    flags.saturation = flags.saturated_count != 0
     return taps, out0, out1, flags
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index 6c0efa0..2ae6be6 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -3,7 +3,7 @@ from pathlib import Path
 import gen_cases
 
 CASE_NAMES = ("nominal", "switch", "saturation", "singular", "noest", "range", "stress")
-FILES = ("sym_l0", "sym_l1", "est", "config", "plan", "taps", "out_l0", "out_l1")
+FILES = ("sym_l0", "sym_l1", "est", "config", "plan", "taps", "out_l0", "out_l1", "saturated")
 
 
 def test_committed_cases_are_current(tmp_path):
@@ -29,6 +29,8 @@ def test_case_files_line_counts():
             assert len(lines[name]) - 1 == 3168 * symbols, (case, name)
             assert all(len(line) == 6 for line in lines[name][1:])
         assert len(lines["taps"]) - 1 == 3 * symbols
+        assert len(lines["saturated"]) - 1 == symbols
+        assert all(len(line) == 4 for line in lines["saturated"][1:])
         assert (len(lines["est"]) - 1) % 128 == 0
         assert (len(lines["config"]) - 1) % 35 == 0
 
@@ -50,3 +52,22 @@ def test_case_plans():
     noest = gen_cases.CASES_DIR / "noest"
     for layer in ("l0", "l1"):
         assert (noest / f"out_{layer}.hex").read_bytes() == (noest / f"sym_{layer}.hex").read_bytes()
+
+
+def test_case_counts():
+    expected = {
+        "nominal": [0, 0, 0, 0],
+        "switch": [0, 0, 0, 0],
+        "saturation": [929, 311],
+        "singular": [0, 0],
+        "noest": [0, 0],
+        "range": [0],
+        "stress": [0, 5911, 0],
+    }
+    for case, counts in expected.items():
+        lines = (gen_cases.CASES_DIR / case / "saturated.hex").read_text().splitlines()[1:]
+        assert [int(line, 16) for line in lines] == counts, case
+
+        # a symbol saturates exactly when it counts a subcarrier
+        plan = (gen_cases.CASES_DIR / case / "plan.hex").read_text().splitlines()[1:]
+        assert [bool(int(line, 16) & 2) for line in plan] == [count > 0 for count in counts], case
diff --git a/model/tests/test_sweep.py b/model/tests/test_sweep.py
index 317183d..524bf1b 100644
--- a/model/tests/test_sweep.py
+++ b/model/tests/test_sweep.py
@@ -1,5 +1,6 @@
 import numpy as np
 
+import gen_cases
 import pnc_model as model
 from pnc_model import IDENTITY_TAPS, SUBCARRIERS
 
@@ -16,8 +17,8 @@ def reference_sweep(layer, taps):
     for exact in (total.real.astype(np.int64), total.imag.astype(np.int64)):
         parts.append(np.sign(exact) * ((np.abs(exact) + (1 << 13)) >> 14))
     clipped = [np.clip(part, -2048, 2047) for part in parts]
-    saturation = any(np.any(part != clip) for part, clip in zip(parts, clipped))
-    return list(zip(clipped[0].tolist(), clipped[1].tolist())), saturation
+    saturated = (parts[0] != clipped[0]) | (parts[1] != clipped[1])
+    return list(zip(clipped[0].tolist(), clipped[1].tolist())), saturated.tolist()
 
 
 def test_identity_taps_pass_input():
@@ -34,9 +35,10 @@ def test_sweep_matches_numpy():
         layer = random_layer(rng)
         taps = tuple(tuple(int(value) for value in pair) for pair in rng.integers(-scale, scale, (3, 2)))
         out, saturation = model.sweep(layer, taps)
-        expected, expected_saturation = reference_sweep(layer, taps)
+        expected, expected_saturated = reference_sweep(layer, taps)
         assert out == expected
-        assert saturation == expected_saturation
+        assert saturation == any(expected_saturated)
+        assert model.sweep_subcarriers(layer, taps) == (expected, expected_saturated)
 
 
 def test_circular_neighbours():
@@ -60,3 +62,78 @@ def test_saturation():
     out, saturation = model.sweep(layer, gain)
     assert saturation
     assert out[100] == (2047, 0) and out[200] == (0, -2048)
+
+
+# a gain of 1.5 makes 1365 round to 2048 and -1365 to -2048
+GAIN = ((0, 0), (24576, 0), (0, 0))
+
+
+def test_flag_at_the_rails():
+    layer = [(0, 0)] * SUBCARRIERS
+    layer[10] = (1364, -1365)
+    layer[11] = (1365, 0)
+    layer[12] = (0, -1366)
+    layer[13] = (-1365, 1364)
+    layer[14] = (0, 1365)
+    out, saturated = model.sweep_subcarriers(layer, GAIN)
+    assert out[10:15] == [(2046, -2048), (2047, 0), (0, -2048), (-2048, 2046), (0, 2047)]
+    assert saturated[10:15] == [False, True, True, False, True]
+    assert sum(saturated) == 3
+
+
+def test_clipped_and_unclipped_rail_give_one_output():
+    # a centre tap just above one keeps 2047 at 2047 but takes -2048 below the rail
+    taps = ((0, 0), (16388, 0), (0, 0))
+    layer = [(2047, -2047), (-2048, 0), (0, 2047), (-2047, -2048)] + [(0, 0)] * (SUBCARRIERS - 4)
+    out, saturated = model.sweep_subcarriers(layer, taps)
+    assert out[:4] == [(2047, -2047), (-2048, 0), (0, 2047), (-2047, -2048)]
+    assert saturated[:4] == [False, True, False, True]
+
+    out, saturated = model.sweep_subcarriers(layer, IDENTITY_TAPS)
+    assert out == layer and not any(saturated)
+
+
+def test_flag_from_neighbours():
+    # each neighbour alone stays in range, their sum does not
+    taps = ((16384, 0), (0, 0), (16384, 0))
+    layer = [(0, 0)] * SUBCARRIERS
+    layer[SUBCARRIERS - 1] = (1500, -1500)
+    layer[1] = (1000, -600)
+    out, saturated = model.sweep_subcarriers(layer, taps)
+    assert out[0] == (2047, -2048) and saturated[0]
+    assert out[SUBCARRIERS - 2] == (1500, -1500) and not saturated[SUBCARRIERS - 2]
+    assert out[2] == (1000, -600) and not saturated[2]
+    assert sum(saturated) == 1
+
+
+def test_count_over_both_layers():
+    layers = [[(2047, 0)] * SUBCARRIERS, [(-5, 2047)] * SUBCARRIERS]
+    layers[0][7] = (1000, 1000)
+    layers[1][3000] = (-1365, -1365)
+    _, saturated0 = model.sweep_subcarriers(layers[0], GAIN)
+    _, saturated1 = model.sweep_subcarriers(layers[1], GAIN)
+    assert sum(saturated0) + sum(saturated1) == 2 * SUBCARRIERS - 2
+    assert not saturated0[7] and not saturated1[3000]
+
+
+def test_symbol_count():
+    case = gen_cases.saturation()
+    for symbol in case.symbols:
+        y0, y1 = symbol.layers
+        taps, _, _, flags = model.process_symbol(y0, y1, case.loads[symbol.load], case.configs[symbol.config])
+        count = sum(model.sweep_subcarriers(y0, taps)[1]) + sum(model.sweep_subcarriers(y1, taps)[1])
+        assert flags.saturated_count == count > 0
+        assert flags.saturation
+
+    config = model.Config(count0=0, count1=0)
+    _, _, _, flags = model.process_symbol(*case.symbols[0].layers, None, config)
+    assert flags.saturated_count == 0 and not flags.saturation
+
+
+def test_full_count_fits_the_field():
+    layer = [(-2048, 2047)] * SUBCARRIERS
+    _, saturated = model.sweep_subcarriers(layer, GAIN)
+    count = 2 * sum(saturated)
+    assert count == 6336 and count < 1 << 13
+    assert model.saturated_register(65537, count) == 0x0001_18C0
+    assert model.saturated_register(0xFFFF, 0) == 0xFFFF_0000
diff --git a/tests/cases/noest/saturated.hex b/tests/cases/noest/saturated.hex
new file mode 100644
index 0000000..2039539
--- /dev/null
+++ b/tests/cases/noest/saturated.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py, do not edit
+0000
+0000
diff --git a/tests/cases/nominal/saturated.hex b/tests/cases/nominal/saturated.hex
new file mode 100644
index 0000000..fcc0975
--- /dev/null
+++ b/tests/cases/nominal/saturated.hex
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py, do not edit
+0000
+0000
+0000
+0000
diff --git a/tests/cases/range/saturated.hex b/tests/cases/range/saturated.hex
new file mode 100644
index 0000000..c35d82d
--- /dev/null
+++ b/tests/cases/range/saturated.hex
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py, do not edit
+0000
diff --git a/tests/cases/saturation/saturated.hex b/tests/cases/saturation/saturated.hex
new file mode 100644
index 0000000..7a88f50
--- /dev/null
+++ b/tests/cases/saturation/saturated.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py, do not edit
+03a1
+0137
diff --git a/tests/cases/singular/saturated.hex b/tests/cases/singular/saturated.hex
new file mode 100644
index 0000000..2039539
--- /dev/null
+++ b/tests/cases/singular/saturated.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py, do not edit
+0000
+0000
diff --git a/tests/cases/stress/saturated.hex b/tests/cases/stress/saturated.hex
new file mode 100644
index 0000000..7c15607
--- /dev/null
+++ b/tests/cases/stress/saturated.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py, do not edit
+0000
+1717
+0000
diff --git a/tests/cases/switch/saturated.hex b/tests/cases/switch/saturated.hex
new file mode 100644
index 0000000..fcc0975
--- /dev/null
+++ b/tests/cases/switch/saturated.hex
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py, do not edit
+0000
+0000
+0000
+0000
