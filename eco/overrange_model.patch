diff -ruN a/model/cases_top.py b/model/cases_top.py
--- a/model/cases_top.py	2026-12-28 19:19:59.493889772 +0000
+++ b/model/cases_top.py	2026-12-28 19:20:24.229148853 +0000
@@ -14,12 +14,15 @@
 ADDR_RATE = 0x302
 ADDR_STATUS = 0x341
 ADDR_MEASURE = 0x342
+ADDR_OVERRANGE = 0x343
 FIELD_OFFSET = {"freq": 0, "phase": 1, "rate": 2, "set": 3, "shift": 4}
 
 # edges that the bench needs for one register access, with room for the
 # synchronizers and, for a coefficient word, a filter job of its band
 EDGES_PER_WRITE = 32
 EDGES_PER_COEF_WRITE = 48
+# room for one access to a top register, checked by the bench as a deadline
+EDGES_PER_OVERRANGE = 60
 
 CHECK_REFUSAL = 1 << 32
 REFUSED = 1 << 33
@@ -56,6 +59,7 @@
         self.accesses = []
         self.loaded = set()
         self.bench_events = []
+        self.overrange_accesses = []
 
     # set-up through the register port, before the first command
     def configure(self, band8, freq=0, phase=0, rate=64, coef_set=1, shift=0, in_memory=False):
@@ -105,6 +109,23 @@
     def read_compare(self, t, address, expected):
         self.access(t, address, expected, flags=READ_COMPARE)
 
+    # accesses to OVERRANGE and STATUS whose read values the model gives once
+    # the outputs are known
+    def overrange_access(self, t, address, write, data=0, slack=EDGES_PER_OVERRANGE):
+        self.overrange_accesses.append((t, slack, address, write, data & 0xFFFFFFFF))
+
+    def resolve_overrange(self, flagged):
+        register = model.Overrange(flagged)
+        for t, slack, address, write, data in sorted(self.overrange_accesses):
+            try:
+                value = register.access(t, slack, write, address & 0xFF, data)
+            except ValueError as error:
+                raise SystemExit(f"{self.name}: {error}")
+            if write:
+                self.access(t, address, data, slack=slack)
+            else:
+                self.accesses.append((t, slack, address, READ_COMPARE, value, 0))
+
     # The bench launches a FREQ write and sends a set-frequency command for
     # the same band two edges ahead of the edge that performs the write, at
     # some edge in [t, t + slack). The model places both at t, so the ADC must
@@ -169,6 +190,7 @@
                     raise SystemExit(f"{self.name}: write to {address:03x} at {t} may land either side of the apply at {a}")
 
         words = []
+        flagged = []
         for k in range(4):
             samples = [s[k] for s in self.samples]
             report = {}
@@ -181,6 +203,9 @@
             for b in (0, 1):
                 for out in outputs[b]:
                     words.append((out["n"], 1 + 2 * k + b, model.sample_word(2 * k + b, out)))
+                    if out["ovr"]:
+                        flagged.append((out["n"], 2 * k + b))
+        self.resolve_overrange(flagged)
 
         clears = [t for t, op, _, _ in events if op == model.OP_CLEAR_TIME]
         for t, op, _, value in events:
@@ -575,6 +600,48 @@
     case.build(quiet_until=length)
 
 
+def case_overrange():
+    # Every band runs from reset at R = 64 on zero ADC data, so its words are
+    # zero with any coefficient set and need no set-up. The overrange word of
+    # band j is the output of slot 2 + 4j, and the gate of the other band of
+    # its channel is closed over that output. Bands 2 and 5 give a last word
+    # each that stays in the register to the end.
+    case = Case("top_overrange", 22)
+    aliases = [ADDR_OVERRANGE + 0x400 * k for k in range(4)]
+    pulses = set()
+    case.gate(1, 0xFF)
+
+    for j in range(8):
+        end = 256 * (2 + 4 * j) + 255
+        case.gate(end - 200, 0xFF & ~(1 << (j ^ 1)))
+        case.gate(end + 50, 0xFF)
+        pulses.add((end - 100 - 13 * j, j // 2))
+
+        t = end + 520
+        case.overrange_access(t, ADDR_STATUS, False)
+        case.overrange_access(t + 64, ADDR_STATUS, True, 0x40)
+        case.overrange_access(t + 128, aliases[j % 4], False)
+        case.overrange_access(t + 192, aliases[(j + 1) % 4], True, 0xFFFF_FF00)
+        case.overrange_access(t + 256, aliases[(j + 2) % 4], False)
+        case.overrange_access(t + 320, aliases[(j + 3) % 4], True, 1 << j)
+        case.overrange_access(t + 384, aliases[j % 4], False)
+        case.overrange_access(t + 448, ADDR_STATUS, False)
+
+    end = 256 * 34 + 255
+    case.gate(end - 200, 0xE7)
+    case.gate(end + 50, 0xFF)
+    pulses.add((end - 60, 1))
+    pulses.add((end - 170, 2))
+    case.overrange_access(end + 520, aliases[3], False)
+    case.overrange_access(end + 584, ADDR_STATUS, False)
+    case.read_compare(end + 648, ADDR_MEASURE, 0)
+
+    length = end + 1700
+    case.gate(length - 300, 0x00)
+    case.extend(length, lambda k, n: (0, 1 if (n, k) in pulses else 0))
+    case.build()
+
+
 CASES = {
     "workload": case_workload,
     "timing": case_timing,
@@ -587,6 +654,7 @@
     "regtraffic": case_regtraffic,
     "cold": case_cold,
     "measure": case_measure,
+    "overrange": case_overrange,
 }
 
 
diff -ruN a/model/ddc_model.py b/model/ddc_model.py
--- a/model/ddc_model.py	2026-12-28 19:19:59.493972346 +0000
+++ b/model/ddc_model.py	2026-12-28 19:20:04.745134690 +0000
@@ -15,6 +15,11 @@
 # on the other band's job, so the model only knows a window for it
 GRANT_WINDOW = {1: (8, 120), 2: (32, 250)}
 
+# edges from an output's time-defining sample to the edge at which the packer
+# takes it: the stage-2 grant window, the job, the band stream handshake and
+# the round-robin over eight bands
+TAKE_WINDOW = (40, 500)
+
 TABLE = [math.floor(32767 * math.sin((j + 0.5) * math.pi / 512) + 0.5) for j in range(256)]
 
 
@@ -366,3 +371,43 @@
             previous_sent = bool(gate)
         result[b] = outputs
     return result
+
+
+class Overrange:
+    """OVERRANGE and status bit 6 seen by register accesses.
+
+    flagged holds (n, band8) for every sent output with the overrange flag,
+    which the packer takes at an edge in TAKE_WINDOW after sample n. An access
+    (t, slack, write, offset, data) is performed at an edge in [t, t + slack];
+    offset is 0x41 or 0x43. A take that may fall on either side of an access
+    is an error of the case.
+    """
+
+    def __init__(self, flagged):
+        self.flagged = sorted(flagged)
+        self.bits = 0
+        self.status = 0
+        self.taken = 0
+
+    def access(self, t, slack, write, offset, data):
+        low, high = TAKE_WINDOW
+        while self.taken < len(self.flagged):
+            n, band8 = self.flagged[self.taken]
+            if n + high < t:
+                self.bits |= 1 << band8
+                self.status = 1
+                self.taken += 1
+            elif n + low <= t + slack:
+                raise ValueError(f"band {band8} word of sample {n} may be taken on either side of the access at {t}")
+            else:
+                break
+        if offset == 0x43:
+            if write:
+                self.bits &= ~data & 0xFF
+                return None
+            return self.bits
+        if write:
+            if (data >> 6) & 1:
+                self.status = 0
+            return None
+        return self.status << 6
