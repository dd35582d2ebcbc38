diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -171,7 +171,8 @@
         (REG["RATE_AID"], config.rate_aid), (REG["LOOP_K1"], config.gain_k1), (REG["LOOP_K2"], config.gain_k2),
         (REG["LOOP_K3"], config.gain_k3), (REG["LOCK_THRESH"], config.lock_threshold),
         (REG["LOOP_CTRL"], loop_ctrl), (REG["RATIO"], (config.ratio_den << 16) | config.ratio_num),
-        (REG["CHIP_RATE"], config.chip_rate), (REG["CHIP_AID"], config.chip_aid | (config.code_t2b << 16)),
+        (REG["CHIP_RATE"], config.chip_rate),
+        (REG["CHIP_AID"], config.chip_aid | (config.code_t2b << 16) | (config.chip_invert << 17)),
         (REG["BANK_ROUNDS"], config.bank_rounds),
         (REG["TC_CFG"], (config.subcarrier_16k & 1) | ((config.bit_rate_sel & 7) << 1)),
         (REG["TC_COSTAS"], config.costas_gains), (REG["TC_TIMING"], config.timing_gains),
diff -ruN a/model/tests/test_chip_polarity.py b/model/tests/test_chip_polarity.py
--- a/model/tests/test_chip_polarity.py
+++ b/model/tests/test_chip_polarity.py
@@ -0,0 +1,77 @@
+"""Polarity of the regenerated chip (CHIP_AID.CHIP_INVERT) and the map version."""
+import sys
+from pathlib import Path
+
+import pytest
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
+
+import gen_cases  # noqa: E402
+from xpdr_model.ranging_code import RangingCode, code_chip  # noqa: E402
+from xpdr_model.top import Config, Top, version_word  # noqa: E402
+
+# About 0.41 chip per sample, so that the chip changes often and irregularly
+CHIP_RATE = 0x6A09_E667
+F_WORD = 1_963_413_621
+CHIP_AID = 19_352
+
+
+def ranging_run(samples, chip_invert, code_t2b=0, loads=None):
+    loads = loads or {}
+    code = RangingCode()
+    return [code.step(F_WORD, CHIP_RATE, CHIP_AID, code_t2b, loads.get(sample), chip_invert)
+            for sample in range(samples)]
+
+
+@pytest.mark.parametrize("code_t2b", [0, 1])
+def test_inverted_chip_is_the_complement_and_the_replica_stays(code_t2b):
+    loads = {40: 0x2A5B3, 41: 0x1C47, 300: 0x3FFFFF}
+    plain = ranging_run(2000, 0, code_t2b, loads)
+    inverted = ranging_run(2000, 1, code_t2b, loads)
+    assert [replica for replica, _ in plain] == [replica for replica, _ in inverted]
+    assert [chip ^ 1 for _, chip in plain] == [chip for _, chip in inverted]
+    assert len({chip for _, chip in plain}) == 2
+
+
+def test_default_polarity_is_the_voted_chip():
+    code = RangingCode()
+    for _ in range(500):
+        indices = list(code.index)
+        _, chip = code.step(0, CHIP_RATE, 0, 0)
+        assert chip == code_chip(indices, False)
+
+
+def test_polarity_follows_each_sample():
+    code = RangingCode()
+    for sample in range(600):
+        indices = list(code.index)
+        invert = (sample // 7) & 1
+        _, chip = code.step(0, CHIP_RATE, 0, 1, None, invert)
+        assert chip == code_chip(indices, True) ^ invert
+
+
+def zeros_run(config, clocks):
+    top = Top(config)
+    return top.run([0] * clocks, clocks)
+
+
+def test_top_inverts_mod_range_chip_only():
+    settings = dict(lanes=10, chip_rate=CHIP_RATE, bank_rounds=1, telecommand=False, modulator=False)
+    plain = zeros_run(Config(**settings), 4000)
+    inverted = zeros_run(Config(chip_invert=1, **settings), 4000)
+    assert len(plain.range_chips) > 50
+    assert [clock for clock, _ in plain.range_chips] == [clock for clock, _ in inverted.range_chips]
+    assert [chip ^ 1 for _, chip in plain.range_chips] == [chip for _, chip in inverted.range_chips]
+    assert plain.banks and plain.banks == inverted.banks
+
+
+def test_version_reads_map_version_3():
+    assert version_word(10) == 0x0003_4E0A
+    assert version_word(77) >> 16 == 0x0003
+
+
+def test_chip_aid_write_carries_chip_invert_in_bit_17():
+    writes = dict(gen_cases.config_writes(Config(chip_aid=0x1234, code_t2b=1, chip_invert=1)))
+    assert writes[gen_cases.REG["CHIP_AID"]] == 0x0003_1234
+    writes = dict(gen_cases.config_writes(Config(chip_aid=0x1234)))
+    assert writes[gen_cases.REG["CHIP_AID"]] == 0x0000_1234
diff -ruN a/model/xpdr_model/ranging_code.py b/model/xpdr_model/ranging_code.py
--- a/model/xpdr_model/ranging_code.py
+++ b/model/xpdr_model/ranging_code.py
@@ -42,10 +42,12 @@
 class RangingCode:
     """Per-sample model of ranging_code.
 
-    step(f_word, chip_rate, chip_aid, code_t2b, load_phases=None) stands for one bb_valid clock. The
-    inputs are the port values in that clock; load_phases is the packed word of the last phase_load pulse
-    since the previous bb_valid clock (that clock excluded, this one included), or None. It returns
-    (replica, chip): the 78-bit replica presented with this sample and mod_range_chip in this clock.
+    step(f_word, chip_rate, chip_aid, code_t2b, load_phases=None, chip_invert=0) stands for one bb_valid
+    clock. The inputs are the port values in that clock; load_phases is the packed word of the last
+    phase_load pulse since the previous bb_valid clock (that clock excluded, this one included), or None. It
+    returns (replica, chip): the 78-bit replica presented with this sample and mod_range_chip in this clock.
+    With chip_invert set (CHIP_AID.CHIP_INVERT as the port's register saw it at the edge that starts this
+    clock) the chip is the inverse of the voted chip, and the replica is unchanged.
     """
 
     def __init__(self, **config):
@@ -63,9 +65,9 @@
                 word |= component_bit(n, self.index[n] + p) << (OFFSETS[n] + p)
         return word | (self.quadrature << 77)
 
-    def step(self, f_word, chip_rate, chip_aid, code_t2b, load_phases=None):
+    def step(self, f_word, chip_rate, chip_aid, code_t2b, load_phases=None, chip_invert=0):
         replica = self.replica()
-        chip = code_chip(self.index, code_t2b)
+        chip = code_chip(self.index, code_t2b) ^ (chip_invert & 1)
 
         # sample edge: rotate, quadrature bit, product of the previous sample
         advance = [self.step_due] * 6
diff -ruN a/model/xpdr_model/top.py b/model/xpdr_model/top.py
--- a/model/xpdr_model/top.py
+++ b/model/xpdr_model/top.py
@@ -14,6 +14,15 @@
 from .tc_demod import TcDemod
 from .turnaround import Turnaround
 
+# VERSION: map version in [31:16], phases in [15:8], LANES in [7:0]
+MAP_VERSION = 0x0003
+VERSION_PHASES = 78
+
+
+def version_word(lanes):
+    """VERSION as software reads it from a block built with `lanes` lanes."""
+    return (MAP_VERSION << 16) | (VERSION_PHASES << 8) | lanes
+
 
 @dataclass
 class Config:
@@ -36,6 +45,7 @@
     chip_rate: int = 0
     chip_aid: int = 0
     code_t2b: int = 0
+    chip_invert: int = 0
     code_phase: int = 0
     bank_rounds: int = 16
     subcarrier_16k: int = 0
@@ -58,6 +68,7 @@
     words: list = field(default_factory=list)
     lock_edges: list = field(default_factory=list)
     mod_words: list = field(default_factory=list)
+    range_chips: list = field(default_factory=list)
     f_at_samples: list = field(default_factory=list)
     first_sample_clock: int = None
 
@@ -71,6 +82,7 @@
     banks: (clock, sw_bank, bank_count, words) at each hand-off (the clock with bank_event = 1);
     overruns: (clock, rose) for each refused swap (the first clock with overrun = 1);
     mod_words: (clock, word) for each change of mod_freq_word, seen in that bb_valid clock;
+    range_chips: (clock, chip) for each change of mod_range_chip, seen in that bb_valid clock;
     words: (sample_index, word) as tc_demod issues them; lock_edges: (clock, locked) at each change of the
     loop's lock flag; f_at_samples: F in each bb_valid clock.
     f_load(clock, value) schedules an f_load pulse in that clock, release(clock) a release_bank pulse and
@@ -186,8 +198,10 @@
             if (previous is None or pulse > previous) and pulse <= clock:
                 load = config.code_phase
         if config.ranging:
-            replica, _chip = self.ranging_code.step(f_word, config.chip_rate, config.chip_aid, config.code_t2b,
-                                                    load)
+            replica, chip = self.ranging_code.step(f_word, config.chip_rate, config.chip_aid, config.code_t2b,
+                                                   load, config.chip_invert)
+            if not result.range_chips or result.range_chips[-1][1] != chip:
+                result.range_chips.append((self.sample_clock, chip))
             base = self.first_sample_clock
             for event in self.correlator.step(bb_i, bb_q, replica):
                 if event[0] == "bank":
