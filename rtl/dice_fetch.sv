// ============================================================================
// dice_fetch.sv
// Pixel issue, macro reads and coefficient table access
// ============================================================================

module dice_fetch (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // control domain
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_clip_level,
  input  logic         ctl_in_reset,

  // strip buffers
  input  logic [5:0]   buf_rows,
  input  logic [17:0]  buf_s3_count,
  input  logic [17:0]  buf_k_count,
  input  logic [17:0]  buf_min_len,
  output logic [1:0]   buf_release,

  // class macro, port B
  output logic         cls_rd_en,
  output logic [8:0]   cls_rd_addr,
  // class beat bits [15:9] are stored but carry nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  cls_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  // sample macros, port B
  output logic         smp_rd_en,
  output logic [8:0]   smp_rd_addr,
  input  logic [127:0] smp_rd_data,

  // coefficient macros
  output logic [4:0]   coef_en,
  output logic         coef_we,
  output logic [7:0]   coef_addr,
  output logic [63:0]  coef_din,
  output logic [63:0]  coef_bm,
  input  logic [319:0] coef_dout,

  // table access
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_class,
  input  logic [3:0]   tbl_word,
  input  logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_wstrb,
  output logic         tbl_ack,
  output logic         tbl_slverr,
  output logic [31:0]  tbl_rdata,
  output logic         sts_idle,

  // result credit
  input  logic         credit_return,
  output logic         results_in_flight,

  // capture registers, new pixel at R+2
  output logic [127:0] sample_word,
  output logic [319:0] coef_word,
  output logic         capture_start,

  // side-band, stage R+19
  output logic         pixel_valid,
  output logic         pixel_first,
  output logic         pixel_last,
  output logic         pixel_invalid,
  output logic         pixel_defect,
  output logic         pixel_clip
);

  localparam int       TAIL    = 17;
  localparam int       CREDITS = 8;
  localparam bit [3:0] FULL    = 4'(CREDITS);

  typedef struct packed {
    logic first;
    logic last;
    logic invalid;
    logic defect;
    logic clip;
  } info_t;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    READ,
    SELECT,
    DONE,
    REFUSED
  } table_state_t;

  table_state_t table_state;
  logic         table_start;
  logic         table_hold;
  logic         table_capture;
  logic         engine_idle;

  // ---- Issue ---------------------------------------------------------------

  logic       engine_buffer;
  logic [7:0] pixel;
  logic [1:0] spacing;
  logic [3:0] credits;
  logic [2:0] rows;
  logic [8:0] s3_count;
  logic [8:0] k_count;
  logic [8:0] min_len;
  logic       issue;

  assign rows     = engine_buffer ? buf_rows[5:3]      : buf_rows[2:0];
  assign s3_count = engine_buffer ? buf_s3_count[17:9] : buf_s3_count[8:0];
  assign k_count  = engine_buffer ? buf_k_count[17:9]  : buf_k_count[8:0];
  assign min_len  = engine_buffer ? buf_min_len[17:9]  : buf_min_len[8:0];

  assign issue = cfg_enable
              && !table_hold
              && rows >= 3'd3
              && s3_count > {1'b0, pixel}
              && k_count > {1'b0, pixel}
              && credits != 4'd0
              && spacing == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      engine_buffer <= 1'b0;
      pixel         <= 8'd0;
      spacing       <= 2'd0;
    end else if (issue) begin
      engine_buffer <= engine_buffer ^ (pixel == 8'd255);
      pixel         <= pixel + 8'd1;
      spacing       <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing       <= spacing - 2'd1;
    end
  end

  // One credit for every free result FIFO entry
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits <= FULL;
    end else if (issue && !credit_return) begin
      credits <= credits - 4'd1;
    end else if (!issue && credit_return) begin
      credits <= credits + 4'd1;
    end
  end

  assign results_in_flight = credits != FULL;

  // ---- Side-band pipeline --------------------------------------------------

  logic [3:0] valid_front;   // R-2, R-1, R, R+1
  logic       valid_start;   // R+2
  info_t      info_class;    // R-2
  info_t      info_coef;     // R-1
  info_t      info_read;     // R
  info_t      info_capture;  // R+1
  info_t      info_start;    // R+2

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_front <= 4'b0000;
      valid_start <= 1'b0;
    end else begin
      valid_front <= {valid_front[2:0], issue};
      valid_start <= valid_front[3];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      info_class.first   <= pixel == 8'd0;
      info_class.last    <= pixel == 8'd255;
      info_class.invalid <= {1'b0, pixel} >= min_len;
      info_class.defect  <= 1'b0;
      info_class.clip    <= 1'b0;
    end
    info_coef           <= info_class;
    info_read           <= info_coef;
    info_read.defect    <= cls_rd_data[8];
    info_capture        <= info_read;
    info_start          <= info_capture;
  end

  assign capture_start = valid_start;

  // ---- Class and sample reads ----------------------------------------------

  always_ff @(posedge clk) begin
    if (issue) begin
      cls_rd_addr <= {engine_buffer, pixel};
    end
    smp_rd_addr <= cls_rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cls_rd_en <= 1'b0;
      smp_rd_en <= 1'b0;
    end else begin
      cls_rd_en <= issue;
      smp_rd_en <= valid_front[1];
    end
  end

  // Buffer released once the S read of its last pixel has been presented
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      buf_release <= 2'b00;
    end else begin
      buf_release[0] <= valid_front[2] && info_read.last && !smp_rd_addr[8];
      buf_release[1] <= valid_front[2] && info_read.last && smp_rd_addr[8];
    end
  end

  // ---- Coefficient macro pins ----------------------------------------------
  // The class register takes the class from the K read data through a single
  // multiplexer, whose other input is the table class at the start of a
  // table access. The K read data see this one gate before the register.

  logic [4:0] table_macro;
  logic [3:0] strobe_low;
  logic [3:0] strobe_high;
  logic [7:0] strobe;
  logic [31:0] write_data;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      table_macro[m] = tbl_word[3:1] == 3'(m);
    end
  end

  always_ff @(posedge clk) begin
    coef_addr  <= table_start ? tbl_class : cls_rd_data[7:0];
    write_data <= tbl_wdata;
    strobe     <= tbl_word[0] ? {tbl_wstrb, 4'b0000} : {4'b0000, tbl_wstrb};
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      coef_en <= 5'b00000;
      coef_we <= 1'b0;
    end else begin
      coef_en <= {5{valid_front[1]}} | ({5{table_start}} & table_macro);
      coef_we <= table_start && tbl_we;
    end
  end

  assign strobe_low  = strobe[3:0];
  assign strobe_high = strobe[7:4];
  assign coef_din    = {write_data, write_data};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      coef_bm[8*b +: 8]      = {8{strobe_low[b]}};
      coef_bm[32 + 8*b +: 8] = {8{strobe_high[b]}};
    end
  end

  // ---- Capture registers ---------------------------------------------------
  // Read data go straight into these registers, clocked once a pixel. The C
  // registers are also clocked by a table read, and the table read-data
  // register takes its word from them, so every C read pin drives only its
  // capture flop. The S registers keep their own gate to avoid loading S
  // outputs that no read has driven.

  logic capture_clk;
  logic coef_clk;
  logic coef_enable;

  dice_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid_front[3]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  assign coef_enable = valid_front[3] || table_capture;

  dice_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge capture_clk) begin
    sample_word <= smp_rd_data;
  end

  always_ff @(posedge coef_clk) begin
    coef_word <= coef_dout;
  end

  // ---- Clipping ------------------------------------------------------------

  logic clip;

  always_comb begin
    clip = 1'b0;
    for (int k = 0; k < 8; k++) begin
      clip = clip || sample_word[16*k +: 16] >= cfg_clip_level;
    end
  end

  // ---- Side-band tail ------------------------------------------------------

  logic [TAIL-1:0] valid_tail;
  info_t           info_tail [TAIL];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_tail <= '0;
    end else begin
      valid_tail <= {valid_tail[TAIL-2:0], valid_start};
    end
  end

  always_ff @(posedge clk) begin
    info_tail[0]      <= info_start;
    info_tail[0].clip <= clip;
    for (int k = 1; k < TAIL; k++) begin
      info_tail[k] <= info_tail[k-1];
    end
  end

  assign pixel_valid   = valid_tail[TAIL-1];
  assign pixel_first   = info_tail[TAIL-1].first;
  assign pixel_last    = info_tail[TAIL-1].last;
  assign pixel_invalid = info_tail[TAIL-1].invalid;
  assign pixel_defect  = info_tail[TAIL-1].defect;
  assign pixel_clip    = info_tail[TAIL-1].clip;

  // ---- Table access --------------------------------------------------------
  // A request is served only while ENABLE is low and every issued pixel has
  // taken its last operands from the capture registers (R + 5), because a
  // table read reloads them. Issue stays blocked from the grant until the
  // request drops, so pixels never see a partly written class, and the next
  // pixel recaptures its own C word before using it.

  logic pixel_in_capture;

  assign pixel_in_capture = valid_front != 4'b0000
                         || valid_start
                         || valid_tail[2:0] != 3'b000;

  assign engine_idle   = !cfg_enable && !pixel_in_capture;
  assign table_start   = table_state == IDLE && tbl_req && engine_idle;
  assign table_capture = table_state == READ && !tbl_we;
  assign table_hold    = table_start
                      || table_state == ACCESS
                      || table_state == READ
                      || table_state == SELECT
                      || table_state == DONE;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      table_state <= WAIT_LOW;
    end else if (ctl_in_reset) begin
      table_state <= WAIT_LOW;
    end else begin
      case (table_state)
        WAIT_LOW: if (!tbl_req) table_state <= IDLE;
        IDLE:     if (tbl_req)  table_state <= engine_idle ? ACCESS : REFUSED;
        ACCESS:                 table_state <= READ;
        READ:                   table_state <= tbl_we ? DONE : SELECT;
        SELECT:                 table_state <= DONE;
        DONE,
        REFUSED:  if (!tbl_req) table_state <= IDLE;
        default:                table_state <= WAIT_LOW;
      endcase
    end
  end

  logic [31:0] read_word;

  always_comb begin
    case (tbl_word)
      4'd0:    read_word = coef_word[31:0];
      4'd1:    read_word = coef_word[63:32];
      4'd2:    read_word = coef_word[95:64];
      4'd3:    read_word = coef_word[127:96];
      4'd4:    read_word = coef_word[159:128];
      4'd5:    read_word = coef_word[191:160];
      4'd6:    read_word = coef_word[223:192];
      4'd7:    read_word = coef_word[255:224];
      4'd8:    read_word = coef_word[287:256];
      4'd9:    read_word = coef_word[319:288];
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || ctl_in_reset) begin
      tbl_ack    <= 1'b0;
      tbl_slverr <= 1'b0;
    end else if ((table_state == READ && tbl_we) || table_state == SELECT) begin
      tbl_ack    <= 1'b1;
      tbl_slverr <= 1'b0;
    end else if (table_state == IDLE && tbl_req && !engine_idle) begin
      tbl_ack    <= 1'b1;
      tbl_slverr <= 1'b1;
    end else if (!tbl_req) begin
      tbl_ack    <= 1'b0;
      tbl_slverr <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tbl_rdata <= 32'd0;
    end else if (table_state == SELECT) begin
      tbl_rdata <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= engine_idle;
    end
  end

  // ---- Checks --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (table_start && !tbl_we) begin
      assert (valid_front[3:2] == 2'b00 && !valid_start && valid_tail[2:0] == 3'b000);
    end
  end

endmodule
