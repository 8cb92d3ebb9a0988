// ============================================================================
// dice_sram_2p_512x32.sv
// Two-port 512 x 32 SRAM, port A write, port B read
// ============================================================================

module dice_sram_2p_512x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout
);

  logic [31:0] a_dout_unused;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    // port A, write
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}}),
    // port B, read
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
