diff -ru a/rtl/brg.v b/rtl/brg.v
--- a/rtl/brg.v
+++ b/rtl/brg.v
@@ -101,6 +101,8 @@
   wire         cfg_enable_write;
   wire [3:0]   cfg_enable;
   wire [3:0]   cfg_clear;
+  wire         cfg_te_write;
+  wire         cfg_te_polarity;
   wire         fifo_overflow;
 
   brg_ingress u_ingress (
@@ -126,6 +128,8 @@
     .cfg_enable_write (cfg_enable_write),
     .cfg_enable       (cfg_enable),
     .cfg_clear        (cfg_clear),
+    .cfg_te_write     (cfg_te_write),
+    .cfg_te_polarity  (cfg_te_polarity),
     .fifo_overflow    (fifo_overflow)
   );
 
@@ -369,6 +373,8 @@
     .cfg_enable_write (cfg_enable_write),
     .cfg_enable       (cfg_enable),
     .cfg_clear        (cfg_clear),
+    .cfg_te_write     (cfg_te_write),
+    .cfg_te_polarity  (cfg_te_polarity),
     .fifo_overflow    (fifo_overflow),
     .irq              (irq),
     .irq_cause        (irq_cause)
diff -ru a/rtl/brg_ingress.v b/rtl/brg_ingress.v
--- a/rtl/brg_ingress.v
+++ b/rtl/brg_ingress.v
@@ -31,6 +31,8 @@
   output reg         cfg_enable_write,
   output reg  [3:0]  cfg_enable,
   output reg  [3:0]  cfg_clear,
+  output wire        cfg_te_write,
+  output wire        cfg_te_polarity,
   output reg         fifo_overflow
 );
 
@@ -345,13 +347,19 @@
   wire [11:0] cfg_height = capture_data[23:12];
   wire        cfg_size_write = capture_data[24];
   wire        cfg_enable_bit = capture_data[29];
-  wire        cfg_reserved = |capture_data[95:34];
+  wire        cfg_te_bit = capture_data[35];
+  wire        cfg_reserved = |capture_data[95:36];
   wire        width_legal = (cfg_width[1:0] == 2'd0) & (cfg_width >= 12'd32) & (cfg_width <= 12'd1920);
   wire        height_legal = (cfg_height[1:0] == 2'd0) & (cfg_height >= 12'd4) & (cfg_height <= 12'd1080);
   wire        cfg_bad = cfg_reserved | frame_active_q | (cfg_size_write & ~(width_legal & height_legal));
   wire        cfg_accept = config_word & ~cfg_bad;
   wire        size_write = cfg_accept & cfg_size_write;
 
+  // The polarity goes to the status unit unregistered, so that the only new
+  // register of this field is the polarity itself.
+  assign cfg_te_write = cfg_accept & cfg_te_bit;
+  assign cfg_te_polarity = capture_data[34];
+
   always @(posedge core_clk) begin
     cfg_enable <= capture_data[28:25];
 
diff -ru a/rtl/brg_status.v b/rtl/brg_status.v
--- a/rtl/brg_status.v
+++ b/rtl/brg_status.v
@@ -8,12 +8,15 @@
   input  wire       cfg_enable_write,
   input  wire [3:0] cfg_enable,
   input  wire [3:0] cfg_clear,
+  input  wire       cfg_te_write,
+  input  wire       cfg_te_polarity,
   input  wire       fifo_overflow,
   output reg        irq,
   output reg  [3:0] irq_cause
 );
 
   reg        te_level_q;
+  reg        te_polarity_q;
   reg  [3:0] irq_enable_q;
 
   wire       te_core;
@@ -31,7 +34,8 @@
     te_level_q <= te_core;
   end
 
-  assign cause_event[0] = te_core & ~te_level_q;
+  // Rising edge, or falling edge with the polarity set
+  assign cause_event[0] = te_polarity_q ? te_level_q & ~te_core : te_core & ~te_level_q;
   assign cause_event[1] = drop_event;
   assign cause_event[2] = cfg_reject;
   assign cause_event[3] = fifo_overflow;
@@ -40,12 +44,16 @@
     if (core_rst) begin
       irq_cause <= 4'd0;
       irq_enable_q <= 4'd0;
+      te_polarity_q <= 1'b0;
       irq <= 1'b0;
     end else begin
       irq_cause <= cause_event | (irq_cause & ~cfg_clear);
       if (cfg_enable_write) begin
         irq_enable_q <= cfg_enable;
       end
+      if (cfg_te_write) begin
+        te_polarity_q <= cfg_te_polarity;
+      end
       irq <= |(irq_cause & irq_enable_q);
     end
   end
