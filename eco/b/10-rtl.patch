--- a/rtl/dice_regs.sv
+++ b/rtl/dice_regs.sv
@@ -28,6 +28,7 @@
   output logic        cfg_enable,
   output logic [3:0]  cfg_lc_shift,
   output logic [15:0] cfg_clip_level,
+  output logic [7:0]  cfg_threshold,
   output logic        tbl_req,
   output logic        tbl_we,
   output logic [7:0]  tbl_class,
@@ -332,6 +333,7 @@
       cfg_enable     <= 1'b0;
       cfg_lc_shift   <= LC_SHIFT_RESET;
       cfg_clip_level <= CLIP_RESET;
+      cfg_threshold  <= 8'd0;
     end else begin
       if (core_in_reset) begin
         cfg_enable <= 1'b0;
@@ -341,6 +343,9 @@
       if (ctrl_write & w_strb[1]) begin
         cfg_lc_shift <= w_data[11:8];
       end
+      if (ctrl_write & w_strb[3]) begin
+        cfg_threshold <= w_data[31:24];
+      end
       if (clip_write & w_strb[0]) begin
         cfg_clip_level[7:0] <= w_data[7:0];
       end
@@ -377,7 +382,7 @@
   always_comb begin
     case (ar_addr[7:2])
       REG_ID:          reg_value = ID_VALUE;
-      REG_CTRL:        reg_value = {20'd0, cfg_lc_shift, 7'd0, cfg_enable};
+      REG_CTRL:        reg_value = {cfg_threshold, 12'd0, cfg_lc_shift, 7'd0, cfg_enable};
       REG_STATUS:      reg_value = {28'd0,
                                     sts_result_pending,
                                     sts_strip_pending,
--- a/rtl/dice.sv
+++ b/rtl/dice.sv
@@ -122,6 +122,7 @@
   logic        cfg_enable;
   logic [3:0]  cfg_lc_shift;
   logic [15:0] cfg_clip_level;
+  logic [7:0]  cfg_threshold;
   logic        tbl_req;
   logic        tbl_we;
   logic [7:0]  tbl_class;
@@ -164,6 +165,7 @@
     .cfg_enable         (cfg_enable),
     .cfg_lc_shift       (cfg_lc_shift),
     .cfg_clip_level     (cfg_clip_level),
+    .cfg_threshold      (cfg_threshold),
     .tbl_req            (tbl_req),
     .tbl_we             (tbl_we),
     .tbl_class          (tbl_class),
@@ -461,7 +463,7 @@
   logic [18:0] magnitude;
   logic [19:0] angle;
   logic        result_valid;
-  logic [48:0] result_data;
+  logic [49:0] result_data;
   logic        result_first;
   logic        result_last;
 
@@ -488,6 +490,7 @@
     .pixel_defect  (pixel_defect),
     .pixel_clip    (pixel_clip),
     .cfg_lc_shift  (cfg_lc_shift),
+    .cfg_threshold (cfg_threshold),
     .result_valid  (result_valid),
     .result_data   (result_data),
     .result_first  (result_first),
--- a/rtl/dice_post.sv
+++ b/rtl/dice_post.sv
@@ -22,10 +22,11 @@
   input  logic        pixel_clip,
 
   input  logic [3:0]  cfg_lc_shift,
+  input  logic [7:0]  cfg_threshold,
 
   // result, stage R+20
   output logic        result_valid,
-  output logic [48:0] result_data,
+  output logic [49:0] result_data,
   output logic        result_first,
   output logic        result_last
 );
@@ -63,12 +64,16 @@
   logic [13:0] amplitude;
   logic [13:0] contrast_floor;
   logic        low_contrast;
+  logic        low_amplitude;
   logic        saturated;
 
+  // The threshold is read in this stage alone, so a pixel in flight during
+  // a write is compared against one value, the old or the new.
   assign amplitude_sat  = |amplitude_full[17:14];
   assign amplitude      = amplitude_sat ? 14'h3FFF : amplitude_full[13:0];
   assign contrast_floor = ambient >> cfg_lc_shift;
   assign low_contrast   = amplitude < contrast_floor;
+  assign low_amplitude  = amplitude[13:6] < cfg_threshold;
   assign saturated      = amplitude_sat || ambient_sat;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -83,9 +88,9 @@
     result_first <= pixel_first;
     result_last  <= pixel_last;
     if (pixel_invalid) begin
-      result_data <= {1'b1, 48'd0};
+      result_data <= {2'b01, 48'd0};
     end else begin
-      result_data <= {1'b0, pixel_clip, low_contrast, pixel_defect, saturated,
+      result_data <= {low_amplitude, 1'b0, pixel_clip, low_contrast, pixel_defect, saturated,
                       ambient, amplitude, phase};
     end
   end
--- a/rtl/dice_out.sv
+++ b/rtl/dice_out.sv
@@ -11,7 +11,7 @@
 
   // results from the post stage
   input  logic        result_valid,
-  input  logic [48:0] result_data,
+  input  logic [49:0] result_data,
   input  logic        result_first,
   input  logic        result_last,
 
@@ -36,7 +36,7 @@
   typedef struct packed {
     logic        last;
     logic        first;
-    logic [48:0] data;
+    logic [49:0] data;
   } word_t;
 
   word_t incoming;
@@ -176,7 +176,7 @@
   end
 
   assign m_axis_res_tvalid = output_valid;
-  assign m_axis_res_tdata  = {15'd0, output_word.data};
+  assign m_axis_res_tdata  = {14'd0, output_word.data};
   assign m_axis_res_tuser  = output_word.first;
   assign m_axis_res_tlast  = output_word.last;
 
