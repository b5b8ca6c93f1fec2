# ============================================================================
# model.patch  Revision B interrupt bit in the reference model
# ============================================================================

--- a/model/rsm_model.py
+++ b/model/rsm_model.py
@@ -91,7 +91,9 @@
 IRQ_WRITE_ERROR = 3
 IRQ_READ_ERROR = 4
 IRQ_ICV_ERROR = 5
+IRQ_DISCARD_DATA = 6
 IRQ_MASK = 0x3F
+IRQ_STATUS_MASK = 0x7F
 
 RESET_AGE_LIMIT = 500
 RESET_AGE_TICK = 7499
@@ -419,7 +421,7 @@
         elif index == ADDR_MAX_MSDU:
             self.max_msdu = merged(self.max_msdu, 0x3FFF)
         elif index == ADDR_IRQ_STATUS:
-            self.irq_status &= ~(data & mask & IRQ_MASK)
+            self.irq_status &= ~(data & mask & IRQ_STATUS_MASK)
         elif index == ADDR_IRQ_ENABLE:
             self.irq_enable = merged(self.irq_enable, IRQ_MASK)
         else:
@@ -626,6 +628,7 @@
         self._count("DISCARD")
         self._count("DISCARD_DATA")
         self._raise(IRQ_DISCARD)
+        self._raise(IRQ_DISCARD_DATA)
 
     # ------------------------------------------------------------ release
     def hold_release(self, station):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -26,6 +26,7 @@
     COUNTER_ADDRESS,
     IRQ_CRC_ERROR,
     IRQ_DISCARD,
+    IRQ_DISCARD_DATA,
     IRQ_FRAMING_ERROR,
     IRQ_ICV_ERROR,
     IRQ_READ_ERROR,
@@ -729,6 +730,53 @@
     assert model.read(ADDR_IRQ_STATUS)[0] == 0 and model.irq == 0
 
 
+def test_discard_data_is_sticky_and_raises_no_interrupt():
+    model = running_model(auto_land=False)
+    model.write(ADDR_IRQ_ENABLE, 0xFF)
+    assert model.read(ADDR_IRQ_ENABLE)[0] == 0x3F
+
+    # an empty window that closes sets DISCARD alone
+    open_window(model, 20, 700)
+    age_past_limit(model)
+    model.age_scan()
+    assert not model.records[20].active
+    assert model.read(ADDR_IRQ_STATUS)[0] == 1 << IRQ_DISCARD
+    model.write(ADDR_IRQ_STATUS, 1 << IRQ_DISCARD)
+
+    # a window dropped with PBs in it sets both bits
+    blocks = segment([payload(1100, 50)], 800)
+    open_window(model, 21, 800)
+    send(model, blocks[1:], 21)
+    model.land(21, 801)
+    model.land(21, 802)
+    age_past_limit(model)
+    model.age_scan()
+    assert model.records[21].head == 803
+    assert model.read(ADDR_IRQ_STATUS)[0] == (1 << IRQ_DISCARD) | (1 << IRQ_DISCARD_DATA)
+
+    # cleared only by a write of 1 with wstrb[0], and never an interrupt alone
+    model.write(ADDR_IRQ_STATUS, 1 << IRQ_DISCARD_DATA, strobe=0b1110)
+    model.write(ADDR_IRQ_STATUS, 0xFFFFFFFF & ~(1 << IRQ_DISCARD_DATA))
+    assert model.read(ADDR_IRQ_STATUS)[0] == 1 << IRQ_DISCARD_DATA
+    assert model.irq == 0
+    model.write(ADDR_IRQ_STATUS, 1 << IRQ_DISCARD_DATA, events=[IRQ_DISCARD_DATA])
+    assert model.read(ADDR_IRQ_STATUS)[0] == 1 << IRQ_DISCARD_DATA
+    model.write(ADDR_IRQ_STATUS, 1 << IRQ_DISCARD_DATA, strobe=0b0001)
+    assert model.read(ADDR_IRQ_STATUS)[0] == 0
+
+    # rst_core_n clears it
+    blocks = segment([payload(1100, 51)], 900)
+    open_window(model, 22, 900)
+    send(model, blocks[1:], 22)
+    model.land(22, 901)
+    model.land(22, 902)
+    age_past_limit(model)
+    model.age_scan()
+    assert model.read(ADDR_IRQ_STATUS)[0] & (1 << IRQ_DISCARD_DATA)
+    model.reset_core()
+    assert model.read(ADDR_IRQ_STATUS)[0] == 0
+
+
 def test_counters_wrap():
     model = running_model()
     model.counters["NO_WINDOW"] = 0xFFFFFFFF
