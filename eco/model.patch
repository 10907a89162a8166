Reference model of release 1.5: the slave's privilege rule, STATUS.denied and STATUS.revision, and their tests. Apply with patch -p1 in a folder that holds a copy of model/.

diff -ru a/model/pgv_model.py b/model/pgv_model.py
--- a/model/pgv_model.py
+++ b/model/pgv_model.py
@@ -399,6 +399,11 @@
 OKAY = 0
 ERROR = 1
 ID_VALUE = 0x50475631
+REVISION = 1
+PROT_PRIVILEGED = 0b0010
+PROT_DEFAULT = 0b0011
+STATUS_CORE_READY = 1 << 0
+STATUS_DENIED = 1 << 2
 
 
 def decode(address):
@@ -440,15 +445,34 @@
         self.seed_low = 0
         self.holding = 0
         self.clear_holding = 0
+        self.denied = False
 
     def needs_core(self, register, write):
         kind = register[0]
         return (kind in ("seed_high", "window") and write) or (kind in ("stats", "stats_clear") and register[3] == 0)
 
-    def transfer(self, address, write, data=0, size=2, trans=2):
+    def refused(self, address, write, prot):
+        return not prot & PROT_PRIVILEGED and (write or address & 0xC000 == 0xC000)
+
+    def status(self):
+        value = REVISION << 8
+        if self.block.core_ready:
+            value |= STATUS_CORE_READY
+        if self.denied:
+            value |= STATUS_DENIED
+        return value
+
+    def transfer(self, address, write, data=0, size=2, trans=2, prot=PROT_DEFAULT):
         if not trans & 2:
             return OKAY, 0
-        register = decode(address & MASK16)
+        address &= MASK16
+
+        # A refusal sets denied whatever other rule would refuse the transfer too
+        if self.refused(address, write, prot):
+            self.denied = True
+            return ERROR, 0
+
+        register = decode(address)
         if size != 2 or register is None:
             return ERROR, 0
         access = ACCESS[register[0]]
@@ -462,7 +486,10 @@
         if kind == "id":
             return OKAY, ID_VALUE
         if kind == "status":
-            return OKAY, 1 if self.block.core_ready else 0
+            value = self.status()
+            if prot & PROT_PRIVILEGED:
+                self.denied = False
+            return OKAY, value
         if kind in ("seed_low", "seed_low_alias"):
             if write:
                 self.seed_low = data
diff -ru a/model/test_pgv_model.py b/model/test_pgv_model.py
--- a/model/test_pgv_model.py
+++ b/model/test_pgv_model.py
@@ -474,7 +474,7 @@
     block = model.Block()
     ahb = model.AhbSlave(block)
     assert ahb.transfer(0x0000, False) == (model.OKAY, 0x50475631)
-    assert ahb.transfer(0x0004, False) == (model.OKAY, 1)
+    assert ahb.transfer(0x0004, False) == (model.OKAY, 0x101)
     assert ahb.transfer(0x0010, True, 0x11223344) == (model.OKAY, 0)
     assert ahb.transfer(0x0010, False) == (model.OKAY, 0x11223344)
     error = (model.ERROR, 0)
@@ -528,14 +528,14 @@
     ahb.transfer(0x8010, False)
     block.core_reset()
     error = (model.ERROR, 0)
-    assert ahb.transfer(0x0004, False) == (model.OKAY, 0)
+    assert ahb.transfer(0x0004, False) == (model.OKAY, 0x100)
     assert ahb.transfer(0x2004, True, 1) == error
     assert ahb.transfer(0x4000, True, 1) == error
     assert ahb.transfer(0x8000, False) == error
     assert ahb.transfer(0x2000, True, 5) == (model.OKAY, 0)
     assert ahb.transfer(0x801C, False) == (model.OKAY, 0x1234)
     block.clear_done()
-    assert ahb.transfer(0x0004, False) == (model.OKAY, 1)
+    assert ahb.transfer(0x0004, False) == (model.OKAY, 0x101)
     assert ahb.transfer(0x2004, True, 1) == (model.OKAY, 0)
     assert block.ports[0].seeds[0] == 1 << 32 | 5
 
@@ -641,6 +641,196 @@
     assert counter_sum(returned, block.counters[0][4]) == total
 
 
+# Privilege
+
+USER_PROTS = [prot for prot in range(16) if not prot & model.PROT_PRIVILEGED]
+PRIVILEGED_PROTS = [prot for prot in range(16) if prot & model.PROT_PRIVILEGED]
+STATUS_READY = model.REVISION << 8 | model.STATUS_CORE_READY
+PORT, CONNECTION = 1, 5
+COUNTER = 0x0F0E0D0C_0B0A0908_07060504_03020100
+CLASSES = {
+    "ID": 0x0000,
+    "STATUS": 0x0004,
+    "SEED_LOW": 0x0010,
+    "SEED low word": 0x2000 + 0x800 * PORT + 8 * CONNECTION,
+    "SEED high word": 0x2004 + 0x800 * PORT + 8 * CONNECTION,
+    "WINDOW": 0x4000 + 0x400 * PORT + 4 * CONNECTION,
+    **{f"STATS word {word}": 0x8000 + 0x1000 * PORT + 16 * CONNECTION + 4 * word for word in range(4)},
+    **{f"STATS_CLEAR word {word}": clear_address(PORT, CONNECTION, word) for word in range(4)},
+    "unmapped 0x0008": 0x0008,
+    "unmapped 0x5000": 0x5000,
+}
+
+
+def loaded_slave():
+    block = model.Block()
+    ahb = model.AhbSlave(block)
+    block.seed_write(PORT, CONNECTION, EXAMPLE_SEED)
+    block.window_write(PORT, CONNECTION, 0x1000)
+    block.counters[PORT][CONNECTION] = COUNTER
+    block.counters[PORT][CONNECTION + 1] = COUNTER ^ MASK32
+    assert ahb.transfer(0x0010, True, 0x600DF00D) == (model.OKAY, 0)
+    assert ahb.transfer(CLASSES["STATS word 0"], False) == (model.OKAY, 0x03020100)
+    assert ahb.transfer(clear_address(PORT, CONNECTION + 1), False) == (model.OKAY, 0x03020100 ^ MASK32)
+    return block, ahb
+
+
+def state(block, ahb):
+    return (list(block.ports[PORT].seeds), [window.fields() for window in block.ports[PORT].windows],
+            [list(counters) for counters in block.counters], ahb.seed_low, ahb.holding, ahb.clear_holding)
+
+
+def take_denied(ahb):
+    status, value = ahb.transfer(0x0004, False)
+    return status == model.OKAY and bool(value & model.STATUS_DENIED)
+
+
+def test_user_writes_refused():
+    for name, address in CLASSES.items():
+        for prot in USER_PROTS:
+            block, ahb = loaded_slave()
+            before = state(block, ahb)
+            assert ahb.transfer(address, True, MASK32, prot=prot) == (model.ERROR, 0), (name, prot)
+            assert state(block, ahb) == before, (name, prot)
+            assert ahb.denied, (name, prot)
+            assert take_denied(ahb) and not ahb.denied
+
+
+def test_user_reads_of_stats_clear_refused():
+    for word in range(4):
+        for prot in USER_PROTS:
+            block, ahb = loaded_slave()
+            before = state(block, ahb)
+            assert ahb.transfer(clear_address(PORT, CONNECTION, word), False, prot=prot) == (model.ERROR, 0)
+            assert state(block, ahb) == before and ahb.denied
+    _, ahb = loaded_slave()
+    assert ahb.transfer(clear_address(3, 0xFF, 3), False, prot=0) == (model.ERROR, 0) and ahb.denied
+
+
+def test_user_reads_answered_as_privileged():
+    user_block, user = loaded_slave()
+    privileged_block, privileged = loaded_slave()
+    for name, address in CLASSES.items():
+        if name.startswith("STATS_CLEAR"):
+            continue
+        for index, prot in enumerate(USER_PROTS):
+            expected = privileged.transfer(address, False, prot=PRIVILEGED_PROTS[index])
+            assert user.transfer(address, False, prot=prot) == expected, (name, prot)
+            assert state(user_block, user) == state(privileged_block, privileged), name
+    assert not user.denied and not privileged.denied
+
+
+def test_refusal_with_other_error_causes():
+    cases = [
+        ("hsize 0 write of SEED_LOW", 0x0010, True, 0, True),
+        ("hsize 1 read of STATS_CLEAR word 0", clear_address(PORT, CONNECTION), False, 1, True),
+        ("misaligned write", 0x0012, True, 2, True),
+        ("misaligned read of STATS_CLEAR", clear_address(PORT, CONNECTION) + 1, False, 2, True),
+        ("write of read-only ID", 0x0000, True, 2, True),
+        ("write of read-only STATS word 0", CLASSES["STATS word 0"], True, 2, True),
+        ("write of an unmapped address", 0x0100, True, 2, True),
+        ("read of write-only WINDOW", CLASSES["WINDOW"], False, 2, False),
+        ("read of an unmapped address", 0x0008, False, 2, False),
+        ("hsize 0 read of STATUS", 0x0004, False, 0, False),
+    ]
+    for name, address, write, size, refusal in cases:
+        block, ahb = loaded_slave()
+        before = state(block, ahb)
+        assert ahb.transfer(address, write, MASK32, size=size, prot=0) == (model.ERROR, 0), name
+        assert ahb.denied == refusal, name
+        assert state(block, ahb) == before, name
+        assert ahb.transfer(address, write, MASK32, size=size, prot=model.PROT_DEFAULT) == (model.ERROR, 0), name
+        assert ahb.denied == refusal, name
+
+
+def test_refusal_while_core_not_ready():
+    for name in ("SEED high word", "WINDOW", "STATS_CLEAR word 0"):
+        block, ahb = loaded_slave()
+        block.core_reset()
+        block.counters[PORT][CONNECTION] = COUNTER
+        write = not name.startswith("STATS")
+        assert ahb.transfer(CLASSES[name], write, 1, prot=0) == (model.ERROR, 0), name
+        assert ahb.denied and block.counters[PORT][CONNECTION] == COUNTER, name
+        block.clear_done()
+        assert ahb.transfer(CLASSES[name], write, 1, prot=0) == (model.ERROR, 0), name
+    _, ahb = loaded_slave()
+    ahb.block.core_reset()
+    assert ahb.transfer(CLASSES["STATS word 0"], False, prot=0) == (model.ERROR, 0)
+    assert ahb.transfer(CLASSES["STATS word 1"], False, prot=0) == (model.OKAY, 0x07060504)
+    assert not ahb.denied
+
+
+def test_status_denied_read_and_clear():
+    _, ahb = loaded_slave()
+    assert ahb.transfer(0x0004, False) == (model.OKAY, STATUS_READY)
+    assert ahb.transfer(0x0004, True, 0, prot=0) == (model.ERROR, 0)
+    for prot in USER_PROTS:
+        assert ahb.transfer(0x0004, False, prot=prot) == (model.OKAY, STATUS_READY | model.STATUS_DENIED)
+    for size in (0, 1):
+        for prot in (0, model.PROT_DEFAULT):
+            assert ahb.transfer(0x0004, False, size=size, prot=prot) == (model.ERROR, 0)
+    assert ahb.transfer(0x0004, True, 0) == (model.ERROR, 0)
+    for trans in (0, 1):
+        assert ahb.transfer(0x0010, True, 0, trans=trans, prot=0) == (model.OKAY, 0)
+    assert ahb.transfer(0x0004, False, prot=model.PROT_PRIVILEGED) == (model.OKAY, STATUS_READY | model.STATUS_DENIED)
+    assert ahb.transfer(0x0004, False, prot=0) == (model.OKAY, STATUS_READY)
+    for trans in (0, 1):
+        assert ahb.transfer(0x0010, True, 0, trans=trans, prot=0) == (model.OKAY, 0)
+    assert ahb.transfer(0x0004, True, 0) == (model.ERROR, 0)
+    assert not ahb.denied
+    for prot in PRIVILEGED_PROTS:
+        ahb.transfer(0x8000, True, 0, prot=prot ^ model.PROT_PRIVILEGED)
+        assert ahb.transfer(0x0004, False, prot=prot) == (model.OKAY, STATUS_READY | model.STATUS_DENIED)
+        assert not ahb.denied
+
+
+def test_status_revision_and_other_bits():
+    block, ahb = loaded_slave()
+    for ready in (True, False):
+        for denied in (False, True):
+            block.core_ready = ready
+            if denied:
+                ahb.transfer(0x0000, True, 0, prot=0)
+            status, value = ahb.transfer(0x0004, False)
+            assert status == model.OKAY
+            assert value >> 8 & 0xF == 1
+            assert value & ~0xF07 == 0
+            assert value & 7 == (model.STATUS_CORE_READY if ready else 0) | (model.STATUS_DENIED if denied else 0)
+
+
+def test_denied_across_resets():
+    block, ahb = loaded_slave()
+    ahb.transfer(CLASSES["WINDOW"], True, 0, prot=0)
+    block.core_reset()
+    assert ahb.transfer(0x0004, False, prot=0) == (model.OKAY, model.REVISION << 8 | model.STATUS_DENIED)
+    block.clear_done()
+    assert ahb.denied
+    ahb.fabric_reset()
+    assert not ahb.denied
+    assert ahb.transfer(0x0004, False, prot=0) == (model.OKAY, STATUS_READY)
+
+    # A user transfer right after either reset is refused as any other
+    assert ahb.transfer(clear_address(PORT, CONNECTION, 1), False, prot=0) == (model.ERROR, 0)
+    assert ahb.denied
+    block.core_reset()
+    assert ahb.transfer(CLASSES["SEED high word"], True, 0, prot=0) == (model.ERROR, 0)
+    assert take_denied(ahb) and not ahb.denied
+
+
+def test_refusal_between_clear_words():
+    block, ahb = loaded_slave()
+    assert ahb.transfer(clear_address(PORT, CONNECTION), False) == (model.OKAY, 0x03020100)
+    assert block.counters[PORT][CONNECTION] == 0
+    for word in range(4):
+        assert ahb.transfer(clear_address(PORT, CONNECTION, word), False, prot=0) == (model.ERROR, 0)
+    assert ahb.transfer(CLASSES["WINDOW"], True, 7, prot=0) == (model.ERROR, 0)
+    assert ahb.transfer(CLASSES["STATS word 0"], False, prot=0) == (model.OKAY, 0)
+    assert ahb.clear_holding == COUNTER
+    assert [ahb.transfer(clear_address(PORT, CONNECTION, word), False)[1] for word in (1, 2, 3)] == \
+        [0x07060504, 0x0B0A0908, 0x0F0E0D0C]
+    assert take_denied(ahb)
+
+
 # Vector files
 
 @pytest.mark.parametrize("name, digits, count", [
