diff --git a/rtl/afu.v b/rtl/afu.v
index 62664ea..fe39f3d 100644
--- a/rtl/afu.v
+++ b/rtl/afu.v
@@ -167,6 +167,7 @@ module afu #(
   wire         st_overrun;
   wire [5:0]   st_pulses;
   wire [7:0]   st_extra;
+  wire [7:0]   st_skipped;
   wire [15:0]  st_align_cycles;
   wire [31:0]  present;
   wire [159:0] st_shifts;
@@ -197,6 +198,7 @@ module afu #(
     .st_overrun      (st_overrun),
     .st_pulses       (st_pulses),
     .st_extra        (st_extra),
+    .st_skipped      (st_skipped),
     .st_align_cycles (st_align_cycles),
     .st_present      (present),
     .st_shifts       (st_shifts)
@@ -244,6 +246,7 @@ module afu #(
     .st_overrun       (st_overrun),
     .st_pulses        (st_pulses),
     .st_extra         (st_extra),
+    .st_skipped       (st_skipped),
     .present          (present),
     .proc_start       (proc_start),
     .fraction_latched (fraction_latched),
diff --git a/rtl/afu_capture.v b/rtl/afu_capture.v
index 799d978..8ee728e 100644
--- a/rtl/afu_capture.v
+++ b/rtl/afu_capture.v
@@ -19,6 +19,7 @@ module afu_capture (
   output        st_overrun,
   output [5:0]  st_pulses,
   output [7:0]  st_extra,
+  output [7:0]  st_skipped,
   output [31:0] present,
   output        proc_start,
   output [7:0]  fraction_latched,
@@ -65,6 +66,8 @@ module afu_capture (
   reg  [31:0] empty_queue;    // pulses of count 0 waiting for their half
   reg  [5:0]  pulses;
   reg  [7:0]  extra;
+  reg  [7:0]  skip_count;     // wi_sop without a pulse number or EXTRA count
+  reg  [7:0]  skipped;        // skip_count at the last capture start
   reg         short_seen;
   reg         overrun_seen;
   reg  [31:0] present_mask;
@@ -214,6 +217,7 @@ module afu_capture (
   wire [31:0] present_new = new_end ? (32'd1 << cur_pulse) : 32'd0;
   wire        short_old = old_end & (old_count != 8'd128);
   wire        short_new = new_end & (new_count != 8'd128);
+  wire        extra_count = sop & extra_open & (extra != 8'd255);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -231,7 +235,7 @@ module afu_capture (
     end else begin
       if (next_pulse)
         pulses <= pulses + 6'd1;
-      if (sop & extra_open & (extra != 8'd255))
+      if (extra_count)
         extra <= extra + 8'd1;
       short_seen <= short_seen | short_old | short_new;
       overrun_seen <= overrun_seen | miss_gate;
@@ -239,6 +243,20 @@ module afu_capture (
     end
   end
 
+  // SKIPPED PROFILES
+  wire skip = sop & ~new_pulse & ~extra_count;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skip_count <= 8'd0;
+      skipped    <= 8'd0;
+    end else if (start_dwell) begin
+      skip_count <= 8'd0;
+      skipped    <= skip_count;
+    end else if (skip & (skip_count != 8'd255))
+      skip_count <= skip_count + 8'd1;
+  end
+
   // DWELL CONTROL
   wire jobs_clear = align_idle & (start_q == 2'b00) & (empty_queue == 32'd0);
 
@@ -295,6 +313,7 @@ module afu_capture (
   assign st_overrun = overrun_seen;
   assign st_pulses = pulses;
   assign st_extra = extra;
+  assign st_skipped = skipped;
   assign present = present_mask;
   assign proc_start = proc_pulse;
   assign fraction_latched = fraction_hold;
diff --git a/rtl/afu_regs.v b/rtl/afu_regs.v
index a2b1904..7b2a0b7 100644
--- a/rtl/afu_regs.v
+++ b/rtl/afu_regs.v
@@ -25,6 +25,7 @@ module afu_regs #(
   input          st_overrun,
   input  [5:0]   st_pulses,
   input  [7:0]   st_extra,
+  input  [7:0]   st_skipped,
   input  [15:0]  st_align_cycles,
   input  [31:0]  st_present,
   input  [159:0] st_shifts
@@ -37,9 +38,10 @@ module afu_regs #(
   localparam [7:0] ADDR_STATUS       = 8'h10;
   localparam [7:0] ADDR_ALIGN_CYCLES = 8'h14;
   localparam [7:0] ADDR_PRESENT      = 8'h18;
+  localparam [7:0] ADDR_SKIPPED      = 8'h1C;
 
   localparam [15:0] ID_CODE    = 16'h4146;
-  localparam [7:0]  ID_VERSION = 8'd1;
+  localparam [7:0]  ID_VERSION = 8'd2;
   localparam [7:0]  ID_LANES   = LANES;
 
   // ACCESS
@@ -116,6 +118,7 @@ module afu_regs #(
       ADDR_STATUS:       read_value = status_word;
       ADDR_ALIGN_CYCLES: read_value = {16'd0, st_align_cycles};
       ADDR_PRESENT:      read_value = st_present;
+      ADDR_SKIPPED:      read_value = {24'd0, st_skipped};
       8'h20:             read_value = shift_word[0];
       8'h24:             read_value = shift_word[1];
       8'h28:             read_value = shift_word[2];
