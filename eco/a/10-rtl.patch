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
   // I and Q are summed in carry-select form: the upper 18 bits are added
   // with and without a carry while the lower 13 bits settle, so that the
   // stage keeps the 2 ns of setup slack that the ECO provisions reserve for
@@ -108,13 +109,33 @@
   logic [31:0] sum_ambient;
   // verilator lint_on UNUSEDSIGNAL
 
+  (* keep *) logic [17:0] truncated_i;
+  (* keep *) logic [17:0] truncated_q;
+  logic [17:0]            rounded_i;
+  logic [17:0]            rounded_q;
+
   assign sum_i       = pair_sum(lane_acc[31:0], lane_acc[63:32]);
   assign sum_q       = pair_sum(lane_acc[95:64], lane_acc[127:96]);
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
@@ -0,0 +1,83 @@
+// ============================================================================
+// dice_round.sv
+// Rounding of a truncated pair sum
+// ============================================================================
+
+// Kept as a block of its own in synthesis, so that the rounding takes the
+// truncated sum at its ports. A flat netlist mixed the increment into the
+// pair adder, and an ECO of the layout then had to replace the whole adder.
+//
+// The block is built from kit cells. Mapped by synthesis, the sign of the
+// sum, which settles last, entered the increment at its first carry and the
+// rounding missed setup by 2.5 ns. Here the sign passes through the
+// decision gate, its buffer and the select of each bit only, and the block
+// takes about 60 cells, inside the 300 that an ECO may add.
+(* keep_hierarchy *)
+module dice_round (
+  input  logic [17:0] truncated,
+  input  logic [12:0] fraction,
+  output logic [17:0] rounded
+);
+
+  // ---- Decision --------------------------------------------------------------
+  // Half away from zero: up when bit 12 of the sum is set, except at an
+  // exact tie of a negative sum.
+  logic [2:0] zero_part;
+  logic       fraction_zero;
+  logic       below_half;
+  logic       round_up_gate;
+  logic [2:0] round_up;
+
+  sg13g2_nor4_1  u_zero_0   (.A(fraction[0]), .B(fraction[1]), .C(fraction[2]),  .D(fraction[3]),  .Y(zero_part[0]));
+  sg13g2_nor4_1  u_zero_1   (.A(fraction[4]), .B(fraction[5]), .C(fraction[6]),  .D(fraction[7]),  .Y(zero_part[1]));
+  sg13g2_nor4_1  u_zero_2   (.A(fraction[8]), .B(fraction[9]), .C(fraction[10]), .D(fraction[11]), .Y(zero_part[2]));
+  sg13g2_and3_1  u_zero     (.A(zero_part[0]), .B(zero_part[1]), .C(zero_part[2]), .X(fraction_zero));
+  sg13g2_inv_1   u_below    (.A(fraction[12]), .Y(below_half));
+  sg13g2_a21oi_1 u_decide   (.A1(fraction_zero), .A2(truncated[17]), .B1(below_half), .Y(round_up_gate));
+
+  // The decision fans out to 18 bits, so three buffers take six bits each
+  // to keep within the kit's fanout limit of 8.
+  for (genvar third = 0; third < 3; third++) begin : g_round_up
+    sg13g2_buf_4 u_round_up (.A(round_up_gate), .X(round_up[third]));
+  end
+
+  // ---- Increment carries -----------------------------------------------------
+  // carry[k] is set when truncated[k-1:0] are all ones, in groups of four.
+  logic [17:1] carry;
+  logic [3:1]  group_ones;
+
+  assign carry[1] = truncated[0];
+
+  sg13g2_and2_1 u_carry_2  (.A(truncated[0]), .B(truncated[1]), .X(carry[2]));
+  sg13g2_and3_1 u_carry_3  (.A(truncated[0]), .B(truncated[1]), .C(truncated[2]), .X(carry[3]));
+  sg13g2_and4_1 u_carry_4  (.A(truncated[0]), .B(truncated[1]), .C(truncated[2]), .D(truncated[3]), .X(carry[4]));
+  sg13g2_and2_1 u_carry_5  (.A(carry[4]), .B(truncated[4]), .X(carry[5]));
+  sg13g2_and3_1 u_carry_6  (.A(carry[4]), .B(truncated[4]), .C(truncated[5]), .X(carry[6]));
+  sg13g2_and4_1 u_carry_7  (.A(carry[4]), .B(truncated[4]), .C(truncated[5]), .D(truncated[6]), .X(carry[7]));
+  sg13g2_and4_1 u_group_1  (.A(truncated[4]), .B(truncated[5]), .C(truncated[6]), .D(truncated[7]), .X(group_ones[1]));
+  sg13g2_and2_1 u_carry_8  (.A(carry[4]), .B(group_ones[1]), .X(carry[8]));
+  sg13g2_and2_1 u_carry_9  (.A(carry[8]), .B(truncated[8]), .X(carry[9]));
+  sg13g2_and3_1 u_carry_10 (.A(carry[8]), .B(truncated[8]), .C(truncated[9]), .X(carry[10]));
+  sg13g2_and4_1 u_carry_11 (.A(carry[8]), .B(truncated[8]), .C(truncated[9]), .D(truncated[10]), .X(carry[11]));
+  sg13g2_and4_1 u_group_2  (.A(truncated[8]), .B(truncated[9]), .C(truncated[10]), .D(truncated[11]), .X(group_ones[2]));
+  sg13g2_and2_1 u_carry_12 (.A(carry[8]), .B(group_ones[2]), .X(carry[12]));
+  sg13g2_and2_1 u_carry_13 (.A(carry[12]), .B(truncated[12]), .X(carry[13]));
+  sg13g2_and3_1 u_carry_14 (.A(carry[12]), .B(truncated[12]), .C(truncated[13]), .X(carry[14]));
+  sg13g2_and4_1 u_carry_15 (.A(carry[12]), .B(truncated[12]), .C(truncated[13]), .D(truncated[14]), .X(carry[15]));
+  sg13g2_and4_1 u_group_3  (.A(truncated[12]), .B(truncated[13]), .C(truncated[14]), .D(truncated[15]), .X(group_ones[3]));
+  sg13g2_and2_1 u_carry_16 (.A(carry[12]), .B(group_ones[3]), .X(carry[16]));
+  sg13g2_and3_1 u_carry_17 (.A(carry[12]), .B(group_ones[3]), .C(truncated[16]), .X(carry[17]));
+
+  // ---- Select ----------------------------------------------------------------
+  // Each bit flips when the sum rounds up and its carry is set, so the
+  // result is truncated or truncated + 1.
+  logic [17:1] flip_n;
+
+  sg13g2_xor2_1 u_select_0 (.A(truncated[0]), .B(round_up[0]), .X(rounded[0]));
+
+  for (genvar index = 1; index < 18; index++) begin : g_select
+    sg13g2_nand2_1 u_flip   (.A(round_up[index / 6]), .B(carry[index]), .Y(flip_n[index]));
+    sg13g2_xnor2_1 u_select (.A(truncated[index]), .B(flip_n[index]), .Y(rounded[index]));
+  end
+
+endmodule
