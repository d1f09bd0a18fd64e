--- a/model/adelboden_model.py
+++ b/model/adelboden_model.py
@@ -494,8 +494,11 @@
     corrected_codewords: int = 0
     uncorrectable_codewords: int = 0
     lock_losses: int = 0
+    hold: bool = field(default=False, compare=False)
 
     def add(self, name, amount=1):
+        if self.hold:
+            return
         setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))
 
     def count_codeword(self, result):
@@ -583,6 +586,7 @@
 ADDRESS_CORRECTED_CODEWORDS = 0x03
 ADDRESS_UNCORRECTABLE = 0x04
 ADDRESS_LOCK_LOSSES = 0x05
+ADDRESS_COUNTER_HOLD = 0x06
 
 
 def pack_packet(code, address, value, tag):
@@ -640,7 +644,12 @@
                 count = getattr(self.counters, name)
                 setattr(self.counters, name, 0)
                 return encode_response(STATUS_READ, address, count, tag)
+            if address == ADDRESS_COUNTER_HOLD:
+                return encode_response(STATUS_READ, address, int(self.counters.hold), tag)
         if opcode == OPCODE_WRITE and address == ADDRESS_CONTROL:
             self.control = value & 0x3
             return encode_response(STATUS_WRITE, address, self.control, tag)
+        if opcode == OPCODE_WRITE and address == ADDRESS_COUNTER_HOLD:
+            self.counters.hold = bool(value & 1)
+            return encode_response(STATUS_WRITE, address, int(self.counters.hold), tag)
         return encode_response(STATUS_ERROR, address, 0, tag)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -384,11 +384,32 @@
     assert m.unpack_packet(registers.handle(request)) == (0x5C, 0x82, 0x00, 0x2, 0xA7)
     assert not registers.link_enable and registers.fec_enable
     assert m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_WRITE, 0x03, 5, 2))) == (0x5C, 0x80, 0x03, 0, 2)
-    assert m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_READ, 0x06, 0, 3))) == (0x5C, 0x80, 0x06, 0, 3)
+    assert m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_READ, 0x06, 0, 3))) == (0x5C, 0x81, 0x06, 0, 3)
+    assert m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_READ, 0x07, 0, 3))) == (0x5C, 0x80, 0x07, 0, 3)
     assert m.unpack_packet(registers.handle(m.encode_request(0x07, 0x00, 0, 4))) == (0x5C, 0x80, 0x00, 0, 4)
     assert registers.control == 0x2
 
 
+def test_counter_hold():
+    registers = m.LinkRegisters()
+    request = lambda opcode, address, value=0: m.unpack_packet(
+        registers.handle(m.encode_request(opcode, address, value, 5)))
+    registers.counters.add("corrected_symbols", 3)
+    assert request(m.OPCODE_WRITE, 0x06, 0xFFFFFFFF) == (0x5C, 0x82, 0x06, 1, 5)
+    assert request(m.OPCODE_READ, 0x06) == (0x5C, 0x81, 0x06, 1, 5)
+    assert registers.control == 0x3
+    registers.counters.count_codeword(m.DecodeResult([], 2, 2, True, False, 2))
+    registers.counters.add("lock_losses")
+    assert request(m.OPCODE_READ, 0x02) == (0x5C, 0x81, 0x02, 3, 5)
+    assert request(m.OPCODE_READ, 0x02) == (0x5C, 0x81, 0x02, 0, 5)
+    assert request(m.OPCODE_READ, 0x03) == (0x5C, 0x81, 0x03, 0, 5)
+    assert request(m.OPCODE_READ, 0x05) == (0x5C, 0x81, 0x05, 0, 5)
+    assert request(0x03, 0x06, 0) == (0x5C, 0x80, 0x06, 0, 5)
+    assert request(m.OPCODE_WRITE, 0x06, 0xFFFFFFFE) == (0x5C, 0x82, 0x06, 0, 5)
+    registers.counters.add("lock_losses")
+    assert request(m.OPCODE_READ, 0x05) == (0x5C, 0x81, 0x05, 1, 5)
+
+
 # generated vectors
 def test_cases_are_current():
     import make_cases
