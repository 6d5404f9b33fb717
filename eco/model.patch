--- a/model/limonite_model.py
+++ b/model/limonite_model.py
@@ -445,6 +445,7 @@
               | int(slot["count"] < SLOT_SAMPLES) << 9
               | int(slot["extra"]) << 8
               | int(slot["off_grid"]) << 7
+              | int(result["skipped"]) << 6
               | field(slot["settings"]["number"], 4) << 2)
     word_1 = (field(detection["offset_1"], 5) << 27
               | field(detection["offset_2"], 5) << 22
@@ -460,6 +461,24 @@
     return words
 
 
+def weak_pass(buffer_i, buffer_q, count, detection, settings):
+    """Weak gain, demap and decode on the slot buffer as the weak role reads it."""
+    if detection["count"] != 2:
+        return {"weak_correlation": (0, 0), "weak_gain": (0, 0), "weak_llr": None,
+                "weak_decisions": None, "weak_bits": [0] * SYMBOLS, "weak_crc": False,
+                "weak_words": [0] * 8}
+    weak_i = mask_samples(buffer_i, count)
+    weak_q = mask_samples(buffer_q, count)
+    weak_correlation = correlate(weak_i, weak_q, detection["offset_2"], settings["unique_word"])
+    weak_gain = gain_from_correlation(*weak_correlation)
+    weak_llr = demap(weak_i, weak_q, detection["offset_2"], weak_gain, settings["llr_scale"])
+    weak_decisions, _ = viterbi_decisions(*weak_llr)
+    weak_bits = traceback(weak_decisions)
+    return {"weak_correlation": weak_correlation, "weak_gain": weak_gain, "weak_llr": weak_llr,
+            "weak_decisions": weak_decisions, "weak_bits": weak_bits,
+            "weak_crc": crc_check_reversed(weak_bits), "weak_words": bits_to_words(weak_bits)}
+
+
 # whole slot
 
 def process_slot(slot):
@@ -510,30 +529,18 @@
                   residual_i=residual_i, residual_q=residual_q,
                   regenerated_i=regenerated_i, regenerated_q=regenerated_q)
 
-    # weak pass on the residual
-    if detection["count"] == 2:
-        weak_i = mask_samples(residual_i, count)
-        weak_q = mask_samples(residual_q, count)
-        weak_correlation = correlate(weak_i, weak_q, detection["offset_2"],
-                                     settings["unique_word"])
-        weak_gain = gain_from_correlation(*weak_correlation)
-        weak_llr = demap(weak_i, weak_q, detection["offset_2"], weak_gain,
-                         settings["llr_scale"])
-        weak_decisions, _ = viterbi_decisions(*weak_llr)
-        weak_bits = traceback(weak_decisions)
-        weak_crc = crc_check_reversed(weak_bits)
-        weak_words = bits_to_words(weak_bits)
+    # The residual is written back only when the strong CRC passed. Otherwise the slot
+    # buffer keeps the captured samples and the weak pass reads them with the strong burst
+    # still in them.
+    skipped = not strong_crc
+    if skipped:
+        buffer_i, buffer_q = samples_i, samples_q
     else:
-        weak_correlation = (0, 0)
-        weak_gain = (0, 0)
-        weak_llr = None
-        weak_decisions = None
-        weak_bits = [0] * SYMBOLS
-        weak_crc = False
-        weak_words = zero_words
-    result.update(weak_correlation=weak_correlation, weak_gain=weak_gain, weak_llr=weak_llr,
-                  weak_decisions=weak_decisions, weak_bits=weak_bits, weak_crc=weak_crc,
-                  weak_words=weak_words)
+        buffer_i, buffer_q = residual_i, residual_q
+    result.update(skipped=skipped, buffer_i=buffer_i, buffer_q=buffer_q)
+
+    # weak pass on the slot buffer
+    result.update(weak_pass(buffer_i, buffer_q, count, detection, settings))
 
     result["record"] = record_words(slot, result)
     return result
--- a/model/channel.py
+++ b/model/channel.py
@@ -13,25 +13,36 @@
     and a frequency offset in radians per sample."""
 
     def __init__(self, offset, amplitude, phase=0.0, frequency=0.0, header=model.DEFAULT_HEADER,
-                 payload=None):
+                 payload=None, crc_error=0, inverted_symbols=()):
         self.offset = offset
         self.amplitude = amplitude
         self.phase = phase
         self.frequency = frequency
         self.header = header
         self.payload = payload
+        self.crc_error = crc_error
+        self.inverted_symbols = list(inverted_symbols)
         self.bits = None
 
     def draw(self, rng):
         if self.payload is None:
             self.payload = [int(bit) for bit in rng.integers(0, 2, model.PAYLOAD_BITS)]
         self.bits = model.burst_bits(self.header, self.payload)
+
+        # sent with a wrong CRC: every bit decodes, and the check fails
+        if self.crc_error:
+            covered = model.CRC_COVERED_BITS
+            crc = model.crc16_xmodem(self.bits[:covered]) ^ self.crc_error
+            self.bits[covered:covered + model.CRC_BITS] = model.crc_to_bits(crc)
         return self
 
     def waveform(self):
         """Complex samples of the burst over the 512 slot positions."""
         symbol_i, symbol_q = model.burst_symbols(self.bits)
         symbols = symbol_i + 1j * symbol_q
+
+        # symbols turned by 180 degrees in the channel, more than the code corrects
+        symbols[self.inverted_symbols] *= -1
         signal = np.zeros(model.SLOT_SAMPLES, dtype=complex)
         positions = np.arange(model.SLOT_SAMPLES)
         index = (positions - self.offset) // 2
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -1,4 +1,5 @@
-"""Self-test of the reference model: coding round trip, clean decode at every offset, a collision.
+"""Self-test of the reference model: coding round trip, clean decode at every offset, a collision,
+a skipped subtraction.
 Usage: python3 model/check_model.py [--corrupt] (the option flips one sent bit to show a failure)."""
 
 import sys
@@ -63,6 +64,33 @@
     print(f"6 dB collision: both bursts decoded, power ratio {detection['ratio']}/256")
 
 
+def check_second_stepping():
+    """A collision whose strong burst carries a wrong CRC keeps its samples for the weak pass;
+    the same collision with a good CRC is subtracted."""
+    for crc_error, passes in ((0, True), (0x0401, False)):
+        strong = channel.Burst(2, 650.0, phase=1.1, frequency=0.0002, crc_error=crc_error)
+        weak = channel.Burst(-5, channel.amplitude_below(650.0, 6), phase=-0.6, frequency=-0.0001)
+        slot = clean_slot([strong, weak], noise=20.0, seed=7)
+        result = model.process_slot(slot)
+        record = result["record"]
+        if passes:
+            read_i, read_q = result["residual_i"], result["residual_q"]
+        else:
+            read_i = model.mask_samples(slot["samples_i"], slot["count"])
+            read_q = model.mask_samples(slot["samples_q"], slot["count"])
+        weak_read = model.weak_pass(read_i, read_q, slot["count"], result["detection"],
+                                    slot["settings"])
+        assert result["detection"]["count"] == 2
+        assert result["strong_bits"] == strong.bits, "strong bits differ"
+        assert result["strong_crc"] == passes and result["skipped"] == (not passes)
+        assert (record[0] >> 6) & 1 == 1 - ((record[0] >> 11) & 1), "skip flag is not bit 11 inverted"
+        assert result["weak_words"] == weak_read["weak_words"], "weak pass read the wrong samples"
+        assert result["weak_gain"] == weak_read["weak_gain"]
+        assert result["weak_crc"] == passes, "weak CRC"
+    print("second stepping: a failed strong CRC skips the subtraction, sets word 0 bit 6, "
+          "and the weak pass reads the captured samples")
+
+
 def check_reversed_crc():
     rng = np.random.default_rng(12)
     agree = 0
@@ -87,6 +115,7 @@
     check_round_trip(corrupt)
     check_offsets()
     check_collision()
+    check_second_stepping()
     check_reversed_crc()
     print("model self-test passed")
 
--- a/model/trace.py
+++ b/model/trace.py
@@ -88,7 +88,8 @@
 
 
 def residual_lines(result):
-    lines = ["# address v_I v_Q residual_I residual_Q (values written, before masking)"]
+    written = "strong CRC failed, nothing written" if result["skipped"] else "values written"
+    lines = [f"# address v_I v_Q residual_I residual_Q ({written}, before masking)"]
     for address in range(model.SLOT_SAMPLES):
         lines.append(f"{address} {result['regenerated_i'][address]} {result['regenerated_q'][address]} "
                      f"{result['residual_i'][address]} {result['residual_q'][address]}")
