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

  logic [2:0] async_stage;
  logic [1:0] sync_stage;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage <= 3'b000;
    end else begin
      async_stage <= {async_stage[1:0], 1'b1};
    end
  end

  // Synchronous assert and release
  // The second chain samples the first stage of the asynchronous chain, so
  // that this output never changes between clock edges and is released at
  // the same edge as rst_n_async: a register of the port and its internal
  // copy then leave reset together.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], async_stage[0]};
  end

  // Scan bypass
  assign rst_n_async = scan_mode ? rst_n_in : async_stage[2];
  assign rst_n_sync  = scan_mode ? rst_n_in : sync_stage[1];

endmodule
