// ============================================================================
// dice_out.sv
// Result FIFO and AXI4-Stream output stage
// ============================================================================

module dice_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // results from the post stage
  input  logic        result_valid,
  input  logic [48:0] result_data,
  input  logic        result_first,
  input  logic        result_last,

  // credit loop with the fetch unit
  input  logic        results_in_flight,
  output logic        credit_return,

  // result stream
  output logic [63:0] m_axis_res_tdata,
  output logic [0:0]  m_axis_res_tuser,
  output logic        m_axis_res_tlast,
  output logic        m_axis_res_tvalid,
  input  logic        m_axis_res_tready,

  // status to the control domain
  output logic [15:0] strip_count,
  output logic        sts_result_pending
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        last;
    logic        first;
    logic [48:0] data;
  } word_t;

  word_t incoming;

  assign incoming = {result_last, result_first, result_data};

  // ---- FIFO ----------------------------------------------------------------
  // Issue is held back by credits, so the FIFO never overflows. A result
  // meeting an empty FIFO goes straight on to the output stage.

  word_t      entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       empty;
  logic       skid_valid;
  logic       pop;
  logic       push;
  word_t      head;

  assign empty = count == 4'd0;
  assign pop   = !skid_valid && (result_valid || !empty);
  assign push  = result_valid && !(empty && pop);
  assign head  = empty ? incoming : entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !(pop && !empty)) begin
        count <= count + 4'd1;
      end else if (!push && pop && !empty) begin
        count <= count - 4'd1;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    dice_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    word_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // ---- Output stage --------------------------------------------------------
  // tready only reaches the output register clock gate and the skid flag.
  // A word popped while the output is stalled waits in the skid register.

  logic  output_enable;
  logic  output_clk;
  logic  skid_clk;
  logic  output_valid;
  logic  stage_valid;
  logic  stage_last;
  word_t output_word;
  word_t skid_word;

  assign output_enable = m_axis_res_tready || !stage_valid;

  dice_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  dice_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= skid_valid || pop;
    end
  end

  always_ff @(posedge output_clk) begin
    output_word.data <= skid_valid ? skid_word.data : head.data;
  end

  // tuser and tlast are reset with tvalid and cleared with it, so that no
  // control output of the result port is unknown after reset.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_word.first <= 1'b0;
      output_word.last  <= 1'b0;
    end else if (skid_valid) begin
      output_word.first <= skid_word.first;
      output_word.last  <= skid_word.last;
    end else begin
      output_word.first <= pop && head.first;
      output_word.last  <= pop && head.last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= head;
  end

  // tvalid and tlast of the port fall at once with the core reset. The
  // skid, the strip count and the status read these copies instead, which
  // are reset from rst_n_sync and so never change between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
    end else if (output_enable) begin
      stage_valid <= skid_valid || pop;
      stage_last  <= skid_valid ? skid_word.last : pop && head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_enable && (skid_valid || pop);
    end
  end

  assign m_axis_res_tvalid = output_valid;
  assign m_axis_res_tdata  = {15'd0, output_word.data};
  assign m_axis_res_tuser  = output_word.first;
  assign m_axis_res_tlast  = output_word.last;

  // ---- Strip count and status ----------------------------------------------
  // Strips are counted as last words entering the output stage, less the one
  // still held there, so the count never looks at tready.

  logic [15:0] entered_last;
  logic        held_last;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entered_last <= 16'd0;
    end else if (pop && head.last) begin
      entered_last <= entered_last + 16'd1;
    end
  end

  assign held_last = (stage_valid && stage_last) || (skid_valid && skid_word.last);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      strip_count        <= 16'd0;
      sts_result_pending <= 1'b0;
    end else begin
      strip_count        <= entered_last - 16'(held_last);
      sts_result_pending <= results_in_flight || stage_valid || skid_valid;
    end
  end

endmodule
