--- a/model/peel_cfo_model.py
+++ b/model/peel_cfo_model.py
@@ -14,9 +14,13 @@
 FINE_STEP = 1 << 18
 PHASE_BITS = 18
 
+STATUS_CAPTURING = 1 << 0
+STATUS_CAPTURED = 1 << 2
 STATUS_OVERFLOW = 1 << 3
 STATUS_NO_FIT = 1 << 4
 STATUS_OFFSET_ONLY = 1 << 5
+STATUS_REJECTED = 1 << 6
+STATUS_SATURATED = 1 << 19
 
 
 # FIXED-POINT HELPERS
@@ -245,6 +249,7 @@
         self.offset = 0
         self.no_fit = True
         self.offset_only = False
+        self.saturated = False
 
     def clear(self):
         self.s0 = self.s1 = self.s2 = self.t0 = self.t1 = 0
@@ -273,6 +278,8 @@
         self.offset = saturate(offset, 32)
         self.no_fit = no_fit
         self.offset_only = offset_only
+        # The flag is A's clamp alone, because B cannot clamp while A does not
+        self.saturated = self.slope != slope
         return self.slope, self.offset, self.no_fit, self.offset_only
 
     def correct(self, f1, r1):
@@ -356,7 +363,8 @@
             regression.add(item["weight"], item["f"], item["residual"])
         regression.solve()
         trace.append(dict(candidates=current, slope=regression.slope, offset=regression.offset,
-                          no_fit=regression.no_fit, offset_only=regression.offset_only))
+                          no_fit=regression.no_fit, offset_only=regression.offset_only,
+                          saturated=regression.saturated))
         if passes == 2 or not config["two_pass"] or regression.no_fit:
             break
         words = [regression.correct(item["f"], item["residual"]) for item in current]
@@ -366,7 +374,99 @@
                for item, p in zip(current, table)]
     status = ((STATUS_OVERFLOW if overflow else 0)
               | (STATUS_NO_FIT if regression.no_fit else 0)
-              | (STATUS_OFFSET_ONLY if regression.offset_only else 0))
+              | (STATUS_OFFSET_ONLY if regression.offset_only else 0)
+              | (STATUS_SATURATED if regression.saturated else 0))
     return dict(results=results, retune=regression.retune_word(), offset=regression.offset,
                 status=status, passes=passes, overflow=overflow, no_fit=regression.no_fit,
-                offset_only=regression.offset_only, slope=regression.slope, trace=trace)
+                offset_only=regression.offset_only, saturated=regression.saturated,
+                slope=regression.slope, trace=trace)
+
+
+# COMMANDS AND STATUS
+class Core:
+    """The core's command rules and STATUS, one command at a time.
+
+    A run is carried to its end inside the START that begins it, so no command meets a run in
+    progress here, and the ring's side (pending, a command replacing another) is not modelled.
+    """
+
+    def __init__(self, lanes=4):
+        self.lanes = lanes
+        self.banks = [0] * (SAMPLES // 4)
+        self.reset()
+
+    def reset(self):
+        """Core reset: everything but the banks' contents clears."""
+        self.capturing = False
+        self.captured = False
+        self.stored = 0
+        self.table = []
+        self.overflow = False
+        self.rejected = False
+        self.no_fit = False
+        self.offset_only = False
+        self.saturated = False
+        self.passes = 0
+        self.retune = 0
+        self.offset = 0
+
+    def command(self, name, config=None):
+        """CAPTURE, START or CLEAR. An accepted START gives the run's outcome, anything else None."""
+        # From release 1.3 a START also needs a full capture in the banks
+        accepted = {"CAPTURE": not self.capturing,
+                    "START": not self.capturing and self.captured,
+                    "CLEAR": True}[name]
+        self.rejected = not accepted
+        if not accepted:
+            return None
+
+        if name == "CAPTURE":
+            self.capturing = True
+            self.captured = False
+            self.stored = 0
+            return None
+        if name == "CLEAR":
+            self.table = []
+            self.overflow = False
+            return None
+
+        outcome = run(self.banks, self.table, config, self.lanes)
+        self.no_fit = outcome["no_fit"]
+        self.offset_only = outcome["offset_only"]
+        self.saturated = outcome["saturated"]
+        self.passes = outcome["passes"]
+        self.retune = outcome["retune"]
+        self.offset = outcome["offset"]
+        self.table = []
+        self.overflow = False
+        return outcome
+
+    def stream(self, beats):
+        """Beats accepted on s_axis_: stored during a capture, discarded otherwise."""
+        for beat in beats:
+            if self.capturing:
+                self.banks[self.stored] = beat
+                self.stored += 1
+                if self.stored == len(self.banks):
+                    self.capturing = False
+                    self.captured = True
+
+    def offer(self, peaks):
+        """Peaks accepted on peak_: the first 128 since the table was emptied enter it."""
+        for peak in peaks:
+            if len(self.table) < TABLE_SIZE:
+                self.table.append(peak & 0xFFFFFFFF)
+            else:
+                self.overflow = True
+
+    def status(self):
+        """STATUS as read over the ring, with no run, no core reset and no command pending."""
+        return ((STATUS_CAPTURING if self.capturing else 0)
+                | (STATUS_CAPTURED if self.captured else 0)
+                | (STATUS_OVERFLOW if self.overflow else 0)
+                | (STATUS_NO_FIT if self.no_fit else 0)
+                | (STATUS_OFFSET_ONLY if self.offset_only else 0)
+                | (STATUS_REJECTED if self.rejected else 0)
+                | len(self.table) << 8
+                | self.passes << 16
+                | (STATUS_SATURATED if self.saturated else 0))
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -211,6 +211,132 @@
     wild.add(1000, (2000000 + 4) << 10, 20000000)
     report("regression saturates the slope and the offset",
            steep.solve()[0] == (1 << 29) - 1 and wild.solve()[:2] == ((1 << 29) - 1, -(1 << 31)))
+    report("saturated set by a clamped slope only",
+           steep.saturated and wild.saturated
+           and not (empty.saturated or single.saturated or line.saturated))
+
+    # Two equal weights at x = 0 and x = x2 give A = (y2 - y1) * 2^30 / x2 exactly
+    edges = []
+    for x2, rise in ((2, 1), (2, -1), (2, -2), (1 << 20, 1 << 19), (1 << 20, (1 << 19) - 1)):
+        edge = model.Regression()
+        edge.add(1, 0, 0)
+        edge.add(1, x2 << 10, rise)
+        slope = edge.solve()[0]
+        edges.append((slope, edge.saturated))
+    report("saturated at the edges of the 30-bit slope",
+           edges == [((1 << 29) - 1, True), (-(1 << 29), False), (-(1 << 29), True),
+                     ((1 << 29) - 1, True), ((1 << 29) - (1 << 10), False)],
+           f"{edges}")
+
+
+def check_offset_bound(rng):
+    # Unless A clamps, the slope lies in [-1/2, 1/2) per unit of x, so |B| <= 2^29 + 2^20 and B
+    # never reaches its own clamp. Three fits in four come close to that bound: frequencies near
+    # one end of the 22-bit range, residuals near 2^29 and a slope just under 1/2 that moves B
+    # further out. The fourth is any line through any frequencies.
+    bound = (1 << 29) + (1 << 20)
+    worst = 0
+    fits = 0
+    for trial in range(4000):
+        fit = model.Regression()
+        end = rng.choice((-1, 1)) << 21
+        if trial % 4:
+            top = rng.choice((-1, 1))
+            slope = -top * (end >> 21) * 0.5 * (1 - rng.random() / 1000)
+            base = top * ((1 << 29) - (1 << 13) - rng.randrange(1 << 20))
+            frequencies = [end - rng.randrange(1, 1 << 14) if end > 0 else end + rng.randrange(1 << 14)
+                           for _ in range(rng.randrange(2, 6))]
+        else:
+            slope = rng.uniform(-4.0, 4.0)
+            base = rng.randrange(-(1 << 29), 1 << 29)
+            frequencies = [rng.randrange(-(1 << 21), 1 << 21) for _ in range(rng.randrange(2, 6))]
+        for x in frequencies:
+            y = base + round(slope * (x - end))
+            fit.add(rng.randrange(1, 1 << 17), x << 10, min(max(y, -(1 << 29)), (1 << 29) - 1))
+        offset, no_fit = fit.solve()[1:3]
+        if not fit.saturated and not no_fit:
+            fits += 1
+            worst = max(worst, abs(offset))
+    report("offset within 2^29 + 2^20 unless the slope saturates", fits and worst <= bound,
+           f"worst |B| {worst} against {bound} over {fits} fits")
+
+
+# COMMANDS
+def read_case(name):
+    folder = CASES / name
+    return read_hex(folder / "capture.hex"), read_hex(folder / "peaks.hex"), read_hex(folder / "config.hex")[:7]
+
+
+def check_commands():
+    beats, peaks, settings = read_case("saturate")
+    rejected = model.STATUS_REJECTED
+    captured = model.STATUS_CAPTURED
+
+    core = model.Core()
+    core.offer(peaks)
+    outcome = core.command("START", settings)
+    report("START after power-up rejected, nothing runs",
+           outcome is None and core.status() == rejected | len(peaks) << 8 and core.retune == 0,
+           f"STATUS 0x{core.status():08x}")
+
+    core.command("CAPTURE")
+    core.stream(beats)
+    outcome = core.command("START", settings)
+    want = model.run(beats, peaks, settings)
+    report("START after a full capture runs and clears rejected",
+           outcome is not None and outcome["results"] == want["results"] and core.retune == want["retune"]
+           and core.status() == captured | 1 << 16 | model.STATUS_SATURATED,
+           f"STATUS 0x{core.status():08x}")
+
+    core.command("CLEAR")
+    core.command("CAPTURE")
+    saturated_kept = core.saturated
+    core.stream(beats)
+    report("CAPTURE and CLEAR keep the saturated flag", saturated_kept and core.saturated)
+
+    core.offer(peaks)
+    again = core.command("START", settings)
+    report("START after a run without a new capture runs", again is not None and not core.rejected)
+
+    core.reset()
+    report("core reset clears saturated and captured", core.status() == 0, f"STATUS 0x{core.status():08x}")
+    core.offer(peaks)
+    outcome = core.command("START", settings)
+    report("START after a core reset rejected, although the banks hold a capture",
+           outcome is None and core.rejected and core.passes == 0 and core.retune == 0
+           and len(core.table) == len(peaks))
+
+    core.command("CAPTURE")
+    core.stream(beats[:200])
+    outcome = core.command("START", settings)
+    report("START during a capture rejected",
+           outcome is None and core.status() & 0xFF == model.STATUS_CAPTURING | rejected)
+    core.reset()
+    core.offer(peaks)
+    outcome = core.command("START", settings)
+    report("START after a capture cut short by a core reset rejected", outcome is None and core.rejected)
+
+    core.command("CAPTURE")
+    core.stream(beats)
+    outcome = core.command("START", settings)
+    report("the next accepted command clears rejected", outcome is not None and not core.rejected)
+
+
+def check_saturation_cases():
+    # Each solve's flag in the cases that the saturated bit is tested with
+    want = {"saturate": [True], "tones": [True], "fr2": [True], "saturate_low": [True],
+            "saturate_first": [True, False], "peaks2": [False], "pass2": [False, False]}
+    for name, flags in want.items():
+        try:
+            outcome = model.run(*read_case(name))
+        except (OSError, ValueError, IndexError) as error:
+            report(f"case {name} saturates per solve as listed", False, str(error))
+            continue
+        got = [solve["saturated"] for solve in outcome["trace"]]
+        ok = got == flags and bool(outcome["status"] & model.STATUS_SATURATED) == flags[-1]
+        if name == "saturate_low":
+            ok &= outcome["offset"] == (1 << 31) - 1 and outcome["slope"] == -(1 << 29)
+        report(f"case {name} saturates per solve as listed", ok, f"{got}")
 
 
 # END TO END
@@ -250,6 +376,7 @@
     rng = random.Random(2048)
     checks = (check_cases, check_case_replay, lambda: check_rotate(rng), lambda: check_vector(rng),
               lambda: check_linear(rng), lambda: check_snap(rng), check_regression,
+              lambda: check_offset_bound(random.Random(1303)), check_commands, check_saturation_cases,
               lambda: check_tone(rng), check_workload_fit)
     for check in checks:
         try:
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,7 +4,8 @@
 ``peel_cfo_model.py`` is the bit-exact model of Peel-CFO at the transaction
 level. It takes a capture, the peaks offered and the configuration registers,
 and gives every table entry's result, the retune word, OFFSET and the status
-flags. PASS_CYCLES and the cycle timing are not modelled. Integers are plain
+flags. A small command model on top of it holds the command rules and STATUS.
+PASS_CYCLES and the cycle timing are not modelled. Integers are plain
 Python integers, with numpy arrays only in the vectorized CORDIC that the mixer
 and the fine-bin engine use. That path is checked to be bit-exact to the scalar
 functions. A two-pass run of 128 candidates takes about a second.
@@ -32,12 +33,22 @@
      - ``(n, r)``
    * - ``Regression``
      - ``clear()``, ``add(w, f, r)``, ``solve()`` giving
-       ``(slope, offset, no_fit, offset_only)``, ``correct(f1, r1)`` giving
-       W2, ``retune_word()``
+       ``(slope, offset, no_fit, offset_only)`` and setting ``saturated`` when
+       the slope was clamped, ``correct(f1, r1)`` giving W2,
+       ``retune_word()``
    * - ``run(capture_beats, peaks, config)``
      - dictionary with ``results`` (96-bit words), ``retune``, ``offset``,
-       ``status`` (STATUS bits 5:3 in place), ``passes``, the flags and a
-       per-pass ``trace``
+       ``status`` (STATUS bits 19 and 5:3 in place), ``passes``, the flags
+       and a per-pass ``trace`` that holds each solve's flags
+   * - ``Core``
+     - ``command(name, config)`` for CAPTURE, START and CLEAR, ``stream(beats)``,
+       ``offer(peaks)``, ``reset()`` for a core reset, and ``status()``
+
+``Core`` applies the command rules of the interface description, including
+the rule of release 1.3 that a START needs a full capture. A run is carried to
+its end inside the START that begins it, so no command meets a run in
+progress, and the ring's side of a command (pending, a command that replaces
+another) is left out. ``status()`` gives STATUS outside a run and a reset.
 
 ``config`` is a dictionary (``two_pass``, ``lo``, ``origin``, ``step``,
 ``recip``) or the seven register words CONFIG to RECIP. The helpers
@@ -47,7 +58,11 @@
 The model's own check is ``python3 model/check_model.py``. It regenerates
 every case under ``tests/cases`` and compares the files byte for byte, replays
 each case from its files, and holds the CORDIC functions, the snap and the
-regression to floating point or exact arithmetic. Its last line is
+regression to floating point or exact arithmetic. It also runs the command
+rules through ``Core`` (START after power-up, after a core reset and after a
+capture cut short by one), checks the saturated flag at the edges of the
+30-bit slope and in each solve of the cases that saturate, and holds B within
+2^29 + 2^20 over random fits whose slope does not saturate. Its last line is
 ``N passed, M failed``, and it exits non-zero on any failure.
 
 Tolerances of the floating-point checks:
