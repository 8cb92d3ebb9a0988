// ============================================================================
// bad.v
// Reset check case: asynchronous clears in protected fan-in
// ============================================================================

module dice (core_clk, ctl_clk, core_rst_n, ctl_rst_n, scan_mode, scan_en, start, sample, skid_in,
             ack_seen, dout);
  input  core_clk;
  input  ctl_clk;
  input  core_rst_n;
  input  ctl_rst_n;
  input  scan_mode;
  input  scan_en;
  input  start;
  input  sample;
  input  skid_in;
  output ack_seen;
  output [1:0] dout;

  wire core_rst_n_async;
  wire core_rst_n_sync;
  wire ctl_rst_n_async;
  wire ctl_rst_n_sync;
  wire tie_high;
  wire tie_low;
  wire \u_core_reset.async_stage[0] ;
  wire \u_core_reset.async_stage[1] ;
  wire \u_core_reset.sync_stage[0] ;
  wire \u_core_reset.sync_stage[1] ;
  wire \u_ctl_reset.async_stage[0] ;
  wire \u_ctl_reset.async_stage[1] ;
  wire \u_ctl_reset.sync_stage[0] ;
  wire \u_ctl_reset.sync_stage[1] ;
  wire table_state;
  wire table_next;
  wire coef_we;
  wire valid_front;
  wire valid_next;
  wire stage;
  wire stage_next;
  wire tbl_ack;
  wire tbl_ack_next;
  wire skid_valid;
  wire skid_clk;
  wire skid_data;
  wire [63:0] macro_dout;

  // core reset synchronizer
  sg13g2_tiehi tie_hi_cell (.L_HI(tie_high));
  sg13g2_tielo tie_lo_cell (.L_LO(tie_low));
  sg13g2_dfrbpq_1 \u_core_reset.async_stage[0]$_DFF_PN0_  (.CLK(core_clk), .D(tie_high),
    .Q(\u_core_reset.async_stage[0] ), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 \u_core_reset.async_stage[1]$_DFF_PN0_  (.CLK(core_clk), .D(\u_core_reset.async_stage[0] ),
    .Q(\u_core_reset.async_stage[1] ), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 \u_core_reset.sync_stage[0]$_DFF_P_  (.CLK(core_clk), .D(core_rst_n),
    .Q(\u_core_reset.sync_stage[0] ), .RESET_B(tie_high));
  sg13g2_dfrbpq_1 \u_core_reset.sync_stage[1]$_DFF_P_  (.CLK(core_clk), .D(\u_core_reset.sync_stage[0] ),
    .Q(\u_core_reset.sync_stage[1] ), .RESET_B(tie_high));
  sg13g2_mux2_1 core_async_mux (.A0(\u_core_reset.async_stage[1] ), .A1(core_rst_n), .S(scan_mode),
    .X(core_rst_n_async));
  sg13g2_mux2_1 core_sync_mux (.A0(\u_core_reset.sync_stage[1] ), .A1(core_rst_n), .S(scan_mode),
    .X(core_rst_n_sync));

  // ctl reset synchronizer
  sg13g2_dfrbpq_1 \u_ctl_reset.async_stage[0]$_DFF_PN0_  (.CLK(ctl_clk), .D(tie_high),
    .Q(\u_ctl_reset.async_stage[0] ), .RESET_B(ctl_rst_n));
  sg13g2_dfrbpq_1 \u_ctl_reset.async_stage[1]$_DFF_PN0_  (.CLK(ctl_clk), .D(\u_ctl_reset.async_stage[0] ),
    .Q(\u_ctl_reset.async_stage[1] ), .RESET_B(ctl_rst_n));
  sg13g2_dfrbpq_1 \u_ctl_reset.sync_stage[0]$_DFF_P_  (.CLK(ctl_clk), .D(ctl_rst_n),
    .Q(\u_ctl_reset.sync_stage[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_ctl_reset.sync_stage[1]$_DFF_P_  (.CLK(ctl_clk), .D(\u_ctl_reset.sync_stage[0] ),
    .Q(\u_ctl_reset.sync_stage[1] ), .RESET_B(1'b1));
  sg13g2_mux2_1 ctl_async_mux (.A0(\u_ctl_reset.async_stage[1] ), .A1(ctl_rst_n), .S(scan_mode),
    .X(ctl_rst_n_async));
  sg13g2_mux2_1 ctl_sync_mux (.A0(\u_ctl_reset.sync_stage[1] ), .A1(ctl_rst_n), .S(scan_mode),
    .X(ctl_rst_n_sync));

  // write enable one register behind a cleared state bit
  sg13g2_dfrbpq_1 \u_fetch.table_state$_DFF_PN0_  (.CLK(core_clk), .D(start), .Q(table_state),
    .RESET_B(core_rst_n_async));
  sg13g2_and2_1 coef_we_gate (.A(table_state), .B(core_rst_n_sync), .X(table_next));
  sg13g2_dfrbpq_1 \u_fetch.coef_we$_SDFF_PN0_  (.CLK(core_clk), .D(table_next), .Q(coef_we),
    .RESET_B(tie_high));

  // handshake to ctl_clk two registers behind a cleared valid bit
  sg13g2_dfrbpq_1 \u_fetch.valid_front$_DFF_PN0_  (.CLK(core_clk), .D(sample), .Q(valid_front),
    .RESET_B(core_rst_n_async));
  sg13g2_and2_1 stage_gate (.A(valid_front), .B(core_rst_n_sync), .X(stage_next));
  sg13g2_dfrbpq_1 \u_fetch.stage$_SDFF_PN0_  (.CLK(core_clk), .D(stage_next), .Q(stage),
    .RESET_B(tie_high));
  sg13g2_and2_1 ack_gate (.A(stage), .B(core_rst_n_sync), .X(tbl_ack_next));
  sg13g2_dfrbpq_1 \u_fetch.tbl_ack$_SDFF_PN0_  (.CLK(core_clk), .D(tbl_ack_next), .Q(tbl_ack),
    .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_regs.ack_seen$_DFF_P_  (.CLK(ctl_clk), .D(tbl_ack), .Q(ack_seen),
    .RESET_B(1'b1));

  // macro data register behind a clock gate whose enable is a cleared bit
  sg13g2_dfrbpq_1 \u_out.skid_valid$_DFF_PN0_  (.CLK(core_clk), .D(skid_in), .Q(skid_valid),
    .RESET_B(core_rst_n_async));
  sg13g2_slgcp_1 \u_out.u_skid_gate.u_cell  (.CLK(core_clk), .GATE(skid_valid), .SCE(scan_en),
    .GCLK(skid_clk));
  sg13g2_dfrbpq_1 \u_out.skid_data$_DFF_P_  (.CLK(skid_clk), .D(sample), .Q(skid_data),
    .RESET_B(tie_high));

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_coef0.u_macro  (
    .A_CLK(core_clk),
    .A_MEN(tie_high),
    .A_WEN(coef_we),
    .A_REN(tie_low),
    .A_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low}),
    .A_DIN({63'h0, skid_data}),
    .A_BM(64'hffffffffffffffff),
    .A_DLY(tie_high),
    .A_DOUT(macro_dout),
    .A_BIST_CLK(tie_low),
    .A_BIST_EN(tie_low),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0)
  );

  assign dout = macro_dout[1:0];
endmodule
