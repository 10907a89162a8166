Reference model of release 1.3: the STATS_CLEAR alias (read and clear of a counter) and its tests.

diff -u a/model/pgv_model.py b/model/pgv_model.py
--- a/model/pgv_model.py
+++ b/model/pgv_model.py
@@ -388,6 +388,11 @@
     def window_write(self, port, connection, edge):
         self.ports[port].windows[connection] = Window(edge)
 
+    def read_and_clear(self, port, connection):
+        value = self.counters[port][connection]
+        self.counters[port][connection] = 0
+        return value
+
 
 # AHB register map
 
@@ -414,12 +419,15 @@
     if 0x8000 <= address < 0xC000:
         offset = address - 0x8000
         return ("stats", offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3)
+    if 0xC000 <= address < 0x10000:
+        offset = address - 0xC000
+        return ("stats_clear", offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3)
     return None
 
 
 ACCESS = {
     "id": "ro", "status": "ro", "seed_low": "rw", "seed_low_alias": "wo",
-    "seed_high": "wo", "window": "wo", "stats": "ro",
+    "seed_high": "wo", "window": "wo", "stats": "ro", "stats_clear": "ro",
 }
 
 
@@ -431,10 +439,11 @@
     def fabric_reset(self):
         self.seed_low = 0
         self.holding = 0
+        self.clear_holding = 0
 
     def needs_core(self, register, write):
         kind = register[0]
-        return (kind in ("seed_high", "window") and write) or (kind == "stats" and register[3] == 0)
+        return (kind in ("seed_high", "window") and write) or (kind in ("stats", "stats_clear") and register[3] == 0)
 
     def transfer(self, address, write, data=0, size=2, trans=2):
         if not trans & 2:
@@ -467,6 +476,10 @@
             return OKAY, 0
 
         port, connection, word = register[1:]
+        if kind == "stats_clear":
+            if word == 0:
+                self.clear_holding = self.block.read_and_clear(port, connection)
+            return OKAY, (self.clear_holding >> (32 * word)) & MASK32
         if word == 0:
             self.holding = self.block.counters[port][connection]
         return OKAY, (self.holding >> (32 * word)) & MASK32
diff -u a/model/test_pgv_model.py b/model/test_pgv_model.py
--- a/model/test_pgv_model.py
+++ b/model/test_pgv_model.py
@@ -481,7 +481,7 @@
     for address, write in [(0x0000, True), (0x0004, True), (0x2000, False), (0x2004, False),
                            (0x4000, False), (0x8000, True), (0x0008, False), (0x000C, True),
                            (0x0014, False), (0x1000, False), (0x5000, True), (0x7FFC, False),
-                           (0xC000, False), (0xFFFC, False), (0x0002, False), (0x2006, True)]:
+                           (0xC000, True), (0xFFFC, True), (0x0002, False), (0x2006, True)]:
         assert ahb.transfer(address, write, 1) == error, hex(address)
     assert ahb.transfer(0x0000, False, size=1) == error
     assert ahb.transfer(0x0000, False, size=3) == error
@@ -540,6 +540,107 @@
     assert block.ports[0].seeds[0] == 1 << 32 | 5
 
 
+def clear_address(port, connection, word=0):
+    return 0xC000 + 0x1000 * port + 16 * connection + 4 * word
+
+
+def test_ahb_clear_decode():
+    assert model.decode(0xC000) == ("stats_clear", 0, 0, 0)
+    assert model.decode(0xFFFC) == ("stats_clear", 3, 0xFF, 3)
+    assert model.decode(clear_address(2, 0x5A, 1)) == ("stats_clear", 2, 0x5A, 1)
+    assert model.decode(0xBFFC) == ("stats", 3, 0xFF, 3)
+    assert model.decode(0xC002) is None
+
+
+def test_ahb_stats_clear():
+    block = model.Block()
+    ahb = model.AhbSlave(block)
+    port, connection = 2, 0x5A
+    counter = 0x0F0E0D0C_0B0A0908_07060504_03020100
+    other = 0x1F1E1D1C_1B1A1918_17161514_13121110
+    block.counters[port][connection] = counter
+    block.counters[port][connection + 1] = other
+    assert ahb.transfer(clear_address(port, connection), False) == (model.OKAY, 0x03020100)
+    assert block.counters[port][connection] == 0
+    assert block.counters[port][connection + 1] == other
+
+    # A plain read between word 0 and word 3 leaves the alias's holding register alone
+    base = 0x8000 + 0x1000 * port + 16 * (connection + 1)
+    assert ahb.transfer(base, False) == (model.OKAY, 0x13121110)
+    assert [ahb.transfer(clear_address(port, connection, word), False)[1] for word in (1, 2, 3)] == \
+        [0x07060504, 0x0B0A0908, 0x0F0E0D0C]
+    assert [ahb.transfer(base + 4 * word, False)[1] for word in (1, 2, 3)] == [0x17161514, 0x1B1A1918, 0x1F1E1D1C]
+
+    # Words 1 to 3 of the alias come from its last word 0, through any connection
+    assert ahb.transfer(clear_address(0, 3, 2), False) == (model.OKAY, 0x0B0A0908)
+
+    # A second clear returns only what arrived after the first
+    assert ahb.transfer(clear_address(port, connection), False) == (model.OKAY, 0)
+    assert ahb.transfer(clear_address(port, connection, 3), False) == (model.OKAY, 0)
+
+    # A clear leaves the STATS holding register alone, and a fabric reset empties both
+    block.counters[port][connection] = counter
+    assert ahb.transfer(clear_address(port, connection), False) == (model.OKAY, 0x03020100)
+    assert ahb.transfer(base + 12, False) == (model.OKAY, 0x1F1E1D1C)
+    ahb.fabric_reset()
+    assert ahb.transfer(base + 12, False) == (model.OKAY, 0)
+    assert [ahb.transfer(clear_address(port, connection, word), False) for word in (1, 2, 3)] == [(model.OKAY, 0)] * 3
+
+
+def test_ahb_stats_clear_errors_clear_nothing():
+    block = model.Block()
+    ahb = model.AhbSlave(block)
+    counter = 0x0123_4567_89AB_CDEF_0011_2233_4455_6677
+    block.counters[1][9] = counter
+    error = (model.ERROR, 0)
+    for word in range(4):
+        assert ahb.transfer(clear_address(1, 9, word), True, 0) == error
+    for size in (0, 1, 3, 4, 5, 6, 7):
+        assert ahb.transfer(clear_address(1, 9), False, size=size) == error
+    for offset in (1, 2, 3):
+        assert ahb.transfer(clear_address(1, 9) + offset, False) == error
+    assert ahb.transfer(clear_address(1, 9), False, trans=0) == (model.OKAY, 0)
+    assert block.counters[1][9] == counter
+    ahb.transfer(clear_address(1, 9), False)
+    block.core_reset()
+    block.counters[1][9] = counter
+    assert ahb.transfer(clear_address(1, 9), False) == error
+    assert ahb.transfer(clear_address(1, 9, 1), False) == (model.OKAY, 0x0011_2233)
+    assert block.counters[1][9] == counter
+
+
+def counter_sum(first, second):
+    result = 0
+    for name, low, width, _ in model.COUNTER_FIELDS:
+        value = model.counter_field(first, name) + model.counter_field(second, name)
+        result |= (value % (1 << width)) << low
+    return result
+
+
+def test_stats_clear_counts_every_record_once():
+    rng = random.Random(13)
+    block = model.Block()
+    ahb = model.AhbSlave(block)
+    total = 0
+    returned = 0
+    clears = 0
+    for _ in range(1000):
+        if rng.random() < 0.1:
+            words = [ahb.transfer(clear_address(0, 4, word), False)[1] for word in range(4)]
+            returned = counter_sum(returned, sum(word << (32 * index) for index, word in enumerate(words)))
+            clears += 1
+        else:
+            flags = rng.choice([0, 0, 0, model.FLAG_MISMATCH, model.FLAG_RX_ERROR, model.FLAG_NOT_RECORDED])
+            entry = record(rng.randrange(1 << 16), rng.randrange(1 << 16), flags)
+            total = model.counter_update(total, entry)
+            block.counters[0][4] = model.counter_update(block.counters[0][4], entry)
+
+    # No saturating field reaches its limit here, so the fields add up
+    assert clears > 50 and all(model.counter_field(total, name) < 255 for name in ("mismatch", "dead", "not_recorded"))
+    assert model.counter_field(returned, "segments") > 0
+    assert counter_sum(returned, block.counters[0][4]) == total
+
+
 # Vector files
 
 @pytest.mark.parametrize("name, digits, count", [
