diff --git a/model/afu_model.py b/model/afu_model.py
index 9d06468..8d552db 100644
--- a/model/afu_model.py
+++ b/model/afu_model.py
@@ -292,3 +292,47 @@ def process_dwell(profiles, gate, fraction, eod=True, absent=()):
         "history_after_passes": history_after_passes,
         "image": image,
     }
+
+
+# SKIPPED PROFILES
+
+def skipped_counts(events):
+    """SKIPPED after each capture start, from the core reset on.
+
+    events: one (started, opened, extra) tuple for each valid wi_sop in
+    arrival order. started: it started a capture. opened: it got a pulse
+    number, which a start does (pulse 0). extra: EXTRA counted it. A wi_sop
+    with none of the three adds one to a running count that saturates at
+    255. A start copies the running count into SKIPPED and clears it, and
+    is not counted itself.
+    """
+    running = 0
+    skipped = []
+    for started, opened, extra in events:
+        if started and not opened:
+            raise ValueError("a capture start opens pulse 0")
+        if opened and extra:
+            raise ValueError("EXTRA counts only a wi_sop without a pulse number")
+        if started:
+            skipped.append(running)
+            running = 0
+        elif not opened and not extra:
+            running = min(255, running + 1)
+    return skipped
+
+
+def skipped_seen(sops, pulses, extra):
+    """SKIPPED at a capture start, from the counts that a host sees.
+
+    sops: valid wi_sop from the previous capture start (inclusive) to this
+    one (exclusive), or from the core reset for the first start. pulses and
+    extra: PULSES and EXTRA just before this start, 0 for the first start.
+    """
+    if not 0 <= pulses <= PULSES:
+        raise ValueError("PULSES %d is out of range" % pulses)
+    if not 0 <= extra <= 255:
+        raise ValueError("EXTRA %d is out of range" % extra)
+    lost = sops - pulses - extra
+    if lost < 0:
+        raise ValueError("%d wi_sop cannot give %d pulses and %d counted in EXTRA" % (sops, pulses, extra))
+    return min(255, lost)
diff --git a/model/check_model.py b/model/check_model.py
index 4082e1e..8a7efa3 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -279,6 +279,79 @@ def check_edges(rng):
         expect(refused, "process_dwell accepted %s" % (arguments[2:],))
 
 
+# SKIPPED PROFILES
+
+START = (True, True, False)
+PULSE = (False, True, False)
+EXTRA = (False, False, True)
+SKIP = (False, False, False)
+
+
+def check_skipped(rng):
+    expect(model.skipped_counts([]) == [], "no start, no copy")
+    expect(model.skipped_counts([START]) == [0], "a start right after reset copies 0")
+    expect(model.skipped_counts([SKIP] * 5 + [START]) == [5], "profiles before the first start")
+    expect(model.skipped_seen(5, 0, 0) == 5, "host count before the first start")
+
+    # 64-profile dwells, ARM during processing. Pulses 0 to 31 are captured and profiles 32 to 63
+    # are counted in EXTRA. The next dwell passes while the block processes and then waits for
+    # its end, so every other dwell is captured and 64 profiles are lost between two starts.
+    events = []
+    for dwell in range(4):
+        events += [START] + [PULSE] * 31 + [EXTRA] * 32 + [SKIP] * 64
+    events.append(START)
+    expect(model.skipped_counts(events) == [0, 64, 64, 64, 64], "64-profile dwells, ARM during processing")
+    expect(model.skipped_seen(128, 32, 32) == 64, "host count of 64-profile dwells")
+
+    # 32-profile dwells, ARM on the wi_sop of profile 10. That profile gets no pulse number and the
+    # rest of the dwell passes while the block waits armed for its end.
+    events = [START] + [PULSE] * 9 + [SKIP] + [SKIP] * 21 + [START]
+    expect(model.skipped_counts(events) == [0, 22], "ARM on a wi_sop during capture")
+    expect(model.skipped_seen(32, 10, 0) == 22, "host count after ARM on a wi_sop")
+
+    # A 40-profile dwell whose pulse 31 is still being captured when ARM meets the wi_sop of
+    # profile 32. EXTRA counts that profile, and the 7 after it are lost.
+    events = [START] + [PULSE] * 31 + [EXTRA] + [SKIP] * 7 + [START]
+    expect(model.skipped_counts(events) == [0, 7], "ARM on a wi_sop counted in EXTRA")
+    expect(model.skipped_seen(40, 32, 1) == 7, "host count after ARM on a wi_sop counted in EXTRA")
+
+    # saturation of the running count, and of EXTRA beyond which the count takes over
+    events = [SKIP] * 300 + [START] + [PULSE] * 31 + [EXTRA] * 255 + [SKIP] * 45 + [START] + [START]
+    expect(model.skipped_counts(events) == [255, 45, 0], "saturation at 255")
+    expect(model.skipped_seen(300, 0, 0) == 255, "host count saturates at 255")
+    expect(model.skipped_seen(332, 32, 255) == 45, "host count beyond a saturated EXTRA")
+
+    for events in ([(True, False, False)], [(False, True, True)], [(True, True, True)]):
+        try:
+            model.skipped_counts(events)
+            refused = False
+        except ValueError:
+            refused = True
+        expect(refused, "skipped_counts accepted %s" % (events,))
+    for arguments in ((10, 11, 0), (10, 33, 0), (300, 0, 256), (40, 32, 9)):
+        try:
+            model.skipped_seen(*arguments)
+            refused = False
+        except ValueError:
+            refused = True
+        expect(refused, "skipped_seen accepted %s" % (arguments,))
+
+    # Random dwells: a start, more pulses, then, only after pulse 31, wi_sop that EXTRA counts up to
+    # its limit, then lost ones. Both functions must agree on every start.
+    for trial in range(200):
+        events = [SKIP] * rng.randint(0, 3)
+        seen = [model.skipped_seen(len(events), 0, 0)]
+        for dwell in range(rng.randint(1, 6)):
+            pulses = rng.choice((1, 2, 31, 32, rng.randint(1, 32)))
+            eligible = rng.choice((0, 1, 254, 255, 256, 400)) if pulses == 32 else 0
+            lost = rng.choice((0, 1, 254, 255, 256, rng.randint(0, 600)))
+            extra = min(255, eligible)
+            events += [START] + [PULSE] * (pulses - 1) + [EXTRA] * extra + [SKIP] * (eligible - extra + lost)
+            seen.append(model.skipped_seen(pulses + eligible + lost, pulses, extra))
+        events.append(START)
+        expect(model.skipped_counts(events) == seen, "trial %d disagrees" % trial)
+
+
 rng = random.Random(1)
 check_products(rng)
 check_cordic(rng)
@@ -288,6 +361,7 @@ check_banks()
 check_shifts(rng)
 check_autofocus(rng)
 check_edges(rng)
+check_skipped(rng)
 
 for message in failures[:50]:
     print("FAIL", message)
