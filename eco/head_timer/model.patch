diff -ruN a/model/vrob_model.py b/model/vrob_model.py
--- a/model/vrob_model.py
+++ b/model/vrob_model.py
@@ -22,12 +22,18 @@
 DISPATCH_ERROR = 1 << 0
 TAG_ERROR = 1 << 1
 WRITEBACK_ERROR = 1 << 2
+HEAD_TIMEOUT = 1 << 3
+ERROR_BITS = 0xF
 
 OKAY = 0
 SLVERR = 2
 
 IDENT = 0x5652
-VERSION = 0x01
+VERSION = 0x02
+
+# CTRL fields: RETIRE_LIMIT in bits 2:0, HEAD_TIMEOUT in bits 7:4
+CTRL_FIELDS = 0xF7
+TIMER_BITS = 20
 
 # Register map
 REGISTERS = {
@@ -154,6 +160,9 @@
         self.ctrl = 4
         self.error = 0
 
+    def head_timeout(self):
+        return (self.ctrl >> 4) & 0xF
+
     # Dispatch
     def dispatch(self, slots):
         """slots: (tag, vstart, vl) for each valid slot, lowest slot first."""
@@ -222,7 +231,7 @@
         if offset == 0x000:
             return (IDENT << 16) | (VERSION << 8) | (self.entries & 0xFF)
         if offset == 0x004:
-            return self.ctrl & 7
+            return self.ctrl & CTRL_FIELDS
         if offset == 0x008:
             return 0x2 if not self.uops else 0x0
         if offset == 0x00C:
@@ -247,9 +256,9 @@
             return SLVERR
         name = REGISTERS[offset][0]
         if name == "CTRL" and strobe & 1:
-            self.ctrl = data & 7
-        elif name == "ERROR_STATUS":
-            self.error &= ~data & 7
+            self.ctrl = data & CTRL_FIELDS
+        elif name == "ERROR_STATUS" and strobe & 1:
+            self.error &= ~data & ERROR_BITS
         elif name == "COUNTER_CLEAR" and data & 1:
             self.retired = 0
             self.restarts = 0
@@ -258,6 +267,49 @@
 
 
 # ---------------------------------------------------------------------------
+# Head timer
+# ---------------------------------------------------------------------------
+def timer_limit(head_timeout):
+    """Counted cycles to the event, 0 when the timer is off."""
+    return 1 << (head_timeout + 5) if head_timeout else 0
+
+
+class HeadTimer:
+    """The head timer, one call a vclk cycle with the timer's view of it."""
+
+    def __init__(self):
+        self.count = 0
+        self.expired = False
+
+    def reset(self):
+        self.count = 0
+        self.expired = False
+
+    def cycle(self, seen, retire_first, restart_near, retire_limit, head_timeout):
+        """Returns True in the cycle of an event."""
+        counted = seen and not retire_first and not restart_near and retire_limit and head_timeout
+        if not counted:
+            self.reset()
+            return False
+        if self.expired:
+            return False
+        if self.count + 1 >= timer_limit(head_timeout):
+            self.expired = True
+            return True
+        self.count += 1
+        assert self.count < 1 << TIMER_BITS
+        return False
+
+
+def stall_events(cycles, head_timeout, retire_limit=4):
+    """Event cycles of a stall of the given counted cycles, then a retire."""
+    timer = HeadTimer()
+    events = [cycle for cycle in range(cycles) if timer.cycle(True, False, False, retire_limit, head_timeout)]
+    timer.cycle(True, True, False, retire_limit, head_timeout)
+    return events, timer.count
+
+
+# ---------------------------------------------------------------------------
 # Directed element cases
 # ---------------------------------------------------------------------------
 # A fault is (port, group, lane, index).  Faults of one group are sent in one
@@ -419,7 +471,7 @@
         if access == "WO":
             check = 0xFFFFFFFE
         if access == "RW":
-            writable = 0x7
+            writable = CTRL_FIELDS
         rows.append((offset, ACCESS_CODES[access], read_resp, write_resp, value, check, writable))
     return rows
 
@@ -616,7 +668,7 @@
 
     # Register map
     block = Vrob()
-    expect("ID", block.read(0x000), (0x56520100 | UOP_ENTRIES, OKAY))
+    expect("ID", block.read(0x000), (0x56520200 | UOP_ENTRIES, OKAY))
     expect("CTRL reset", block.read(0x004), (4, OKAY))
     expect("STATUS idle", block.read(0x008), (2, OKAY))
     expect("unmapped read", block.read(0x020), (0, SLVERR))
@@ -629,6 +681,31 @@
     block.write(0x010, 1)
     expect("clear counts", (block.read(0x014)[0], block.read(0x01C)[0]), (0, 0))
 
+    # Version 2 registers
+    expect("ID version 2", block.read(0x000)[0], 0x56520270)
+    block.write(0x004, 0xFFFFFFFF)
+    expect("CTRL fields", block.read(0x004)[0], 0xF7)
+    expect("CTRL head timeout", block.head_timeout(), 15)
+    block.error = DISPATCH_ERROR | HEAD_TIMEOUT
+    block.write(0x00C, HEAD_TIMEOUT)
+    expect("HEAD_TIMEOUT is W1C", block.read(0x00C)[0], DISPATCH_ERROR)
+    block.reset_config()
+    expect("HEAD_TIMEOUT reset", block.head_timeout(), 0)
+
+    # Head timer limits, reached and just missed
+    for head_timeout in (1, 2, 3, 15):
+        limit = timer_limit(head_timeout)
+        expect("timer n=%d reached" % head_timeout, stall_events(limit, head_timeout)[0], [limit - 1])
+        expect("timer n=%d missed" % head_timeout, stall_events(limit - 1, head_timeout)[0], [])
+    expect("timer holds after the event", stall_events(200, 1)[0], [63])
+    expect("timer off", stall_events(100, 0)[0], [])
+    expect("timer held retire", stall_events(100, 1, retire_limit=0)[0], [])
+    timer = HeadTimer()
+    for cycle in range(100):
+        timer.cycle(True, False, False, 4, 2)
+    expect("lowered limit fires next", timer.cycle(True, False, False, 4, 1), True)
+    expect("largest count", (timer_limit(15) - 1).bit_length(), TIMER_BITS)
+
     # Directed cases agree with hand figures
     expect("case: fault at 0", run_case(0, 512, [(0, 0, 0, 0)])[0], 0)
     expect("case: tie", run_case(0, 512, [(0, 0, 5, 3), (1, 0, 2, 3)])[0], 26)
