// Four-state reset testbench

`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 0.3;
  localparam real DRIVE_FRACTION = 0.2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam real CORE_FIRST_FALL = 0.24;
  localparam real REG_FIRST_FALL = 6.05;
  localparam int ROW_BEATS = 20;
  localparam int SYMBOL_BEATS = 16;
  localparam int BEAT_OCTETS = 32;
  localparam int ROW_OCTETS = 640;
  localparam int SYMBOL_OCTETS = 512;
  localparam int MAX_ROWS = 8;
  localparam int CASE_OCTETS = 4 + MAX_ROWS * (ROW_OCTETS + SYMBOL_OCTETS);
  localparam int REG_TIMEOUT = 200;
  localparam int MAX_REPORTS = 10;
  localparam real RUN_LIMIT = 40000.0;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_DIMS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4844_5043;
  localparam logic [31:0] DIMS_RESET = 32'h0000_8080;

  // design ports
  logic clk = 1'b0;
  logic rst_n;
  logic clk_reg = 1'b0;
  logic rst_reg_n;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire m_axis_tlast;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [10:0] scan_in;
  wire [10:0] scan_out;

  hdpc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a lone clock gate cell for its own check
  logic gate_clk;
  logic gate_enable;
  logic gate_scan_en;
  wire gate_out;

  ICGx1_ASAP7_75t_R u_gate_check (
    .CLK(gate_clk),
    .ENA(gate_enable),
    .SE(gate_scan_en),
    .GCLK(gate_out)
  );

  // case image; bit 8 marks octets the file did not supply
  logic [8:0] image [0:CASE_OCTETS-1];
  string case_name;
  string reset_order;
  int rows;
  int cols;

  // verdict
  int errors = 0;
  int checks = 0;
  int unknown_reports = 0;
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_samples = 0;
  int beats_out = 0;
  int beats_due = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  function automatic bit unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [255:0] value);
    unknown_samples++;
    if (unknown_reports < MAX_REPORTS) fail($sformatf("%s is %0h after the reset", name, value));
    unknown_reports++;
  endtask

  // ---------------------------------------------------------------------------------------------
  // unknown outputs, sampled mid-cycle in each domain once its first reset has been released

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if (unknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready);
      if (unknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", m_axis_tvalid);
      if (unknown(m_axis_tlast)) report_unknown("m_axis_tlast", m_axis_tlast);
      if (m_axis_tvalid === 1'b1 && unknown(m_axis_tdata)) begin
        report_unknown("m_axis_tdata with m_axis_tvalid", m_axis_tdata);
      end
      if (scan_out !== 11'd0) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge clk_reg) begin
    if (reg_watch) begin
      reg_samples++;
      if (unknown(reg_ack)) report_unknown("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && unknown(reg_rdata)) report_unknown("reg_rdata with reg_ack", reg_rdata);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // clock gate cell

  task automatic check_gate(input logic clock, input logic enable, input logic scan, input logic expected,
                            input string what);
    gate_clk = clock;
    gate_enable = enable;
    gate_scan_en = scan;
    #0.1;
    check(gate_out === expected, $sformatf("clock gate %s: GCLK %b, expected %b", what, gate_out, expected));
  endtask

  task automatic test_clock_gate();
    int errors_before = errors;
    check_gate(1'b0, 1'bx, 1'b0, 1'b0, "low clock, unknown enable");
    check_gate(1'b1, 1'bx, 1'b0, 1'bx, "high clock, unknown enable");
    check_gate(1'b0, 1'bx, 1'b1, 1'b0, "low clock, scan enable");
    check_gate(1'b1, 1'bx, 1'b1, 1'b1, "high clock, scan enable");
    check_gate(1'b0, 1'b0, 1'b0, 1'b0, "low clock, enable low");
    check_gate(1'b1, 1'b0, 1'b0, 1'b0, "high clock, enable low");
    check_gate(1'b1, 1'b1, 1'b0, 1'b0, "enable rising while the clock is high");
    check_gate(1'b0, 1'b1, 1'b0, 1'b0, "low clock, enable high");
    check_gate(1'b1, 1'b1, 1'b0, 1'b1, "high clock, enable high");
    check_gate(1'b1, 1'bx, 1'b0, 1'b1, "enable unknown while the clock is high");
    check_gate(1'b0, 1'bx, 1'b0, 1'b0, "low clock after the unknown enable");
    $display("%t clock gate cell: unknown enable gives an unknown clock, scan enable and a latched enable do not: %s",
             $realtime, errors == errors_before ? "pass" : "FAIL");
  endtask

  // ---------------------------------------------------------------------------------------------
  // register port

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge clk_reg);
    #(REG_PERIOD * DRIVE_FRACTION);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    read_data = reg_rdata;
    check(reg_ack === 1'b1, $sformatf("register access to 0x%03x not acknowledged in %0d cycles", address, waited));
    #(REG_PERIOD * DRIVE_FRACTION);
    reg_req = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s: 0x%08x, expected 0x%08x", what, value, expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic release_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
    core_watch = 1'b1;
    $display("%t rst_n released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
  endtask

  task automatic release_register_reset();
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #(REG_PERIOD * 0.4);
    rst_reg_n = 1'b1;
    reg_watch = 1'b1;
    $display("%t rst_reg_n released after %0d clk_reg cycles", $realtime, REG_RESET_CYCLES);
  endtask

  // Hold both pins high from time 0, then pulse rst_n and a few ns later rst_reg_n, each at its minimum length,
  // so that rst_n rises first and the core leaves reset while the register port is still in it.
  task automatic pulse_core_reset_first();
    fork
      begin
        #(CORE_FIRST_FALL);
        rst_n = 1'b0;
        $display("%t rst_n falls", $realtime);
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_watch = 1'b1;
        $display("%t rst_n released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        #(REG_FIRST_FALL);
        rst_reg_n = 1'b0;
        $display("%t rst_reg_n falls", $realtime);
        #(REG_RESET_CYCLES * REG_PERIOD);
        rst_reg_n = 1'b1;
        reg_watch = 1'b1;
        $display("%t rst_reg_n released after %0d clk_reg cycles", $realtime, REG_RESET_CYCLES);
      end
    join
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b0;
    release_core_reset();
  endtask

  task automatic pulse_register_reset();
    @(posedge clk_reg);
    #(REG_PERIOD * 0.4);
    rst_reg_n = 1'b0;
    release_register_reset();
  endtask

  // ---------------------------------------------------------------------------------------------
  // block

  task automatic read_case();
    string path;
    string line;
    int file;
    int count = 0;
    int value;
    path = {"tests/cases/", case_name, ".hex"};
    for (int i = 0; i < CASE_OCTETS; i++) image[i] = 9'h100;

    // read one octet a line and skip comments
    file = $fopen(path, "r");
    check(file != 0, $sformatf("%s cannot be read", path));
    while (file != 0 && !$feof(file) && count < CASE_OCTETS) begin
      if ($fgets(line, file) > 0 && line.len() >= 2 && line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%h", value) == 1) begin
          image[count] = value[8:0];
          count++;
        end
      end
    end
    if (file != 0) $fclose(file);
    rows = image[0];
    cols = image[1];
    check(image[0][8] == 1'b0 && rows >= 1 && rows <= MAX_ROWS && cols >= 1 && cols <= rows && image[2] == 9'h000,
          $sformatf("case %s: header %0h %0h %0h, a full-rank block of at most %0d rows expected", case_name, image[0],
                    image[1], image[2], MAX_ROWS));
    check(image[4 + rows * ROW_OCTETS + cols * SYMBOL_OCTETS - 1][8] == 1'b0,
          $sformatf("case %s: file shorter than its header", case_name));
    $display("%t case %s: %0d x %0d", $realtime, case_name, rows, cols);
  endtask

  function automatic logic [255:0] input_beat(input int beat);
    logic [255:0] data;
    int base;
    base = 4 + (beat / ROW_BEATS) * ROW_OCTETS + (beat % ROW_BEATS) * BEAT_OCTETS;
    for (int i = 0; i < BEAT_OCTETS; i++) data[8*i +: 8] = image[base + i][7:0];
    return data;
  endfunction

  function automatic logic [255:0] output_beat(input int beat);
    logic [255:0] data;
    int base;
    base = 4 + rows * ROW_OCTETS + beat * BEAT_OCTETS;
    for (int i = 0; i < BEAT_OCTETS; i++) data[8*i +: 8] = image[base + i][7:0];
    return data;
  endfunction

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      checks++;
      if (beats_out >= beats_due) begin
        fail($sformatf("m_axis beat %0d taken, only %0d due", beats_out, beats_due));
      end else begin
        if (m_axis_tdata !== output_beat(beats_out)) begin
          fail($sformatf("m_axis beat %0d is %h, expected %h", beats_out, m_axis_tdata, output_beat(beats_out)));
        end
        if (m_axis_tlast !== (beats_out % SYMBOL_BEATS == SYMBOL_BEATS - 1)) begin
          fail($sformatf("m_axis beat %0d: tlast %b", beats_out, m_axis_tlast));
        end
      end
      beats_out++;
    end
  end

  task automatic send_block();
    int taken;
    for (int beat = 0; beat < rows * ROW_BEATS; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_beat(beat);
      s_axis_tlast = beat % ROW_BEATS == ROW_BEATS - 1;
      do begin
        @(posedge clk);
        taken = s_axis_tready === 1'b1;
        #(CLK_PERIOD * DRIVE_FRACTION);
      end while (!taken);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic run_block(input string label);
    logic [31:0] status;
    logic [31:0] unused;
    int polls = 0;
    beats_out = 0;
    beats_due = cols * SYMBOL_BEATS;
    m_axis_tready = 1'b1;
    reg_access(1'b1, ADDR_DIMS, {16'd0, cols[7:0], rows[7:0]}, unused);
    reg_access(1'b1, ADDR_CTRL, 32'h1, unused);
    send_block();
    $display("%t %s: %0d beats loaded", $realtime, label, rows * ROW_BEATS);
    do begin
      reg_access(1'b0, ADDR_STATUS, 32'd0, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 50);
    check(status === 32'h0000_0002, $sformatf("%s: STATUS 0x%08x at the end, expected DONE alone", label, status));
    check(beats_out == beats_due, $sformatf("%s: %0d of %0d beats unloaded", label, beats_out, beats_due));
    $display("%t %s: %0d of %0d beats unloaded and compared, final STATUS 0x%08x", $realtime, label, beats_out,
             beats_due, status);
  endtask

  // ---------------------------------------------------------------------------------------------
  // main sequence

  initial begin
    #(RUN_LIMIT);
    fail($sformatf("watchdog: run exceeded %0.0f ns", RUN_LIMIT));
    $display("RESET FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    logic [31:0] unused;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("case=%s", case_name)) case_name = "review_2x2";
    if (!$value$plusargs("order=%s", reset_order)) reset_order = "together";
    $display("%t reset order %s", $realtime, reset_order);

    // inputs known, clocks running; both resets low unless rst_n leads
    rst_n = reset_order == "core_first";
    rst_reg_n = reset_order == "core_first";
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Hold m_axis_tready low until the block. With it high, an output register without a reset could load a
    // known value anyway and hide the missing reset.
    m_axis_tready = 1'b0;

    // both resets at their minimum lengths
    if (reset_order == "core_first") begin
      fork
        begin
          test_clock_gate();
          read_case();
        end
        pulse_core_reset_first();
      join
    end else begin
      check(reset_order == "together", $sformatf("unknown reset order %s", reset_order));
      test_clock_gate();
      read_case();
      fork
        release_core_reset();
        release_register_reset();
      join
    end
    repeat (50) @(posedge clk);
    $display("%t both resets released: %0d clk and %0d clk_reg samples, %0d unknown", $realtime, core_samples,
             reg_samples, unknown_samples);

    // registers after reset
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");

    // rst_reg_n alone, with DIMS changed before it
    reg_access(1'b1, ADDR_DIMS, 32'h0000_0305, unused);
    pulse_register_reset();
    repeat (20) @(posedge clk);
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after rst_reg_n");

    // rst_n alone
    pulse_core_reset();
    repeat (20) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after rst_n");

    run_block("block after the resets");

    repeat (50) @(posedge clk);
    $display("%t %0d clk and %0d clk_reg samples of the control outputs, %0d unknown; %0d checks, %0d errors",
             $realtime, core_samples, reg_samples, unknown_samples, checks, errors);
    if (errors == 0 && checks > 0 && core_samples > 0 && reg_samples > 0) $display("RESET FOUR-STATE PASS");
    else $display("RESET FOUR-STATE FAIL");
    $finish;
  end

endmodule
