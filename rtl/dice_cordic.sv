// ============================================================================
// dice_cordic.sv
// Vectoring CORDIC, up to two iterations a stage, one adder deep
// ============================================================================

module dice_cordic (
  input  logic        clk,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic [15:0] phase_offset,
  output logic [18:0] magnitude,
  output logic [19:0] angle
);

  localparam int STAGES = 8;

  // ---- Arctangent table ---------------------------------------------------

  function automatic logic [19:0] atan_step(int shift);
    case (shift)
      0       : atan_step = 20'd131072;
      1       : atan_step = 20'd77376;
      2       : atan_step = 20'd40884;
      3       : atan_step = 20'd20753;
      4       : atan_step = 20'd10417;
      5       : atan_step = 20'd5213;
      6       : atan_step = 20'd2607;
      7       : atan_step = 20'd1304;
      8       : atan_step = 20'd652;
      9       : atan_step = 20'd326;
      10      : atan_step = 20'd163;
      11      : atan_step = 20'd81;
      12      : atan_step = 20'd41;
      13      : atan_step = 20'd20;
      14      : atan_step = 20'd10;
      15      : atan_step = 20'd5;
      default : atan_step = 20'd0;
    endcase
  endfunction

  typedef struct packed {
    logic [19:0] x;
    logic [19:0] y;
    logic [19:0] z;
  } vector_t;

  // ---- One iteration -------------------------------------------------------

  function automatic vector_t rotate(vector_t v, int shift);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    vector_t            r;
    x         = v.x;
    y         = v.y;
    x_shifted = x >>> shift;
    y_shifted = y >>> shift;
    if (!y[19]) begin
      r.x = x + y_shifted;
      r.y = y - x_shifted;
      r.z = v.z + atan_step(shift);
    end else begin
      r.x = x - y_shifted;
      r.y = y + x_shifted;
      r.z = v.z - atan_step(shift);
    end
    return r;
  endfunction

  // ---- Pre-rotation and iteration 0 --------------------------------------
  // After the flip into the right half plane, iteration 0 always gives
  // x = |I| + |Q| and y = +-(|Q| - |I|). Each is formed by one adder from the
  // plain or inverted inputs with two carry-in bits, so the flip adds no
  // adder of its own to this stage.
  // The phase offset is loaded into the starting angle at a weight of 16
  // angle steps, one output step, so the rounded phase comes out with the
  // offset already added modulo 2^16.

  logic               left_half;
  logic               q_negative;
  logic               y_positive;
  logic               invert_i;
  logic               invert_q;
  logic signed [19:0] wide_i;
  logic signed [19:0] wide_q;
  logic        [19:0] start_angle;
  vector_t            iteration_zero;

  assign left_half  = in_i[17];
  assign q_negative = in_q[17];
  assign wide_i     = 20'(signed'(in_i));
  assign wide_q     = 20'(signed'(in_q));

  // y >= 0 after the flip
  assign y_positive = left_half ? (q_negative || in_q == 18'd0) : !q_negative;

  assign invert_i = left_half ^ y_positive;
  assign invert_q = q_negative ^ !y_positive;

  assign start_angle = {phase_offset[15] ^ left_half, phase_offset[14:0], 4'b0000};

  assign iteration_zero.x = (wide_i ^ {20{left_half}}) + (wide_q ^ {20{q_negative}})
                          + 20'(left_half) + 20'(q_negative);
  assign iteration_zero.y = (wide_q ^ {20{invert_q}}) + (wide_i ^ {20{invert_i}})
                          + 20'(invert_q) + 20'(invert_i);
  assign iteration_zero.z = y_positive ? start_angle + atan_step(0) : start_angle - atan_step(0);

  // ---- Iteration stages ----------------------------------------------------

  // Iteration 0 is registered on its own: with iteration 1 behind it, the
  // stage held three adders in series and missed setup at the slow corner.
  // This takes one of the two spare cycles of latency.
  //
  // The stage registers are plain packed vectors, one per coordinate, so
  // that every synthesis keeps the same flop names: bit b of stage k is
  // stage_x[20*k + b] (likewise stage_y, stage_z).

  logic [19:0]              start_x, start_y, start_z;
  logic [STAGES-1:0] [19:0] stage_x, stage_y, stage_z;
  logic [STAGES-1:0] [19:0] step_x, step_y, step_z;

  always_ff @(posedge clk) begin : p_first
    vector_t first_v;
    first_v     = rotate('{x: start_x, y: start_y, z: start_z}, 1);
    start_x    <= iteration_zero.x;
    start_y    <= iteration_zero.y;
    start_z    <= iteration_zero.z;
    stage_x[0] <= first_v.x;
    stage_y[0] <= first_v.y;
    stage_z[0] <= first_v.z;
  end

  // Each further stage makes two iterations, shifts 2k and 2k + 1, in
  // dice_cordic_step (below), with one carry-propagate adder between the
  // registers.

  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    dice_cordic_step #(
      .SHIFT  (2*k),
      .ATAN_S (atan_step(2*k)),
      .ATAN_M (atan_step(2*k + 1))
    ) u_step (
      .x     (stage_x[k-1]),
      .y     (stage_y[k-1]),
      .z     (stage_z[k-1]),
      .x_out (step_x[k]),
      .y_out (step_y[k]),
      .z_out (step_z[k])
    );
    always_ff @(posedge clk) begin
      stage_x[k] <= step_x[k];
      stage_y[k] <= step_y[k];
      stage_z[k] <= step_z[k];
    end
  end

  // The magnitude stays below 2^19, because the CORDIC gain times the largest
  // input radius (2^17 times the square root of 2) is about 305,000.
  assign magnitude = stage_x[STAGES-1][18:0];
  assign angle     = stage_z[STAGES-1];

endmodule

// ============================================================================
// dice_cordic_step
// Two vectoring iterations with one adder between registers
// ============================================================================
// The first direction d1 is the sign of the registered y. With s = SHIFT
// and m = s + 1, the first iteration gives fx = x + d1 (y >>> s) and
// fy = y - d1 (x >>> s), and the second x2 = fx + d2 floor(fy / 2^m) and
// y2 = fy - d2 floor(fx / 2^m), with d2 the sign of fy. fx and fy are never
// formed. Each is two words and a bit (conditional two's complement), and
//   floor(fy / 2^m) = (y >>> m) + (sx >>> m) + carry of fy's low m bits,
// so every candidate is one sum of four words and a few bits, and the sign
// of fy comes from a comparator beside those sums. The results equal two
// iterations of dice_cordic's rotate() wherever x lies in [0, 2^19) and fx
// and fy fit in 20 bits; in the CORDIC, x lies in [0, 306,000] and |y|
// below 306,000 at every stage, so x[19] is 0 and fx and fy stay below
// 1.25 times that. x[19] is therefore neither read nor driven.

module dice_cordic_step #(
  parameter int          SHIFT  = 2,
  parameter logic [19:0] ATAN_S = 20'd0,
  parameter logic [19:0] ATAN_M = 20'd0
) (
  input  logic [19:0] x,
  input  logic [19:0] y,
  input  logic [19:0] z,
  output logic [19:0] x_out,
  output logic [19:0] y_out,
  output logic [19:0] z_out
);

  localparam int M = SHIFT + 1;

  logic               neg1;
  logic        [19:0] x_pos;
  logic signed [19:0] x1;
  logic signed [19:0] y1;
  logic signed [19:0] sx;
  logic signed [19:0] sy;
  logic               cx;
  logic               cy;
  logic        [M:0]  fx_low;
  logic        [M:0]  fy_low;
  logic               cx_m;
  logic               cy_m;
  logic signed [19:0] x_m;
  logic signed [19:0] y_m;
  logic signed [19:0] sx_m;
  logic signed [19:0] sy_m;
  logic signed [19:0] fy_high;
  logic        [19:0] x_cw;
  logic        [19:0] x_ccw;
  logic        [19:0] y_cw;
  logic        [19:0] y_ccw;
  logic        [19:0] z_cw;
  logic        [19:0] z_ccw;

  // First iteration's terms
  assign neg1  = y[19];
  assign x_pos = {1'b0, x[18:0]};
  assign x1    = signed'(x_pos) >>> SHIFT;
  assign y1    = signed'(y) >>> SHIFT;

  // d1 (y >>> s) = sy + cy, -d1 (x >>> s) = sx + cx
  assign sy = y1 ^ {20{neg1}};
  assign cy = neg1;
  assign sx = x1 ^ {20{!neg1}};
  assign cx = !neg1;

  // Carries of fx and fy into bit m
  assign fx_low = (M+1)'(x_pos[M-1:0]) + (M+1)'(sy[M-1:0]) + (M+1)'(cy);
  assign fy_low = (M+1)'(y[M-1:0]) + (M+1)'(sx[M-1:0]) + (M+1)'(cx);
  assign cx_m   = fx_low[M];
  assign cy_m   = fy_low[M];

  assign x_m  = signed'(x_pos) >>> M;
  assign y_m  = signed'(y) >>> M;
  assign sx_m = sx >>> M;
  assign sy_m = sy >>> M;

  // Sign of fy
  assign fy_high = y_m + sx_m + 20'(cy_m);

  // Candidates, using -a - b - c = ~a + ~b + 1 + !c for a bit c
  assign x_cw  = x_pos + sy + y_m + sx_m + 20'(cy) + 20'(cy_m);
  assign x_ccw = x_pos + sy + ~y_m + ~sx_m + 20'(cy) + 20'(!cy_m) + 20'd1;
  assign y_cw  = y + sx + ~x_m + ~sy_m + 20'(cx) + 20'(!cx_m) + 20'd1;
  assign y_ccw = y + sx + x_m + sy_m + 20'(cx) + 20'(cx_m);

  // Angle: d1 atan(s) + d2 atan(m)
  assign z_cw  = z + (neg1 ? ATAN_M - ATAN_S : ATAN_M + ATAN_S);
  assign z_ccw = z - (neg1 ? ATAN_M + ATAN_S : ATAN_M - ATAN_S);

  always_comb begin
    if (fy_high[19]) begin
      x_out = {1'b0, x_ccw[18:0]};
      y_out = y_ccw;
      z_out = z_ccw;
    end else begin
      x_out = {1'b0, x_cw[18:0]};
      y_out = y_cw;
      z_out = z_cw;
    end
  end

endmodule
