--- a/model/brg_model.py
+++ b/model/brg_model.py
@@ -274,11 +274,17 @@
 
 # configuration word
 
-def config_word(width=0, height=0, size_write=False, enable=None, clear=0, reserved=0):
+TE_POLARITY_BIT = 1 << 34
+RESERVED_LOW = 36
+
+
+def config_word(width=0, height=0, size_write=False, enable=None, clear=0, reserved=0, te_polarity=None):
     word = width & 0xFFF | (height & 0xFFF) << 12 | int(size_write) << 24
     if enable is not None:
         word |= (enable & 0xF) << 25 | 1 << 29
-    return word | (clear & 0xF) << 30 | reserved << 34
+    if te_polarity is not None:
+        word |= (te_polarity & 1) << 34 | 1 << 35
+    return word | (clear & 0xF) << 30 | reserved << RESERVED_LOW
 
 
 def legal_size(width, height):
@@ -321,6 +327,7 @@
         self.pending = None
         self.enable = 0
         self.cause = 0
+        self.te_polarity = 0
         self.bands = {}
 
     @property
@@ -332,17 +339,24 @@
 
     def config(self, word, in_frame=False):
         width, height = word & 0xFFF, word >> 12 & 0xFFF
-        size_write, enable_write = word >> 24 & 1, word >> 29 & 1
-        if word >> 34 or in_frame or (size_write and not legal_size(width, height)):
+        size_write, enable_write, te_write = word >> 24 & 1, word >> 29 & 1, word >> 35 & 1
+        if word >> RESERVED_LOW or in_frame or (size_write and not legal_size(width, height)):
             self.cause |= 4
             return False
         if size_write:
             self.pending = (width, height)
         if enable_write:
             self.enable = word >> 25 & 0xF
+        if te_write:
+            self.te_polarity = word >> 34 & 1
         self.cause &= ~(word >> 30 & 0xF)
         return True
 
+    def te_edge(self, rising):
+        """An edge of the synchronised te_in, judged by the polarity held in the cycle in which it is detected."""
+        if rising != bool(self.te_polarity):
+            self.cause |= 1
+
     def frame_start(self):
         if self.pending:
             self.size, self.pending = self.pending, None
@@ -492,6 +506,27 @@
     changed = Picture(32, 8, [3] * 30, {(31, 7, 2): 1})
     check("one byte changes one band", [e.band for e in bridge.frame(changed)], [1])
 
+    # TE polarity: loaded only by an accepted word with te_write, cleared by a core reset
+    bridge = Bridge()
+    check("bit 34 alone accepted", bridge.config(TE_POLARITY_BIT), True)
+    check("bit 34 alone keeps the polarity", bridge.te_polarity, 0)
+    check("reserved te_write rejected", bridge.config(config_word(te_polarity=1, reserved=1)), False)
+    check("illegal size te_write rejected", bridge.config(config_word(30, 4, True, te_polarity=1)), False)
+    check("te_write in a frame rejected", bridge.config(config_word(te_polarity=1), in_frame=True), False)
+    check("rejected te_write keeps the polarity", bridge.te_polarity, 0)
+    check("te_write accepted", bridge.config(config_word(te_polarity=1, clear=4)), True)
+    check("te_write loads the polarity", (bridge.te_polarity, bridge.cause), (1, 0))
+    bridge.te_edge(True)
+    check("rising edge with polarity 1", bridge.cause, 0)
+    bridge.te_edge(False)
+    check("falling edge with polarity 1", bridge.cause, 1)
+    bridge.core_reset()
+    check("polarity after reset", bridge.te_polarity, 0)
+    bridge.te_edge(False)
+    check("falling edge after reset", bridge.cause, 0)
+    bridge.te_edge(True)
+    check("rising edge after reset", bridge.cause, 1)
+
     # A done report of band P after the drop of Q, the next band of P's buffer: in frames of three bands P is row 1
     # of one frame and Q row 0 of the next, and the two rows share signature word 1. Both end invalid, and only
     # the dropped row is sent again after a static frame, whole.
