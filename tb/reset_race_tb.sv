// ============================================================================
// reset_race_tb.sv : core reset against a granted table write
// ============================================================================
`timescale 1ns/1ps

module reset_race_tb;

  // ---- Map and case --------------------------------------------------------
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [31:0] CTRL_STOP      = 32'h0000_0300;
  localparam logic [31:0] CTRL_RUN       = 32'h0000_0301;
  localparam logic [31:0] STS_IDLE       = 32'h1;
  localparam logic [31:0] STS_CORE_RESET = 32'h2;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;

  localparam logic [7:0]  PIXEL_CLASS    = 8'h12;
  localparam logic [7:0]  WRITE_CLASS    = 8'h9B;
  localparam int          WRITE_WORD     = 6;
  localparam logic [31:0] WRITE_DATA     = 32'hD928_2D06;
  localparam logic [3:0]  WRITE_STROBE   = 4'b0100;

  localparam int          RESET_CYCLES   = 16;
  localparam int          AXI_LIMIT      = 200;
  localparam int          POLL_LIMIT     = 100;
  localparam int          STREAM_LIMIT   = 20000;
  localparam realtime     WATCHDOG       = 200_000.0;

  // ---- Clocks --------------------------------------------------------------
  // The 8.333 ns period is split into 4.167 ns low and 4.166 ns high to fit
  // the 1 ps step. The reset is timed against the rising edge, so the low
  // time is the one that counts.
  localparam realtime LOW_TIME  = 4.167;
  localparam realtime HIGH_TIME = 4.166;

  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;

  initial begin
    forever begin
      #(LOW_TIME) core_clk = 1'b1;
      #(HIGH_TIME) core_clk = 1'b0;
    end
  end

  // ctl_clk rises with every second core_clk edge. The nonblocking toggle
  // lets the core flops sample the ctl outputs from before that edge.
  always @(posedge core_clk) ctl_clk <= !ctl_clk;

  // ---- Ports ---------------------------------------------------------------
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n  = 1'b0;

  logic [31:0] s_axis_smp_tdata  = '0;
  logic [2:0]  s_axis_smp_tuser  = '0;
  logic        s_axis_smp_tlast  = 1'b0;
  logic        s_axis_smp_tvalid = 1'b0;
  wire         s_axis_smp_tready;
  logic [15:0] s_axis_cls_tdata  = '0;
  logic        s_axis_cls_tlast  = 1'b0;
  logic        s_axis_cls_tvalid = 1'b0;
  wire         s_axis_cls_tready;
  wire  [63:0] m_axis_res_tdata;
  wire  [0:0]  m_axis_res_tuser;
  wire         m_axis_res_tlast;
  wire         m_axis_res_tvalid;

  logic [15:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [15:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  wire  [7:0]  scan_out;

  dice dut (
    .core_clk          (core_clk),
    .ctl_clk           (ctl_clk),
    .core_rst_n        (core_rst_n),
    .ctl_rst_n         (ctl_rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .s_axis_smp_tlast  (s_axis_smp_tlast),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_cls_tdata  (s_axis_cls_tdata),
    .s_axis_cls_tlast  (s_axis_cls_tlast),
    .s_axis_cls_tvalid (s_axis_cls_tvalid),
    .s_axis_cls_tready (s_axis_cls_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (1'b1),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // ---- Write-enable D pin --------------------------------------------------
  // The include, written by scripts/reset_race_delay.py for the netlist under
  // test, binds the D pin of u_fetch.coef_we and the net that feeds it.
  wire coef_we_pin;
  wire coef_we_source;

  `include "reset_race_probe.svh"

  realtime source_rise = -1.0;
  realtime pin_rise    = -1.0;
  realtime pin_fall    = -1.0;

  always @(posedge coef_we_source) source_rise = $realtime;
  always @(posedge coef_we_pin) pin_rise = $realtime;
  always @(negedge coef_we_pin) pin_fall = $realtime;

  // ---- Case line -----------------------------------------------------------
  int    offset_ps = -1;
  int    delay_ps  = 0;
  string case_name;

  function automatic int to_ps(input realtime value);
    return (value >= 0.0) ? $rtoi(value * 1000.0 + 0.5) : -$rtoi(-value * 1000.0 + 0.5);
  endfunction

  function automatic string from_edge(input realtime value);
    int    ps;
    string text;
    ps = to_ps(value);
    if (ps < 0) text = $sformatf("E1 - %0d ps", -ps);
    else text = $sformatf("E1 + %0d ps", ps);
    return text;
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    string text;
    if (resp === 2'b00) text = "OKAY";
    else if (resp === 2'b10) text = "SLVERR";
    else text = $sformatf("resp %02b", resp);
    return text;
  endfunction

  function automatic string answer_name(input bit answered, input logic [1:0] resp);
    string text;
    if (answered) text = resp_name(resp);
    else text = "never";
    return text;
  endfunction

  task automatic abort(input string reason);
    $display("%s: FAIL, %s", case_name, reason);
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    abort("watchdog");
  end

  // ---- AXI4-Lite master ----------------------------------------------------
  // Inputs change 1 ns after a ctl_clk edge. Every output comes from a flop,
  // so a handshake is judged on the values seen then.

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] resp, output bit answered);
    bit address_taken;
    bit data_taken;
    bit response_taken;

    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;
    resp = 2'bxx;
    @(posedge ctl_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int cycle = 0; cycle < AXI_LIMIT && !answered; cycle++) begin
      address_taken |= s_axil_awvalid && s_axil_awready;
      data_taken |= s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid === 1'b1;
      resp = s_axil_bresp;
      @(posedge ctl_clk);
      #1;
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      answered = response_taken;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] resp, output bit answered);
    bit address_taken;
    bit response_taken;

    address_taken = 1'b0;
    answered = 1'b0;
    resp = 2'bxx;
    data = 'x;
    @(posedge ctl_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < AXI_LIMIT && !answered; cycle++) begin
      address_taken |= s_axil_arvalid && s_axil_arready;
      response_taken = s_axil_rvalid === 1'b1;
      resp = s_axil_rresp;
      data = s_axil_rdata;
      @(posedge ctl_clk);
      #1;
      if (address_taken) s_axil_arvalid = 1'b0;
      answered = response_taken;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    bit         answered;
    axil_write(address, data, 4'hF, resp, answered);
    if (!answered || resp !== RESP_OKAY) begin
      abort($sformatf("setup write of %08h to %04h answered %s", data, address,
                      answer_name(answered, resp)));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          answered;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      axil_read(ADDR_STATUS, data, resp, answered);
      if (answered && resp === RESP_OKAY && (data & mask) === value) return;
    end
    abort($sformatf("%s: STATUS still reads %08h", what, data));
  endtask

  // ---- Table ---------------------------------------------------------------
  logic [7:0] classes [2] = '{PIXEL_CLASS, WRITE_CLASS};

  function automatic logic [15:0] table_address(input logic [7:0] class_index, input int word);
    return 16'h4000 + 16'(class_index) * 16'd64 + 16'(word) * 16'd4;
  endfunction

  // Byte 2 is never 0x28, so the strobed byte shows whether the write was
  // done.
  function automatic logic [31:0] loaded_word(input logic [7:0] class_index, input int word);
    return {class_index, 4'(word), 4'h5, ~class_index, 8'(8'h11 * word + 8'h07)};
  endfunction

  function automatic logic [31:0] strobed(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
    return (old & ~mask) | (data & mask);
  endfunction

  task automatic load_table();
    foreach (classes[c]) begin
      for (int word = 0; word < 10; word++) begin
        reg_write(table_address(classes[c], word), loaded_word(classes[c], word));
      end
    end
  endtask

  // ---- Streams -------------------------------------------------------------
  task automatic send_samples();
    int beat;
    bit taken;
    beat = 0;
    @(posedge core_clk);
    #1;
    for (int cycle = 0; beat < 1024; cycle++) begin
      if (cycle > STREAM_LIMIT) abort($sformatf("sample beat %0d never taken", beat));
      s_axis_smp_tdata = {16'(16'h0400 + beat % 256), 16'(16'h0800 + 4 * (beat % 256))};
      s_axis_smp_tuser = {beat == 0, 2'(beat / 256)};
      s_axis_smp_tlast = beat % 256 == 255;
      s_axis_smp_tvalid = 1'b1;
      taken = s_axis_smp_tready === 1'b1;
      @(posedge core_clk);
      #1;
      if (taken) beat++;
    end
    s_axis_smp_tvalid = 1'b0;
  endtask

  task automatic send_classes();
    int beat;
    bit taken;
    beat = 0;
    @(posedge core_clk);
    #1;
    for (int cycle = 0; beat < 256; cycle++) begin
      if (cycle > STREAM_LIMIT) abort($sformatf("class beat %0d never taken", beat));
      s_axis_cls_tdata = {8'h00, PIXEL_CLASS};
      s_axis_cls_tlast = beat == 255;
      s_axis_cls_tvalid = 1'b1;
      taken = s_axis_cls_tready === 1'b1;
      @(posedge core_clk);
      #1;
      if (taken) beat++;
    end
    s_axis_cls_tvalid = 1'b0;
  endtask

  int results = 0;

  always @(posedge core_clk) begin
    #1;
    if (m_axis_res_tvalid === 1'b1) results++;
  end

  task automatic run_strip();
    reg_write(ADDR_CTRL, CTRL_RUN);
    fork
      send_samples();
      send_classes();
    join
    for (int cycle = 0; results < 256; cycle++) begin
      if (cycle > STREAM_LIMIT) abort($sformatf("%0d of 256 results out", results));
      @(posedge core_clk);
    end
    reg_write(ADDR_CTRL, CTRL_STOP);
    wait_status(STS_IDLE, STS_IDLE, "engine not idle after the strip");
  endtask

  // ---- Race ----------------------------------------------------------------
  realtime reset_time = -1.0;
  realtime edge_time  = -1.0;

  // The D pin is read at the falling edge inside the grant cycle, and the
  // reset is timed from there to the rising edge that ends it.
  task automatic race_reset(output bit granted);
    granted = 1'b0;
    for (int cycle = 0; cycle < 4 * AXI_LIMIT && !granted; cycle++) begin
      @(negedge core_clk);
      granted = coef_we_pin === 1'b1;
    end
    if (!granted) return;
    #(LOW_TIME - offset_ps / 1000.0);
    core_rst_n = 1'b0;
    reset_time = $realtime;
    @(posedge core_clk);
    edge_time = $realtime;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(HIGH_TIME / 2.0);
    core_rst_n = 1'b1;
  endtask

  // ---- Main ----------------------------------------------------------------
  logic [31:0] read_value [2][10];
  logic [1:0]  read_resp  [2][10];
  bit          read_answered [2][10];

  initial begin
    logic [1:0]  write_resp;
    bit          write_answered;
    bit          granted;
    logic [31:0] loaded;
    logic [31:0] done;
    string       values;
    string       details;
    string       outcome;
    int          wrong;
    int          lag_ps;

    void'($value$plusargs("offset_ps=%d", offset_ps));
    void'($value$plusargs("delay_ps=%d", delay_ps));
    case_name = $sformatf("case delay %0d ps, offset %0d ps", delay_ps, offset_ps);
    if (offset_ps <= 0 || offset_ps >= to_ps(LOW_TIME)) begin
      abort($sformatf("offset must lie between 0 and %0d ps", to_ps(LOW_TIME)));
    end

    // Power-on reset
    repeat (16) @(posedge core_clk);
    #(HIGH_TIME / 2.0);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_status(STS_IDLE | STS_CORE_RESET, STS_IDLE, "engine not idle after reset");

    // Table, then class 0x12 on the class read port
    load_table();
    run_strip();

    // Write against the reset
    fork
      axil_write(table_address(WRITE_CLASS, WRITE_WORD), WRITE_DATA, WRITE_STROBE, write_resp, write_answered);
      race_reset(granted);
    join
    if (!granted) abort("coef_we D pin never rose for the table write");
    if (!write_answered) abort("table write never answered");
    wait_status(STS_IDLE | STS_CORE_RESET, STS_IDLE, "engine not idle after the core reset");

    // Read back
    foreach (classes[c]) begin
      for (int word = 0; word < 10; word++) begin
        axil_read(table_address(classes[c], word), read_value[c][word], read_resp[c][word], read_answered[c][word]);
      end
    end

    // Verdict
    wrong = 0;
    values = "";
    details = "";
    outcome = "not done";
    foreach (classes[c]) begin
      values = {values, $sformatf("; class %02h:", classes[c])};
      for (int word = 0; word < 10; word++) begin
        loaded = loaded_word(classes[c], word);
        done = strobed(loaded, WRITE_DATA, WRITE_STROBE);
        values = {values, $sformatf(" %08h", read_value[c][word])};
        if (!read_answered[c][word] || read_resp[c][word] !== RESP_OKAY) begin
          wrong++;
          details = {details, $sformatf("\n  class %02h word %0d read answered %s", classes[c], word,
                                        answer_name(read_answered[c][word], read_resp[c][word]))};
        end else if (classes[c] == WRITE_CLASS && word == WRITE_WORD && read_value[c][word] === done) begin
          outcome = "done";
        end else if (read_value[c][word] !== loaded) begin
          wrong++;
          details = {details, $sformatf("\n  class %02h word %0d reads %08h, loaded %08h (C%0d word %08h%08h, loaded %08h%08h)",
                                        classes[c], word, read_value[c][word], loaded, word / 2,
                                        read_value[c][word | 1], read_value[c][word & ~1],
                                        loaded_word(classes[c], word | 1), loaded_word(classes[c], word & ~1))};
        end
      end
    end

    lag_ps = to_ps(pin_rise - source_rise);
    if (lag_ps != delay_ps) begin
      wrong++;
      details = {details, $sformatf("\n  coef_we D pin rose %0d ps after its source, %0d ps expected", lag_ps, delay_ps)};
    end

    $display("%s: %s, reset at %s, coef_we D %0d ps behind its source and low at %s, %s, write %s%s",
             case_name, (wrong == 0) ? "PASS" : "FAIL", from_edge(reset_time - edge_time), lag_ps,
             from_edge(pin_fall - edge_time), resp_name(write_resp), outcome, values);
    if (details != "") $display("%s", details.substr(1, details.len() - 1));
    $finish;
  end

endmodule
