// ============================================================================
// dice_ingest.sv
// Sample and class stream ingest into two strip buffers
// ============================================================================

module dice_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
  input  logic        cfg_enable,
  input  logic [31:0] s_axis_smp_tdata,
  input  logic [2:0]  s_axis_smp_tuser,
  input  logic        s_axis_smp_tlast,
  input  logic        s_axis_smp_tvalid,
  output logic        s_axis_smp_tready,
  input  logic [15:0] s_axis_cls_tdata,
  input  logic        s_axis_cls_tlast,
  input  logic        s_axis_cls_tvalid,
  output logic        s_axis_cls_tready,
  output logic [3:0]  smp_wr_en,
  output logic [8:0]  smp_wr_addr,
  output logic [31:0] smp_wr_data,
  output logic        cls_wr_en,
  output logic [8:0]  cls_wr_addr,
  output logic [15:0] cls_wr_data,
  output logic [5:0]  buf_rows,
  output logic [17:0] buf_s3_count,
  output logic [17:0] buf_k_count,
  output logic [17:0] buf_min_len,
  input  logic [1:0]  buf_release,
  output logic        sts_strip_pending,
  output logic        evt_smp_len,
  output logic        evt_smp_order,
  output logic        evt_cls_len
);

  localparam logic [8:0] FULL_ROW = 9'd256;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic       smp_take;
  logic [2:0] smp_user;
  logic       smp_last;
  logic       cls_take;
  logic       cls_last;

  logic       smp_ready;
  logic       cls_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_take <= 1'b0;
      cls_take <= 1'b0;
    end else begin
      smp_take <= s_axis_smp_tvalid & smp_ready;
      cls_take <= s_axis_cls_tvalid & cls_ready;
    end
  end

  // Beat data goes straight to the macro data pins.
  always_ff @(posedge clk) begin
    smp_user    <= s_axis_smp_tuser;
    smp_last    <= s_axis_smp_tlast;
    smp_wr_data <= s_axis_smp_tdata;
    cls_last    <= s_axis_cls_tlast;
    cls_wr_data <= s_axis_cls_tdata;
  end

  // --------------------------------------------------------------------------
  // Stream position state
  // --------------------------------------------------------------------------

  logic       smp_buf;
  logic [1:0] smp_row;
  logic [7:0] smp_beat;
  logic       smp_skip;
  logic       cls_buf;
  logic [7:0] cls_beat;
  logic       cls_skip;

  logic [2:0] rows     [2];
  logic [8:0] s3_count [2];
  logic [8:0] k_count  [2];
  logic [8:0] min_len  [2];
  logic [1:0] used;
  logic       armed;

  // --------------------------------------------------------------------------
  // Sample beat in the input register
  // --------------------------------------------------------------------------

  logic       smp_write;
  logic       smp_at_last;
  logic       smp_end;
  logic       smp_long;
  logic       smp_strip_end;
  logic       smp_len_error;
  logic       smp_order_error;
  logic [8:0] smp_length;

  assign smp_write     = smp_take & ~smp_skip;
  assign smp_at_last   = smp_beat == 8'd255;
  assign smp_end       = smp_write & (smp_last | smp_at_last);
  assign smp_long      = smp_write & smp_at_last & ~smp_last;
  assign smp_strip_end = smp_end & (smp_row == 2'd3);
  assign smp_len_error = smp_write & (smp_last ^ smp_at_last);
  assign smp_length    = {1'b0, smp_beat} + 9'd1;

  assign smp_order_error = smp_write
                         & ((smp_user[1:0] != smp_row)
                          | (smp_user[2] != ((smp_row == 2'd0) & (smp_beat == 8'd0))));

  logic       smp_buf_next;
  logic [1:0] smp_row_next;
  logic [7:0] smp_beat_next;
  logic       smp_skip_next;

  always_comb begin
    smp_buf_next  = smp_buf ^ smp_strip_end;
    smp_row_next  = smp_row;
    smp_beat_next = smp_beat;
    smp_skip_next = smp_skip;
    if (smp_end) begin
      smp_row_next  = smp_row + 2'd1;
      smp_beat_next = 8'd0;
      smp_skip_next = smp_long;
    end else if (smp_write) begin
      smp_beat_next = smp_beat + 8'd1;
    end else if (smp_take & smp_last) begin
      smp_skip_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Class beat in the input register
  // --------------------------------------------------------------------------

  logic       cls_write;
  logic       cls_at_last;
  logic       cls_end;
  logic       cls_long;
  logic       cls_len_error;
  logic [8:0] cls_length;

  assign cls_write     = cls_take & ~cls_skip;
  assign cls_at_last   = cls_beat == 8'd255;
  assign cls_end       = cls_write & (cls_last | cls_at_last);
  assign cls_long      = cls_write & cls_at_last & ~cls_last;
  assign cls_len_error = cls_write & (cls_last ^ cls_at_last);
  assign cls_length    = {1'b0, cls_beat} + 9'd1;

  logic       cls_buf_next;
  logic [7:0] cls_beat_next;
  logic       cls_skip_next;

  always_comb begin
    cls_buf_next  = cls_buf ^ cls_end;
    cls_beat_next = cls_beat;
    cls_skip_next = cls_skip;
    if (cls_end) begin
      cls_beat_next = 8'd0;
      cls_skip_next = cls_long;
    end else if (cls_write) begin
      cls_beat_next = cls_beat + 8'd1;
    end else if (cls_take & cls_last) begin
      cls_skip_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer state update
  // --------------------------------------------------------------------------

  logic [2:0] rows_next     [2];
  logic [8:0] s3_count_next [2];
  logic [8:0] k_count_next  [2];
  logic [8:0] min_len_next  [2];
  logic [1:0] used_next;
  logic [1:0] smp_full_next;
  logic [1:0] cls_full_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic smp_here;
      logic cls_here;
      smp_here = smp_buf == b[0];
      cls_here = cls_buf == b[0];

      rows_next[b]     = rows[b];
      s3_count_next[b] = s3_count[b];
      k_count_next[b]  = k_count[b];
      min_len_next[b]  = min_len[b];

      // sample rows
      if (smp_end & smp_here) begin
        rows_next[b] = rows[b] + 3'd1;
        if (smp_length < min_len[b]) begin
          min_len_next[b] = smp_length;
        end
      end
      if (smp_write & smp_here & (smp_row == 2'd3)) begin
        s3_count_next[b] = smp_end ? FULL_ROW : smp_length;
      end

      // class row
      if (cls_write & cls_here) begin
        k_count_next[b] = cls_end ? FULL_ROW : cls_length;
      end
      if (cls_end & cls_here & (cls_length < min_len_next[b])) begin
        min_len_next[b] = cls_length;
      end

      used_next[b] = used[b] | (smp_write & smp_here) | (cls_write & cls_here);

      // release
      if (buf_release[b]) begin
        rows_next[b]     = 3'd0;
        s3_count_next[b] = 9'd0;
        k_count_next[b]  = 9'd0;
        min_len_next[b]  = FULL_ROW;
        used_next[b]     = 1'b0;
      end

      smp_full_next[b] = rows_next[b][2];
      cls_full_next[b] = k_count_next[b][8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_buf  <= 1'b0;
      smp_row  <= 2'd0;
      smp_beat <= 8'd0;
      smp_skip <= 1'b0;
      cls_buf  <= 1'b0;
      cls_beat <= 8'd0;
      cls_skip <= 1'b0;
      used     <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        rows[b]     <= 3'd0;
        s3_count[b] <= 9'd0;
        k_count[b]  <= 9'd0;
        min_len[b]  <= FULL_ROW;
      end
    end else begin
      smp_buf  <= smp_buf_next;
      smp_row  <= smp_row_next;
      smp_beat <= smp_beat_next;
      smp_skip <= smp_skip_next;
      cls_buf  <= cls_buf_next;
      cls_beat <= cls_beat_next;
      cls_skip <= cls_skip_next;
      used     <= used_next;
      for (int b = 0; b < 2; b++) begin
        rows[b]     <= rows_next[b];
        s3_count[b] <= s3_count_next[b];
        k_count[b]  <= k_count_next[b];
        min_len[b]  <= min_len_next[b];
      end
    end
  end

  assign buf_rows     = {rows[1], rows[0]};
  assign buf_s3_count = {s3_count[1], s3_count[0]};
  assign buf_k_count  = {k_count[1], k_count[0]};
  assign buf_min_len  = {min_len[1], min_len[0]};

  // --------------------------------------------------------------------------
  // Ready lookahead
  // --------------------------------------------------------------------------

  // After a reset the streams stay stopped until ENABLE has been seen low,
  // because the control side may clear a stale ENABLE only after this
  // domain has already left reset.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      armed <= 1'b0;
    end else if (!cfg_enable) begin
      armed <= 1'b1;
    end
  end

  // A beat arriving now may close the strip, in which case the next beat
  // goes to the other buffer.
  logic smp_pin_take;
  logic smp_pin_closes;
  logic cls_pin_take;
  logic cls_pin_closes;
  logic smp_ready_next;
  logic cls_ready_next;

  assign smp_pin_take   = s_axis_smp_tvalid & smp_ready;
  assign smp_pin_closes = smp_pin_take
                        & ~smp_skip_next
                        & (smp_row_next == 2'd3)
                        & (s_axis_smp_tlast | (smp_beat_next == 8'd255));
  assign smp_ready_next = cfg_enable & armed
                        & ~smp_full_next[smp_buf_next ^ smp_pin_closes];

  assign cls_pin_take   = s_axis_cls_tvalid & cls_ready;
  assign cls_pin_closes = cls_pin_take
                        & ~cls_skip_next
                        & (s_axis_cls_tlast | (cls_beat_next == 8'd255));
  assign cls_ready_next = cfg_enable & armed
                        & ~cls_full_next[cls_buf_next ^ cls_pin_closes];

  // The port copies fall at once with the core reset. Everything inside
  // reads the internal copies, reset from rst_n_sync, so that no write
  // enable or address sees the reset between clock edges. Both copies stay
  // low until armed is set, at least an edge after either reset output is
  // released, so they always rise together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_smp_tready <= 1'b0;
      s_axis_cls_tready <= 1'b0;
    end else begin
      s_axis_smp_tready <= smp_ready_next;
      s_axis_cls_tready <= cls_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_ready <= 1'b0;
      cls_ready <= 1'b0;
    end else begin
      smp_ready <= smp_ready_next;
      cls_ready <= cls_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Macro write port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    smp_wr_addr <= {smp_buf_next, smp_beat_next};
    cls_wr_addr <= {cls_buf_next, cls_beat_next};
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_wr_en <= 4'd0;
      cls_wr_en <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        smp_wr_en[s] <= smp_pin_take & ~smp_skip_next & (smp_row_next == s[1:0]);
      end
      cls_wr_en <= cls_pin_take & ~cls_skip_next;
    end
  end

  // --------------------------------------------------------------------------
  // Error events and status
  // --------------------------------------------------------------------------

  logic smp_len_error_q;
  logic smp_order_error_q;
  logic cls_len_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_len_error_q   <= 1'b0;
      smp_order_error_q <= 1'b0;
      cls_len_error_q   <= 1'b0;
    end else begin
      smp_len_error_q   <= smp_len_error;
      smp_order_error_q <= smp_order_error;
      cls_len_error_q   <= cls_len_error;
    end
  end

  // Each event is held two core cycles so that ctl_clk samples it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      evt_smp_len       <= 1'b0;
      evt_smp_order     <= 1'b0;
      evt_cls_len       <= 1'b0;
      sts_strip_pending <= 1'b0;
    end else begin
      evt_smp_len       <= smp_len_error | smp_len_error_q;
      evt_smp_order     <= smp_order_error | smp_order_error_q;
      evt_cls_len       <= cls_len_error | cls_len_error_q;
      sts_strip_pending <= |used_next;
    end
  end

endmodule
