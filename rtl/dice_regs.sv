// ============================================================================
// dice_regs.sv
// AXI4-Lite register slave and coefficient table access
// ============================================================================

module dice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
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
  input  logic        core_in_reset,
  output logic        cfg_enable,
  output logic [3:0]  cfg_lc_shift,
  output logic [15:0] cfg_clip_level,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [7:0]  tbl_class,
  output logic [3:0]  tbl_word,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  input  logic        tbl_ack,
  input  logic        tbl_slverr,
  input  logic [31:0] tbl_rdata,
  input  logic        sts_idle,
  input  logic        sts_strip_pending,
  input  logic        sts_result_pending,
  input  logic [15:0] strip_count,
  input  logic        evt_smp_len,
  input  logic        evt_smp_order,
  input  logic        evt_cls_len
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [5:0]  REG_ID          = 6'h00;
  localparam logic [5:0]  REG_CTRL        = 6'h01;
  localparam logic [5:0]  REG_STATUS      = 6'h02;
  localparam logic [5:0]  REG_ERROR       = 6'h03;
  localparam logic [5:0]  REG_CLIP_LEVEL  = 6'h04;
  localparam logic [5:0]  REG_STRIP_COUNT = 6'h05;

  localparam logic [31:0] ID_VALUE        = 32'h4449_4345;
  localparam logic [3:0]  LC_SHIFT_RESET  = 4'd3;
  localparam logic [15:0] CLIP_RESET      = 16'hFFFF;
  localparam logic [3:0]  TABLE_WORDS     = 4'd10;

  // --------------------------------------------------------------------------
  // Channel capture
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    TABLE_ARM,
    TABLE_WAIT,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [15:2] ar_addr;

  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;

  assign aw_take = s_axil_awvalid & aw_ready;
  assign w_take  = s_axil_wvalid & w_ready;
  assign ar_take = s_axil_arvalid & ar_ready;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axil_araddr[15:2];
    end
  end

  // Byte offset bits are ignored
  logic [3:0] byte_offset_unused;

  assign byte_offset_unused = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Address decode
  logic aw_register;
  logic aw_table;
  logic ar_register;
  logic ar_table;

  assign aw_register = (aw_addr[15:8] == 8'h00) & (aw_addr[7:2] <= REG_STRIP_COUNT);
  assign aw_table    = (aw_addr[15:14] == 2'b01) & (aw_addr[5:2] < TABLE_WORDS);
  assign ar_register = (ar_addr[15:8] == 8'h00) & (ar_addr[7:2] <= REG_STRIP_COUNT);
  assign ar_table    = (ar_addr[15:14] == 2'b01) & (ar_addr[5:2] < TABLE_WORDS);

  // --------------------------------------------------------------------------
  // Transaction sequencing
  // --------------------------------------------------------------------------

  logic        write_start;
  logic        read_start;
  logic        reg_write;
  logic        table_start;
  logic        table_done;
  logic        table_busy;
  logic        access_write;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [1:0]  resp_next;
  logic [31:0] rdata_next;
  logic [31:0] reg_value;

  // A complete write goes ahead of a waiting read.
  assign write_start = (state == IDLE) & aw_full & w_full;
  assign read_start  = (state == IDLE) & ar_full & ~(aw_full & w_full);
  assign reg_write   = write_start & aw_register;

  always_comb begin
    state_next  = state;
    table_start = 1'b0;
    table_done  = 1'b0;
    table_busy  = 1'b0;
    bvalid_next = s_axil_bvalid;
    rvalid_next = s_axil_rvalid;
    resp_next   = RESP_SLVERR;
    rdata_next  = 32'd0;

    case (state)
      IDLE: begin
        if (write_start) begin
          if (aw_register) begin
            state_next  = WRITE_RESP;
            bvalid_next = 1'b1;
            resp_next   = RESP_OKAY;
          end else if (aw_table & ~core_in_reset) begin
            state_next  = TABLE_ARM;
            table_start = 1'b1;
          end else begin
            state_next  = WRITE_RESP;
            bvalid_next = 1'b1;
          end
        end else if (read_start) begin
          if (ar_register) begin
            state_next  = READ_RESP;
            rvalid_next = 1'b1;
            resp_next   = RESP_OKAY;
            rdata_next  = reg_value;
          end else if (ar_table & ~core_in_reset) begin
            state_next  = TABLE_ARM;
            table_start = 1'b1;
          end else begin
            state_next  = READ_RESP;
            rvalid_next = 1'b1;
          end
        end
      end

      // The previous access must have seen its acknowledge drop.
      TABLE_ARM: begin
        if (core_in_reset) begin
          table_done = 1'b1;
        end else if (!tbl_ack) begin
          state_next = TABLE_WAIT;
        end
      end

      TABLE_WAIT: begin
        if (core_in_reset) begin
          table_done = 1'b1;
        end else if (tbl_ack) begin
          table_done = 1'b1;
          table_busy = tbl_slverr;
          if (!tbl_slverr) begin
            resp_next  = RESP_OKAY;
            rdata_next = tbl_rdata;
          end
        end
      end

      WRITE_RESP: begin
        if (s_axil_bready) begin
          state_next  = IDLE;
          bvalid_next = 1'b0;
        end
      end

      READ_RESP: begin
        if (s_axil_rready) begin
          state_next  = IDLE;
          rvalid_next = 1'b0;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (table_done) begin
      if (access_write) begin
        state_next  = WRITE_RESP;
        bvalid_next = 1'b1;
      end else begin
        state_next  = READ_RESP;
        rvalid_next = 1'b1;
      end
    end
  end

  assign aw_full_next = (aw_full | aw_take) & ~write_start;
  assign w_full_next  = (w_full | w_take) & ~write_start;
  assign ar_full_next = (ar_full | ar_take) & ~read_start;

  // The port's readys and responses fall at once with the control reset.
  // Everything inside reads the internal copies of the readys, reset from
  // rst_n_sync with the transaction state, so that no register that the core
  // samples sees the reset between clock edges.
  logic aw_ready_next;
  logic w_ready_next;
  logic ar_ready_next;
  logic live;

  // rst_n_async and rst_n_sync have synchronizers of their own and can be
  // released one edge apart. The readys wait for live, set an edge after
  // rst_n_sync is released, so that a port ready and its copy always rise
  // at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  assign aw_ready_next = live & (state_next == IDLE) & ~aw_full_next;
  assign w_ready_next  = live & (state_next == IDLE) & ~w_full_next;
  assign ar_ready_next = live & (state_next == IDLE) & ~ar_full_next & ~(aw_full_next & w_full_next);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state        <= IDLE;
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      ar_full      <= 1'b0;
      access_write <= 1'b0;
      aw_ready     <= 1'b0;
      w_ready      <= 1'b0;
      ar_ready     <= 1'b0;
    end else begin
      state        <= state_next;
      aw_full      <= aw_full_next;
      w_full       <= w_full_next;
      ar_full      <= ar_full_next;
      aw_ready     <= aw_ready_next;
      w_ready      <= w_ready_next;
      ar_ready     <= ar_ready_next;
      if (write_start) begin
        access_write <= 1'b1;
      end else if (read_start) begin
        access_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      s_axil_rdata   <= 32'd0;
    end else begin
      s_axil_awready <= aw_ready_next;
      s_axil_wready  <= w_ready_next;
      s_axil_arready <= ar_ready_next;
      s_axil_bvalid  <= bvalid_next;
      s_axil_rvalid  <= rvalid_next;
      if (bvalid_next & ~s_axil_bvalid) begin
        s_axil_bresp <= resp_next;
      end
      if (rvalid_next & ~s_axil_rvalid) begin
        s_axil_rresp <= resp_next;
        s_axil_rdata <= rdata_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table request to the core
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tbl_req   <= 1'b0;
      tbl_we    <= 1'b0;
      tbl_class <= 8'd0;
      tbl_word  <= 4'd0;
      tbl_wdata <= 32'd0;
      tbl_wstrb <= 4'd0;
    end else begin
      tbl_req <= state_next == TABLE_WAIT;
      if (table_start) begin
        tbl_we <= write_start;
        if (write_start) begin
          tbl_class <= aw_addr[13:6];
          tbl_word  <= aw_addr[5:2];
          tbl_wdata <= w_data;
          tbl_wstrb <= w_strb;
        end else begin
          tbl_class <= ar_addr[13:6];
          tbl_word  <= ar_addr[5:2];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic ctrl_write;
  logic clip_write;
  logic error_write;

  assign ctrl_write  = reg_write & (aw_addr[7:2] == REG_CTRL);
  assign clip_write  = reg_write & (aw_addr[7:2] == REG_CLIP_LEVEL);
  assign error_write = reg_write & (aw_addr[7:2] == REG_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cfg_enable     <= 1'b0;
      cfg_lc_shift   <= LC_SHIFT_RESET;
      cfg_clip_level <= CLIP_RESET;
    end else begin
      if (core_in_reset) begin
        cfg_enable <= 1'b0;
      end else if (ctrl_write & w_strb[0]) begin
        cfg_enable <= w_data[0];
      end
      if (ctrl_write & w_strb[1]) begin
        cfg_lc_shift <= w_data[11:8];
      end
      if (clip_write & w_strb[0]) begin
        cfg_clip_level[7:0] <= w_data[7:0];
      end
      if (clip_write & w_strb[1]) begin
        cfg_clip_level[15:8] <= w_data[15:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sticky errors
  // --------------------------------------------------------------------------

  logic [4:0] error;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  assign error_set   = {table_busy, core_in_reset, evt_cls_len, evt_smp_order, evt_smp_len};
  assign error_clear = (error_write & w_strb[0]) ? w_data[4:0] : 5'd0;

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      error <= 5'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (ar_addr[7:2])
      REG_ID:          reg_value = ID_VALUE;
      REG_CTRL:        reg_value = {20'd0, cfg_lc_shift, 7'd0, cfg_enable};
      REG_STATUS:      reg_value = {28'd0,
                                    sts_result_pending,
                                    sts_strip_pending,
                                    core_in_reset,
                                    sts_idle & ~core_in_reset};
      REG_ERROR:       reg_value = {27'd0, error};
      REG_CLIP_LEVEL:  reg_value = {16'd0, cfg_clip_level};
      REG_STRIP_COUNT: reg_value = {16'd0, strip_count};
      default:         reg_value = 32'd0;
    endcase
  end

endmodule
