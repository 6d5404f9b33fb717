--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -207,14 +207,15 @@
 
     def draw(self, bursts, settings, want=None, noise=NOISE, count=512, in_time=None,
              description="", attempts=60):
-        """Samples of a slot with the given bursts (offset, amplitude, header), redrawn
-        with the next seed until the model's result meets want."""
+        """Samples of a slot with the given bursts (offset, amplitude, header and optionally
+        a dict of channel.Burst damage options), redrawn with the next seed until the
+        model's result meets want."""
         in_time = in_time if in_time is not None else [True] * model.DETECTOR_SAMPLES
         for attempt in range(attempts):
             rng = np.random.default_rng([self.seed, self.drawn, attempt])
             waves = [channel.Burst(offset, amplitude, channel.random_phase(rng),
-                                   channel.random_frequency(rng), header)
-                     for offset, amplitude, header in bursts]
+                                   channel.random_frequency(rng), header, **dict(*damage))
+                     for offset, amplitude, header, *damage in bursts]
             samples = channel.slot_samples(waves, noise, rng)
             if want is None:
                 break
@@ -830,6 +831,140 @@
     return run
 
 
+# second stepping
+
+# A gate on the decoder's CRC register or the strong stage's copy would take the next slot's
+# result from offset 804 of frame k+2, which is the write of about address 480.
+NEXT_SLOT_GATE_FROM = range(476, 489)
+WRONG_CRC = {"crc_error": 0x0401}
+INVERTED_RUN = {"inverted_symbols": range(120, 134)}
+
+
+def weak_with_gate(result, slot, written):
+    """The weak pass when the residual reaches only the addresses where written is set."""
+    samples_i = model.mask_samples(slot["samples_i"], slot["count"])
+    samples_q = model.mask_samples(slot["samples_q"], slot["count"])
+    buffer_i = np.where(written, result["residual_i"], samples_i)
+    buffer_q = np.where(written, result["residual_q"], samples_q)
+    return model.weak_pass(buffer_i, buffer_q, slot["count"], result["detection"], slot["settings"])
+
+
+def base_weak(result, slot):
+    return weak_with_gate(result, slot, np.ones(model.SLOT_SAMPLES, dtype=bool))
+
+
+def next_slot_gate_caught(result, slot, next_passes):
+    """The weak words change when the writes from address first on follow the next slot's
+    strong CRC, for every first in NEXT_SLOT_GATE_FROM."""
+    for first in NEXT_SLOT_GATE_FROM:
+        written = np.full(model.SLOT_SAMPLES, bool(result["strong_crc"]))
+        written[first:] = next_passes
+        if weak_with_gate(result, slot, written)["weak_words"] == result["weak_words"]:
+            return False
+    return True
+
+
+def skipped_collision(result, slot):
+    """Strong CRC fails, the weak pass on the original samples fails, and the base
+    revision's residual would have decoded the weak burst."""
+    return (result["detection"]["count"] == 2 and not result["strong_crc"]
+            and not result["weak_crc"] and base_weak(result, slot)["weak_crc"])
+
+
+def alternate_slot(strong_passes):
+    def want(result, slot):
+        if strong_passes:
+            meets = both_decode(result, slot)
+        else:
+            meets = skipped_collision(result, slot)
+        return meets and next_slot_gate_caught(result, slot, not strong_passes)
+    want.__name__ = "alternate_passing" if strong_passes else "alternate_failing"
+    return want
+
+
+def build_eco_crc_alternate():
+    run = Run("eco_crc_alternate", 1111)
+    settings = settings_with()
+    header = model.DEFAULT_HEADER
+    rng = np.random.default_rng(11110)
+    for index, start in enumerate(back_to_back(64, 11)):
+        strong_passes = index % 2 == 1
+        strong_offset = int(rng.integers(-8, 9))
+        choices = [offset for offset in range(-8, 9) if abs(offset - strong_offset) >= 2]
+        weak_offset = int(rng.choice(choices))
+        amplitude = float(rng.uniform(450, 850))
+        decibels = float(rng.uniform(4, 8))
+        strong = (strong_offset, amplitude, header) + (() if strong_passes else (WRONG_CRC,))
+        weak = (weak_offset, channel.amplitude_below(amplitude, decibels), header)
+        outcome = ("strong CRC passes, both decode" if strong_passes else
+                   "strong sent with a wrong CRC, weak pass on the original samples fails")
+        samples, _ = run.draw([strong, weak], settings, alternate_slot(strong_passes), attempts=200,
+                              description=f"collision {strong_offset}/{weak_offset} at "
+                                          f"{decibels:.1f} dB, {outcome}")
+        run.put_slot(start, samples, 0xC0 + index)
+    return run
+
+
+def build_eco_failed_strong():
+    run = Run("eco_failed_strong", 1212)
+    settings = settings_with()
+    header = model.DEFAULT_HEADER
+    starts = back_to_back(64, 7)
+    plans = [
+        ([(-3, 650, header), (4, channel.amplitude_below(650, 6), header)], both_decode,
+         "collision, both decode"),
+        ([(2, 550, header)], strong_only, "single burst"),
+        ([(5, 700, header, WRONG_CRC), (-2, channel.amplitude_below(700, 6), header)],
+         skipped_collision, "collision, strong sent with a wrong CRC; the weak pass on the "
+         "original samples fails, the base revision's residual decodes it"),
+        ([(-6, 600, header, INVERTED_RUN), (1, channel.amplitude_below(600, 5), header)],
+         skipped_collision, "collision, 14 strong symbols inverted in the channel; the weak "
+         "pass on the original samples fails, the base revision's residual decodes it"),
+        ([(-1, 600, header, WRONG_CRC)], strong_fails, "single burst sent with a wrong CRC"),
+        ([(0, 750, header), (-7, channel.amplitude_below(750, 7), header)], both_decode,
+         "collision, both decode after two failed strong bursts"),
+        ([], no_arrival, "noise only"),
+    ]
+    for index, (bursts, want, description) in enumerate(plans):
+        samples, _ = run.draw(bursts, settings, want, attempts=200, description=description)
+        run.put_slot(starts[index], samples, 0xD0 + index)
+
+    # The weak CRC counter follows the weak pass on the original samples, so its value differs
+    # from the base revision's for the same traffic.
+    run.counter_reads(starts[-1] + 4 * FRAME + 600, ["STRONG_CRC_OK", "WEAK_CRC_OK", "COLLISIONS",
+                                                     "RECORDS"])
+    return run
+
+
+# word 0 bits 11, 10 and 6 (strong CRC, weak CRC, skip) of each record, in order
+ECO_OUTCOMES = {
+    "eco_crc_alternate": ["001", "110"] * 5 + ["001"],
+    "eco_failed_strong": ["110", "100", "001", "001", "001", "110", "001"],
+}
+
+
+def skip_flags(simulation):
+    return [(slot["result"]["record"][0] >> 6) & 1 for slot in simulation.records()]
+
+
+def check_second_stepping(run, simulation):
+    """The ECO runs hold the slots they were drawn for, and in eco_crc_alternate every
+    slot's weak words would change under the next slot's CRC result."""
+    records = simulation.records()
+    outcomes = []
+    for slot in records:
+        word = slot["result"]["record"][0]
+        outcomes.append(f"{(word >> 11) & 1}{(word >> 10) & 1}{(word >> 6) & 1}")
+    assert outcomes == ECO_OUTCOMES[run.name], (run.name, outcomes)
+    if run.name != "eco_crc_alternate":
+        return
+    for slot, following in zip(records, records[1:]):
+        assert following["start"] - slot["start"] == FRAME, (run.name, slot["start"])
+        assert slot["result"]["detection"]["count"] == 2, (run.name, slot["start"])
+        assert next_slot_gate_caught(slot["result"], slot, following["result"]["strong_crc"]), \
+            (run.name, slot["start"])
+
+
 BUILDERS = {
     "workload": build_workload,
     "single": build_single,
@@ -841,6 +976,8 @@
     "settings": build_settings,
     "core_reset": build_core_reset,
     "reg_reset": build_reg_reset,
+    "eco_crc_alternate": build_eco_crc_alternate,
+    "eco_failed_strong": build_eco_failed_strong,
 }
 
 
@@ -850,6 +987,8 @@
     simulation = Simulation(run)
     simulation.simulate()
     check_run(run, simulation)
+    if name in ECO_OUTCOMES:
+        check_second_stepping(run, simulation)
     return run, simulation
 
 
@@ -902,8 +1041,10 @@
     strong = sum(slot["result"]["strong_crc"] for slot in records)
     collisions = sum(slot["result"]["detection"]["count"] == 2 for slot in records)
     weak = sum(slot["result"]["weak_crc"] for slot in records)
-    return (f"{name:13s} slots {len(simulation.slots):2d} records {len(records):2d} "
-            f"cycles {end:6d} strong ok {strong:2d} collisions {collisions:2d} weak ok {weak:2d}")
+    skipped = sum(skip_flags(simulation))
+    return (f"{name:17s} slots {len(simulation.slots):2d} records {len(records):2d} "
+            f"cycles {end:6d} strong ok {strong:2d} collisions {collisions:2d} weak ok {weak:2d} "
+            f"skip set {skipped:2d} clear {len(records) - skipped:2d}")
 
 
 def slot_lines(run, simulation):
@@ -914,6 +1055,7 @@
                f"set {slot['settings']['number']} arrivals {detection['count']} "
                f"offsets {detection['offset_1']:+d} {detection['offset_2']:+d} "
                f"ratio {detection['ratio']:3d} crc {int(result['strong_crc'])}{int(result['weak_crc'])} "
+               f"skip {int(result['skipped'])} "
                f"flags {'S' if slot['count'] < 512 else '-'}{'E' if slot['extra'] else '-'}"
                f"{'O' if slot['off_grid'] else '-'}{' dropped' if slot['dropped'] else ''}"
                f"  {run.descriptions.get(slot['start'], '')}")
