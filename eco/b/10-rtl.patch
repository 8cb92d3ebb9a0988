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
@@ -245,6 +246,17 @@
     end
   end
 
+  // CTRL[31:24] reads back the threshold. The read data's top byte is loaded
+  // as for every other register (rdata_top, whose bits are 0 on a read of
+  // CTRL), and the threshold is added on a read of CTRL. A register read
+  // that starts sets rvalid_next, so ctrl_read holds only in a cycle that
+  // loads the read data.
+  (* keep *) logic [7:0] rdata_top;
+  logic                  ctrl_read;
+
+  assign rdata_top = (rvalid_next & ~s_axil_rvalid) ? rdata_next[31:24] : s_axil_rdata[31:24];
+  assign ctrl_read = read_start & ar_register & (ar_addr[7:2] == REG_CTRL) & ~s_axil_rvalid;
+
   assign aw_full_next = (aw_full | aw_take) & ~write_start;
   assign w_full_next  = (w_full | w_take) & ~write_start;
   assign ar_full_next = (ar_full | ar_take) & ~read_start;
@@ -307,9 +319,10 @@
         s_axil_bresp <= resp_next;
       end
       if (rvalid_next & ~s_axil_rvalid) begin
-        s_axil_rresp <= resp_next;
-        s_axil_rdata <= rdata_next;
+        s_axil_rresp       <= resp_next;
+        s_axil_rdata[23:0] <= rdata_next[23:0];
       end
+      s_axil_rdata[31:24] <= rdata_top | ({8{ctrl_read}} & cfg_threshold);
     end
   end
 
@@ -359,6 +372,7 @@
       cfg_enable     <= 1'b0;
       cfg_lc_shift   <= LC_SHIFT_RESET;
       cfg_clip_level <= CLIP_RESET;
+      cfg_threshold  <= 8'd0;
     end else begin
       if (core_in_reset) begin
         cfg_enable <= 1'b0;
@@ -368,6 +382,9 @@
       if (ctrl_write & w_strb[1]) begin
         cfg_lc_shift <= w_data[11:8];
       end
+      if (ctrl_write & w_strb[3]) begin
+        cfg_threshold <= w_data[31:24];
+      end
       if (clip_write & w_strb[0]) begin
         cfg_clip_level[7:0] <= w_data[7:0];
       end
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
@@ -460,7 +462,7 @@
   logic [18:0] magnitude;
   logic [19:0] angle;
   logic        result_valid;
-  logic [48:0] result_data;
+  logic [49:0] result_data;
   logic        result_first;
   logic        result_last;
 
@@ -487,6 +489,7 @@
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
@@ -63,12 +64,20 @@
   logic [13:0] amplitude;
   logic [13:0] contrast_floor;
   logic        low_contrast;
+  logic        low_amplitude;
+  // Amplitude bits [13:6] as the result word takes them, 0 for an invalid
+  // pixel, whose flag is 0 whatever the compare gives.
+  (* keep *) logic [7:0] amplitude_packed;
   logic        saturated;
 
+  // The threshold is read in this stage alone, so a pixel in flight during
+  // a write is compared against one value, the old or the new.
   assign amplitude_sat  = |amplitude_full[17:14];
   assign amplitude      = amplitude_sat ? 14'h3FFF : amplitude_full[13:0];
   assign contrast_floor = ambient >> cfg_lc_shift;
   assign low_contrast   = amplitude < contrast_floor;
+  assign amplitude_packed = pixel_invalid ? 8'd0 : amplitude[13:6];
+  assign low_amplitude  = amplitude_packed < cfg_threshold;
   assign saturated      = amplitude_sat || ambient_sat;
 
   always_ff @(posedge clk) begin
@@ -83,9 +92,9 @@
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
 
@@ -41,7 +41,18 @@
 
   word_t incoming;
 
-  assign incoming = {result_last, result_first, result_data};
+  assign incoming = {result_last, result_first, result_data[48:0]};
+
+  // The low-amplitude flag (result bit 49) goes through the FIFO and the
+  // output stage in registers of its own beside the word, each loaded with
+  // its word.
+  logic incoming_flag;
+  logic entry_flag [DEPTH];
+  logic head_flag;
+  logic skid_flag;
+  logic output_flag;
+
+  assign incoming_flag = result_data[49];
 
   // ---- FIFO ----------------------------------------------------------------
   // Issue is held back by credits, so the FIFO never overflows. A result
@@ -61,6 +72,7 @@
   assign pop   = !skid_valid && (result_valid || !empty);
   assign push  = result_valid && !(empty && pop);
   assign head  = empty ? incoming : entry[read_pointer];
+  assign head_flag = empty ? incoming_flag : entry_flag[read_pointer];
 
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
@@ -93,12 +105,15 @@
     );
 
     word_t stored;
+    logic  stored_flag;
 
     always_ff @(posedge entry_clk) begin
-      stored <= incoming;
+      stored      <= incoming;
+      stored_flag <= incoming_flag;
     end
 
-    assign entry[k] = stored;
+    assign entry[k]      = stored;
+    assign entry_flag[k] = stored_flag;
   end
 
   always_ff @(posedge clk) begin
@@ -148,6 +163,7 @@
 
   always_ff @(posedge output_clk) begin
     output_word.data <= skid_valid ? skid_word.data : head.data;
+    output_flag      <= skid_valid ? skid_flag : head_flag;
   end
 
   // tuser and tlast are reset with tvalid and cleared with it, so that no
@@ -167,6 +183,7 @@
 
   always_ff @(posedge skid_clk) begin
     skid_word <= head;
+    skid_flag <= head_flag;
   end
 
   // tvalid and tlast of the port fall at once with the core reset. The
@@ -191,7 +208,7 @@
   end
 
   assign m_axis_res_tvalid = output_valid;
-  assign m_axis_res_tdata  = {15'd0, output_word.data};
+  assign m_axis_res_tdata  = {14'd0, output_flag, output_word.data};
   assign m_axis_res_tuser  = output_word.first;
   assign m_axis_res_tlast  = output_word.last;
 
