--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,20 +9,23 @@
 from types import SimpleNamespace
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
-from brg_model import (BAND_LINES, CASET, COLUMNS, EXACT, TILE_PIXELS, WINDOW_SLOTS, Bridge, Burst,  # noqa: E402
-                       Expectation, Picture, config_word, coordinates, crc32, long_packet, signature_flip,
-                       tile_signature, windows)
+from brg_model import (BAND_LINES, CASET, COLUMNS, EXACT, TE_POLARITY_BIT, TILE_PIXELS, WINDOW_SLOTS,  # noqa: E402
+                       Bridge, Burst, Expectation, Picture, config_word, coordinates, crc32, long_packet,
+                       signature_flip, tile_signature, windows)
 
 PIX_NS = 13.468
 DSI_NS = 8.0
 COMMAND = "python3 model/gen_cases.py"
 
 # step flags
-FRAME, WAIT, CHECKPOINT, LOOSE, CHECK_IRQ, START_NOW, TE_PULSE = 1, 2, 4, 8, 16, 32, 64
+FRAME, WAIT, CHECKPOINT, LOOSE, CHECK_IRQ, START_NOW, TE_PULSE, SHORT_WAIT = 1, 2, 4, 8, 16, 32, 64, 128
 
 # actions
 (NONE, TE_SET, HOLD, DSI_CUT, CORE_RESET_BURST, PIXEL_RESET, RANDOM_RESET, CORE_RESET_IDLE, DSI_RESET_IDLE, ABANDON,
- LONG_LINES, SHORT_LINES, MEET, GRANT) = range(14)
+ LONG_LINES, SHORT_LINES, MEET, GRANT, TE_DECODE) = range(15)
+
+# TE_DECODE: the TE edge is detected in the decode cycle of the word under test, or in the cycle after
+DECODE_CYCLE, AFTER_DECODE = 0, 1
 
 # meeting kinds
 MEET_DONE, MEET_START, MEET_BUILD = 0, 1, 2
@@ -57,20 +60,31 @@
 
     def step(self, picture=None, configs=(), action=NONE, params=(), disturbance=None, loose=None, injects=(),
              midframe=(), line=None, vblank=8, gap=8, ready=(READY_HIGH, 256), wait=True, checkpoint=None,
-             check_irq=True, start_now=False, te_pulse=False):
+             check_irq=True, start_now=False, te_pulse=False, short_wait=False):
         bridge = self.bridge
 
         if te_pulse:
-            bridge.cause |= 1 if self.te == 0 else 0
+            self.te_to(1)
+            self.te_to(0)
         if action == TE_SET:
-            bridge.cause |= 1 if params[0] and not self.te else 0
-            self.te = params[0]
+            self.te_to(params[0])
         if action == CORE_RESET_IDLE:
             bridge.core_reset()
             for word in injects:
                 bridge.config(word)
-        for word in configs:
-            bridge.config(word)
+        if action == TE_DECODE:
+            # A rejected word to find the decode cycle, then the word under test. The bench times both from
+            # irq_cause[2], so it must start clear, and the word under test clears it again.
+            assert len(configs) == 2 and not bridge.cause & 5 and configs[1] >> 32 & 1
+            assert not bridge.config(configs[0])
+            if params[0] == DECODE_CYCLE:
+                self.te_to(params[1])
+            bridge.config(configs[1])
+            if params[0] == AFTER_DECODE:
+                self.te_to(params[1])
+        else:
+            for word in configs:
+                bridge.config(word)
 
         expected = []
         if picture is not None and loose is not None:
@@ -87,6 +101,7 @@
         flags |= CHECK_IRQ if check_irq and wait else 0
         flags |= START_NOW if start_now else 0
         flags |= TE_PULSE if te_pulse else 0
+        flags |= SHORT_WAIT if short_wait else 0
         if checkpoint is None:
             checkpoint = wait and picture is not None and loose is None and not disturbance
         flags |= CHECKPOINT if checkpoint else 0
@@ -100,6 +115,11 @@
         self.pixel_clocks += vblank + gap + len(configs) + height * total
         return expected
 
+    def te_to(self, level):
+        if level != self.te:
+            self.bridge.te_edge(level == 1)
+        self.te = level
+
     def bursts(self, picture, band):
         """The one burst that band brings in the next frame, where the model knows it exactly."""
         choices = self.bridge.band_bursts(picture, band)
@@ -296,7 +316,7 @@
     case.step(picture, configs=[size_word(96, 8)])
 
     # rejected words change nothing
-    rejected = [config_word(64, 4, True, reserved=1), config_word(64, 4, True, reserved=1 << 61),
+    rejected = [config_word(64, 4, True, reserved=1), config_word(64, 4, True, reserved=1 << 59),
                 config_word(30, 4, True), config_word(1924, 4, True), config_word(98, 4, True), config_word(0, 4, True),
                 config_word(64, 0, True), config_word(64, 2, True), config_word(64, 1084, True),
                 config_word(64, 6, True), config_word(4092, 4, True), config_word(64, 4095, True)]
@@ -658,9 +678,62 @@
     case.step(picture)
     case.step(None, action=TE_SET, params=(0,))
     case.step(None, action=TE_SET, params=(1,))
+
+    te_polarity_steps(case, picture)
     return case
 
 
+def te_polarity_steps(case, picture):
+    """The TE polarity of release 1.2, from polarity 0 with TE high and every cause enabled."""
+    bridge = case.bridge
+    # Steps without a frame have nothing to drain, so they wait only eight idle dsi_clk cycles.
+    quick = dict(vblank=1, gap=1, short_wait=True)
+    case.step(None, configs=[config_word(clear=0xF)], **quick)
+
+    # each edge under each polarity, and writes with TE low and high, a rewrite among them
+    case.step(None, action=TE_SET, params=(0,), **quick)
+    case.step(None, configs=[config_word(te_polarity=1)], **quick)
+    case.step(None, action=TE_SET, params=(1,), **quick)
+    case.step(None, configs=[config_word(te_polarity=1)], **quick)
+    case.step(None, action=TE_SET, params=(0,), **quick)
+    case.step(None, configs=[config_word(clear=1)], **quick)
+    case.step(None, configs=[config_word(te_polarity=0)], **quick)
+    case.step(None, action=TE_SET, params=(1,), **quick)
+    case.step(None, configs=[config_word(clear=1)], **quick)
+    case.step(None, configs=[config_word(te_polarity=1)], **quick)
+    case.step(None, configs=[config_word(te_polarity=0)], **quick)
+
+    # Bit 34 without te_write, then te_write in words rejected for a reserved bit, a size and a frame in progress.
+    # The polarity must stay 0, so the rising edge counts and the falling one does not.
+    case.step(None, action=TE_SET, params=(0,), configs=[TE_POLARITY_BIT], **quick)
+    case.step(None, action=TE_SET, params=(1,), **quick)
+    case.step(picture, configs=[config_word(clear=1), config_word(te_polarity=1, reserved=1),
+                                config_word(30, 4, True, te_polarity=1)],
+              midframe=[(2, config_word(te_polarity=1))])
+    case.step(None, action=TE_SET, params=(0,), **quick)
+
+    # An edge in the decode cycle of a polarity write is judged by the old polarity, one in the cycle after by the
+    # new. Each write flips the polarity, with TE at either level before it and either outcome.
+    case.step(None, configs=[config_word(clear=4)], **quick)
+    for cycle, polarity, level in [(DECODE_CYCLE, 0, 1), (AFTER_DECODE, 1, 0), (AFTER_DECODE, 0, 1),
+                                   (DECODE_CYCLE, 1, 0), (DECODE_CYCLE, 0, 0), (AFTER_DECODE, 1, 1),
+                                   (AFTER_DECODE, 0, 0), (DECODE_CYCLE, 1, 1)]:
+        if bridge.te_polarity != polarity:
+            case.step(None, configs=[config_word(te_polarity=polarity)], **quick)
+        if case.te != level:
+            case.step(None, action=TE_SET, params=(level,), **quick)
+        if bridge.cause:
+            case.step(None, configs=[config_word(clear=bridge.cause)], **quick)
+        case.step(None, configs=[config_word(te_polarity=1 - polarity, reserved=1),
+                                 config_word(te_polarity=1 - polarity, clear=4)],
+                  action=TE_DECODE, params=(cycle, 1 - level), **quick)
+
+    # A core reset clears polarity 1 while TE is held low, which raises no event, and the next rising edge counts.
+    case.step(None, configs=[config_word(te_polarity=1, clear=bridge.cause)], **quick)
+    case.step(None, action=CORE_RESET_IDLE, injects=[size_word(64, 12), config_word(enable=0xF)])
+    case.step(None, action=TE_SET, params=(1,), **quick)
+
+
 def random_case():
     case = Case("random")
     rng = random.Random(11)
--- a/tb/brg_tb.sv
+++ b/tb/brg_tb.sv
@@ -12,14 +12,16 @@
   localparam int BURST_BYTES = 32768;
   localparam int DRAIN_LIMIT = 25662;
   localparam int IDLE_CYCLES = 64;
+  localparam int SHORT_IDLE_CYCLES = 8;
   localparam real DRAIN_TIMEOUT_NS = 400000.0;
   localparam int MAX_ERRORS = 8;
 
   // step flags, actions, expectation kinds and options, as in model/gen_cases.py
-  localparam int FRAME = 1, WAIT = 2, CHECKPOINT = 4, LOOSE = 8, CHECK_IRQ = 16, START_NOW = 32, TE_PULSE = 64;
+  localparam int FRAME = 1, WAIT = 2, CHECKPOINT = 4, LOOSE = 8, CHECK_IRQ = 16, START_NOW = 32, TE_PULSE = 64,
+                 SHORT_WAIT = 128;
   localparam int NONE = 0, TE_SET = 1, HOLD = 2, DSI_CUT = 3, CORE_RESET_BURST = 4, PIXEL_RESET = 5,
                  RANDOM_RESET = 6, CORE_RESET_IDLE = 7, DSI_RESET_IDLE = 8, ABANDON = 9, LONG_LINES = 10,
-                 SHORT_LINES = 11, MEET = 12, GRANT = 13;
+                 SHORT_LINES = 11, MEET = 12, GRANT = 13, TE_DECODE = 14;
   localparam int EXACT = 0, CUT = 1, FILLER = 2, DROP = 3;
   localparam int ENDS_LAST = 0, ENDS_CUT = 1, ENDS_FILLER = 2;
   localparam int TRACK_IRQ = 1, DRAIN_FIGURE = 2;
@@ -870,11 +872,93 @@
     if (meet_start_trials > 0 && meet_start_hits == 0) fail("no burst started in the cycle of its drop");
   endfunction
 
+  // TE edges against the decode cycle of a polarity write
+  localparam int TE_REPEAT_MIN = 16;
+  localparam real TE_REPEAT_SLIP = 0.006;
+  real te_cause0_rise = -1.0;
+  real te_cause2_rise = -1.0;
+  real te_cause2_fall = -1.0;
+  real te_decode_edge = 0.0;
+  real te_planned_edge = 0.0;
+
+  always @(posedge irq_cause[0]) te_cause0_rise = $realtime;
+  always @(posedge irq_cause[2]) te_cause2_rise = $realtime;
+  always @(negedge irq_cause[2]) te_cause2_fall = $realtime;
+
+  function automatic real core_phase_of(real time_ns);
+    return time_ns - core_edge_after(time_ns) + core_period;
+  endfunction
+
+  function automatic real magnitude(real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  // TE_DECODE takes the cycle of the TE edge (0 for the decode cycle D, 1 for D+1) and the level that te_in goes
+  // to. A configuration word is decoded a fixed number of core_clk edges after the first one that follows the
+  // pix_clk edge that takes it, so we send the word under test at the same phase to core_clk as a rejected word
+  // just before it, whose irq_cause[2] shows the count. At 0.9 ns pix_clk returns to within 4 ps of a phase after
+  // 28 cycles. Both words are sent between 35% and 85% of a core_clk cycle, because each later pix_clk edge on
+  // their way through the ingress FIFO comes 32 ps earlier in the cycle and must stay clear of a core_clk edge.
+  task automatic te_decode();
+    int repeat_cycles = TE_REPEAT_MIN;
+    real calibration_pixel;
+    real te_time;
+
+    if (irq_cause[0] || irq_cause[2]) fail("irq_cause[0] or irq_cause[2] is set before the decode step");
+    while (repeat_cycles < 2000 && magnitude(real'(repeat_cycles) * PIX_PERIOD
+           - $floor(real'(repeat_cycles) * PIX_PERIOD / core_period + 0.5) * core_period) > TE_REPEAT_SLIP)
+      repeat_cycles++;
+    if (repeat_cycles == 2000) fail("pix_clk never returns to the phase of the rejected word");
+
+    // the rejected word marks its decode cycle D: irq_cause[2] rises on the edge that ends D+1
+    while (core_phase_of($realtime + 1.5 * PIX_PERIOD) < 0.35 * core_period
+           || core_phase_of($realtime + 1.5 * PIX_PERIOD) > 0.85 * core_period) pix_idle();
+    calibration_pixel = $realtime + 1.5 * PIX_PERIOD;
+    te_cause2_rise = -1.0;
+    pix_config(configs[0]);
+    repeat (repeat_cycles - 1) pix_idle();
+    if (te_cause2_rise < 0) begin
+      fail("the rejected word raised no irq_cause[2]");
+      pix_config(configs[1]);
+      return;
+    end
+
+    // the word under test, with the TE edge detected in D or D+1, two core_clk edges after te_in is sampled
+    te_decode_edge = core_edge_after(te_cause2_rise - 1.5 * core_period + real'(repeat_cycles) * PIX_PERIOD);
+    te_planned_edge = te_decode_edge + real'(params[0]) * core_period;
+    te_time = te_planned_edge - 2.5 * core_period;
+    if (magnitude($realtime + 1.5 * PIX_PERIOD - calibration_pixel - real'(repeat_cycles) * PIX_PERIOD) > 0.001)
+      fail("the word under test is not sent at the calibrated phase");
+    te_cause0_rise = -1.0;
+    te_cause2_fall = -1.0;
+    fork
+      begin
+        #(te_time - $realtime);
+        te_in = params[1][0];
+      end
+    join_none
+    pix_config(configs[1]);
+    if (verbose)
+      $display("decode step: repeat %0d pix_clk, rejection at %0.3f ns, decode edge %0.3f ns, TE at %0.3f ns",
+               repeat_cycles, te_cause2_rise, te_decode_edge, te_time);
+  endtask
+
+  // The word under test also clears irq_cause[2], which shows its decode cycle in the same way.
+  function automatic void te_decode_check();
+    if (magnitude(te_cause2_fall - te_decode_edge - core_period) > 0.01)
+      fail($sformatf("the word under test cleared irq_cause[2] at %0.3f ns, not on the edge after its decode edge %0.3f ns",
+                     te_cause2_fall, te_decode_edge));
+    if (te_cause0_rise >= 0 && magnitude(te_cause0_rise - te_planned_edge) > 0.01)
+      fail($sformatf("irq_cause[0] rose at %0.3f ns, not at the end of the planned cycle (%0.3f ns)", te_cause0_rise,
+                     te_planned_edge));
+  endfunction
+
   // sequencer
   task automatic drain_wait();
     real start = $realtime;
+    int idle_needed = (step_flags & SHORT_WAIT) ? SHORT_IDLE_CYCLES : IDLE_CYCLES;
     idle_cycles = 0;
-    while (mandatory_left() || idle_cycles < IDLE_CYCLES || in_burst || hold_active) begin
+    while (mandatory_left() || idle_cycles < idle_needed || in_burst || hold_active) begin
       pix_idle();
       if ($realtime - start > DRAIN_TIMEOUT_NS) begin
         fail($sformatf("no drain after %0.0f ns: %0d expectations left, burst open %0d with %0d words, hold %0d",
@@ -1026,7 +1110,8 @@
     end
 
     if (!(step_flags & START_NOW)) repeat (frame_vblank) pix_idle();
-    foreach (configs[index]) pix_config(configs[index]);
+    if (action == TE_DECODE) te_decode();
+    else foreach (configs[index]) pix_config(configs[index]);
     enable_known = expected_enable;
     if (!(step_flags & START_NOW)) repeat (frame_gap) pix_idle();
 
@@ -1110,6 +1195,7 @@
         if (irq_cause !== expected_cause[3:0]) fail($sformatf("irq_cause %04b, expected %04b", irq_cause, expected_cause[3:0]));
         if (irq !== expected_irq[0]) fail($sformatf("irq %0d, expected %0d", irq, expected_irq[0]));
       end
+      if (action == TE_DECODE) te_decode_check();
     end
   endtask
 
