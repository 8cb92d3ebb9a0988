--- a/rtl/dice_project.sv
+++ b/rtl/dice_project.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // dice_project.sv
-// Lane operands, pair sums, truncation and ambient clamp
+// Lane operands, pair sums, rounding and ambient clamp
 // ============================================================================
 
 module dice_project (
@@ -84,9 +84,10 @@
     end
   end
 
-  // ---- Pair sums and truncation --------------------------------------------
+  // ---- Pair sums and rounding ----------------------------------------------
   // Each accumulator stays below 2^29 in magnitude, so a pair sum fits in 31
-  // bits and bits [30:13] are the truncated 18-bit value.
+  // bits and bits [30:13] are the truncated 18-bit value. I and Q are that
+  // value rounded half away from zero.
 
   // verilator lint_off UNUSEDSIGNAL
   logic [31:0] sum_i;
@@ -94,13 +95,33 @@
   logic [31:0] sum_ambient;
   // verilator lint_on UNUSEDSIGNAL
 
+  (* keep *) logic [17:0] truncated_i;
+  (* keep *) logic [17:0] truncated_q;
+  logic [17:0]            rounded_i;
+  logic [17:0]            rounded_q;
+
   assign sum_i       = lane_acc[31:0]    + lane_acc[63:32];
   assign sum_q       = lane_acc[95:64]   + lane_acc[127:96];
   assign sum_ambient = lane_acc[159:128] + lane_acc[191:160];
 
+  assign truncated_i = sum_i[30:13];
+  assign truncated_q = sum_q[30:13];
+
+  dice_round u_round_i (
+    .truncated (truncated_i),
+    .fraction  (sum_i[12:0]),
+    .rounded   (rounded_i)
+  );
+
+  dice_round u_round_q (
+    .truncated (truncated_q),
+    .fraction  (sum_q[12:0]),
+    .rounded   (rounded_q)
+  );
+
   always_ff @(posedge clk) begin
-    cordic_i <= sum_i[30:13];
-    cordic_q <= sum_q[30:13];
+    cordic_i <= rounded_i;
+    cordic_q <= rounded_q;
   end
 
   // ---- Ambient clamp -------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/dice_ingest.sv",
     "rtl/dice_fetch.sv",
     "rtl/dice_lane.sv",
+    "rtl/dice_round.sv",
     "rtl/dice_project.sv",
     "rtl/dice_cordic.sv",
     "rtl/dice_post.sv",
--- /dev/null
+++ b/rtl/dice_round.sv
@@ -0,0 +1,23 @@
+// ============================================================================
+// dice_round.sv
+// Rounding of a truncated pair sum
+// ============================================================================
+
+// Kept as a block of its own in synthesis, so that the rounding takes the
+// truncated sum at its ports. A flat netlist mixed the increment into the
+// pair adder, and an ECO of the layout then had to replace the whole adder.
+(* keep_hierarchy *)
+module dice_round (
+  input  logic [17:0] truncated,
+  input  logic [12:0] fraction,
+  output logic [17:0] rounded
+);
+
+  // Half away from zero: up when bit 12 of the sum is set, except at an
+  // exact tie of a negative sum.
+  logic round_up;
+
+  assign round_up = fraction[12] && (!truncated[17] || |fraction[11:0]);
+  assign rounded  = truncated + 18'(round_up);
+
+endmodule
