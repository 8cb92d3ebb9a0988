// ============================================================================
// dice_cordic_r10.sv: dice_cordic of release 1.0 (commit 55a0f7e), module renamed
// Vectoring CORDIC, up to two iterations a stage
// ============================================================================

module dice_cordic_r10 (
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

  vector_t start;
  vector_t stage [STAGES];

  always_ff @(posedge clk) begin
    start    <= iteration_zero;
    stage[0] <= rotate(start, 1);
  end

  // The second iteration of a stage is computed for both directions while
  // the first one settles, and the sign of the first one's y selects the
  // result, so that sign drives one multiplexer level instead of the
  // inputs of three adders.
  function automatic vector_t rotate_pair(vector_t v, int shift);
    vector_t first;
    vector_t clockwise;
    vector_t counter;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    first     = rotate(v, shift);
    x_shifted = signed'(first.x) >>> (shift + 1);
    y_shifted = signed'(first.y) >>> (shift + 1);
    clockwise.x = first.x + y_shifted;
    clockwise.y = first.y - x_shifted;
    clockwise.z = first.z + atan_step(shift + 1);
    counter.x   = first.x - y_shifted;
    counter.y   = first.y + x_shifted;
    counter.z   = first.z - atan_step(shift + 1);
    return first.y[19] ? counter : clockwise;
  endfunction

  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[k] <= rotate_pair(stage[k-1], 2*k);
    end
  end

  // The magnitude stays below 2^19, because the CORDIC gain times the largest
  // input radius (2^17 times the square root of 2) is about 305,000.
  assign magnitude = stage[STAGES-1].x[18:0];
  assign angle     = stage[STAGES-1].z;

endmodule
