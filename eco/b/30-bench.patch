--- a/design.json
+++ b/design.json
@@ -56,18 +56,18 @@
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=tests/cases/eco_a",
-      "+test=random +seed=1 +cases=tests/cases/eco_a",
-      "+test=random +seed=2 +cases=tests/cases/eco_a",
-      "+test=table +cases=tests/cases/eco_a",
-      "+test=config +cases=tests/cases/eco_a",
-      "+test=reset_core +cases=tests/cases/eco_a",
-      "+test=reset_ctl +cases=tests/cases/eco_a",
-      "+test=reset_xfer +cases=tests/cases/eco_a",
-      "+test=malformed +cases=tests/cases/eco_a",
-      "+test=fullscale +cases=tests/cases/eco_a",
-      "+test=pause +cases=tests/cases/eco_a",
-      "+test=reset_scan +cases=tests/cases/eco_a"
+      "+test=workload +cases=tests/cases/eco_b",
+      "+test=random +seed=1 +cases=tests/cases/eco_b",
+      "+test=random +seed=2 +cases=tests/cases/eco_b",
+      "+test=table +cases=tests/cases/eco_b",
+      "+test=config +cases=tests/cases/eco_b",
+      "+test=reset_core +cases=tests/cases/eco_b",
+      "+test=reset_ctl +cases=tests/cases/eco_b",
+      "+test=reset_xfer +cases=tests/cases/eco_b",
+      "+test=malformed +cases=tests/cases/eco_b",
+      "+test=fullscale +cases=tests/cases/eco_b",
+      "+test=pause +cases=tests/cases/eco_b",
+      "+test=reset_scan +cases=tests/cases/eco_b"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/dice_tb.sv
+++ b/tb/dice_tb.sv
@@ -19,7 +19,11 @@
 
   localparam logic [31:0] ID_VALUE    = 32'h4449_4345;
   localparam logic [31:0] CTRL_RESET  = 32'h0000_0300;
-  localparam logic [31:0] CTRL_RUN    = 32'h0000_0301;
+
+  // Runs keep the threshold of the vector files unless a test sets its own
+  localparam logic [7:0]  THRESHOLD   = 8'h10;
+  localparam logic [31:0] CTRL_RUN    = {THRESHOLD, 24'h00_0301};
+  localparam logic [31:0] CTRL_STOP   = {THRESHOLD, 24'h00_0300};
 
   localparam logic [31:0] STS_IDLE           = 32'h1;
   localparam logic [31:0] STS_CORE_RESET     = 32'h2;
@@ -356,10 +360,19 @@
     return int'((value < 0) ? -magnitude : magnitude);
   endfunction
 
+  // LOWA flag of a result word for a threshold; INVALID words carry no flag
+  function automatic logic [63:0] with_threshold(input logic [63:0] w, input logic [7:0] threshold);
+    if (!w[48]) begin
+      w[49] = w[29:22] < threshold;
+    end
+    return w;
+  endfunction
+
   // Result word of one pixel from its eight samples (tap t of subframe s at
   // 2s + t) and its class word. Checked against the model's vectors before use.
   function automatic logic [63:0] fit_word(input logic [15:0] samples [8], input logic [319:0] class_word,
-                                           input logic [15:0] clip, input logic [3:0] lc_shift, input bit defect);
+                                           input logic [15:0] clip, input logic [3:0] lc_shift, input bit defect,
+                                           input logic [7:0] threshold = THRESHOLD);
     int                 atan [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                       652, 326, 163, 81, 41, 20, 10, 5};
     logic signed [11:0] coef;
@@ -428,7 +441,7 @@
     w[45] = defect;
     w[46] = amplitude < (ambient >> lc_shift);
     w[47] = clipped;
-    return w;
+    return with_threshold(w, threshold);
   endfunction
 
   function automatic logic [319:0] class_word_of(input int sel, input int class_index);
@@ -509,8 +522,9 @@
     end
   endtask
 
-  // LOWC and CLIP of a table A word for another LC_SHIFT and CLIP_LEVEL
-  function automatic logic [63:0] with_config(input int index, input logic [3:0] lc_shift, input logic [15:0] clip);
+  // LOWC, CLIP and LOWA of a table A word for another LC_SHIFT, CLIP_LEVEL and threshold
+  function automatic logic [63:0] with_config(input int index, input logic [3:0] lc_shift, input logic [15:0] clip,
+                                              input logic [7:0] threshold = THRESHOLD);
     logic [63:0] w;
     logic [35:0] beat;
     bit          clipped;
@@ -525,14 +539,15 @@
     end
     w[46] = (w[29:16] < (w[43:30] >> lc_shift));
     w[47] = clipped;
-    return w;
+    return with_threshold(w, threshold);
   endfunction
 
-  task automatic expect_strips_config(input int first, input int count, input logic [3:0] lc_shift, input logic [15:0] clip);
+  task automatic expect_strips_config(input int first, input int count, input logic [3:0] lc_shift, input logic [15:0] clip,
+                                      input logic [7:0] threshold = THRESHOLD);
     expect_t e;
     for (int k = first; k < first + count; k++) begin
       for (int p = 0; p < 256; p++) begin
-        e.word  = with_config(256 * k + p, lc_shift, clip);
+        e.word  = with_config(256 * k + p, lc_shift, clip, threshold);
         e.strip = 16'(k);
         e.pixel = 9'(p);
         exp_q.push_back(e);
@@ -540,15 +555,30 @@
     end
   endtask
 
+  // Expected words of every pixel not yet delivered, for a new threshold
+  task automatic retarget(input logic [7:0] threshold);
+    expect_t e;
+    for (int i = 0; i < exp_q.size(); i++) begin
+      e = exp_q[i];
+      e.word = with_threshold(e.word, threshold);
+      exp_q[i] = e;
+    end
+  endtask
+
+  // Results from flag_free_first to flag_free_end - 1 are not judged on LOWA
+  int flag_free_first = 0;
+  int flag_free_end = 0;
+
   function automatic string fields(input logic [63:0] w);
-    return $sformatf("phase %04h amp %0d amb %0d sat %0b defect %0b lowc %0b clip %0b invalid %0b",
-                     w[15:0], w[29:16], w[43:30], w[44], w[45], w[46], w[47], w[48]);
+    return $sformatf("phase %04h amp %0d amb %0d sat %0b defect %0b lowc %0b clip %0b invalid %0b lowa %0b",
+                     w[15:0], w[29:16], w[43:30], w[44], w[45], w[46], w[47], w[48], w[49]);
   endfunction
 
   always @(posedge core_clk) begin
-    expect_t e;
-    bit      want_user;
-    bit      want_last;
+    expect_t     e;
+    bit          want_user;
+    bit          want_last;
+    logic [63:0] judged;
 
     if (powered && m_axis_res_tvalid && m_axis_res_tready) begin
       res_count <= res_count + 1;
@@ -568,7 +598,11 @@
         e = exp_q.pop_front();
         want_user = (e.pixel == 0);
         want_last = (e.pixel == 255);
-        if (m_axis_res_tdata !== e.word || m_axis_res_tuser[0] !== want_user || m_axis_res_tlast !== want_last) begin
+        judged = '1;
+        if (res_count >= flag_free_first && res_count < flag_free_end) begin
+          judged[49] = 1'b0;
+        end
+        if ((m_axis_res_tdata & judged) !== (e.word & judged) || m_axis_res_tuser[0] !== want_user || m_axis_res_tlast !== want_last) begin
           report_error($sformatf("result mismatch strip %0d pixel %0d: expected %016h tuser %0b tlast %0b, got %016h tuser %0b tlast %0b\n  expected %s\n  got      %s",
                                  e.strip, e.pixel, e.word, want_user, want_last,
                                  m_axis_res_tdata, m_axis_res_tuser[0], m_axis_res_tlast,
@@ -626,7 +660,7 @@
                                     m_axis_res_tvalid, s_axis_smp_tready, s_axis_cls_tready));
     end
     if (powered && m_axis_res_tvalid) begin
-      assert (m_axis_res_tdata[63:49] == '0)
+      assert (m_axis_res_tdata[63:50] == '0)
         else report_error($sformatf("result spare bits set: %016h", m_axis_res_tdata));
       assert (!(m_axis_res_tuser[0] && m_axis_res_tlast))
         else report_error("tuser and tlast on one beat");
--- a/tb/dice_tb_tests.svh
+++ b/tb/dice_tb_tests.svh
@@ -138,7 +138,7 @@
     reg_expect(ADDR_COUNT, NSTRIP, 32'hFFFF_FFFF, "STRIP_COUNT after the workload");
     reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the workload");
     reg_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS with ENABLE set and nothing pending");
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_poll(ADDR_STATUS, STS_IDLE, 32'hF, 20, "STATUS after ENABLE cleared");
   endtask
 
@@ -237,7 +237,7 @@
       words[q][319:304] = 16'hA5A5;
     end
 
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 20, "STATUS.IDLE before rewriting classes 252 to 255");
     for (int q = 0; q < 4; q++) begin
       for (int w = 0; w < 10; w++) begin
@@ -284,7 +284,7 @@
     wait_streams(1000);
 
     // back to table A
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 20, "STATUS.IDLE before restoring classes 252 to 255");
     for (int i = 2520; i < TABLE_WORDS; i++) begin
       table_expect(i);
@@ -377,7 +377,7 @@
       words[k][319:304] = 16'h5A5A;
     end
 
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 20, "STATUS.IDLE before rewriting classes 250 to 255");
     for (int k = 0; k < 6; k++) begin
       for (int w = 0; w < 10; w++) begin
@@ -610,13 +610,20 @@
     reg_write(ADDR_CTRL, 32'h0000_0701, 4'b0010);
     reg_expect(ADDR_CTRL, 32'h0000_0700, 32'hFFFF_FFFF, "CTRL after a byte 1 write");
     reg_write(ADDR_CTRL, 32'hFFFF_FF00, 4'b1101);
-    reg_expect(ADDR_CTRL, 32'h0000_0700, 32'hFFFF_FFFF, "CTRL after writes beside LC_SHIFT");
+    reg_expect(ADDR_CTRL, 32'hFF00_0700, 32'hFFFF_FFFF, "CTRL after writes beside LC_SHIFT");
+    reg_write(ADDR_CTRL, 32'h5A00_0000, 4'b1000);
+    reg_expect(ADDR_CTRL, 32'h5A00_0700, 32'hFFFF_FFFF, "CTRL after a byte 3 write");
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0111);
+    reg_expect(ADDR_CTRL, 32'h5A00_0F01, 32'hFFFF_FFFF, "CTRL after writes beside the threshold");
 
     // spare bits
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    reg_expect(ADDR_CTRL, 32'h0000_0F01, 32'hFFFF_FFFF, "CTRL after writing all ones");
-    reg_write(ADDR_CTRL, 32'hFF00_0300);
+    reg_expect(ADDR_CTRL, 32'hFF00_0F01, 32'hFFFF_FFFF, "CTRL after writing all ones");
+    reg_write(ADDR_CTRL, 32'h00FF_F3FE);
     reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL spare bits");
+    reg_write(ADDR_CTRL, 32'hA500_0300);
+    reg_expect(ADDR_CTRL, 32'hA500_0300, 32'hFFFF_FFFF, "CTRL threshold");
+    reg_write(ADDR_CTRL, CTRL_RESET);
     reg_write(ADDR_CLIP, 32'hFFFF_0000);
     reg_expect(ADDR_CLIP, 32'h0, 32'hFFFF_FFFF, "CLIP_LEVEL upper bits");
     reg_write(ADDR_CLIP, 32'h0000_FFFF);
@@ -700,7 +707,7 @@
       end
     end
     reg_expect(ADDR_CLIP, {16'h0, ~shadow[4][15:0]}, 32'hFFFF_FFFF, "CLIP_LEVEL beside the table");
-    reg_expect(ADDR_CTRL, {20'h0, ~shadow[1][11:8], 8'h00}, 32'hFFFF_FFFF, "CTRL beside the table");
+    reg_expect(ADDR_CTRL, {~shadow[1][31:24], 12'h0, ~shadow[1][11:8], 8'h00}, 32'hFFFF_FFFF, "CTRL beside the table");
     table_expect(TABLE_WORDS - 1);
     reg_write(ADDR_CLIP, 32'h0000_FFFF);
     reg_write(ADDR_CTRL, CTRL_RESET);
@@ -714,7 +721,7 @@
     int          resp;
     int          index;
 
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 30, "STATUS.IDLE after ENABLE cleared");
     reg_expect(ADDR_STATUS, STS_STRIP_PENDING, STS_STRIP_PENDING, "STATUS.STRIP_PENDING while paused");
     index = rnd(TABLE_WORDS);
@@ -774,7 +781,7 @@
     wait_res(res_count + 300 + rnd(100));
     axi_random = 1'b0;
     res_hold_low = 1'b1;
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     tries = 0;
     do begin
       reg_read(ADDR_STATUS, status);
@@ -823,14 +830,14 @@
 
     // second configuration
     reg_write(ADDR_CLIP, 32'h0000_F000);
-    reg_write(ADDR_CTRL, 32'h0000_0101);
+    reg_write(ADDR_CTRL, {THRESHOLD, 24'h00_0101});
     expect_strips(EXP_CFG2, 0, NSTRIP);
     start_strips(0, NSTRIP);
     wait_results(60000);
     wait_streams(1000);
 
     // table B, with partial writes on some words
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_write(ADDR_CLIP, 32'h0000_FFFF);
     reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 20, "STATUS.IDLE before loading table B");
     for (int i = 3; i < TABLE_WORDS; i += 317) begin
@@ -878,7 +885,7 @@
     end
     reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in a core reset");
     reg_write(ADDR_CTRL, CTRL_RUN);
-    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL.ENABLE written in a core reset");
+    reg_expect(ADDR_CTRL, CTRL_STOP, 32'hFFFF_FFFF, "CTRL.ENABLE written in a core reset");
     axil_read(table_addr(index), data, resp);
     if (resp != RESP_SLVERR) begin
       report_error($sformatf("table read in a core reset answered %s", resp_name(resp)));
@@ -976,7 +983,7 @@
       first_cycle_access(i % 3, index);
       table_expect(index);
       reg_poll(ADDR_STATUS, 32'h0, STS_CORE_RESET, 20, "STATUS.CORE_RESET after a core reset");
-      reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a core reset");
+      reg_expect(ADDR_CTRL, CTRL_STOP, 32'hFFFF_FFFF, "CTRL after a core reset");
       reg_expect(ADDR_ERROR, ERR_CORE_RESET, 32'hFFFF_FFFF, "ERROR after a core reset");
       reg_expect(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "STRIP_COUNT after a core reset");
       reg_expect(ADDR_STATUS, STS_IDLE, 32'hF, "STATUS after a core reset");
@@ -1006,14 +1013,37 @@
 
   task automatic test_reset_ctl();
     int          lengths [6] = '{4, 4, 5, 6, 8, 4};
+    logic [7:0]  levels [6] = '{8'h40, 8'h08, 8'hFF, 8'h01, 8'h20, 8'h80};
     logic [31:0] data;
+    logic [31:0] ctrl;
+    logic [7:0]  threshold;
     int          resp;
+    expect_t     e;
 
     axi_random = 1'b0;
     load_table(EXP_A);
-    enable_run(EXP_A, 0, NSTRIP);
+
+    // the eight strips twice over, so that pixels judged on LOWA follow every reset
+    made_smp.delete();
+    made_cls.delete();
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < NSTRIP * STRIP_BEATS; i++) made_smp.push_back(smp_beat(SRC_GOOD, i));
+      for (int i = 0; i < NSTRIP * 256; i++) made_cls.push_back(cls_beat(SRC_GOOD, i));
+    end
+    reg_write(ADDR_CTRL, CTRL_RUN);
+    expect_strips(EXP_A, 0, NSTRIP);
+    for (int i = 0; i < NSTRIP * 256; i++) begin
+      e.word = expect_word(EXP_A, i);
+      e.strip = 16'(NSTRIP + i / 256);
+      e.pixel = 9'(i % 256);
+      exp_q.push_back(e);
+    end
+    start_streams(SRC_MADE, 0, 2 * NSTRIP * STRIP_BEATS, 0, 2 * NSTRIP * 256);
     foreach (lengths[i]) begin
       wait_res(res_count + 150 + rnd(150));
+      if (res_count < flag_free_end + 32) begin
+        wait_res(flag_free_end + 32);
+      end
 
       // a read in flight meets the reset
       fork
@@ -1029,6 +1059,10 @@
         @(posedge core_clk);
       end
       $display("ctl reset of %0d ctl cycles at %0.3f ns, %0d results in", lengths[i], $realtime + period_ns / 4.0, res_count);
+
+      // pixels in flight may see the threshold before or after its reset
+      flag_free_first = res_count;
+      flag_free_end = 32'h7FFF_FFFF;
       fork
         pulse_resets(1'b0, 1'b1, 2 * lengths[i]);
         begin
@@ -1042,8 +1076,12 @@
       join
 
       // first ctl cycle after the end of the reset
+      ctrl = CTRL_RESET;
       if (i % 3 == 2) begin
         reg_write(ADDR_CLIP, 32'h0000_FFFF);
+      end else if (i % 3 == 1) begin
+        ctrl = {levels[i], CTRL_RESET[23:0]};
+        reg_write(ADDR_CTRL, ctrl);
       end else begin
         first_cycle_access(2, 0);
       end
@@ -1053,16 +1091,34 @@
       if (exp_q.size() == 0) begin
         report_error("all results came while ENABLE was cleared");
       end
-      reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a ctl reset");
+      reg_expect(ADDR_CTRL, ctrl, 32'hFFFF_FFFF, "CTRL after a ctl reset");
       reg_expect(ADDR_CLIP, 32'h0000_FFFF, 32'hFFFF_FFFF, "CLIP_LEVEL after a ctl reset");
       reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after a ctl reset");
       reg_expect(ADDR_STATUS, STS_IDLE | STS_STRIP_PENDING, 32'hF, "STATUS after a ctl reset");
       reg_expect(ADDR_COUNT, 32'(tlast_count), 32'hFFFF_FFFF, "STRIP_COUNT kept over a ctl reset");
-      reg_write(ADDR_CTRL, CTRL_RUN);
+
+      // ENABLE with the threshold left at its reset value, written after the reset, or written with it
+      case (i % 3)
+        0: begin
+          reg_write(ADDR_CTRL, CTRL_RUN, 4'b0011);
+          threshold = 8'h00;
+        end
+        1: begin
+          reg_write(ADDR_CTRL, CTRL_RUN, 4'b0001);
+          threshold = levels[i];
+        end
+        default: begin
+          reg_write(ADDR_CTRL, {levels[i], CTRL_RUN[23:0]});
+          threshold = levels[i];
+        end
+      endcase
+      retarget(threshold);
+      free_until_new_beats(flag_free_first);
+      $display("  threshold %02h, LOWA judged from result %0d", threshold, flag_free_end);
     end
     wait_results(60000);
     wait_streams(1000);
-    reg_expect(ADDR_COUNT, NSTRIP, 32'hFFFF_FFFF, "STRIP_COUNT at the end");
+    reg_expect(ADDR_COUNT, 2 * NSTRIP, 32'hFFFF_FFFF, "STRIP_COUNT at the end");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1440,7 +1496,7 @@
 
     // pause in the middle of strip 1
     wait_res(300);
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     expect_streams_stopped(20, 200, "after ENABLE cleared");
     reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 20, "STATUS.IDLE after ENABLE cleared");
     wait_results_stop(100, 2000);
@@ -1464,10 +1520,10 @@
 
     // quick toggles
     wait_res(800);
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_write(ADDR_CTRL, CTRL_RUN);
     wait_res(900);
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     wait_core(3);
     reg_write(ADDR_CTRL, CTRL_RUN);
 
@@ -1476,7 +1532,7 @@
     reg_expect(ADDR_COUNT, 32'h4, 32'hFFFF_FFFF, "STRIP_COUNT after the pauses");
     reg_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS with ENABLE set and nothing pending");
     reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the pauses");
-    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_write(ADDR_CTRL, CTRL_STOP);
     reg_poll(ADDR_STATUS, STS_IDLE, 32'hF, 20, "STATUS after ENABLE cleared");
   endtask
 
@@ -1487,8 +1543,27 @@
   task automatic test_config();
     logic [15:0] levels [16] = '{16'h0000, 16'h0001, 16'hFFFF, 16'h8000, 16'h7FFF, 16'h8001, 16'd40000, 16'd40001,
                                  16'hF000, 16'h0100, 16'h4000, 16'hC000, 16'hFFFE, 16'h2000, 16'h1000, 16'hA000};
+    logic [7:0]  thresholds [16];
+    logic [7:0]  moves [5] = '{8'hFF, 8'h00, 8'h30, 8'h01, 8'h80};
+    int          cuts [5][2] = '{'{1, 64}, '{1, 150}, '{1, 230}, '{2, 40}, '{2, 200}};
+    int          first_result;
+    int          smp_at;
+    int          cls_at;
     logic [3:0]  shift;
 
+    // 0, 1, 255 and 254, 128 and 127, then both sides of the highest
+    // amplitude step below 255 in strips 3 to 7
+    thresholds[0] = 8'd0;
+    thresholds[8] = 8'd1;
+    thresholds[1] = 8'd255;
+    thresholds[9] = 8'd254;
+    thresholds[2] = 8'd128;
+    thresholds[10] = 8'd127;
+    for (int k = 3; k < NSTRIP; k++) begin
+      thresholds[k] = top_step(k);
+      thresholds[k + NSTRIP] = top_step(k) + 8'd1;
+    end
+
     // the derivation must give the second configuration's file
     for (int i = 0; i < NSTRIP * 256; i++) begin
       if (with_config(i, 4'd1, 16'hF000) !== expect_word(EXP_CFG2, i)) begin
@@ -1502,16 +1577,78 @@
     for (int k = 0; k < 16; k++) begin
       shift = 4'(k * 7);
       reg_write(ADDR_CLIP, {16'h0, levels[k]});
-      reg_write(ADDR_CTRL, {20'h0, shift, 8'h01});
-      reg_expect(ADDR_CTRL, {20'h0, shift, 8'h01}, 32'hFFFF_FFFF, "CTRL");
-      expect_strips_config(k % NSTRIP, 1, shift, levels[k]);
+      reg_write(ADDR_CTRL, {thresholds[k], 12'h0, shift, 8'h01});
+      reg_expect(ADDR_CTRL, {thresholds[k], 12'h0, shift, 8'h01}, 32'hFFFF_FFFF, "CTRL");
+      expect_strips_config(k % NSTRIP, 1, shift, levels[k], thresholds[k]);
       start_strips(k % NSTRIP, 1);
       wait_results(20000);
       wait_streams(1000);
-      reg_write(ADDR_CTRL, {20'h0, shift, 8'h00});
+      reg_write(ADDR_CTRL, {thresholds[k], 12'h0, shift, 8'h00});
       reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE | STS_RESULT_PENDING, 20, "STATUS before a configuration change");
     end
     reg_expect(ADDR_COUNT, 32'd16, 32'hFFFF_FFFF, "STRIP_COUNT after the sweep");
+
+    // threshold rewritten in mid-strip: each write is answered while the
+    // last pixels before a cut are in flight, and the beats of the pixels
+    // from the cut on are sent only afterwards
+    reg_write(ADDR_CLIP, 32'h0000_FFFF);
+    reg_write(ADDR_CTRL, CTRL_RUN);
+    expect_strips(EXP_A, 1, 2);
+    first_result = res_count;
+    smp_at = STRIP_BEATS;
+    cls_at = 256;
+    foreach (moves[i]) begin
+      start_streams(SRC_GOOD, smp_at, STRIP_BEATS * cuts[i][0] + 768 + cuts[i][1], cls_at, 256 * cuts[i][0] + cuts[i][1]);
+      wait_streams(5000);
+      smp_at = STRIP_BEATS * cuts[i][0] + 768 + cuts[i][1];
+      cls_at = 256 * cuts[i][0] + cuts[i][1];
+      wait_res(first_result + 256 * (cuts[i][0] - 1) + cuts[i][1] - 6);
+      threshold_write({moves[i], CTRL_RUN[23:0]});
+    end
+    start_streams(SRC_GOOD, smp_at, 3 * STRIP_BEATS, cls_at, 3 * 256);
+    wait_results(20000);
+    wait_streams(1000);
+    reg_expect(ADDR_COUNT, 32'd18, 32'hFFFF_FFFF, "STRIP_COUNT after the threshold writes");
+  endtask
+
+  // Highest amplitude step below 255 in a strip of expect_a.hex
+  function automatic logic [7:0] top_step(input int strip);
+    logic [63:0] w;
+    logic [7:0]  top;
+    top = 8'd0;
+    for (int p = 0; p < 256; p++) begin
+      w = expect_word(EXP_A, 256 * strip + p);
+      if (!w[48] && w[29:22] != 8'hFF && w[29:22] > top) begin
+        top = w[29:22];
+      end
+    end
+    return top;
+  endfunction
+
+  // After a threshold change, results before it carry the old value and
+  // pixels whose subframe 3 and class beats both come later carry the new
+  // one. LOWA is not judged from result first up to the first such pixel.
+  task automatic free_until_new_beats(input int first);
+    expect_t e;
+    flag_free_first = first;
+    flag_free_end = res_count + exp_q.size();
+    for (int i = 0; i < exp_q.size(); i++) begin
+      e = exp_q[i];
+      if (STRIP_BEATS * int'(e.strip) + 768 + int'(e.pixel) >= smp_next && 256 * int'(e.strip) + int'(e.pixel) >= cls_next) begin
+        flag_free_end = res_count + i;
+        break;
+      end
+    end
+  endtask
+
+  task automatic threshold_write(input logic [31:0] value);
+    int first;
+    first = res_count;
+    flag_free_first = first;
+    flag_free_end = 32'h7FFF_FFFF;
+    reg_write(ADDR_CTRL, value);
+    retarget(value[31:24]);
+    free_until_new_beats(first);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1550,14 +1687,14 @@
 
     // registers, table and two strips
     reg_write(ADDR_CLIP, 32'h0000_F000);
-    reg_write(ADDR_CTRL, 32'h0000_0100);
-    reg_expect(ADDR_CTRL, 32'h0000_0100, 32'hFFFF_FFFF, "CTRL written in scan mode");
+    reg_write(ADDR_CTRL, {THRESHOLD, 24'h00_0100});
+    reg_expect(ADDR_CTRL, {THRESHOLD, 24'h00_0100}, 32'hFFFF_FFFF, "CTRL written in scan mode");
     reg_expect(ADDR_CLIP, 32'h0000_F000, 32'hFFFF_FFFF, "CLIP_LEVEL written in scan mode");
     load_table(EXP_A);
     for (int i = 0; i < 20; i++) begin
       table_expect(rnd(TABLE_WORDS));
     end
-    reg_write(ADDR_CTRL, 32'h0000_0101);
+    reg_write(ADDR_CTRL, {THRESHOLD, 24'h00_0101});
     expect_strips(EXP_CFG2, 0, 2);
     start_strips(0, 2);
     wait_results(30000);
@@ -1565,7 +1702,7 @@
     reg_expect(ADDR_COUNT, 32'h2, 32'hFFFF_FFFF, "STRIP_COUNT in scan mode");
 
     // control reset with the engine idle: registers back to their reset values
-    reg_write(ADDR_CTRL, 32'h0000_0100);
+    reg_write(ADDR_CTRL, {THRESHOLD, 24'h00_0100});
     reg_poll(ADDR_STATUS, STS_IDLE, 32'hF, 20, "STATUS in scan mode before a ctl reset");
     @(posedge ctl_clk);
     pulse_resets(1'b0, 1'b1, 8);
@@ -1581,6 +1718,10 @@
     start_strips(2, 2);
     wait_res(res_count + 200);
     @(posedge ctl_clk);
+
+    // pixels in flight may see the threshold before or after its reset
+    flag_free_first = res_count;
+    flag_free_end = 32'h7FFF_FFFF;
     fork
       pulse_resets(1'b0, 1'b1, 8);
       begin
@@ -1598,6 +1739,7 @@
     reg_expect(ADDR_STATUS, STS_IDLE | STS_STRIP_PENDING, 32'hF, "STATUS after a ctl reset in scan mode");
     reg_expect(ADDR_COUNT, 32'(tlast_count), 32'hFFFF_FFFF, "STRIP_COUNT kept over a ctl reset in scan mode");
     reg_write(ADDR_CTRL, CTRL_RUN);
+    free_until_new_beats(flag_free_first);
     wait_results(30000);
     wait_streams(1000);
 
@@ -1616,7 +1758,7 @@
       watch_treadys_low();
     join_none
     reg_poll(ADDR_STATUS, STS_IDLE, 32'hF, 20, "STATUS after a core reset in scan mode");
-    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a core reset in scan mode");
+    reg_expect(ADDR_CTRL, CTRL_STOP, 32'hFFFF_FFFF, "CTRL after a core reset in scan mode");
     reg_expect(ADDR_ERROR, ERR_CORE_RESET, 32'hFFFF_FFFF, "ERROR after a core reset in scan mode");
     reg_expect(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "STRIP_COUNT after a core reset in scan mode");
     reg_write(ADDR_ERROR, ERR_CORE_RESET);
