// ============================================================================
// dice_reset_sync.sv
// Reset synchronizer for one clock domain
// ============================================================================

module dice_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Synchronous assert and release
  // The raw reset is sampled here as data on purpose, beside its use as a
  // clear above, so that this output never changes between clock edges.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_n_in};
  end
  // verilator lint_on SYNCASYNCNET

  // Scan bypass
  assign rst_n_async = scan_mode ? rst_n_in : async_stage[1];
  assign rst_n_sync  = scan_mode ? rst_n_in : sync_stage[1];

endmodule
