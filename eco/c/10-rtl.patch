--- /dev/null
+++ b/rtl/dice_mask.sv
@@ -0,0 +1,22 @@
+// ============================================================================
+// dice_mask.sv
+// Phase and amplitude mask of a defect pixel
+// ============================================================================
+
+// Kept as a block of its own in synthesis, so that the layout ECO finds the
+// mask's gates under the instance name.
+(* keep_hierarchy *)
+module dice_mask (
+  input  logic [29:0] data_in,
+  input  logic        defect,
+  output logic [29:0] data_out
+);
+
+  // The inverted select is a net of its own, so that each bit maps to one
+  // AND2 and the select's buffer tree hangs on a single net.
+  (* keep *) logic pass;
+
+  assign pass     = !defect;
+  assign data_out = data_in & {30{pass}};
+
+endmodule
--- a/rtl/dice_post.sv
+++ b/rtl/dice_post.sv
@@ -65,10 +65,11 @@
   logic [13:0] contrast_floor;
   logic        low_contrast;
   logic        low_amplitude;
-  // Amplitude bits [13:6] as the result word takes them, 0 for an invalid
-  // pixel, whose flag is 0 whatever the compare gives.
+  // Amplitude bits [13:6] ahead of the defect mask, 0 for an invalid pixel,
+  // whose flag is 0 whatever the compare gives.
   (* keep *) logic [7:0] amplitude_packed;
   logic        saturated;
+  logic [29:0] masked_fields;
 
   // The threshold is read in this stage alone, so a pixel in flight during
   // a write is compared against one value, the old or the new.
@@ -80,6 +81,14 @@
   assign low_amplitude  = amplitude_packed < cfg_threshold;
   assign saturated      = amplitude_sat || ambient_sat;
 
+  // Phase and amplitude of a defect pixel read 0. Every flag, LOWA among
+  // them, is taken from the amplitude ahead of the mask.
+  dice_mask u_mask (
+    .data_in  ({amplitude, phase}),
+    .defect   (pixel_defect),
+    .data_out (masked_fields)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
       result_valid <= 1'b0;
@@ -95,7 +104,7 @@
       result_data <= {2'b01, 48'd0};
     end else begin
       result_data <= {low_amplitude, 1'b0, pixel_clip, low_contrast, pixel_defect, saturated,
-                      ambient, amplitude, phase};
+                      ambient, masked_fields};
     end
   end
 
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/dice_round.sv",
     "rtl/dice_project.sv",
     "rtl/dice_cordic.sv",
+    "rtl/dice_mask.sv",
     "rtl/dice_post.sv",
     "rtl/dice_out.sv",
     "rtl/dice_regs.sv",
