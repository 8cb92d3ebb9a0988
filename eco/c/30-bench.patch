--- a/tb/dice_tb.sv
+++ b/tb/dice_tb.sv
@@ -360,10 +360,12 @@
     return int'((value < 0) ? -magnitude : magnitude);
   endfunction
 
-  // LOWA flag of a result word for a threshold; INVALID words carry no flag
-  function automatic logic [63:0] with_threshold(input logic [63:0] w, input logic [7:0] threshold);
+  // LOWA flag of a result word for a threshold; INVALID words carry no flag.
+  // The amplitude is the one ahead of the DEFECT mask.
+  function automatic logic [63:0] with_threshold(input logic [63:0] w, input logic [13:0] amplitude,
+                                                 input logic [7:0] threshold);
     if (!w[48]) begin
-      w[49] = w[29:22] < threshold;
+      w[49] = amplitude[13:6] < threshold;
     end
     return w;
   endfunction
@@ -441,7 +443,13 @@
     w[45] = defect;
     w[46] = amplitude < (ambient >> lc_shift);
     w[47] = clipped;
-    return with_threshold(w, threshold);
+    w = with_threshold(w, 14'(amplitude), threshold);
+
+    // DEFECT mask
+    if (defect) begin
+      w[29:0] = '0;
+    end
+    return w;
   endfunction
 
   function automatic logic [319:0] class_word_of(input int sel, input int class_index);
@@ -452,24 +460,46 @@
     return word;
   endfunction
 
+  // Eight samples of a pixel of strips.hex
+  function automatic void good_samples(input int index, output logic [15:0] samples [8]);
+    logic [35:0] beat;
+    for (int s = 0; s < 4; s++) begin
+      beat = smp_beat(SRC_GOOD, STRIP_BEATS * (index / 256) + 256 * s + index % 256);
+      samples[2 * s] = beat[15:0];
+      samples[2 * s + 1] = beat[31:16];
+    end
+  endfunction
+
+  // Amplitude of each pixel of strips.hex under table A, ahead of the DEFECT
+  // mask. A DEFECT word of the vector files reads 0 there, but its LOWC and
+  // LOWA follow this value.
+  logic [13:0] amplitude_a [NSTRIP*256];
+
+  task automatic find_amplitudes();
+    logic [15:0] samples [8];
+    logic [19:0] cls;
+    logic [63:0] word;
+    for (int index = 0; index < NSTRIP * 256; index++) begin
+      good_samples(index, samples);
+      cls = cls_beat(SRC_GOOD, index);
+      word = fit_word(samples, class_word_of(EXP_A, int'(cls[7:0])), 16'hFFFF, 4'd3, 1'b0);
+      amplitude_a[index] = word[29:16];
+    end
+  endtask
+
   // The bench's arithmetic must give the model's words for every pixel of strips.hex
   task automatic check_reference();
     int          sels [3]   = '{EXP_A, EXP_B, EXP_CFG2};
     logic [15:0] clips [3]  = '{16'hFFFF, 16'hFFFF, 16'hF000};
     logic [3:0]  shifts [3] = '{4'd3, 4'd3, 4'd1};
     logic [15:0] samples [8];
-    logic [35:0] beat;
     logic [19:0] cls;
     logic [63:0] word;
     int          misses;
 
     misses = 0;
     for (int index = 0; index < NSTRIP * 256; index++) begin
-      for (int s = 0; s < 4; s++) begin
-        beat = smp_beat(SRC_GOOD, STRIP_BEATS * (index / 256) + 256 * s + index % 256);
-        samples[2 * s] = beat[15:0];
-        samples[2 * s + 1] = beat[31:16];
-      end
+      good_samples(index, samples);
       cls = cls_beat(SRC_GOOD, index);
       foreach (sels[k]) begin
         word = fit_word(samples, class_word_of(sels[k] == EXP_B ? EXP_B : EXP_A, int'(cls[7:0])),
@@ -537,9 +567,9 @@
       beat = smp_beat(SRC_GOOD, STRIP_BEATS * (index / 256) + 256 * s + index % 256);
       clipped |= (beat[15:0] >= clip) || (beat[31:16] >= clip);
     end
-    w[46] = (w[29:16] < (w[43:30] >> lc_shift));
+    w[46] = (amplitude_a[index] < (w[43:30] >> lc_shift));
     w[47] = clipped;
-    return with_threshold(w, threshold);
+    return with_threshold(w, amplitude_a[index], threshold);
   endfunction
 
   task automatic expect_strips_config(input int first, input int count, input logic [3:0] lc_shift, input logic [15:0] clip,
@@ -555,12 +585,19 @@
     end
   endtask
 
-  // Expected words of every pixel not yet delivered, for a new threshold
+  // Expected words of every pixel not yet delivered, for a new threshold.
+  // The tests that move the threshold queue table A words of strips.hex
+  // alone, so each pixel's amplitude is looked up by its place in the file.
   task automatic retarget(input logic [7:0] threshold);
     expect_t e;
+    int      index;
     for (int i = 0; i < exp_q.size(); i++) begin
       e = exp_q[i];
-      e.word = with_threshold(e.word, threshold);
+      index = (256 * int'(e.strip) + int'(e.pixel)) % (NSTRIP * 256);
+      if (!e.word[45] && !e.word[48] && e.word[29:16] !== amplitude_a[index]) begin
+        report_error($sformatf("retarget: strip %0d pixel %0d is not a table A word of strips.hex", e.strip, e.pixel));
+      end
+      e.word = with_threshold(e.word, amplitude_a[index], threshold);
       exp_q[i] = e;
     end
   endtask
@@ -662,6 +699,8 @@
     if (powered && m_axis_res_tvalid) begin
       assert (m_axis_res_tdata[63:50] == '0)
         else report_error($sformatf("result spare bits set: %016h", m_axis_res_tdata));
+      assert (!m_axis_res_tdata[45] || m_axis_res_tdata[29:0] == '0)
+        else report_error($sformatf("DEFECT word with phase or amplitude: %016h", m_axis_res_tdata));
       assert (!(m_axis_res_tuser[0] && m_axis_res_tlast))
         else report_error("tuser and tlast on one beat");
     end
@@ -1179,6 +1218,7 @@
       end
     end
     load_vectors();
+    find_amplitudes();
     $display("test %s, period %0.3f ns, vectors from %s", test_name, period_ns, cases_dir);
 
     fork
--- a/tb/dice_tb_tests.svh
+++ b/tb/dice_tb_tests.svh
@@ -267,7 +267,8 @@
       for (int j = 0; j < 4; j++) samples[j] = part[j];
       split_sum(sum_q, part);
       for (int j = 0; j < 4; j++) samples[4 + j] = part[j];
-      defect = rnd(8) == 0;
+      // picked vectors stay clear of DEFECT, whose mask would hide their phase
+      defect = rnd(8) == 0 && p % 8 != 3;
       for (int s = 0; s < 4; s++) begin
         made_smp[256 * s + p] = {p == 255, s == 0 && p == 0, 2'(s), samples[2 * s + 1], samples[2 * s]};
       end
@@ -413,7 +414,8 @@
         fine_samples(sum_i, 0, samples);
         fine_samples(sum_q, 4, samples);
       end
-      defect = rnd(8) == 0;
+      // listed sums stay clear of DEFECT, whose mask would hide their rounding
+      defect = rnd(8) == 0 && p >= 56;
       for (int s = 0; s < 4; s++) begin
         made_smp[256 * s + p] = {p == 255, s == 0 && p == 0, 2'(s), samples[2 * s + 1], samples[2 * s]};
       end
@@ -1611,15 +1613,17 @@
     reg_expect(ADDR_COUNT, 32'd18, 32'hFFFF_FFFF, "STRIP_COUNT after the threshold writes");
   endtask
 
-  // Highest amplitude step below 255 in a strip of expect_a.hex
+  // Highest amplitude step below 255 in a strip of expect_a.hex, ahead of the DEFECT mask
   function automatic logic [7:0] top_step(input int strip);
     logic [63:0] w;
+    logic [7:0]  level;
     logic [7:0]  top;
     top = 8'd0;
     for (int p = 0; p < 256; p++) begin
       w = expect_word(EXP_A, 256 * strip + p);
-      if (!w[48] && w[29:22] != 8'hFF && w[29:22] > top) begin
-        top = w[29:22];
+      level = amplitude_a[256 * strip + p][13:6];
+      if (!w[48] && level != 8'hFF && level > top) begin
+        top = level;
       end
     end
     return top;
--- a/design.json
+++ b/design.json
@@ -58,18 +58,18 @@
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=tests/cases/eco_b",
-      "+test=random +seed=1 +cases=tests/cases/eco_b",
-      "+test=random +seed=2 +cases=tests/cases/eco_b",
-      "+test=table +cases=tests/cases/eco_b",
-      "+test=config +cases=tests/cases/eco_b",
-      "+test=reset_core +cases=tests/cases/eco_b",
-      "+test=reset_ctl +cases=tests/cases/eco_b",
-      "+test=reset_xfer +cases=tests/cases/eco_b",
-      "+test=malformed +cases=tests/cases/eco_b",
-      "+test=fullscale +cases=tests/cases/eco_b",
-      "+test=pause +cases=tests/cases/eco_b",
-      "+test=reset_scan +cases=tests/cases/eco_b"
+      "+test=workload +cases=tests/cases/eco_c",
+      "+test=random +seed=1 +cases=tests/cases/eco_c",
+      "+test=random +seed=2 +cases=tests/cases/eco_c",
+      "+test=table +cases=tests/cases/eco_c",
+      "+test=config +cases=tests/cases/eco_c",
+      "+test=reset_core +cases=tests/cases/eco_c",
+      "+test=reset_ctl +cases=tests/cases/eco_c",
+      "+test=reset_xfer +cases=tests/cases/eco_c",
+      "+test=malformed +cases=tests/cases/eco_c",
+      "+test=fullscale +cases=tests/cases/eco_c",
+      "+test=pause +cases=tests/cases/eco_c",
+      "+test=reset_scan +cases=tests/cases/eco_c"
     ]
   },
   "spec": "doc/spec.rst",
