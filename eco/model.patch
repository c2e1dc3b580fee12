--- a/model/agu_model.py
+++ b/model/agu_model.py
@@ -11,7 +11,7 @@
 FILTER_ROWS = 256
 BLOCK_ROWS = 64
 CREDITS = 16
-ID_VALUE = 0x50410100
+ID_VALUE = 0x50410101
 
 # Built depth of the reuse window (Platte-AGU specification, section 1). The
 # cases must be written again if the default of the design changes. Counts
@@ -245,22 +245,33 @@
     emptied by a fill is refilled when the pointer comes round to it. A tag
     is entered at the grant of its read, and in every cycle the lowest
     pending lane of a bank chooses the one source of that bank.
+
+    While WINDOW_CONTROL.window_disable is 1 every way is empty and a read
+    enters no tag, but it still moves the pointer. Every lane is then a read,
+    so no lane counts in WINDOW_HITS.
     """
 
     def __init__(self, depth=WINDOW_DEPTH):
         self.depth = depth
+        self.disabled = False
         self.flush()
 
     def flush(self):
         self.ways = [[None] * self.depth for _ in range(BANKS)]
         self.pointer = [0] * BANKS
 
+    def set_disabled(self, disabled):
+        if disabled:
+            self.ways = [[None] * self.depth for _ in range(BANKS)]
+        self.disabled = disabled
+
     def holds(self, line):
         return line in self.ways[line % BANKS]
 
     def insert(self, line):
         bank = line % BANKS
-        self.ways[bank][self.pointer[bank]] = line
+        if not self.disabled:
+            self.ways[bank][self.pointer[bank]] = line
         self.pointer[bank] = (self.pointer[bank] + 1) % self.depth
 
     def clear_line(self, line):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -45,6 +45,7 @@
 REG_SAME = 0x4
 REG_DEPTH = 0x10
 REG_ACROSS = 0x20
+REG_GREATER = 0x40
 
 # Array model
 ARRAY_FREE = 0
@@ -66,6 +67,7 @@
 WINDOW_HITS = 0x0D
 MERGED_LANES = 0x0E
 FILL_BEATS = 0x0F
+WINDOW_CONTROL = 0x11
 COUNTERS = [DESC_COUNT, ACT_VECTORS, FLT_VECTORS, CONFLICT_CYCLES,
             WINDOW_HITS, MERGED_LANES, FILL_BEATS]
 COUNTER_NAMES = {DESC_COUNT: "DESC_COUNT", ACT_VECTORS: "ACT_VECTORS",
@@ -314,6 +316,25 @@
         self.count_enable = enable
         self.reg_write(CONTROL, int(enable))
 
+    def window_control(self, data, nowait=False):
+        """WINDOW_CONTROL write. Setting window_disable empties every window.
+
+        Against traffic, or without waiting for the write, the cycle in which
+        it takes effect is open, so WINDOW_HITS is no longer predicted, and
+        after a clear neither are the windows.
+        """
+        disable = bool(data & 1)
+        self.reg_write(WINDOW_CONTROL, data, nowait)
+        if self.busy or nowait:
+            for depth in WINDOW_DEPTHS:
+                self.count(f"hits{depth}", None)
+            if not disable:
+                self.windows_known = False
+        if disable:
+            self.windows_known = True
+        for window in self.windows.values():
+            window.set_disabled(disable)
+
     # ------------------------------------------------------------------------
     # Waits, registers, array
     # ------------------------------------------------------------------------
@@ -349,17 +370,21 @@
                 comment=f"write 0x{address:02x} = 0x{data:08x}")
 
     def reg_read(self, address, expect, mask=0xFFFFFFFF, nowait=False, figure=None, same=False,
-                 by_depth=None, across=False):
+                 by_depth=None, across=False, greater=False):
         """by_depth lists the expected value at window depths 1, 2 and 3.
 
         With across, the value is checked only when the last write was
-        acknowledged after the core left a reset.
+        acknowledged after the core left a reset. With greater, the value
+        must exceed the previous read of the address, and mask is 0.
         """
         flags = REG_NOWAIT if nowait else 0
         if same:
             flags |= REG_SAME
         if across:
             flags |= REG_ACROSS
+        if greater:
+            assert mask == 0
+            flags |= REG_GREATER
         if figure is not None:
             flags |= REG_FIGURE | (self.name_index(figure) << 8)
         if by_depth is not None:
@@ -413,6 +438,7 @@
         self.ring.drop_all()
         for window in self.windows.values():
             window.flush()
+            window.set_disabled(False)
         self.windows_known = True
         self.conflicts_known = True
         self.busy = False
@@ -1275,9 +1301,134 @@
     return case
 
 
+def run_window_control():
+    case = Case("window_control", 113)
+    case.array(ARRAY_FREE, 1, 3)
+    case.driver(0, 0)
+
+    # Reset value and read-back
+    case.note("window control register")
+    case.reg_read(WINDOW_CONTROL, 0)
+    case.reg_read(ID, ID_VALUE)
+    case.core_reset()
+    case.reg_read(WINDOW_CONTROL, 0)
+    for data, value in ((0x1, 1), (0x0, 0), (0xFFFFFFFF, 1), (0xFFFFFFFE, 0)):
+        case.window_control(data)
+        case.reg_read(WINDOW_CONTROL, value)
+    for address in (0x10, 0x12, 0x13, 0x15, 0x19, 0x31, 0x51, 0x91):
+        case.reg_write(address, 0xFFFFFFFF)
+        case.reg_read(address, 0)
+    case.reg_read(WINDOW_CONTROL, 0)
+
+    # Set and cleared while a packed 3x3 layer hits its windows. ACT_VECTORS
+    # read on both sides shows that steps ran while WINDOW_HITS stood still.
+    case.note("window disable during traffic")
+    keep = dict(flt_base=0, flt_keep=1)
+    layer = copy(conv(8, 12, 12, pitch=19), **keep)
+    case.fill_for([layer])
+    case.fill_blocks(0, 2, "filter ring for reuse")
+    case.wait_fill()
+    case.count_clear()
+    start = len(case.act)
+    case.issue([copy(layer) for _ in range(6)])
+    case.wait_vectors(start + 200)
+    case.reg_read(ACT_VECTORS, 0, 0)
+    case.window_control(1)
+    case.reg_read(WINDOW_HITS, 0, 0)
+    case.wait_cycles(100)
+    case.reg_read(WINDOW_HITS, 0, same=True)
+    case.reg_read(ACT_VECTORS, 0, 0, greater=True)
+    case.window_control(0)
+    case.wait_cycles(100)
+    case.reg_read(WINDOW_HITS, 0, 0, greater=True)
+    case.wait_idle()
+    case.read_counters()
+
+    # The same layer as conv3x3_c8_vectors_per_64 with the windows disabled,
+    # then lanes merged on reads, and one pixel read again in every step.
+    case.note("windows disabled")
+    case.filter_clear()
+    case.ring_cursor = 0
+    case.window_control(1)
+    case.array(ARRAY_GATED, 4, 4)
+    streamed = [case.stream(conv(8, 12, 12, pitch=19)) for _ in range(2)]
+    case.fill_rows(case.stream_rows(streamed), "filter ring preload")
+    case.wait_fill()
+    case.count_clear()
+    measure_throughput(case, streamed, "conv3x3_c8_window_off_per_64", bound=False)
+    case.issue(streamed)
+    case.wait_idle()
+    case.read_counters()
+    case.array(ARRAY_FREE, 1, 3)
+    merging = conv(8, 8, 8, dilation=0, base=1280)
+    repeated = conv(64, 4, 4, kernel=1, stride=0, pad=0, base=1024)
+    pixel = conv(64, 1, 1, kernel=1, pad=0, base=1024)
+    descs = [case.stream(merging), case.stream(repeated), case.stream(copy(pixel))]
+    case.fill_for(descs)
+    case.fill_rows(case.stream_rows(descs))
+    case.wait_fill()
+    case.count_clear()
+    case.issue(descs)
+    case.wait_idle()
+    case.read_counters()
+
+    # Cleared: the pixel's first read after it must miss, since no read
+    # entered a tag while the bit was set.
+    case.note("windows enabled again")
+    case.window_control(0)
+    descs = [case.stream(copy(pixel)), case.stream(copy(pixel)), case.stream(copy(repeated))]
+    case.fill_rows(case.stream_rows(descs))
+    case.wait_fill()
+    case.count_clear()
+    case.issue(descs)
+    case.wait_idle()
+    case.read_counters()
+
+    # Writes that land while hits are granted. Each pass takes the program to
+    # an edge of the register clock, issues the layer one cycle later than the
+    # pass before and raises the write at a fixed time after that edge, so the
+    # write reaches the core about one cycle earlier in the layer each pass.
+    case.note("window disable on hit grants")
+    case.filter_clear()
+    case.ring_cursor = 0
+    case.fill_blocks(0, 2, "filter ring for reuse")
+    sweep = copy(conv(8, 8, 8, base=512), **keep)
+    case.fill_for([sweep])
+    case.wait_fill()
+    for offset in range(24):
+        case.reg_read(WINDOW_CONTROL, 0)
+        if offset > 0:
+            case.wait_cycles(offset)
+        case.issue([sweep])
+        case.wait_cycles(40 - offset)
+        case.window_control(1, nowait=True)
+        case.wait_idle()
+        case.window_control(0)
+    case.count_clear()
+    case.issue([copy(sweep), copy(sweep)])
+    case.wait_idle()
+    case.read_counters()
+
+    # The write is acknowledged before the reset, so it cannot be replayed
+    # after it.
+    case.note("core reset with windows disabled")
+    case.window_control(1)
+    case.reg_read(WINDOW_CONTROL, 1)
+    case.core_reset()
+    case.reg_read(WINDOW_CONTROL, 0)
+    case.fill_blocks(0, 2, "filter ring after reset")
+    case.wait_fill()
+    case.issue([copy(sweep), copy(layer)])
+    case.wait_idle()
+    case.read_counters()
+    case.status(0x1, 0x01000009)
+    return case
+
+
 RUNS = [run_conv3x3, run_power_virus, run_wide_layers, run_packed_layers,
         run_broadcast, run_back_to_back, run_bist, run_core_reset,
-        run_register_reset, run_registers, run_fill_order, run_protocol]
+        run_register_reset, run_registers, run_fill_order, run_protocol,
+        run_window_control]
 
 
 def main():
