// ============================================================================
// dice_project.sv
// Lane operands, pair sums, truncation and ambient clamp
// ============================================================================

module dice_project (
  input  logic         clk,
  input  logic         rst_n_sync,

  // capture registers, new pixel when capture_start is high (R+2)
  input  logic [127:0] sample_word,
  input  logic [319:0] coef_word,
  input  logic         capture_start,

  // lane operands and accumulators
  output logic [15:0]  lane_sample_a,
  output logic [15:0]  lane_sample_b,
  output logic [71:0]  lane_coef,
  output logic         lane_first,
  input  logic [191:0] lane_acc,

  // CORDIC inputs, stage R+9
  output logic [17:0]  cordic_i,
  output logic [17:0]  cordic_q,
  output logic [15:0]  phase_offset,

  // ambient, stage R+19
  output logic [13:0]  ambient,
  output logic         ambient_sat
);

  localparam int AMBIENT_DELAY = 11;

  // ---- Subframe sequence ---------------------------------------------------
  // Each lane, and each sample operand, keeps its own copy of the sequence,
  // held apart in synthesis, so that every select register sits by the
  // operands that it steers. A single copy drove all 104 operand selects
  // across the lane columns and missed setup at the slow corner.

  localparam int LANES    = 6;
  localparam int SAMPLE_A = LANES;
  localparam int SAMPLE_B = LANES + 1;
  localparam int COPIES   = LANES + 2;

  logic [2:0] step     [COPIES];
  logic [1:0] subframe [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_sequence
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        step[c] <= 3'b000;
      end else begin
        step[c] <= {step[c][1:0], capture_start};
      end
    end

    assign subframe[c] = {step[c][1] || step[c][2], step[c][0] || step[c][2]};
  end

  // ---- Operands ------------------------------------------------------------

  logic [11:0] coef_operand [LANES];

  always_ff @(posedge clk) begin
    lane_sample_a <= sample_word[32*subframe[SAMPLE_A] +: 16];
    lane_sample_b <= sample_word[32*subframe[SAMPLE_B] + 16 +: 16];
    lane_first    <= capture_start;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    always_ff @(posedge clk) begin
      coef_operand[l] <= coef_word[72*subframe[l] + 12*l +: 12];
    end

    assign lane_coef[12*l +: 12] = coef_operand[l];
  end

  // The offset is taken on the last subframe, the latest cycle before the
  // capture registers may change, and held until the CORDIC takes it at R+9.
  always_ff @(posedge clk) begin
    if (step[SAMPLE_A][2]) begin
      phase_offset <= coef_word[303:288];
    end
  end

  // ---- Pair sums and truncation --------------------------------------------
  // Each accumulator stays below 2^29 in magnitude, so a pair sum fits in 31
  // bits and bits [30:13] are the truncated 18-bit value.
  // I and Q are summed in carry-select form: the upper 18 bits are added
  // with and without a carry while the lower 13 bits settle, so that the
  // stage keeps the 2 ns of setup slack that the ECO provisions reserve for
  // rounding at this stage. A single 31-bit adder left 1.7 ns.

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [31:0] pair_sum(logic [31:0] a, logic [31:0] b);
    logic [13:0] low;
    logic [17:0] high_plain;
    logic [17:0] high_carry;
    low        = {1'b0, a[12:0]} + {1'b0, b[12:0]};
    high_plain = a[30:13] + b[30:13];
    high_carry = a[30:13] + b[30:13] + 18'd1;
    return {1'b0, low[13] ? high_carry : high_plain, low[12:0]};
  endfunction

  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] sum_ambient;
  // verilator lint_on UNUSEDSIGNAL

  assign sum_i       = pair_sum(lane_acc[31:0], lane_acc[63:32]);
  assign sum_q       = pair_sum(lane_acc[95:64], lane_acc[127:96]);
  assign sum_ambient = lane_acc[159:128] + lane_acc[191:160];

  always_ff @(posedge clk) begin
    cordic_i <= sum_i[30:13];
    cordic_q <= sum_q[30:13];
  end

  // ---- Ambient clamp -------------------------------------------------------

  logic        ambient_negative;
  logic        ambient_high;
  logic [14:0] ambient_clamped;
  logic [14:0] ambient_delay [AMBIENT_DELAY];

  assign ambient_negative = sum_ambient[30];
  assign ambient_high     = |sum_ambient[29:27];

  always_comb begin
    if (ambient_negative) begin
      ambient_clamped = {1'b1, 14'd0};
    end else if (ambient_high) begin
      ambient_clamped = {1'b1, 14'h3FFF};
    end else begin
      ambient_clamped = {1'b0, sum_ambient[26:13]};
    end
  end

  always_ff @(posedge clk) begin
    ambient_delay[0] <= ambient_clamped;
    for (int k = 1; k < AMBIENT_DELAY; k++) begin
      ambient_delay[k] <= ambient_delay[k-1];
    end
  end

  assign ambient_sat = ambient_delay[AMBIENT_DELAY-1][14];
  assign ambient     = ambient_delay[AMBIENT_DELAY-1][13:0];

endmodule
