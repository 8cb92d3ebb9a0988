// ============================================================================
// dice.sv
// Top level of the DICE correlation engine
// ============================================================================

module dice (
  // clocks and resets
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  // sample stream
  input  logic [31:0] s_axis_smp_tdata,
  input  logic [2:0]  s_axis_smp_tuser,
  input  logic        s_axis_smp_tlast,
  input  logic        s_axis_smp_tvalid,
  output logic        s_axis_smp_tready,

  // class stream
  input  logic [15:0] s_axis_cls_tdata,
  input  logic        s_axis_cls_tlast,
  input  logic        s_axis_cls_tvalid,
  output logic        s_axis_cls_tready,

  // result stream
  output logic [63:0] m_axis_res_tdata,
  output logic [0:0]  m_axis_res_tuser,
  output logic        m_axis_res_tlast,
  output logic        m_axis_res_tvalid,
  input  logic        m_axis_res_tready,

  // control
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  // chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_async;
  logic core_rst_n_sync;
  logic ctl_rst_n_async;
  logic ctl_rst_n_sync;
  logic core_in_reset;
  logic ctl_in_reset;
  logic core_in_reset_ctl;
  logic ctl_in_reset_core;

  dice_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (core_rst_n_sync)
  );

  dice_reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .rst_n_in    (ctl_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_async (ctl_rst_n_async),
    .rst_n_sync  (ctl_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n_sync;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_in_reset <= !ctl_rst_n_sync;
  end

  // A control reset alone leaves the core running, so the control side
  // starts out seeing the core out of reset. The core side starts out
  // seeing the control domain in reset, which only holds the table FSM.
  dice_sync #(.RESET_VALUE(1'b0)) u_core_in_reset_sync (
    .clk        (ctl_clk),
    .rst_n_sync (ctl_rst_n_sync),
    .d          (core_in_reset),
    .q          (core_in_reset_ctl)
  );

  dice_sync #(.RESET_VALUE(1'b1)) u_ctl_in_reset_sync (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .d          (ctl_in_reset),
    .q          (ctl_in_reset_core)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic        cfg_enable;
  logic [3:0]  cfg_lc_shift;
  logic [15:0] cfg_clip_level;
  logic        tbl_req;
  logic        tbl_we;
  logic [7:0]  tbl_class;
  logic [3:0]  tbl_word;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_wstrb;
  logic        tbl_ack;
  logic        tbl_slverr;
  logic [31:0] tbl_rdata;
  logic        sts_idle;
  logic        sts_strip_pending;
  logic        sts_result_pending;
  logic [15:0] strip_count;
  logic        evt_smp_len;
  logic        evt_smp_order;
  logic        evt_cls_len;

  dice_regs u_regs (
    .clk                (ctl_clk),
    .rst_n              (ctl_rst_n_async),
    .rst_n_sync         (ctl_rst_n_sync),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .core_in_reset      (core_in_reset_ctl),
    .cfg_enable         (cfg_enable),
    .cfg_lc_shift       (cfg_lc_shift),
    .cfg_clip_level     (cfg_clip_level),
    .tbl_req            (tbl_req),
    .tbl_we             (tbl_we),
    .tbl_class          (tbl_class),
    .tbl_word           (tbl_word),
    .tbl_wdata          (tbl_wdata),
    .tbl_wstrb          (tbl_wstrb),
    .tbl_ack            (tbl_ack),
    .tbl_slverr         (tbl_slverr),
    .tbl_rdata          (tbl_rdata),
    .sts_idle           (sts_idle),
    .sts_strip_pending  (sts_strip_pending),
    .sts_result_pending (sts_result_pending),
    .strip_count        (strip_count),
    .evt_smp_len        (evt_smp_len),
    .evt_smp_order      (evt_smp_order),
    .evt_cls_len        (evt_cls_len)
  );

  // ==========================================================================
  // Ingest and strip buffers
  // ==========================================================================

  logic [3:0]   smp_wr_en;
  logic [8:0]   smp_wr_addr;
  logic [31:0]  smp_wr_data;
  logic         cls_wr_en;
  logic [8:0]   cls_wr_addr;
  logic [15:0]  cls_wr_data;
  logic [5:0]   buf_rows;
  logic [17:0]  buf_s3_count;
  logic [17:0]  buf_k_count;
  logic [17:0]  buf_min_len;
  logic [1:0]   buf_release;
  logic         smp_rd_en;
  logic [8:0]   smp_rd_addr;
  logic [127:0] smp_rd_data;
  logic         cls_rd_en;
  logic [8:0]   cls_rd_addr;
  logic [15:0]  cls_rd_data;

  dice_ingest u_ingest (
    .clk               (core_clk),
    .rst_n             (core_rst_n_async),
    .rst_n_sync        (core_rst_n_sync),
    .cfg_enable        (cfg_enable),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .s_axis_smp_tlast  (s_axis_smp_tlast),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_cls_tdata  (s_axis_cls_tdata),
    .s_axis_cls_tlast  (s_axis_cls_tlast),
    .s_axis_cls_tvalid (s_axis_cls_tvalid),
    .s_axis_cls_tready (s_axis_cls_tready),
    .smp_wr_en         (smp_wr_en),
    .smp_wr_addr       (smp_wr_addr),
    .smp_wr_data       (smp_wr_data),
    .cls_wr_en         (cls_wr_en),
    .cls_wr_addr       (cls_wr_addr),
    .cls_wr_data       (cls_wr_data),
    .buf_rows          (buf_rows),
    .buf_s3_count      (buf_s3_count),
    .buf_k_count       (buf_k_count),
    .buf_min_len       (buf_min_len),
    .buf_release       (buf_release),
    .sts_strip_pending (sts_strip_pending),
    .evt_smp_len       (evt_smp_len),
    .evt_smp_order     (evt_smp_order),
    .evt_cls_len       (evt_cls_len)
  );

  dice_sram_2p_512x32 u_smp0 (
    .clk    (core_clk),
    .a_en   (smp_wr_en[0]),
    .a_addr (smp_wr_addr),
    .a_din  (smp_wr_data),
    .b_en   (smp_rd_en),
    .b_addr (smp_rd_addr),
    .b_dout (smp_rd_data[31:0])
  );

  dice_sram_2p_512x32 u_smp1 (
    .clk    (core_clk),
    .a_en   (smp_wr_en[1]),
    .a_addr (smp_wr_addr),
    .a_din  (smp_wr_data),
    .b_en   (smp_rd_en),
    .b_addr (smp_rd_addr),
    .b_dout (smp_rd_data[63:32])
  );

  dice_sram_2p_512x32 u_smp2 (
    .clk    (core_clk),
    .a_en   (smp_wr_en[2]),
    .a_addr (smp_wr_addr),
    .a_din  (smp_wr_data),
    .b_en   (smp_rd_en),
    .b_addr (smp_rd_addr),
    .b_dout (smp_rd_data[95:64])
  );

  dice_sram_2p_512x32 u_smp3 (
    .clk    (core_clk),
    .a_en   (smp_wr_en[3]),
    .a_addr (smp_wr_addr),
    .a_din  (smp_wr_data),
    .b_en   (smp_rd_en),
    .b_addr (smp_rd_addr),
    .b_dout (smp_rd_data[127:96])
  );

  dice_sram_2p_512x16 u_cls (
    .clk    (core_clk),
    .a_en   (cls_wr_en),
    .a_addr (cls_wr_addr),
    .a_din  (cls_wr_data),
    .b_en   (cls_rd_en),
    .b_addr (cls_rd_addr),
    .b_dout (cls_rd_data)
  );

  // ==========================================================================
  // Coefficient table
  // ==========================================================================

  logic [4:0]   coef_en;
  logic         coef_we;
  logic [7:0]   coef_addr;
  logic [63:0]  coef_din;
  logic [63:0]  coef_bm;
  logic [319:0] coef_dout;

  dice_sram_1p_256x64 u_coef0 (
    .clk  (core_clk),
    .en   (coef_en[0]),
    .we   (coef_we),
    .addr (coef_addr),
    .din  (coef_din),
    .bm   (coef_bm),
    .dout (coef_dout[63:0])
  );

  dice_sram_1p_256x64 u_coef1 (
    .clk  (core_clk),
    .en   (coef_en[1]),
    .we   (coef_we),
    .addr (coef_addr),
    .din  (coef_din),
    .bm   (coef_bm),
    .dout (coef_dout[127:64])
  );

  dice_sram_1p_256x64 u_coef2 (
    .clk  (core_clk),
    .en   (coef_en[2]),
    .we   (coef_we),
    .addr (coef_addr),
    .din  (coef_din),
    .bm   (coef_bm),
    .dout (coef_dout[191:128])
  );

  dice_sram_1p_256x64 u_coef3 (
    .clk  (core_clk),
    .en   (coef_en[3]),
    .we   (coef_we),
    .addr (coef_addr),
    .din  (coef_din),
    .bm   (coef_bm),
    .dout (coef_dout[255:192])
  );

  dice_sram_1p_256x64 u_coef4 (
    .clk  (core_clk),
    .en   (coef_en[4]),
    .we   (coef_we),
    .addr (coef_addr),
    .din  (coef_din),
    .bm   (coef_bm),
    .dout (coef_dout[319:256])
  );

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic         credit_return;
  logic         results_in_flight;
  logic [127:0] sample_word;
  logic [319:0] coef_word;
  logic         capture_start;
  logic         pixel_valid;
  logic         pixel_first;
  logic         pixel_last;
  logic         pixel_invalid;
  logic         pixel_defect;
  logic         pixel_clip;

  dice_fetch u_fetch (
    .clk               (core_clk),
    .rst_n_sync        (core_rst_n_sync),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_clip_level    (cfg_clip_level),
    .ctl_in_reset      (ctl_in_reset_core),
    .buf_rows          (buf_rows),
    .buf_s3_count      (buf_s3_count),
    .buf_k_count       (buf_k_count),
    .buf_min_len       (buf_min_len),
    .buf_release       (buf_release),
    .cls_rd_en         (cls_rd_en),
    .cls_rd_addr       (cls_rd_addr),
    .cls_rd_data       (cls_rd_data),
    .smp_rd_en         (smp_rd_en),
    .smp_rd_addr       (smp_rd_addr),
    .smp_rd_data       (smp_rd_data),
    .coef_en           (coef_en),
    .coef_we           (coef_we),
    .coef_addr         (coef_addr),
    .coef_din          (coef_din),
    .coef_bm           (coef_bm),
    .coef_dout         (coef_dout),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_class         (tbl_class),
    .tbl_word          (tbl_word),
    .tbl_wdata         (tbl_wdata),
    .tbl_wstrb         (tbl_wstrb),
    .tbl_ack           (tbl_ack),
    .tbl_slverr        (tbl_slverr),
    .tbl_rdata         (tbl_rdata),
    .sts_idle          (sts_idle),
    .credit_return     (credit_return),
    .results_in_flight (results_in_flight),
    .sample_word       (sample_word),
    .coef_word         (coef_word),
    .capture_start     (capture_start),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_invalid     (pixel_invalid),
    .pixel_defect      (pixel_defect),
    .pixel_clip        (pixel_clip)
  );

  // ==========================================================================
  // Projection
  // ==========================================================================

  logic [15:0]  lane_sample_a;
  logic [15:0]  lane_sample_b;
  logic [71:0]  lane_coef;
  logic         lane_first;
  logic [191:0] lane_acc;
  logic [17:0]  cordic_i;
  logic [17:0]  cordic_q;
  logic [15:0]  phase_offset;
  logic [13:0]  ambient;
  logic         ambient_sat;

  // lane 2r+t takes tap t against row r
  for (genvar l = 0; l < 6; l++) begin : g_lane
    dice_lane u_lane (
      .clk    (core_clk),
      .sample (l % 2 == 0 ? lane_sample_a : lane_sample_b),
      .coef   (lane_coef[12*l +: 12]),
      .first  (lane_first),
      .acc    (lane_acc[32*l +: 32])
    );
  end

  dice_project u_project (
    .clk           (core_clk),
    .rst_n_sync    (core_rst_n_sync),
    .sample_word   (sample_word),
    .coef_word     (coef_word),
    .capture_start (capture_start),
    .lane_sample_a (lane_sample_a),
    .lane_sample_b (lane_sample_b),
    .lane_coef     (lane_coef),
    .lane_first    (lane_first),
    .lane_acc      (lane_acc),
    .cordic_i      (cordic_i),
    .cordic_q      (cordic_q),
    .phase_offset  (phase_offset),
    .ambient       (ambient),
    .ambient_sat   (ambient_sat)
  );

  // ==========================================================================
  // Phase, amplitude and result
  // ==========================================================================

  logic [18:0] magnitude;
  logic [19:0] angle;
  logic        result_valid;
  logic [48:0] result_data;
  logic        result_first;
  logic        result_last;

  dice_cordic u_cordic (
    .clk          (core_clk),
    .in_i         (cordic_i),
    .in_q         (cordic_q),
    .phase_offset (phase_offset),
    .magnitude    (magnitude),
    .angle        (angle)
  );

  dice_post u_post (
    .clk           (core_clk),
    .rst_n_sync    (core_rst_n_sync),
    .magnitude     (magnitude),
    .angle         (angle),
    .ambient       (ambient),
    .ambient_sat   (ambient_sat),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_last    (pixel_last),
    .pixel_invalid (pixel_invalid),
    .pixel_defect  (pixel_defect),
    .pixel_clip    (pixel_clip),
    .cfg_lc_shift  (cfg_lc_shift),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_first  (result_first),
    .result_last   (result_last)
  );

  dice_out u_out (
    .clk                (core_clk),
    .rst_n              (core_rst_n_async),
    .rst_n_sync         (core_rst_n_sync),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_first       (result_first),
    .result_last        (result_last),
    .results_in_flight  (results_in_flight),
    .credit_return      (credit_return),
    .m_axis_res_tdata   (m_axis_res_tdata),
    .m_axis_res_tuser   (m_axis_res_tuser),
    .m_axis_res_tlast   (m_axis_res_tlast),
    .m_axis_res_tvalid  (m_axis_res_tvalid),
    .m_axis_res_tready  (m_axis_res_tready),
    .strip_count        (strip_count),
    .sts_result_pending (sts_result_pending)
  );

endmodule
