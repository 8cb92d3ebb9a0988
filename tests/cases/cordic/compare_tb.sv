// ============================================================================
// compare_tb.sv
// dice_cordic of the RTL against dice_cordic_r10 (release 1.0) on the same
// inputs every cycle: corner words first, then uniformly random words. The
// outputs must agree on every cycle once both pipelines are full, and every
// stage register of the RTL must hold the range that the stage proof
// assumes (0 <= x <= 306,000 and |y| < 306,000). Ends with CORDIC COMPARE
// PASS or CORDIC COMPARE FAIL; +cycles=N sets the number of random words.
// ============================================================================

module compare_tb;

  logic        clk = 1'b0;
  logic [17:0] in_i;
  logic [17:0] in_q;
  logic [15:0] phase_offset;
  logic [18:0] mag_new, mag_old;
  logic [19:0] ang_new, ang_old;

  dice_cordic     u_new (.clk, .in_i, .in_q, .phase_offset, .magnitude(mag_new), .angle(ang_new));
  dice_cordic_r10 u_old (.clk, .in_i, .in_q, .phase_offset, .magnitude(mag_old), .angle(ang_old));

  localparam int FILL  = 12;
  localparam int LIMIT = 306000;

  longint cycles;
  longint n;
  longint mismatches;
  longint range_misses;
  int     max_x;
  int     max_y;
  int     corners [10] = '{0, 1, -1, 2, -2, 131071, -131072, 131070, -131071, 65536};

  always #5 clk = !clk;

  task automatic check_range();
    for (int k = 0; k < 8; k++) begin
      int xs;
      int ys;
      xs = int'(signed'(u_new.stage_x[k]));
      ys = int'(signed'(u_new.stage_y[k]));
      if (k == 7) ys = 0;  // the last stage keeps no y
      if (xs > max_x) max_x = xs;
      if (ys > max_y) max_y = ys;
      if (-ys > max_y) max_y = -ys;
      if (xs < 0 || xs > LIMIT || ys >= LIMIT || ys <= -LIMIT) begin
        if (range_misses < 10)
          $display("range miss: stage %0d x %0d y %0d", k, xs, ys);
        range_misses++;
      end
    end
  endtask

  task automatic step(logic [17:0] i, logic [17:0] q, logic [15:0] p);
    in_i         = i;
    in_q         = q;
    phase_offset = p;
    @(posedge clk);
    #1;
    n++;
    if (n > FILL) begin
      check_range();
      if (mag_new !== mag_old || ang_new !== ang_old) begin
        if (mismatches < 10)
          $display("mismatch at word %0d: magnitude %0d/%0d angle %0d/%0d",
                   n, mag_new, mag_old, ang_new, ang_old);
        mismatches++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    n = 0; mismatches = 0; range_misses = 0; max_x = 0; max_y = 0;
    foreach (corners[a]) foreach (corners[b])
      for (int p = 0; p < 4; p++)
        step(18'(corners[a]), 18'(corners[b]), 16'(p * 16'h4001));
    for (longint c = 0; c < cycles; c++)
      step(18'($urandom), 18'($urandom), 16'($urandom));
    for (int c = 0; c < FILL; c++)
      step(18'd0, 18'd0, 16'd0);
    $display("words %0d, mismatches %0d, range misses %0d, largest x %0d, largest |y| %0d",
             n - FILL, mismatches, range_misses, max_x, max_y);
    if (mismatches == 0 && range_misses == 0 && n > FILL + cycles)
      $display("CORDIC COMPARE PASS");
    else
      $display("CORDIC COMPARE FAIL");
    $finish;
  end

endmodule
