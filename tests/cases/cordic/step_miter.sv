// ============================================================================
// step_miter.sv
// One CORDIC stage of release 1.0 (two iterations, rotate_pair of commit
// 55a0f7e, copied below) against dice_cordic_step of the RTL, for stage K.
// ok is 1 wherever the two agree or the inputs lie outside the range that
// the CORDIC's stages hold: 0 <= x <= 306,000 and |y| < 306,000 (the bound
// on the magnitude in dice_cordic). The range's limit is a parameter so
// that the proof can be seen to fail on a range that is too wide.
// ============================================================================

module step_miter #(
  parameter int K     = 1,
  parameter int LIMIT = 306000
) (
  input  logic [19:0] x,
  input  logic [19:0] y,
  input  logic [19:0] z,
  output logic        ok
);

  typedef struct packed {
    logic [19:0] x;
    logic [19:0] y;
    logic [19:0] z;
  } vector_t;

  // ---- Release 1.0, verbatim ---------------------------------------------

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

  // ---- Comparison ----------------------------------------------------------

  vector_t     old_v;
  logic [19:0] new_x;
  logic [19:0] new_y;
  logic [19:0] new_z;
  logic        in_range;

  assign old_v = rotate_pair('{x: x, y: y, z: z}, 2*K);

  dice_cordic_step #(
    .SHIFT  (2*K),
    .ATAN_S (atan_step(2*K)),
    .ATAN_M (atan_step(2*K + 1))
  ) u_new (
    .x     (x),
    .y     (y),
    .z     (z),
    .x_out (new_x),
    .y_out (new_y),
    .z_out (new_z)
  );

  assign in_range = !x[19] && (x <= 20'(LIMIT))
                 && (signed'(y) < 20'sd0 + 20'(LIMIT))
                 && (signed'(y) > -signed'(20'(LIMIT)));

  assign ok = !in_range || (old_v.x == new_x && old_v.y == new_y && old_v.z == new_z);

endmodule
