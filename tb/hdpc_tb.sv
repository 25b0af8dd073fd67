// Murun-HDPC top-level testbench

`timescale 1ns / 1ps

module hdpc_tb;

  import hdpc_tb_pkg::*;

  localparam int ROW_BEATS = 20;
  localparam int SYMBOL_BEATS = 16;
  localparam int BEAT_OCTETS = 32;
  localparam int SCAN_CHAINS = 11;
  localparam int CASE_OCTETS = 4 + MAX_ROWS * ROW_OCTETS + MAX_ROWS * SYMBOL_OCTETS;
  localparam int MAX_ERRORS = 20;
  localparam int REG_TIMEOUT = 200;
  localparam int LOCAL_LATENCY = 3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam real DRIVE_FRACTION = 0.2;
  localparam int REG_RESET_CYCLES = 4;
  localparam real POWER_UP_FALL = 0.24;
  localparam real POWER_UP_DELAY_NS = 5.81;
  localparam int POWER_UP_QUIET_CYCLES = 200;
  localparam string CASE_DIR = "tests/cases";

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_DIMS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4844_5043;
  localparam logic [31:0] DIMS_RESET = 32'h0000_8080;

  // STATUS fields
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int RANK_DEFICIENT = 2;
  localparam int LOAD_ERROR = 3;
  localparam int DIMS_ERROR = 4;
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_LOAD = 2'd1;
  localparam logic [1:0] PHASE_SOLVE = 2'd2;
  localparam logic [1:0] PHASE_UNLOAD = 2'd3;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // design ports
  logic clk;
  logic rst_n;
  logic clk_reg;
  logic rst_reg_n;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real reg_period;
  real reg_phase;
  longint unsigned rng;
  longint run_limit;

  // verdict
  bit tests_go = 1'b0;
  bit tests_done = 1'b0;
  int errors;
  longint checks;

  // clock and reset observation
  longint cycle;
  realtime reg_edge_time;
  int core_low;
  int core_high;
  int core_last_low;
  bit core_reset_seen;
  int reg_low;
  int reg_high;
  int reg_last_low;
  bit reg_reset_seen;
  bit reg_ack_before;

  // current block
  logic [7:0] block_in [MAX_ROWS][ROW_OCTETS];
  logic [7:0] expect_symbol [MAX_ROWS][SYMBOL_OCTETS];
  int block_rows;
  int block_cols;
  bit expect_deficient;
  int expect_column;
  bit expect_load_error;
  int in_total;
  int in_allowed;
  int in_taken;
  int out_total;
  int out_taken;
  longint first_in_cycle;
  longint last_in_cycle;
  longint first_out_cycle;
  longint last_out_cycle;
  bit phase_seen [4];
  logic [31:0] last_status;

  // stream settings
  int gap_percent;
  int long_gap_permille;
  int tlast_fault_beat;
  bit load_abort;
  int ready_mode;
  int ready_percent;
  int stall_permille;
  int stall_left;
  bit m_stalled;
  logic [255:0] m_held_data;
  logic m_held_last;

  // register port driver state
  int reg_latency;
  bit reg_now;
  bit reg_chain;
  bit reg_keep;
  bit reg_go;
  bit reg_job_write;
  logic [11:0] reg_job_address;
  logic [31:0] reg_job_data;
  logic [31:0] reg_job_result;
  bit reg_job_dropped;
  bit sending;
  int ready_run;

  // test case file image; bit 8 marks octets the file did not supply
  logic [8:0] case_image [CASE_OCTETS];
  int case_solve_cycles;

  // ---------------------------------------------------------------------------------------------
  // verdict and random numbers

  function automatic void finish_run();
    $display("%t run %s: %0d checks, %0d errors", $realtime, test_name, checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("%t too many errors, run stopped", $realtime);
      finish_run();
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Use splitmix64 because a linear generator gives blocks of low rank.
  function automatic int unsigned random_word();
    longint unsigned mixed;
    rng += 64'h9E37_79B9_7F4A_7C15;
    mixed = rng;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  task automatic run_core_clock();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  // Record the edge time before the edge, so that a process woken by the edge sees it.
  task automatic run_register_clock();
    #(reg_phase);
    forever begin
      reg_edge_time = $realtime;
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // stream and reset monitors, core clock

  function automatic logic [255:0] input_beat(int beat);
    logic [255:0] data;
    int row = beat / ROW_BEATS;
    int offset = (beat % ROW_BEATS) * BEAT_OCTETS;
    for (int i = 0; i < BEAT_OCTETS; i++) data[8*i +: 8] = block_in[row][offset + i];
    return data;
  endfunction

  function automatic logic [255:0] output_beat(int beat);
    logic [255:0] data;
    int column = beat / SYMBOL_BEATS;
    int offset = (beat % SYMBOL_BEATS) * BEAT_OCTETS;
    for (int i = 0; i < BEAT_OCTETS; i++) data[8*i +: 8] = expect_symbol[column][offset + i];
    return data;
  endfunction

  function automatic void check_output_beat();
    logic [255:0] expected;
    bit expected_last;
    checks++;
    if (out_taken >= out_total) begin
      fail($sformatf("m_axis beat %0d taken, but only %0d beats are due for this block", out_taken + 1, out_total));
    end else begin
      expected = output_beat(out_taken);
      expected_last = (out_taken % SYMBOL_BEATS) == SYMBOL_BEATS - 1;
      if (m_axis_tdata !== expected) begin
        for (int i = 0; i < BEAT_OCTETS; i++) begin
          if (m_axis_tdata[8*i +: 8] !== expected[8*i +: 8]) begin
            fail($sformatf("m_axis beat %0d (column %0d, symbol beat %0d): octet %0d is %02x, expected %02x",
                           out_taken, out_taken / SYMBOL_BEATS, out_taken % SYMBOL_BEATS, i,
                           m_axis_tdata[8*i +: 8], expected[8*i +: 8]));
            break;
          end
        end
      end
      if (m_axis_tlast !== expected_last) begin
        fail($sformatf("m_axis beat %0d: tlast is %0b, expected %0b", out_taken, m_axis_tlast, expected_last));
      end
      if (out_taken == 0) first_out_cycle = cycle;
      last_out_cycle = cycle;
    end
    out_taken++;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // track the core reset pin
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_high == 0) core_last_low = core_low;
      if (core_high < 1000) core_high++;
      core_low = 0;
    end

    // abandon the block once the reset has surely acted
    if (!rst_n && core_low == 5) begin
      core_reset_seen = 1'b1;
      in_allowed = in_taken;
      out_total = out_taken;
    end

    if (core_reset_seen) begin
      // quiet ports in reset
      if ((!rst_n && core_low >= 5) || (rst_n && core_high <= 2 && core_last_low >= 5)) begin
        checks++;
        if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
        if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
      end

      // load stream
      if (s_axis_tready && in_taken >= in_allowed) begin
        fail($sformatf("s_axis_tready high with no beat due (%0d of %0d beats taken)", in_taken, in_allowed));
      end
      if (rst_n && core_high > 4 && s_axis_tvalid && !s_axis_tready && in_taken > 0 && in_taken < in_allowed) begin
        fail($sformatf("load beat %0d offered and not taken during the load", in_taken));
      end
      if (s_axis_tvalid && s_axis_tready) begin
        checks++;
        if (in_taken == 0) first_in_cycle = cycle;
        last_in_cycle = cycle;
        in_taken++;
      end

      // unload stream: a stalled beat must hold until taken
      if (m_stalled && rst_n) begin
        checks++;
        if (!m_axis_tvalid) begin
          fail($sformatf("m_axis_tvalid withdrawn before beat %0d was taken", out_taken));
        end else if (m_axis_tdata !== m_held_data || m_axis_tlast !== m_held_last) begin
          fail($sformatf("m_axis beat %0d changed while stalled", out_taken));
        end
      end
      if (rst_n && core_high > 4 && ready_run >= 8 && !m_axis_tvalid && out_taken > 0 && out_taken < out_total) begin
        fail($sformatf("no m_axis beat offered after beat %0d while m_axis_tready is high", out_taken));
      end
      if (m_axis_tvalid && m_axis_tready) check_output_beat();
      ready_run = m_axis_tready ? ready_run + 1 : 0;
      m_stalled = rst_n && m_axis_tvalid && !m_axis_tready;
      m_held_data = m_axis_tdata;
      m_held_last = m_axis_tlast;
    end

    // watchdog
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", run_limit));
      finish_run();
    end
  end

  // Drive every input a fraction of a period after the edge. Verilator can commit a nonblocking write of a
  // timed process before the design's flops sample the same edge.
  task automatic drive_m_axis_tready();
    forever begin
      @(posedge clk);
      #(clk_period * DRIVE_FRACTION);
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = chance(ready_percent);
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            m_axis_tready = 1'b0;
          end else if (int'(random_word() % 1000) < stall_permille) begin
            stall_left = random_range(150, 700);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = chance(ready_percent);
          end
        end
      endcase
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(clk_period * DRIVE_FRACTION);
  endtask

  // ---------------------------------------------------------------------------------------------
  // register port monitor, register clock

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low++;
      reg_high = 0;
    end else begin
      if (reg_high == 0) reg_last_low = reg_low;
      if (reg_high < 1000) reg_high++;
      reg_low = 0;
    end
    if (!rst_reg_n && reg_low == 4) reg_reset_seen = 1'b1;

    if (reg_reset_seen && reg_ack) begin
      checks++;
      if ((!rst_reg_n && reg_low >= 4) || (rst_reg_n && reg_high <= 2 && reg_last_low >= 4)) begin
        fail("reg_ack high while the register port is in reset");
      end
      if (!reg_req) fail("reg_ack high with no request");
      if (reg_ack_before) fail("reg_ack high for two cycles");
    end
    reg_ack_before = reg_reset_seen && reg_ack;
  end

  // ---------------------------------------------------------------------------------------------
  // register port driver

  // Present a transfer and wait for its acknowledge. A transfer that meets rst_reg_n is dropped unless
  // reg_keep is set. With reg_now set the request goes out at once, and with reg_chain set the request stays up
  // for the next one. One server process drives the port, because Verilator copies a timed task into every caller.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit dropped);
    if (reg_go) fail("two register transfers at once");
    reg_job_write = write;
    reg_job_address = address;
    reg_job_data = data;
    reg_go = 1'b1;
    wait (!reg_go);
    read_data = reg_job_result;
    dropped = reg_job_dropped;
  endtask

  task automatic serve_register_port();
    forever begin
      int waited = 0;
      wait (reg_go);
      if (!reg_now) begin
        if ($realtime != reg_edge_time) @(posedge clk_reg);
        #(reg_period * DRIVE_FRACTION);
      end
      reg_now = 1'b0;
      reg_req = 1'b1;
      reg_we = reg_job_write;
      reg_addr = reg_job_address;
      reg_wdata = reg_job_data;
      reg_job_dropped = 1'b0;
      reg_job_result = '0;
      reg_latency = 0;
      forever begin
        @(posedge clk_reg);
        reg_latency++;
        if (reg_ack) begin
          reg_job_result = reg_rdata;
          checks++;
          if (reg_job_write && reg_rdata !== 32'h0) begin
            fail($sformatf("reg_rdata 0x%08x on a write to 0x%03x", reg_rdata, reg_job_address));
          end
          if (!reg_job_write && reg_job_address == ADDR_STATUS && (reg_rdata & 32'hFFFC_00E0) != 0) begin
            fail($sformatf("STATUS reserved bits set: 0x%08x", reg_rdata));
          end
          if (!reg_job_write && reg_job_address == ADDR_DIMS && reg_rdata[31:16] != 16'h0) begin
            fail($sformatf("DIMS upper bits set: 0x%08x", reg_rdata));
          end
          break;
        end
        if (!rst_reg_n && !reg_keep) begin
          reg_job_dropped = 1'b1;
          break;
        end
        if (rst_n && rst_reg_n) waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("register %s of 0x%03x not acknowledged in %0d clk_reg cycles",
                         reg_job_write ? "write" : "read", reg_job_address, REG_TIMEOUT));
          finish_run();
        end
      end
      if (!reg_chain || reg_job_dropped) begin
        #(reg_period * DRIVE_FRACTION);
        reg_req = 1'b0;
      end
      reg_chain = 1'b0;
      reg_keep = 1'b0;
      reg_go = 1'b0;
    end
  endtask

  task automatic wait_register_reset_end();
    while (!rst_reg_n) @(posedge clk_reg);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit dropped;
    do begin
      reg_access(1'b0, address, '0, value, dropped);
      if (dropped) wait_register_reset_end();
    end while (dropped);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit dropped;
    do begin
      reg_access(1'b1, address, value, unused, dropped);
      if (dropped) wait_register_reset_end();
    end while (dropped);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s: read 0x%08x from 0x%03x, expected 0x%08x", what, value, address, expected));
  endtask

  // A local access presented in cycle n is acknowledged in cycle n+2 and seen at the edge that ends it.
  task automatic expect_local_latency(input string what);
    check(reg_latency == LOCAL_LATENCY,
          $sformatf("%s acknowledged at the %0d. clk_reg edge after the request, expected the %0d.", what, reg_latency,
                    LOCAL_LATENCY));
  endtask

  function automatic logic [31:0] dims_word(int rows, int cols);
    return {16'h0000, cols[7:0], rows[7:0]};
  endfunction

  function automatic string status_text(logic [31:0] status);
    return $sformatf("BUSY %0b DONE %0b RANK_DEFICIENT %0b LOAD_ERROR %0b DIMS_ERROR %0b RANK_COLUMN %0d PHASE %0d",
                     status[BUSY], status[DONE], status[RANK_DEFICIENT], status[LOAD_ERROR], status[DIMS_ERROR],
                     status[15:8], status[17:16]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic pulse_core_reset(int length, real offset);
    @(posedge clk);
    #(clk_period * offset);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * offset);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(int length, real offset);
    @(posedge clk_reg);
    #(reg_period * offset);
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #(reg_period * offset);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_core_reset_acted();
    while (rst_n || core_low < 6) @(posedge clk);
  endtask

  task automatic wait_core_idle_after_reset();
    while (!rst_n || core_high < 4) @(posedge clk);
  endtask

  // Raise both pins at time 0, before any clock edge, and pulse both resets from the power-on state at their
  // minimum lengths, rst_n falling first and rising first.
  task automatic power_up_resets();
    real delay;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    if (!$value$plusargs("reg_reset_delay_ns=%f", delay)) delay = POWER_UP_DELAY_NS;
    $display("%t power-up: rst_n falls at %0.2f ns, rst_reg_n %0.2f ns later", $realtime, POWER_UP_FALL * clk_period,
             delay);
    fork
      begin
        #(POWER_UP_FALL * clk_period);
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(POWER_UP_FALL * clk_period + delay);
        rst_reg_n = 1'b0;
        #(REG_RESET_CYCLES * reg_period);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------------------------
  // block generation

  function automatic void random_block(int rows, int zero_percent);
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int j = 0; j < ROW_OCTETS; j++) begin
        if (r >= rows) block_in[r][j] = 8'h00;
        else if (j < COEF_OCTETS && zero_percent > 0 && chance(zero_percent)) block_in[r][j] = 8'h00;
        else block_in[r][j] = 8'(random_word());
      end
    end
  endfunction

  // Make coefficient column `target` a combination of the columns before it.
  function automatic void make_dependent(int rows, int target);
    logic [7:0] weight [COEF_OCTETS];
    for (int j = 0; j < target; j++) weight[j] = 8'(random_word());
    for (int r = 0; r < rows; r++) begin
      logic [7:0] sum = 8'h00;
      for (int j = 0; j < target; j++) sum ^= product[weight[j]][block_in[r][j]];
      block_in[r][target] = sum;
    end
  endfunction

  // Solve block_in with the reference and set the expected output from it.
  function automatic void expect_from_reference(int rows, int cols);
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int j = 0; j < ROW_OCTETS; j++) work[r][j] = block_in[r][j];
    end
    eliminate(rows, cols);
    block_rows = rows;
    block_cols = cols;
    expect_deficient = deficient;
    expect_column = deficient ? deficient_column : 0;
    if (!deficient) begin
      for (int c = 0; c < cols; c++) begin
        for (int i = 0; i < SYMBOL_OCTETS; i++) expect_symbol[c][i] = work[pivot[c]][COEF_OCTETS + i];
      end
    end
  endfunction

  function automatic string block_text();
    if (expect_deficient) return $sformatf("%0d x %0d, rank deficient at column %0d", block_rows, block_cols, expect_column);
    return $sformatf("%0d x %0d, full rank", block_rows, block_cols);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // block flow

  // Clear the stream counters and allow the block's beats.
  function automatic void arm_block();
    in_total = block_rows * ROW_BEATS;
    in_taken = 0;
    in_allowed = in_total;
    out_total = expect_deficient ? 0 : block_cols * SYMBOL_BEATS;
    out_taken = 0;
    first_in_cycle = 0;
    last_in_cycle = 0;
    first_out_cycle = 0;
    last_out_cycle = 0;
    foreach (phase_seen[p]) phase_seen[p] = 1'b0;
    last_status = '0;
  endfunction

  task automatic send_block();
    sending = 1'b1;
    wait (!sending);
  endtask

  task automatic serve_load_stream();
    forever begin
      bit taken;
      wait (sending);
      clk_step();
      for (int beat = 0; beat < in_total && !load_abort; beat++) begin
        // insert gaps
        if (long_gap_permille > 0 && int'(random_word() % 1000) < long_gap_permille) begin
          s_axis_tvalid = 1'b0;
          repeat (random_range(100, 400)) clk_step();
        end
        while (gap_percent > 0 && chance(gap_percent) && !load_abort) begin
          s_axis_tvalid = 1'b0;
          clk_step();
        end

        // offer the beat until taken
        s_axis_tvalid = 1'b1;
        s_axis_tdata = input_beat(beat);
        s_axis_tlast = ((beat % ROW_BEATS) == ROW_BEATS - 1) ^ (beat == tlast_fault_beat);
        do begin
          @(posedge clk);
          taken = s_axis_tready;
          #(clk_period * DRIVE_FRACTION);
        end while (!taken && !load_abort);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      sending = 1'b0;
    end
  endtask

  // Check one STATUS snapshot of the block in progress. Beats counted before the request and after the
  // acknowledge bound the moment at which the snapshot was taken.
  function automatic void check_snapshot(logic [31:0] status, int out_before, int in_after, int out_after);
    checks++;
    if (status[BUSY] && status[DONE]) fail($sformatf("STATUS has BUSY and DONE together: %s", status_text(status)));
    if (!status[BUSY] && !status[DONE]) fail($sformatf("STATUS shows no block after START: %s", status_text(status)));
    if (status[BUSY] && status[17:16] == PHASE_IDLE) fail("STATUS BUSY in phase 0");
    if (status[DONE] && status[17:16] != PHASE_IDLE) fail($sformatf("STATUS DONE in phase %0d", status[17:16]));
    if (status[17:16] < last_status[17:16] && status[BUSY]) begin
      fail($sformatf("STATUS PHASE went back from %0d to %0d", last_status[17:16], status[17:16]));
    end
    if (last_status[DONE] && !status[DONE]) fail("STATUS DONE cleared with no START");
    if (in_after < in_total && !(status[BUSY] && status[17:16] == PHASE_LOAD)) begin
      fail($sformatf("STATUS not in load with %0d of %0d beats taken: %s", in_after, in_total, status_text(status)));
    end
    if (out_before > 0 && !(status[17:16] == PHASE_UNLOAD || status[DONE])) begin
      fail($sformatf("STATUS not in unload after %0d beats were sent: %s", out_before, status_text(status)));
    end
    if (status[DONE] && out_after != out_total) begin
      fail($sformatf("STATUS DONE with %0d of %0d beats sent", out_after, out_total));
    end
    phase_seen[status[17:16]] = 1'b1;
    last_status = status;
  endfunction

  task automatic poll_status(output logic [31:0] status);
    int out_before = out_taken;
    reg_read(ADDR_STATUS, status);
    check_snapshot(status, out_before, in_taken, out_taken);
  endtask

  function automatic longint block_limit();
    return cycle + 40000 + 8 * longint'(in_total) + 64 * longint'(block_cols) * (block_rows + 16)
           + 200 * longint'(out_total);
  endfunction

  function automatic void check_progress(string label, longint limit, logic [31:0] status, bit polled);
    if (cycle <= limit) return;
    if (polled) fail($sformatf("%s: no DONE (%s)", label, status_text(status)));
    else fail($sformatf("%s: %0d of %0d beats sent, %0d of %0d beats taken, block hangs", label, out_taken, out_total,
                        in_taken, in_total));
    finish_run();
  endfunction

  // CYCLES counts from the end of load to the start of unload or to the stop
  function automatic void check_final(string label, logic [31:0] status, bit expect_dims_error,
                                      logic [31:0] cycles_value, int polls);
    checks++;
    if (in_taken != in_total) fail($sformatf("%s: %0d of %0d load beats taken", label, in_taken, in_total));
    if (out_taken != out_total) fail($sformatf("%s: %0d of %0d beats sent", label, out_taken, out_total));
    if (status[RANK_DEFICIENT] !== expect_deficient || status[15:8] != 8'(expect_column) ||
        status[LOAD_ERROR] !== expect_load_error || status[DIMS_ERROR] !== expect_dims_error || status[BUSY]) begin
      fail($sformatf("%s: final STATUS %s, expected RANK_DEFICIENT %0b LOAD_ERROR %0b DIMS_ERROR %0b RANK_COLUMN %0d",
                     label, status_text(status), expect_deficient, expect_load_error, expect_dims_error,
                     expect_column));
    end
    if (!expect_deficient) begin
      check(cycles_value > 0 && longint'(cycles_value) <= first_out_cycle - last_in_cycle,
            $sformatf("%s: CYCLES is %0d, the streams show %0d", label, cycles_value,
                      first_out_cycle - last_in_cycle));
      $display("%t %s: %s, %0d beats in, %0d beats out, solve %0d cycles (CYCLES %0d), %0d polls", $realtime, label,
               block_text(), in_taken, out_taken, first_out_cycle - last_in_cycle, cycles_value, polls);
    end else begin
      check(longint'(cycles_value) <= cycle - last_in_cycle,
            $sformatf("%s: CYCLES is %0d, only %0d cycles since the last load beat", label, cycles_value,
                      cycle - last_in_cycle));
      $display("%t %s: %s, %0d beats in, nothing sent, CYCLES %0d, %0d polls", $realtime, label, block_text(),
               in_taken, cycles_value, polls);
    end
  endfunction

  // Wait for the block's beats, then for DONE, and check the final STATUS.
  task automatic finish_block(input string label, input bit poll_always, input bit expect_dims_error);
    logic [31:0] status = '0;
    logic [31:0] cycles_value;
    int polls = 0;
    longint limit = block_limit();
    while (out_taken < out_total && !poll_always) begin
      @(posedge clk);
      check_progress(label, limit, status, 1'b0);
    end
    do begin
      poll_status(status);
      polls++;
      check_progress(label, limit, status, 1'b1);
    end while (!status[DONE]);
    reg_read(ADDR_CYCLES, cycles_value);
    check_final(label, status, expect_dims_error, cycles_value, polls);
  endtask

  // Run the block in block_in with the expectations already set.
  task automatic run_prepared_block(input string label, input bit poll_always);
    reg_write(ADDR_DIMS, dims_word(block_rows, block_cols));
    arm_block();
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
    join
    finish_block(label, poll_always, 1'b0);
  endtask

  task automatic run_random_block(input string label, input int rows, input int cols, input int zero_percent);
    random_block(rows, zero_percent);
    expect_from_reference(rows, cols);
    run_prepared_block(label, 1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // test cases

  function automatic bit read_case(string name, output int rows, output int cols);
    string path = {CASE_DIR, "/", name, ".hex"};
    int file;
    int last;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: %s cannot be read", name, path));
      return 1'b0;
    end
    $fclose(file);
    foreach (case_image[i]) case_image[i] = 9'h100;
    $readmemh(path, case_image);

    rows = (case_image[0] == 9'h080) ? 128 : int'(case_image[0]);
    cols = int'(case_image[1]);
    if (case_image[0][8] || case_image[1][8] || case_image[2][8] || case_image[3][8] || rows < 1 || rows > 128 ||
        cols < 1 || cols > 128 || case_image[2] > 1) begin
      fail($sformatf("case %s: bad header", name));
      return 1'b0;
    end
    last = 4 + rows * ROW_OCTETS + (case_image[2] == 0 ? cols * SYMBOL_OCTETS : 0);
    for (int i = 0; i < last; i++) begin
      if (case_image[i][8]) begin
        fail($sformatf("case %s: file ends at octet %0d, %0d expected", name, i, last));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Load a case, check the reference against its expectation, and take the expectation from the file.
  function automatic bit prepare_case(string name);
    int rows;
    int cols;
    int base;
    int mismatches = 0;

    if (!read_case(name, rows, cols)) return 1'b0;
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int j = 0; j < ROW_OCTETS; j++) block_in[r][j] = (r < rows) ? case_image[4 + r * ROW_OCTETS + j][7:0] : 8'h00;
    end
    expect_from_reference(rows, cols);

    // compare the bench's reference with the stored result
    checks++;
    if (expect_deficient != case_image[2][0] || expect_column != int'(case_image[3])) begin
      fail($sformatf("case %s: bench reference gives %s, the file rank deficient %0d column %0d", name, block_text(),
                     case_image[2], case_image[3]));
    end
    expect_deficient = case_image[2][0];
    expect_column = int'(case_image[3]);
    if (!expect_deficient) begin
      base = 4 + rows * ROW_OCTETS;
      for (int c = 0; c < cols; c++) begin
        for (int i = 0; i < SYMBOL_OCTETS; i++) begin
          logic [7:0] stored = case_image[base + c * SYMBOL_OCTETS + i][7:0];
          if (!deficient && stored != expect_symbol[c][i]) mismatches++;
          expect_symbol[c][i] = stored;
        end
      end
      if (mismatches > 0) fail($sformatf("case %s: bench reference differs from the file in %0d output octets", name,
                                         mismatches));
    end
    return 1'b1;
  endfunction

  task automatic run_case(input string name, output bit ran);
    int errors_before = errors;
    ran = prepare_case(name);
    if (!ran) return;
    run_prepared_block({"case ", name}, 1'b0);
    case_solve_cycles = int'(first_out_cycle - last_in_cycle);
    ran = errors == errors_before;
  endtask

  function automatic void read_index(ref string names[$]);
    string path = {CASE_DIR, "/index.txt"};
    string line;
    int file;
    names.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      string name = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") name = {name, line.substr(i, i)};
      end
      if (name.len() > 0 && name.substr(0, 0) != "#" && !(name.len() >= 2 && name.substr(0, 1) == "//")) begin
        names.push_back(name);
      end
    end
    $fclose(file);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // test: workload

  task automatic test_workload();
    int attempts = 0;
    do begin
      random_block(MAX_ROWS, 0);
      expect_from_reference(MAX_ROWS, MAX_ROWS);
      attempts++;
    end while (expect_deficient && attempts < 8);
    check(!expect_deficient, "no full-rank dense block generated");

    ready_mode = READY_ALWAYS;
    run_prepared_block("workload", 1'b0);

    $display("FIGURE load_cycles %0d", last_in_cycle - first_in_cycle + 1);
    $display("FIGURE solve_cycles %0d", first_out_cycle - last_in_cycle);
    $display("FIGURE unload_cycles %0d", last_out_cycle - first_out_cycle + 1);
    $display("FIGURE op_cycles %0d", 80 / hdpc_pkg::MUL_OCTETS);
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: cases

  task automatic test_cases();
    string names[$];
    string selected;
    bit ran;
    int passed = 0;

    read_index(names);
    if ($value$plusargs("case=%s", selected)) begin
      names.delete();
      names.push_back(selected);
    end
    check(names.size() > 0, "no cases listed");
    foreach (names[i]) begin
      run_case(names[i], ran);
      if (ran) passed++;
      if (names[i] == "reverse_triangular_128") begin
        $display("%t reverse_triangular_128 solve cycles %0d", $realtime, case_solve_cycles);
      end
    end
    $display("%t %0d of %0d cases passed", $realtime, passed, names.size());
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: small random blocks

  task automatic test_small();
    int blocks = 160;
    int deficient_blocks = 0;
    int column0_blocks = 0;
    for (int n = 0; n < blocks; n++) begin
      int rows = random_range(1, 9);
      int cols;
      int kind = random_range(0, 9);
      if (chance(50)) rows = rows | 1;
      if (rows > 9) rows = 9;
      cols = random_range(1, rows);
      random_block(rows, (kind == 4) ? 60 : 0);
      case (kind)
        5: if (rows < 9) cols = random_range(rows + 1, 9);
        6: begin
          cols = random_range(1, 9);
          make_dependent(rows, random_range(0, cols - 1));
        end
        7: begin
          cols = random_range(1, 9);
          make_dependent(rows, 0);
        end
        8: cols = random_range(1, 9);
        default: ;
      endcase
      ready_mode = chance(30) ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 60;
      gap_percent = chance(30) ? 20 : 0;
      expect_from_reference(rows, cols);
      if (expect_deficient) deficient_blocks++;
      if (expect_deficient && expect_column == 0) column0_blocks++;
      run_prepared_block($sformatf("small %0d", n), 1'b0);
    end
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    $display("%t %0d small blocks, %0d rank deficient, %0d of them at column 0", $realtime, blocks, deficient_blocks,
             column0_blocks);
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: stream stalls

  task automatic test_stalls();
    // gaps and random tready
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_random_block("stalls 32x32 random", 32, 32, 0);
    run_random_block("stalls 128x8 random", 128, 8, 0);

    // long tready stalls and long gaps
    gap_percent = 10;
    long_gap_permille = 3;
    ready_mode = READY_STALLS;
    ready_percent = 70;
    stall_permille = 20;
    run_random_block("stalls 32x32 long", 32, 32, 0);
    run_random_block("stalls 128x8 long", 128, 8, 0);

    // tready held low from before the first beat, then sparse
    gap_percent = 0;
    long_gap_permille = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    random_block(128, 0);
    expect_from_reference(128, 8);
    reg_write(ADDR_DIMS, dims_word(128, 8));
    arm_block();
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
    join
    repeat (3000) @(posedge clk);
    check(out_taken == 0, "m_axis beat taken while m_axis_tready was low");
    ready_percent = 10;
    finish_block("stalls 128x8 sparse tready", 1'b0, 1'b0);

    ready_mode = READY_ALWAYS;
    stall_permille = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: register port

  task automatic illegal_start(input int rows, input int cols);
    logic [31:0] status;
    logic [31:0] status_before;
    string label = $sformatf("DIMS %0d x %0d", rows, cols);

    reg_read(ADDR_STATUS, status_before);
    reg_write(ADDR_DIMS, dims_word(rows, cols));
    expect_register(ADDR_DIMS, dims_word(rows, cols), label);
    reg_write(ADDR_CTRL, 32'h1);
    expect_local_latency({"START with illegal ", label});

    // offer a beat that must not be taken
    clk_step();
    s_axis_tdata = '1;
    s_axis_tvalid = 1'b1;
    repeat (300) clk_step();
    s_axis_tvalid = 1'b0;

    reg_read(ADDR_STATUS, status);
    check(status[DIMS_ERROR] && !status[BUSY] && status[DONE] == status_before[DONE] && status[17:16] == PHASE_IDLE,
          $sformatf("START with illegal %s: STATUS %s", label, status_text(status)));
    $display("%t START with illegal %s: %s", $realtime, label, status_text(status));
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [12] = '{12'h001, 12'h002, 12'h005, 12'h00E, 12'h013, 12'h014, 12'h018, 12'h020, 12'h100,
                                   12'h7FC, 12'h800, 12'hFFC};
    bit start_done [4];
    bit dims_written;
    bit dropped;

    // local registers after reset
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_local_latency("ID read");
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after reset");
    expect_local_latency("DIMS read");
    expect_register(ADDR_CTRL, 32'h0, "CTRL read");
    reg_read(ADDR_STATUS, status);
    check(!status[BUSY] && !status[DONE] && status[17:16] == PHASE_IDLE,
          $sformatf("STATUS after reset: %s", status_text(status)));

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_local_latency("write to an unlisted address");
      expect_register(unmapped[i], 32'h0, "unlisted address");
      expect_local_latency("read of an unlisted address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_CYCLES, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after writes");
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after unmapped writes");
    reg_write(ADDR_DIMS, 32'hDEAD_0503);
    expect_register(ADDR_DIMS, 32'h0000_0503, "DIMS upper bits");

    // back-to-back transfers
    reg_chain = 1'b1;
    reg_access(1'b1, ADDR_DIMS, 32'h0000_2A17, value, dropped);
    reg_chain = 1'b1;
    reg_access(1'b0, ADDR_ID, '0, value, dropped);
    check(value == ID_VALUE, $sformatf("ID read back to back: 0x%08x", value));
    reg_chain = 1'b1;
    reg_access(1'b0, ADDR_DIMS, '0, value, dropped);
    check(value == 32'h0000_2A17, $sformatf("DIMS read back to back: 0x%08x", value));
    reg_chain = 1'b1;
    reg_access(1'b0, ADDR_STATUS, '0, status, dropped);
    check(!status[BUSY] && !status[DONE], $sformatf("STATUS read back to back: %s", status_text(status)));
    reg_access(1'b0, ADDR_CTRL, '0, value, dropped);
    check(value == 32'h0, $sformatf("CTRL read back to back: 0x%08x", value));

    // CTRL write without bit 0 starts nothing
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_local_latency("CTRL write without START");
    repeat (200) @(posedge clk);
    reg_read(ADDR_STATUS, status);
    check(!status[BUSY] && !status[DONE], $sformatf("CTRL write of 0 started a block: %s", status_text(status)));
    $display("%t local registers, unmapped addresses and CTRL checked", $realtime);

    // STATUS polled through a block; START while busy in every phase, DIMS written while busy
    random_block(64, 0);
    expect_from_reference(64, 24);
    reg_write(ADDR_DIMS, dims_word(64, 24));
    arm_block();
    foreach (start_done[p]) start_done[p] = 1'b0;
    dims_written = 1'b0;
    fork
      send_block();
    join_none
    reg_write(ADDR_CTRL, 32'h1);
    do begin
      poll_status(status);
      if (status[BUSY] && !start_done[status[17:16]]) begin
        start_done[status[17:16]] = 1'b1;
        reg_write(ADDR_CTRL, 32'h1);
        poll_status(status);
        check(status[BUSY] || status[DONE], "START while busy lost the block");
        $display("%t START while busy in phase %0d ignored: %s", $realtime, last_status[17:16], status_text(status));
      end
      if (status[BUSY] && status[17:16] == PHASE_SOLVE && !dims_written) begin
        // an illegal START leaves the block alone, a legal one clears DIMS_ERROR
        reg_write(ADDR_DIMS, dims_word(0, 3));
        reg_write(ADDR_CTRL, 32'h1);
        expect_local_latency("START with illegal DIMS while busy");
        poll_status(status);
        check(status[DIMS_ERROR] && (status[BUSY] || status[DONE]),
              $sformatf("START with illegal DIMS while busy: %s", status_text(status)));
        reg_write(ADDR_DIMS, dims_word(5, 3));
        reg_write(ADDR_CTRL, 32'h1);
        poll_status(status);
        check(!status[DIMS_ERROR], $sformatf("legal START while busy left DIMS_ERROR set: %s", status_text(status)));
        $display("%t START with illegal DIMS while busy sets DIMS_ERROR, a legal one clears it", $realtime);
        dims_written = 1'b1;
      end
    end while (!status[DONE]);
    finish_block("regport 64x24 polled", 1'b1, 1'b0);
    check(phase_seen[PHASE_LOAD] && phase_seen[PHASE_SOLVE] && phase_seen[PHASE_UNLOAD],
          $sformatf("PHASE seen: load %0b solve %0b unload %0b", phase_seen[1], phase_seen[2], phase_seen[3]));
    check(start_done[PHASE_LOAD] && start_done[PHASE_SOLVE] && start_done[PHASE_UNLOAD] && dims_written,
          "START while busy not tried in every phase");
    expect_register(ADDR_DIMS, dims_word(5, 3), "DIMS written while busy");

    // the next START takes the DIMS written while busy
    random_block(5, 0);
    expect_from_reference(5, 3);
    arm_block();
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
    join
    finish_block("regport 5x3 after DIMS while busy", 1'b0, 1'b0);

    // illegal dimensions
    illegal_start(0, 5);
    illegal_start(5, 0);
    illegal_start(129, 5);
    illegal_start(5, 129);
    illegal_start(0, 0);
    illegal_start(255, 255);

    // a legal START clears DIMS_ERROR
    run_random_block("regport 3x3 after DIMS_ERROR", 3, 3, 0);

    // rst_reg_n clears DIMS_ERROR and DIMS
    illegal_start(129, 129);
    pulse_register_reset(REG_RESET_CYCLES, 0.41);
    reg_now = 1'b1;
    reg_access(1'b0, ADDR_STATUS, '0, status, dropped);
    check(!dropped && !status[DIMS_ERROR] && status[DONE],
          $sformatf("STATUS after rst_reg_n: %s", status_text(status)));
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after rst_reg_n");

    // rst_reg_n in mid-solve, with a STATUS read pending
    random_block(40, 0);
    expect_from_reference(40, 40);
    reg_write(ADDR_DIMS, dims_word(40, 40));
    arm_block();
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
    join
    repeat (200) @(posedge clk);
    fork
      begin
        reg_access(1'b0, ADDR_STATUS, '0, status, dropped);
        $display("%t STATUS read across rst_reg_n: %s", $realtime, dropped ? "dropped" : "completed");
      end
      pulse_register_reset(REG_RESET_CYCLES, 0.63);
    join
    check(status[BUSY] || dropped, "STATUS read across rst_reg_n completed without a block in progress");

    // access in the first cycle after rst_reg_n rises
    reg_now = 1'b1;
    reg_access(1'b0, ADDR_DIMS, '0, value, dropped);
    check(!dropped && value == DIMS_RESET, $sformatf("DIMS read in the first cycle after rst_reg_n: 0x%08x", value));

    // a request held through rst_reg_n is served after it
    fork
      begin
        reg_keep = 1'b1;
        reg_access(1'b0, ADDR_ID, '0, value, dropped);
      end
      pulse_register_reset(REG_RESET_CYCLES + 2, 0.55);
    join
    check(!dropped && value == ID_VALUE, $sformatf("ID read held through rst_reg_n: 0x%08x", value));
    $display("%t ID read held through rst_reg_n served %0d clk_reg edges after the request", $realtime, reg_latency);
    finish_block("regport 40x40 across rst_reg_n", 1'b1, 1'b0);

    // misplaced tlast: early, then missing, then a clean block clears LOAD_ERROR
    tlast_fault_beat = ROW_BEATS + 7;
    random_block(40, 0);
    expect_from_reference(40, 4);
    expect_load_error = 1'b1;
    gap_percent = 60;
    reg_write(ADDR_DIMS, dims_word(40, 4));
    arm_block();
    fork
      send_block();
    join_none
    reg_write(ADDR_CTRL, 32'h1);
    while (in_taken < tlast_fault_beat + 3) @(posedge clk);
    poll_status(status);
    check(status[LOAD_ERROR] || in_taken == in_total,
          $sformatf("LOAD_ERROR not set in the load after a wrong tlast: %s", status_text(status)));
    finish_block("regport early tlast", 1'b0, 1'b0);
    while (sending) @(posedge clk);
    gap_percent = 0;
    tlast_fault_beat = ROW_BEATS - 1;
    random_block(3, 0);
    expect_from_reference(3, 3);
    run_prepared_block("regport missing tlast", 1'b0);
    tlast_fault_beat = -1;
    expect_load_error = 1'b0;
    run_random_block("regport clean tlast", 3, 2, 0);

    // end a block rank deficient at column 2, so that the next START has flags to clear
    random_block(3, 0);
    make_dependent(3, 2);
    expect_from_reference(3, 3);
    check(expect_deficient && expect_column == 2, "generated block is not rank deficient at column 2");
    run_prepared_block("regport 3x3 rank deficient at column 2", 1'b0);

    // Chain DIMS, START, STATUS, CYCLES and STATUS with no idle cycle between them. Each crossing after the first
    // is presented while the last acknowledge is still high in the core.
    random_block(6, 0);
    expect_from_reference(6, 5);
    arm_block();
    reg_chain = 1'b1;
    reg_access(1'b1, ADDR_DIMS, dims_word(6, 5), value, dropped);
    reg_chain = 1'b1;
    reg_access(1'b1, ADDR_CTRL, 32'h1, value, dropped);
    for (int n = 0; n < 3; n++) begin
      logic [11:0] address;
      address = (n == 1) ? ADDR_CYCLES : ADDR_STATUS;
      reg_chain = n < 2;
      reg_access(1'b0, address, '0, value, dropped);
      if (address == ADDR_CYCLES) begin
        check(value == 32'h0, $sformatf("CYCLES read back to back after START: %0d", value));
      end else begin
        check(value[BUSY] && !value[DONE] && !value[RANK_DEFICIENT] && value[15:8] == 8'd0 && !value[LOAD_ERROR] &&
              value[17:16] == PHASE_LOAD,
              $sformatf("STATUS read back to back after START: %s", status_text(value)));
      end
      $display("%t %s read back to back after START, acknowledged at the %0d. clk_reg edge: 0x%08x", $realtime,
               (address == ADDR_CYCLES) ? "CYCLES" : "STATUS", reg_latency, value);
    end
    send_block();
    finish_block("regport 6x5 after back-to-back crossings", 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: resets

  // Abandon a block with a minimum rst_n pulse at the given point, then check the idle state.
  task automatic abandon_block(input string where, input int rows, input int cols);
    logic [31:0] status;
    random_block(rows, 0);
    expect_from_reference(rows, cols);
    reg_write(ADDR_DIMS, dims_word(rows, cols));
    arm_block();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
      begin
        case (where)
          "load": while (in_taken < in_total / 2 + 3) @(posedge clk);
          "solve": begin
            while (in_taken < in_total) @(posedge clk);
            repeat (rows * cols / 2) @(posedge clk);
            check(out_taken == 0, "solve shorter than the bench assumed");
          end
          default: while (out_taken < out_total / 2 + 5) @(posedge clk);
        endcase
        fork
          pulse_core_reset(CORE_RESET_CYCLES, 0.27);
          begin
            wait_core_reset_acted();
            load_abort = 1'b1;
          end
        join
      end
    join
    load_abort = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_core_idle_after_reset();
    reg_read(ADDR_STATUS, status);
    check(!status[BUSY] && !status[DONE] && status[17:16] == PHASE_IDLE,
          $sformatf("STATUS after rst_n in %s: %s", where, status_text(status)));
    expect_register(ADDR_DIMS, dims_word(rows, cols), {"DIMS kept across rst_n in ", where});
    expect_register(ADDR_CYCLES, 32'h0, {"CYCLES after rst_n in ", where});
    $display("%t rst_n in mid-%s: %0d beats in, %0d beats out, then idle", $realtime, where, in_taken, out_taken);
    run_random_block({"resets block after rst_n in ", where}, rows, cols, 0);
  endtask

  // Issue START at a clk_reg edge `position` cycles from the rst_n pulse and run the block.
  task automatic start_around_reset(input int position, input real offset);
    logic [31:0] status;
    logic [31:0] unused;
    bit dropped;
    realtime request_time;
    realtime ack_time;
    realtime fall_time;
    realtime rise_time;
    string outcome;

    random_block(3, 0);
    expect_from_reference(3, 3);
    reg_write(ADDR_DIMS, dims_word(3, 3));
    arm_block();
    @(posedge clk_reg);
    fork
      begin
        repeat (4 + position) @(posedge clk_reg);
        request_time = $realtime;
        reg_access(1'b1, ADDR_CTRL, 32'h1, unused, dropped);
        ack_time = $realtime;
      end
      begin
        repeat (4) @(posedge clk_reg);
        #(reg_period * offset);
        fall_time = $realtime;
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(clk_period * 0.5);
        rise_time = $realtime;
        rst_n = 1'b1;
      end
      begin
        wait_core_reset_acted();
        @(posedge clk);
        arm_block();
      end
    join
    wait_core_idle_after_reset();
    check(!dropped, "START dropped with no rst_reg_n");
    if (request_time >= fall_time) begin
      check(ack_time > rise_time, $sformatf("START at position %0d acknowledged in reset", position));
    end

    reg_read(ADDR_STATUS, status);
    if (status[BUSY]) begin
      outcome = "taken after the reset";
    end else begin
      check(!status[DONE] && request_time < fall_time,
            $sformatf("START at position %0d, requested %0.1f ns after the rst_n fall, not taken: %s", position,
                      request_time - fall_time, status_text(status)));
      outcome = "abandoned by the reset, started again";
      arm_block();
      reg_write(ADDR_CTRL, 32'h1);
    end
    $display("%t START at position %0d (%0.1f ns from the rst_n fall, acknowledged %0.1f ns after the rise): %s",
             $realtime, position, request_time - fall_time, ack_time - rise_time, outcome);
    send_block();
    finish_block($sformatf("resets START position %0d", position), 1'b0, 1'b0);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    bit dropped;
    realtime rise_time;
    realtime ack_time;

    // rst_n alone in each phase
    abandon_block("load", 64, 16);
    abandon_block("solve", 32, 32);
    abandon_block("unload", 16, 16);

    // rst_reg_n alone in mid-unload: the block completes
    random_block(16, 0);
    expect_from_reference(16, 16);
    reg_write(ADDR_DIMS, dims_word(16, 16));
    arm_block();
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
    join
    while (out_taken < out_total / 2 + 3) @(posedge clk);
    pulse_register_reset(REG_RESET_CYCLES, 0.52);
    reg_now = 1'b1;
    reg_access(1'b0, ADDR_ID, '0, value, dropped);
    check(!dropped && value == ID_VALUE, $sformatf("ID read in the first cycle after rst_reg_n: 0x%08x", value));
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after rst_reg_n in unload");
    finish_block("resets block across rst_reg_n", 1'b1, 1'b0);

    // both resets in mid-solve
    random_block(32, 0);
    expect_from_reference(32, 32);
    reg_write(ADDR_DIMS, dims_word(32, 32));
    arm_block();
    fork
      send_block();
      reg_write(ADDR_CTRL, 32'h1);
    join
    repeat (300) @(posedge clk);
    fork
      pulse_core_reset(CORE_RESET_CYCLES, 0.71);
      begin
        #(clk_period * 0.9);
        rst_reg_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(reg_period * 0.33);
        rst_reg_n = 1'b1;
      end
    join
    reg_now = 1'b1;
    reg_access(1'b0, ADDR_DIMS, '0, value, dropped);
    check(!dropped && value == DIMS_RESET, $sformatf("DIMS read in the first cycle after both resets: 0x%08x", value));
    reg_read(ADDR_STATUS, status);
    check(status == 32'h0, $sformatf("STATUS after both resets: %s", status_text(status)));
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after both resets");
    $display("%t both resets in mid-solve: idle afterwards", $realtime);
    run_random_block("resets block after both resets", 32, 32, 0);

    // START in every clk_reg cycle position around a minimum rst_n pulse
    for (int position = -3; position <= 4; position++) start_around_reset(position, 0.31 + 0.07 * position);
    for (int position = -1; position <= 2; position++) start_around_reset(position, 0.83);

    // STATUS read issued in reset stalls until the core leaves it
    fork
      begin
        pulse_core_reset(160, 0.4);
        rise_time = $realtime;
      end
      begin
        // local registers complete while the core is in reset, STATUS waits
        wait_core_reset_acted();
        expect_register(ADDR_ID, ID_VALUE, "ID in core reset");
        check(rst_n == 1'b0, "ID read in core reset took too long");
        reg_read(ADDR_STATUS, status);
        ack_time = $realtime;
      end
    join
    check(ack_time > rise_time && status[1:0] == 2'b00 && status[17:16] == PHASE_IDLE,
          $sformatf("STATUS read stalled across rst_n: %s, acknowledged %0.1f ns after the rise", status_text(status),
                    ack_time - rise_time));
    $display("%t STATUS read stalled across rst_n, acknowledged %0.1f ns after the rise", $realtime,
             ack_time - rise_time);

    // DIMS completes and START stalls while the core is in reset; START in the first cycle after rst_n rises
    random_block(7, 0);
    expect_from_reference(7, 5);
    fork
      pulse_core_reset(100, 0.6);
      begin
        wait_core_reset_acted();
        reg_write(ADDR_DIMS, dims_word(7, 5));
        expect_local_latency("DIMS write in core reset");
      end
    join
    arm_block();
    reg_now = 1'b1;
    reg_access(1'b1, ADDR_CTRL, 32'h1, value, dropped);
    check(!dropped, "START after rst_n dropped");
    send_block();
    finish_block("resets START in the first cycle after rst_n", 1'b0, 1'b0);

    // STATUS read in the first cycle after rst_n rises
    pulse_core_reset(CORE_RESET_CYCLES, 0.5);
    reg_now = 1'b1;
    reg_access(1'b0, ADDR_STATUS, '0, status, dropped);
    check(!dropped && status[1:0] == 2'b00, $sformatf("STATUS in the first cycle after rst_n: %s",
                                                      status_text(status)));

    // START issued in core reset, taken after
    random_block(5, 0);
    expect_from_reference(5, 5);
    reg_write(ADDR_DIMS, dims_word(5, 5));
    fork
      pulse_core_reset(60, 0.2);
      begin
        wait_core_reset_acted();
        arm_block();
        reg_write(ADDR_CTRL, 32'h1);
      end
    join
    send_block();
    finish_block("resets START held across rst_n", 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: design review cases

  task automatic review_case(input string check_name, input string name, input bit pivot_last);
    bit ran;
    int errors_before = errors;
    int step = -1;
    run_case(name, ran);
    if (!ran && errors == errors_before) fail($sformatf("%s %s did not run", check_name, name));
    if (pivot_last) begin
      for (int k = 0; k < block_cols; k++) if (pivot[k] == block_rows - 1) step = k;
      check(step >= 0, $sformatf("%s %s: no step pivots on row R-1", check_name, name));
    end
    if (expect_deficient) begin
      repeat (500) @(posedge clk);
      check(out_taken == 0, $sformatf("%s %s: beats sent for a rank-deficient block", check_name, name));
    end
    $display("%t CHECK %s %s (%s%s): %s", $realtime, check_name, name, block_text(),
             pivot_last ? $sformatf(", row R-1 pivots step %0d", step) : "",
             errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic test_review();
    review_case("R1", "pivot_last_r3", 1'b1);
    review_case("R1", "pivot_last_r5", 1'b1);
    review_case("R1", "pivot_last_r127", 1'b1);
    review_case("R1", "review_3x3", 1'b0);
    review_case("R5", "review_2x2", 1'b0);
    review_case("column 0", "rankdef_col0_c1", 1'b0);
    review_case("column 0", "rankdef_col0_c4", 1'b0);

    // generated odd blocks whose first pivot is row R-1
    for (int rows = 3; rows <= 9; rows += 2) begin
      random_block(rows, 0);
      for (int r = 0; r < rows - 1; r++) block_in[r][0] = 8'h00;
      if (block_in[rows - 1][0] == 8'h00) block_in[rows - 1][0] = 8'h01;
      expect_from_reference(rows, rows);
      check(pivot[0] == rows - 1 || expect_deficient, "generated block does not pivot on row R-1");
      run_prepared_block($sformatf("review R1 first pivot in row R-1, R = %0d", rows), 1'b0);
    end

    // column 0 all zero for every C
    for (int cols = 1; cols <= 3; cols++) begin
      random_block(cols + 1, 0);
      for (int r = 0; r <= cols; r++) block_in[r][0] = 8'h00;
      expect_from_reference(cols + 1, cols);
      run_prepared_block($sformatf("review column 0 zero, C = %0d", cols), 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: rst_reg_n while START crosses to the core

  // Wait for a clk_reg edge such that the edge `lead` cycles later falls in the given fraction of a clk
  // period after a clk edge. The bench's clk_reg drifts against clk, so every fraction comes round; a seed
  // whose clk_reg does not drift stops the run here.
  task automatic align_register_edge(input int lead, input real low, input real high, output real phase);
    int edges = 0;
    do begin
      @(posedge clk_reg);
      phase = (reg_edge_time + real'(lead) * reg_period - clk_period / 2.0) / clk_period;
      phase = phase - real'($rtoi(phase));
      edges++;
      if (edges > 2000) begin
        fail($sformatf("no clk_reg edge at %0.2f to %0.2f of a clk period in %0d edges", low, high, edges));
        finish_run();
      end
    end while (phase < low || phase >= high);
  endtask

  // Present START after the second edge from now and hold it until it is acknowledged or until the third edge
  // from the first one that saw the reset pin low. The port is in reset by then, so no acknowledge can come,
  // and the request must fall before the reset ends or the port serves it again.
  task automatic present_start_until_reset(output bit acknowledged, output int ack_edge);
    int edges = 0;
    int low_edges = 0;
    acknowledged = 1'b0;
    ack_edge = -1;
    if (reg_go) fail("register port busy at a directed START");
    repeat (2) @(posedge clk_reg);
    #(reg_period * DRIVE_FRACTION);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h1;
    forever begin
      @(posedge clk_reg);
      edges++;
      if (!rst_reg_n || low_edges > 0) low_edges++;
      if (reg_ack) begin
        acknowledged = 1'b1;
        ack_edge = edges;
        check(reg_rdata === 32'h0, $sformatf("reg_rdata 0x%08x on the START write", reg_rdata));
        break;
      end
      if (low_edges >= 3) break;
      if (edges > REG_TIMEOUT) begin
        fail($sformatf("START not acknowledged in %0d clk_reg cycles and no rst_reg_n", REG_TIMEOUT));
        finish_run();
      end
    end
    #(reg_period * DRIVE_FRACTION);
    reg_req = 1'b0;
  endtask

  task automatic pulse_register_reset_after(input int edges);
    repeat (edges) @(posedge clk_reg);
    #(reg_period * 0.6);
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #(reg_period * 0.6);
    rst_reg_n = 1'b1;
  endtask

  // Offer the block's beats and stop the run if the core does not take them all.
  task automatic send_block_within(input string label);
    longint limit = cycle + 4 * longint'(in_total) + 2000;
    sending = 1'b1;
    while (sending && cycle < limit) @(posedge clk);
    if (sending) begin
      fail($sformatf("%s: load stalled with %0d of %0d beats taken", label, in_taken, in_total));
      finish_run();
    end
  endtask

  task automatic start_and_finish(input string label);
    reg_write(ADDR_DIMS, dims_word(block_rows, block_cols));
    arm_block();
    reg_write(ADDR_CTRL, 32'h1);
    send_block_within(label);
    finish_block(label, 1'b0, 1'b0);
  endtask

  // Draw a full-rank block whose rows and columns both differ from the last block's.
  function automatic void reset_block(int rows_low, int rows_high, int cols_low);
    int rows;
    int cols;
    int attempts = 0;
    do begin
      rows = random_range(rows_low, rows_high);
      cols = random_range(cols_low < rows ? cols_low : rows, rows);
    end while (rows == block_rows || cols == block_cols);
    do begin
      random_block(rows, 0);
      expect_from_reference(rows, cols);
      attempts++;
    end while (expect_deficient && attempts < 8);
    check(!expect_deficient, $sformatf("no full-rank %0d x %0d block generated", rows, cols));
  endfunction

  // After the reset, see whether the core took START and run the block of the written size either way. A
  // block that runs is held in its load until the reissued START has been shown to be ignored.
  task automatic finish_after_register_reset(input string label, input real phase, input bit acknowledged,
                                            input int ack_edge, output bit taken);
    logic [31:0] status;
    int rows = block_rows;
    int cols = block_cols;
    string answer = "dropped";
    string outcome = "not started";

    wait_register_reset_end();
    expect_register(ADDR_DIMS, DIMS_RESET, {label, ": DIMS after rst_reg_n"});
    reg_read(ADDR_STATUS, status);
    taken = status[BUSY];
    if (acknowledged) answer = $sformatf("acknowledged at edge %0d", ack_edge);
    if (taken) outcome = "started";
    $display("%t %s at clk phase %0.2f: START %s, block %s", $realtime, label, phase, answer, outcome);
    check(!status[DIMS_ERROR], $sformatf("%s: DIMS_ERROR after rst_reg_n: %s", label, status_text(status)));
    if (acknowledged) begin
      check(taken, $sformatf("%s: START acknowledged, but no block started: %s", label, status_text(status)));
    end

    // reissue START while the block waits for its beats
    if (taken) begin
      check(status[17:16] == PHASE_LOAD && !status[DONE] && in_taken == 0,
            $sformatf("%s: block started with no beat offered: %s, %0d beats taken", label, status_text(status),
                      in_taken));
      reg_write(ADDR_DIMS, dims_word(rows, cols));
      reg_write(ADDR_CTRL, 32'h1);
      reg_read(ADDR_STATUS, status);
      check(status[BUSY] && status[17:16] == PHASE_LOAD && in_taken == 0,
            $sformatf("%s: reissued START not ignored: %s", label, status_text(status)));

      // run the block of the written size
      send_block_within(label);
      finish_block(label, 1'b0, 1'b0);

      // check that a later START is taken
      reset_block(2, 4, 1);
      start_and_finish({label, ", next block"});
    end else begin
      // start the block again
      check(!status[BUSY] && in_taken == 0, $sformatf("%s: START not taken: %s", label, status_text(status)));
      start_and_finish({label, ", START reissued"});
    end
  endtask

  // START presented at the edge after next, rst_reg_n falling in the cycle after edge `offset` of the START
  // (negative offsets fall before the write).
  task automatic start_in_flight(input string label, input int offset, input real low, input real high,
                                 output bit acknowledged, output bit taken, output int ack_edge, output real phase);
    reg_write(ADDR_DIMS, dims_word(block_rows, block_cols));
    arm_block();
    align_register_edge(2, low, high, phase);
    fork
      present_start_until_reset(acknowledged, ack_edge);
      pulse_register_reset_after(2 + offset);
    join
    finish_after_register_reset(label, phase, acknowledged, ack_edge, taken);
  endtask

  // START waits at the crossing while the core is in reset. rst_reg_n clears the port at the fifth edge of
  // the START, and rst_n rises `lead` clk cycles before that edge.
  task automatic start_held_in_core_reset(input string label, input int lead, input real low, input real high,
                                          output bit acknowledged, output bit taken, output real phase);
    int ack_edge;
    reg_write(ADDR_DIMS, dims_word(block_rows, block_cols));
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    wait_core_reset_acted();
    arm_block();
    align_register_edge(7, low, high, phase);
    fork
      present_start_until_reset(acknowledged, ack_edge);
      pulse_register_reset_after(4);
      begin
        #(7.0 * reg_period - real'(lead) * clk_period);
        rst_n = 1'b1;
      end
    join
    wait_core_idle_after_reset();
    finish_after_register_reset(label, phase, acknowledged, ack_edge, taken);
  endtask

  task automatic test_regreset();
    real low [4] = '{0.0, 0.25, 0.5, 0.75};
    real phase;
    bit acknowledged;
    bit taken;
    int ack_edge;
    int latest_ack = 0;
    int errors_before;
    int acknowledged_count;
    int taken_count;
    string label;

    // undisturbed START at each clk phase
    for (int p = 0; p < 4; p++) begin
      bit dropped;
      logic [31:0] unused;
      reset_block(5, 8, 4);
      reg_write(ADDR_DIMS, dims_word(block_rows, block_cols));
      arm_block();
      align_register_edge(0, low[p], low[p] + 0.25, phase);
      reg_access(1'b1, ADDR_CTRL, 32'h1, unused, dropped);
      check(!dropped, "undisturbed START dropped");
      if (reg_latency > latest_ack) latest_ack = reg_latency;
      $display("%t undisturbed START at clk phase %0.2f acknowledged at clk_reg edge %0d", $realtime, phase,
               reg_latency);
      send_block_within("regreset undisturbed");
      finish_block("regreset undisturbed", 1'b0, 1'b0);
    end

    // rst_reg_n falling in every clk_reg cycle from two before the START write to three after its acknowledge
    for (int offset = -2; offset <= latest_ack + 3; offset++) begin
      errors_before = errors;
      acknowledged_count = 0;
      taken_count = 0;
      for (int p = 0; p < 4; p++) begin
        reset_block(5, 8, 4);
        label = $sformatf("regreset offset %0d phase %0d", offset, p);
        start_in_flight(label, offset, low[p], low[p] + 0.25, acknowledged, taken, ack_edge, phase);
        acknowledged_count += acknowledged;
        taken_count += taken;
      end
      $display("%t SUMMARY rst_reg_n falling at START edge %0d: 4 clk phases, %0d acknowledged, %0d taken, %0d %s, %s",
               $realtime, offset, acknowledged_count, taken_count, 4 - taken_count, "not taken",
               errors == errors_before ? "pass" : "FAIL");
    end

    // START held by rst_n, released around the edge at which rst_reg_n clears the port
    for (int lead = 0; lead <= 9; lead++) begin
      errors_before = errors;
      acknowledged_count = 0;
      taken_count = 0;
      for (int p = 0; p < 4; p++) begin
        reset_block(5, 8, 4);
        label = $sformatf("regreset core release %0d phase %0d", lead, p);
        start_held_in_core_reset(label, lead, low[p] + 0.05, low[p] + 0.2, acknowledged, taken, phase);
        acknowledged_count += acknowledged;
        taken_count += taken;
      end
      $display("%t SUMMARY rst_n rising %0d clk cycles before rst_reg_n clears the port: 4 clk phases, %s, %s",
               $realtime, lead,
               $sformatf("%0d acknowledged, %0d taken, %0d not taken", acknowledged_count, taken_count,
                         4 - taken_count),
               errors == errors_before ? "pass" : "FAIL");
    end

    // a full-size block, with the port cleared one edge after it raised the request
    errors_before = errors;
    block_rows = 1;
    block_cols = 1;
    reset_block(128, 128, 128);
    start_in_flight("regreset 128 x 128 offset -1", -1, 0.5, 0.75, acknowledged, taken, ack_edge, phase);
    $display("%t SUMMARY 128 x 128 with rst_reg_n falling at START edge -1: %0d acknowledged, %0d taken, %s",
             $realtime, acknowledged, taken, errors == errors_before ? "pass" : "FAIL");
  endtask

  // ---------------------------------------------------------------------------------------------
  // test: power-up with rst_n falling first

  task automatic test_powerup();
    logic [31:0] status;
    int busy_samples = 0;

    // ports quiet once both resets have ended
    check(core_reset_seen && reg_reset_seen, "power-up resets not seen by the monitors");
    repeat (3) @(posedge clk_reg);
    for (int n = 0; n < POWER_UP_QUIET_CYCLES; n++) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) busy_samples++;
    end
    check(busy_samples == 0, $sformatf("power-up: s_axis_tready or m_axis_tvalid high in %0d of %0d cycles, no START",
                                       busy_samples, POWER_UP_QUIET_CYCLES));

    // registers after the resets
    expect_register(ADDR_STATUS, 32'h0, "STATUS after power-up");
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after power-up");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after power-up");
    expect_register(ADDR_ID, ID_VALUE, "ID after power-up");
    $display("%t power-up: ports quiet for %0d cycles, STATUS, DIMS and CYCLES at reset", $realtime,
             POWER_UP_QUIET_CYCLES);

    // the first START is taken
    reset_block(2, 6, 1);
    reg_write(ADDR_DIMS, dims_word(block_rows, block_cols));
    arm_block();
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS, status);
    check(status[BUSY] && !status[DONE] && status[17:16] == PHASE_LOAD && in_taken == 0,
          $sformatf("power-up: first START not taken: %s, %0d beats taken", status_text(status), in_taken));
    send_block_within("powerup first block");
    finish_block("powerup first block", 1'b0, 1'b0);

    // and the next one
    reset_block(2, 6, 1);
    start_and_finish("powerup second block");
  endtask

  // ---------------------------------------------------------------------------------------------
  // test dispatch, one process a test so that each compiles on its own

  initial begin
    wait (tests_go);
    case (test_name)
      "workload", "cases", "small", "stalls", "regport", "resets", "review", "regreset", "powerup": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        tests_done = 1'b1;
      end
    endcase
  end

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "cases") begin
      test_cases();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "small") begin
      test_small();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "stalls") begin
      test_stalls();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "regport") begin
      test_regport();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "resets") begin
      test_resets();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "review") begin
      test_review();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "regreset") begin
      test_regreset();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "powerup") begin
      test_powerup();
      tests_done = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // main sequence

  initial begin : main
    $timeformat(-9, 1, " ns", 12);

    // inputs and bench state at time zero
    clk = 1'b0;
    clk_reg = 1'b0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    checks = 0;
    cycle = 0;
    reg_edge_time = -1.0;
    reg_latency = 0;
    reg_now = 1'b0;
    reg_chain = 1'b0;
    reg_keep = 1'b0;
    reg_go = 1'b0;
    reg_job_write = 1'b0;
    reg_job_address = '0;
    reg_job_data = '0;
    reg_job_result = '0;
    reg_job_dropped = 1'b0;
    sending = 1'b0;
    ready_run = 0;
    core_low = 0;
    core_high = 0;
    core_last_low = 0;
    core_reset_seen = 1'b0;
    reg_low = 0;
    reg_high = 0;
    reg_last_low = 0;
    reg_reset_seen = 1'b0;
    reg_ack_before = 1'b0;
    block_rows = 1;
    block_cols = 1;
    expect_deficient = 1'b0;
    expect_column = 0;
    expect_load_error = 1'b0;
    in_total = 0;
    in_allowed = 0;
    in_taken = 0;
    out_total = 0;
    out_taken = 0;
    gap_percent = 0;
    long_gap_permille = 0;
    tlast_fault_beat = -1;
    load_abort = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    stall_permille = 0;
    stall_left = 0;
    m_stalled = 1'b0;
    m_held_data = '0;
    m_held_last = 1'b0;
    last_status = '0;
    case_solve_cycles = 0;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    case (test_name)
      "workload": seed = 1;
      "cases": seed = 2;
      "small": seed = 3;
      "stalls": seed = 4;
      "regport": seed = 5;
      "resets": seed = 6;
      "review": seed = 7;
      "regreset": seed = 9;
      "powerup": seed = 10;
      default: seed = 8;
    endcase
    void'($value$plusargs("seed=%d", seed));
    rng = longint'(seed);

    // clk_reg drifts up to 0.5% from 4.0 ns, at a phase unrelated to clk
    reg_period = 4.0 * (1.0 + 0.0025 * real'((seed % 5) - 2));
    reg_phase = 0.313 + 0.217 * real'(seed % 7);
    run_limit = (test_name == "cases") ? 2_000_000 : 1_000_000;
    $display("%t run %s, seed %0d, clk %0.3f ns, clk_reg %0.3f ns at %0.3f ns, MUL_OCTETS %0d", $realtime, test_name,
             seed, clk_period, reg_period, reg_phase, hdpc_pkg::MUL_OCTETS);

    build_tables();
    fork
      run_core_clock();
      run_register_clock();
      drive_m_axis_tready();
      serve_register_port();
      serve_load_stream();
    join_none

    // reset both domains
    if (test_name == "powerup") begin
      power_up_resets();
    end else begin
      repeat (4) @(posedge clk_reg);
      #(reg_period * 0.37);
      rst_reg_n = 1'b1;
      repeat (20) @(posedge clk);
      #(clk_period * 0.4);
      rst_n = 1'b1;
    end
    repeat (8) @(posedge clk);

    tests_go = 1'b1;
    wait (tests_done);

    // let late beats show
    repeat (200) @(posedge clk);
    finish_run();
  end

endmodule
