// ============================================================================
// dice_lane.sv
// One multiply-accumulate lane of the projection
// ============================================================================

module dice_lane (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [11:0] coef,
  input  logic        first,
  output logic [31:0] acc
);

  // ---- Partial products ----------------------------------------------------
  // The 17 x 12 product is split on the coefficient into a low unsigned and a
  // high signed six-bit half. Both halves are registered and summed with the
  // accumulator in the next cycle, so neither cycle holds a whole multiplier.

  logic        [21:0] product_low;
  logic signed [21:0] product_high;
  logic               first_hold;

  logic signed [17:0] sample_signed;
  logic signed [5:0]  coef_high;

  assign sample_signed = {2'b00, sample};
  assign coef_high     = coef[11:6];

  always_ff @(posedge clk) begin
    product_low  <= sample * coef[5:0];
    product_high <= sample_signed * coef_high;
    first_hold   <= first;
  end

  // ---- Accumulate ----------------------------------------------------------

  logic signed [31:0] acc_base;
  logic signed [31:0] high_weighted;
  logic signed [31:0] low_weighted;

  assign acc_base      = first_hold ? 32'sd0 : signed'(acc);
  assign high_weighted = {{4{product_high[21]}}, product_high, 6'b000000};
  assign low_weighted  = {10'd0, product_low};

  always_ff @(posedge clk) begin
    acc <= acc_base + high_weighted + low_weighted;
  end

endmodule
