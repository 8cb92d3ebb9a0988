--- a/design.json
+++ b/design.json
@@ -56,18 +56,18 @@
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=table",
-      "+test=config",
-      "+test=reset_core",
-      "+test=reset_ctl",
-      "+test=reset_xfer",
-      "+test=malformed",
-      "+test=fullscale",
-      "+test=pause",
-      "+test=reset_scan"
+      "+test=workload +cases=tests/cases/eco_a",
+      "+test=random +seed=1 +cases=tests/cases/eco_a",
+      "+test=random +seed=2 +cases=tests/cases/eco_a",
+      "+test=table +cases=tests/cases/eco_a",
+      "+test=config +cases=tests/cases/eco_a",
+      "+test=reset_core +cases=tests/cases/eco_a",
+      "+test=reset_ctl +cases=tests/cases/eco_a",
+      "+test=reset_xfer +cases=tests/cases/eco_a",
+      "+test=malformed +cases=tests/cases/eco_a",
+      "+test=fullscale +cases=tests/cases/eco_a",
+      "+test=pause +cases=tests/cases/eco_a",
+      "+test=reset_scan +cases=tests/cases/eco_a"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/dice_tb.sv
+++ b/tb/dice_tb.sv
@@ -349,6 +349,13 @@
   // Reference arithmetic
   // --------------------------------------------------------------------------
 
+  // I and Q to 18 bits, to nearest with ties away from zero
+  function automatic int round_sum(input longint value);
+    longint magnitude;
+    magnitude = (((value < 0) ? -value : value) + 4096) >> 13;
+    return int'((value < 0) ? -magnitude : magnitude);
+  endfunction
+
   // Result word of one pixel from its eight samples (tap t of subframe s at
   // 2s + t) and its class word. Checked against the model's vectors before use.
   function automatic logic [63:0] fit_word(input logic [15:0] samples [8], input logic [319:0] class_word,
@@ -383,8 +390,8 @@
     for (int r = 0; r < 3; r++) begin
       sum[r] = acc[2 * r] + acc[2 * r + 1];
     end
-    i18 = int'(sum[0] >>> 13);
-    q18 = int'(sum[1] >>> 13);
+    i18 = round_sum(sum[0]);
+    q18 = round_sum(sum[1]);
     ambient_raw = int'(sum[2] >>> 13);
     ambient = (ambient_raw < 0) ? 0 : (ambient_raw > 16383) ? 16383 : ambient_raw;
 
--- a/tb/dice_tb_tests.svh
+++ b/tb/dice_tb_tests.svh
@@ -173,6 +173,9 @@
     large_vectors();
     reg_expect(ADDR_COUNT, 32'h2, 32'hFFFF_FFFF, "STRIP_COUNT after the large vectors");
     reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the large vectors");
+    tie_vectors();
+    reg_expect(ADDR_COUNT, 32'h3, 32'hFFFF_FFFF, "STRIP_COUNT after the rounding ties");
+    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the rounding ties");
   endtask
 
   // Splits a sum of four samples into four random 16-bit samples
@@ -291,6 +294,143 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Rounding ties of I and Q
+  // --------------------------------------------------------------------------
+
+  localparam int TIE_FIRST_CLASS = 250;
+
+  // Splits total over count samples from first, none above 65535
+  function automatic void spread_samples(input int total, input int first, input int count, ref logic [15:0] samples [8]);
+    int left;
+    left = total;
+    for (int j = first; j < first + count; j++) begin
+      samples[j] = 16'((left > 65535) ? 65535 : left);
+      left -= int'(samples[j]);
+    end
+  endfunction
+
+  // Samples first to first + 3 for a signed sum of a fine class. The sample
+  // at first + 1 has coefficient 1, the other three 2047.
+  function automatic void fine_samples(input int sum, input int first, ref logic [15:0] samples [8]);
+    int magnitude;
+    magnitude = (sum < 0) ? -sum : sum;
+    samples[first + 1] = 16'(magnitude % 2047);
+    samples[first] = 16'(0);
+    samples[first + 2] = 16'(0);
+    samples[first + 3] = 16'(0);
+    spread_samples(magnitude / 2047, first, 1, samples);
+    spread_samples(magnitude / 2047 - int'(samples[first]), first + 2, 2, samples);
+  endfunction
+
+  // One strip whose I and Q sums sit on, just below and just above the
+  // rounding ties, in all four quadrants and up to the largest magnitudes.
+  // Classes 250 to 253 are fine classes, class 250 + q taking I from the
+  // subframe 0 and 1 samples and Q from the subframe 2 and 3 samples, negative
+  // as bits 0 and 1 of q select. Class 254 gives I = -2048 times the sum of
+  // all eight samples and class 255 I = 2047 times it, with Q = 0.
+  task automatic tie_vectors();
+    int           fine [40][2] = '{
+      '{0, 0}, '{1, -1}, '{-1, 1}, '{4095, 4095}, '{-4095, -4095},
+      '{4096, 0}, '{-4096, 0}, '{0, 4096}, '{0, -4096}, '{4096, 4096},
+      '{-4096, -4096}, '{4096, -4096}, '{-4096, 4096}, '{4097, -4097}, '{-4097, 4097},
+      '{8191, -8191}, '{8192, -8192}, '{-8192, 8192}, '{-8193, 8193}, '{12287, 12289},
+      '{-12287, -12289}, '{12288, -12288}, '{-12288, 12288}, '{20480, -20479}, '{-20480, 20481},
+      '{28672, 4096}, '{-28673, -4095}, '{126976, -126975}, '{-126976, 126977}, '{2093056, -2093056},
+      '{-2093055, 2093057}, '{33550336, -33550336}, '{-33550335, 33550337}, '{134213632, -134213632},
+      '{-134213631, 134213633}, '{268431360, -268431360}, '{-268431360, 268431359},
+      '{402448384, -402448384}, '{-402448383, 402448385}, '{402452480, -402452480}};
+    int           extreme [16][2] = '{
+      '{254, 524280}, '{254, 524279}, '{254, 524278}, '{254, 524277}, '{254, 524276},
+      '{254, 0}, '{254, 1}, '{254, 2}, '{254, 4}, '{254, 6},
+      '{255, 524280}, '{255, 520192}, '{255, 520191}, '{255, 520193}, '{255, 4096}, '{255, 0}};
+    int           steps [5] = '{4095, 4096, 4097, 0, 8191};
+    logic [319:0] words [6];
+    logic [15:0]  samples [8];
+    logic [11:0]  sign_i;
+    logic [11:0]  sign_q;
+    int           kind;
+    int           sum_i;
+    int           sum_q;
+    bit           defect;
+    expect_t      e;
+
+    // class words
+    for (int q = 0; q < 4; q++) begin
+      sign_i = q[0] ? -12'sd1 : 12'sd1;
+      sign_q = q[1] ? -12'sd1 : 12'sd1;
+      words[q] = '0;
+      for (int j = 0; j < 4; j++) begin
+        words[q][12 * (6 * (j / 2) + j % 2) +: 12] = (j == 1) ? sign_i : 12'(sign_i * 2047);
+        words[q][12 * (6 * (2 + j / 2) + 2 + j % 2) +: 12] = (j == 1) ? sign_q : 12'(sign_q * 2047);
+      end
+    end
+    words[4] = '0;
+    words[5] = '0;
+    for (int s = 0; s < 4; s++) begin
+      for (int t = 0; t < 2; t++) begin
+        words[4][12 * (6 * s + t) +: 12] = 12'h800;
+        words[5][12 * (6 * s + t) +: 12] = 12'h7FF;
+      end
+    end
+    for (int k = 0; k < 6; k++) begin
+      words[k][303:288] = 16'(16'h2B3D * k);
+      words[k][319:304] = 16'h5A5A;
+    end
+
+    reg_write(ADDR_CTRL, CTRL_RESET);
+    reg_poll(ADDR_STATUS, STS_IDLE, STS_IDLE, 20, "STATUS.IDLE before rewriting classes 250 to 255");
+    for (int k = 0; k < 6; k++) begin
+      for (int w = 0; w < 10; w++) begin
+        table_write(10 * (TIE_FIRST_CLASS + k) + w, words[k][32 * w +: 32], RESP_OKAY);
+      end
+    end
+
+    // the listed sums first, then random ones next to a tie
+    made_smp.delete();
+    made_cls.delete();
+    for (int i = 0; i < STRIP_BEATS; i++) begin
+      made_smp.push_back('0);
+    end
+    for (int p = 0; p < 256; p++) begin
+      samples = '{default: 16'h0};
+      if (p < 40) begin
+        sum_i = fine[p][0];
+        sum_q = fine[p][1];
+      end else if (p < 56) begin
+        kind = extreme[p - 40][0] - TIE_FIRST_CLASS;
+        spread_samples(extreme[p - 40][1], 0, 8, samples);
+      end else if (p % 16 == 5) begin
+        kind = 4 + rnd(2);
+        spread_samples(rnd(524281), 0, 8, samples);
+      end else begin
+        sum_i = 8192 * rnd(49127) + steps[rnd(5)];
+        sum_q = 8192 * rnd(49127) + steps[rnd(5)];
+        sum_i = rnd(2) ? -sum_i : sum_i;
+        sum_q = rnd(2) ? -sum_q : sum_q;
+      end
+      if (p < 40 || (p >= 56 && p % 16 != 5)) begin
+        kind = ((sum_i < 0) ? 1 : 0) + ((sum_q < 0) ? 2 : 0);
+        fine_samples(sum_i, 0, samples);
+        fine_samples(sum_q, 4, samples);
+      end
+      defect = rnd(8) == 0;
+      for (int s = 0; s < 4; s++) begin
+        made_smp[256 * s + p] = {p == 255, s == 0 && p == 0, 2'(s), samples[2 * s + 1], samples[2 * s]};
+      end
+      made_cls.push_back({3'b000, p == 255, 7'd0, defect, 8'(TIE_FIRST_CLASS + kind)});
+      e.word = fit_word(samples, words[kind], 16'hFFFF, 4'd3, defect);
+      e.strip = 16'd2;
+      e.pixel = 9'(p);
+      exp_q.push_back(e);
+    end
+
+    reg_write(ADDR_CTRL, CTRL_RUN);
+    start_streams(SRC_MADE, 0, STRIP_BEATS, 0, 256);
+    wait_results(20000);
+    wait_streams(1000);
+  endtask
+
+  // --------------------------------------------------------------------------
   // random: gaps, late classes, backpressure
   // --------------------------------------------------------------------------
 
