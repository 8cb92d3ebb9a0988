// ============================================================================
// dice_post.sv
// CORDIC gain, clamps, flags and result packing
// ============================================================================

module dice_post (
  input  logic        clk,
  input  logic        rst_n_sync,

  // CORDIC outputs, stage R+18
  input  logic [18:0] magnitude,
  input  logic [19:0] angle,

  // ambient and pixel side-band, stage R+19
  input  logic [13:0] ambient,
  input  logic        ambient_sat,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic        pixel_invalid,
  input  logic        pixel_defect,
  input  logic        pixel_clip,

  input  logic [3:0]  cfg_lc_shift,

  // result, stage R+20
  output logic        result_valid,
  output logic [48:0] result_data,
  output logic        result_first,
  output logic        result_last
);

  // ---- Gain and phase rounding ---------------------------------------------
  // The gain 39797 is applied as its canonical signed digits,
  // 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, which needs seven terms where the
  // plain binary form needs ten. The magnitude stays below 2^19, so the scaled
  // amplitude fits in 18 bits.

  // The low 16 bits of the product are dropped by the gain scaling.
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] gain_product;
  logic [19:0] angle_rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [33:0] wide_magnitude;
  logic [17:0] amplitude_full;
  logic [15:0] phase;

  assign wide_magnitude = {15'd0, magnitude};
  assign gain_product   = (wide_magnitude << 15) + (wide_magnitude << 13)
                        - (wide_magnitude << 10) - (wide_magnitude << 7)
                        - (wide_magnitude << 4)  + (wide_magnitude << 2)
                        + wide_magnitude;
  assign angle_rounded  = angle + 20'd8;

  always_ff @(posedge clk) begin
    amplitude_full <= gain_product[33:16];
    phase          <= angle_rounded[19:4];
  end

  // ---- Clamps, flags and packing -------------------------------------------

  logic        amplitude_sat;
  logic [13:0] amplitude;
  logic [13:0] contrast_floor;
  logic        low_contrast;
  logic        saturated;

  assign amplitude_sat  = |amplitude_full[17:14];
  assign amplitude      = amplitude_sat ? 14'h3FFF : amplitude_full[13:0];
  assign contrast_floor = ambient >> cfg_lc_shift;
  assign low_contrast   = amplitude < contrast_floor;
  assign saturated      = amplitude_sat || ambient_sat;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_first <= pixel_first;
    result_last  <= pixel_last;
    if (pixel_invalid) begin
      result_data <= {1'b1, 48'd0};
    end else begin
      result_data <= {1'b0, pixel_clip, low_contrast, pixel_defect, saturated,
                      ambient, amplitude, phase};
    end
  end

endmodule
