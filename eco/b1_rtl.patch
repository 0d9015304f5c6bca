B1 RTL against A0: saturation clamp, lane capture flops, overflow flag, stepping tie.
Made with git diff against A0; make b1-rtl applies it with patch -p1.

diff --git a/rtl/ferrol_mme.sv b/rtl/ferrol_mme.sv
index ea1f1c0..c37654a 100644
--- a/rtl/ferrol_mme.sv
+++ b/rtl/ferrol_mme.sv
@@ -66,6 +66,7 @@ module ferrol_mme #(
     logic [4*LANES-1:0]     res_dest;
     logic [27*LANES-1:0]    res_op;
     logic [32*LANES-1:0]    res_st;
+    logic [LANES-1:0]       lane_overflow;
 
     // Unit results
     logic [26:0] vd;
@@ -383,7 +384,8 @@ module ferrol_mme #(
         .res_valid (res_valid),
         .res_dest  (res_dest),
         .res_op    (res_op),
-        .res_st    (res_st)
+        .res_st    (res_st),
+        .overflow  (lane_overflow)
     );
 
     // Transforms, mechanical and saturation units
@@ -504,6 +506,7 @@ module ferrol_mme #(
         .active_page      (active_page),
         .busy             (busy),
         .m15_done         (m15_done),
+        .lane_overflow    (|lane_overflow),
         .status           (status),
         .steps            (steps),
         .ctrl             (ctrl),
diff --git a/rtl/mme_config.sv b/rtl/mme_config.sv
index f8ee390..9882f3f 100644
--- a/rtl/mme_config.sv
+++ b/rtl/mme_config.sv
@@ -31,6 +31,7 @@ module mme_config #(
     input  logic                 active_page,
     input  logic                 busy,
     input  logic                 m15_done,
+    input  logic                 lane_overflow,
     output logic [31:0]          status,
     output logic [31:0]          steps,
     output logic [31:0]          ctrl,
@@ -475,17 +476,24 @@ module mme_config #(
             steps_count <= steps_count + 1'b1;
     end
 
-    // Drive STATUS bit 4 and the stepping bits of ID from tie cells, so that
-    // they reach their read paths as nets that B1 can move to other drivers.
-    // A constant would be optimized out of every read path.
+    // Sticky overflow flag. A saturation wins over a clear in the same cycle.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            status_overflow <= 1'b0;
+        else
+            status_overflow <= lane_overflow | (status_overflow & ~(status_write & access_wdata[4]));
+    end
+
+    // B1 moves STATUS bit 4 from its tie to the flag, and the stepping bits
+    // of ID from the low to the high output of their tie
     (* keep *) sky130_fd_sc_hd__conb_1 u_overflow_tie (
         .HI(),
-        .LO(status_overflow)
+        .LO()
     );
 
     (* keep *) sky130_fd_sc_hd__conb_1 u_stepping_tie (
-        .HI(),
-        .LO(id_stepping)
+        .HI(id_stepping),
+        .LO()
     );
 
     // Register views
diff --git a/rtl/mme_lane.sv b/rtl/mme_lane.sv
index d3f61ec..c4674ed 100644
--- a/rtl/mme_lane.sv
+++ b/rtl/mme_lane.sv
@@ -12,7 +12,8 @@ module mme_lane (
   output logic         res_valid,
   output logic [3:0]   res_dest,
   output logic [26:0]  res_op,
-  output logic [31:0]  res_st
+  output logic [31:0]  res_st,
+  output logic         overflow
 );
 
   // Split the coefficient word
@@ -214,6 +215,18 @@ module mme_lane (
   assign st_value  = st_over ? {st_wide[40], {31{~st_wide[40]}}} : st_wide[31:0];
   assign sum_last  = round_valid;
 
+  // Capture both clamps on the ungated clock for the overflow flag. The
+  // spare flops have no reset, and their sources are cleared by the core reset.
+  logic round_seen;
+  logic add_seen;
+
+  always_ff @(posedge clk) begin
+    round_seen <= sat_round & sum_last;
+    add_seen   <= sat_add;
+  end
+
+  assign overflow = round_seen | add_seen;
+
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
diff --git a/rtl/mme_saturation.sv b/rtl/mme_saturation.sv
index 58f9569..4ec5461 100644
--- a/rtl/mme_saturation.sv
+++ b/rtl/mme_saturation.sv
@@ -266,7 +266,8 @@ module mme_saturation #(
   logic [35:0] x;
   logic [4:0]  segment;
 
-  // Keep the carry bits above the segment, so the last segment is extrapolated
+  // Beyond the last segment, clear the carry bits and force the fraction to
+  // 1023, which holds the end of the last segment
   assign sat_beyond = |x[35:30];
   assign sat_frac_carry = sat_beyond ? 10'(x[35:25] - 11'd31) : 10'd0;
   assign segment = sat_beyond ? 5'd31 : x[29:25];
@@ -275,7 +276,7 @@ module mme_saturation #(
     if (at[33])
       x <= total[35:0];
     if (at[34])
-      frac <= {sat_frac_carry, x[24:15]};
+      frac <= {sat_frac_carry & {10{~sat_beyond}}, x[24:15] | {10{sat_beyond}}};
   end
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
