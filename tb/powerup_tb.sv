// Power-up reset order testbench

`timescale 1ns / 1ps

module powerup_tb;

  import hdpc_tb_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_PHASE = 0.6;
  localparam real REG_PERIOD = 4.0;
  localparam real DRIVE_FRACTION = 0.2;
  localparam real CORE_FALL = 0.24;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam real OFFSET_FIRST = 1.0;
  localparam real OFFSET_STEP = 0.5;
  localparam int OFFSETS = 12;
  localparam int SETTLE_CYCLES = 100;
  localparam int REG_TIMEOUT = 200;
  localparam int BEAT_TIMEOUT = 2000;
  localparam int POLL_LIMIT = 200;
  localparam real POWER_UP_LIMIT = 5000.0;
  localparam int MAX_ERRORS = 1000;
  localparam int BLOCK_ROWS = 4;
  localparam int ROW_BEATS = 20;
  localparam int SYMBOL_BEATS = 16;
  localparam int BEAT_OCTETS = 32;

  // register map
  localparam logic [11:0] ADDR_DIMS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES = 12'h010;
  localparam logic [31:0] DIMS_RESET = 32'h0000_8080;
  localparam logic [31:0] STATUS_LOADING = 32'h0001_0001;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;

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
  logic [10:0] scan_in;
  logic [10:0] scan_out;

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
  int seed;
  int draws;
  real reg_phase;
  longint unsigned rng;

  // verdict
  bit finished = 1'b0;
  int errors = 0;
  longint checks = 0;
  int power_ups = 0;
  int planned = 0;
  int missed = 0;
  int errors_before = 0;
  bit quiet_watch = 1'b0;
  bit quiet_missed = 1'b0;
  bit reg_watch = 1'b0;
  bit reg_missed = 1'b0;
  longint quiet_samples = 0;

  // drawn power-on payloads of kind START
  int stale_starts = 0;
  int stale_zero = 0;
  int stale_large = 0;
  int stale_legal = 0;

  // current block
  logic [7:0] block_in [BLOCK_ROWS][ROW_OCTETS];
  logic [7:0] expect_symbol [BLOCK_ROWS][SYMBOL_OCTETS];
  int rows;
  int cols;
  bit block_open = 1'b0;
  int beats_in = 0;
  int beats_out = 0;
  int beats_due = 0;

  // ---------------------------------------------------------------------------------------------
  // verdict and random numbers

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%t %0d of %0d power-ups run, %0d missed; START payloads drawn: %0d (%s)", $realtime, power_ups, planned,
             missed, stale_starts, $sformatf("%0d with a size of 0, %0d above 128, %0d legal", stale_zero, stale_large,
                                             stale_legal));
    $display("%t %0d quiet-port samples, %0d checks, %0d errors", $realtime, quiet_samples, checks, errors);
    if (errors == 0 && checks > 0 && quiet_samples > 0 && power_ups == planned) begin
      $display("POWER-UP PASS");
      $finish;
    end else begin
      $display("POWER-UP FAIL");
      $fatal(1, "power-up run failed");
    end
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

  // splitmix64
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

  // a block size of 0, above 128, legal, or any octet
  function automatic logic [7:0] random_size();
    case (random_word() % 5)
      0: return 8'd0;
      1: return 8'(random_range(129, 255));
      2, 3: return 8'(random_range(1, 128));
      default: return 8'(random_word());
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  task automatic run_core_clock();
    clk = 1'b0;
    #(CLK_PHASE);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  endtask

  task automatic run_register_clock();
    clk_reg = 1'b0;
    #(reg_phase);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // port monitors

  // no load beat wanted and no unload beat offered until the first START
  always @(posedge clk) begin
    if (quiet_watch) begin
      quiet_samples++;
      if ((s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) && !quiet_missed) begin
        quiet_missed = 1'b1;
        fail($sformatf("power-up %0d: s_axis_tready %b, m_axis_tvalid %b with no START written", power_ups,
                       s_axis_tready, m_axis_tvalid));
      end
    end
  end

  always @(posedge clk_reg) begin
    if (reg_watch && reg_ack !== 1'b0 && !reg_req && !reg_missed) begin
      reg_missed = 1'b1;
      fail($sformatf("power-up %0d: reg_ack high with no request", power_ups));
    end
  end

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

  // unload beats against the reference
  always @(posedge clk) begin
    if (block_open && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      checks++;
      if (beats_out >= beats_due) begin
        fail($sformatf("power-up %0d: m_axis beat %0d taken, only %0d due", power_ups, beats_out, beats_due));
      end else if (m_axis_tdata !== output_beat(beats_out) ||
                   m_axis_tlast !== (beats_out % SYMBOL_BEATS == SYMBOL_BEATS - 1)) begin
        fail($sformatf("power-up %0d: m_axis beat %0d (column %0d) differs from the reference", power_ups, beats_out,
                       beats_out / SYMBOL_BEATS));
      end
      beats_out++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // register port

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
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
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("power-up %0d: register %s of 0x%03x not acknowledged in %0d clk_reg cycles", power_ups,
                       write ? "write" : "read", address, REG_TIMEOUT));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    #(REG_PERIOD * DRIVE_FRACTION);
    reg_req = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("power-up %0d: %s reads 0x%08x, expected 0x%08x", power_ups, what, value,
                                        expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // block

  // Draw a small full-rank block and take the expected symbols from the reference.
  function automatic void draw_block();
    int attempts = 0;
    do begin
      rows = random_range(1, BLOCK_ROWS);
      cols = random_range(1, rows);
      for (int r = 0; r < MAX_ROWS; r++) begin
        for (int j = 0; j < ROW_OCTETS; j++) begin
          work[r][j] = (r < rows) ? 8'(random_word()) : 8'h00;
          if (r < BLOCK_ROWS) block_in[r][j] = work[r][j];
        end
      end
      eliminate(rows, cols);
      attempts++;
    end while (deficient && attempts < 16);
    check(!deficient, "no full-rank block drawn");
    for (int c = 0; c < cols; c++) begin
      for (int i = 0; i < SYMBOL_OCTETS; i++) expect_symbol[c][i] = work[pivot[c]][COEF_OCTETS + i];
    end
  endfunction

  task automatic send_block();
    bit taken;
    int waited;
    @(posedge clk);
    #(CLK_PERIOD * DRIVE_FRACTION);
    for (int beat = 0; beat < rows * ROW_BEATS; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_beat(beat);
      s_axis_tlast = (beat % ROW_BEATS) == ROW_BEATS - 1;
      waited = 0;
      do begin
        @(posedge clk);
        taken = s_axis_tready === 1'b1;
        #(CLK_PERIOD * DRIVE_FRACTION);
        waited++;
        if (waited > BEAT_TIMEOUT) begin
          fail($sformatf("power-up %0d: load beat %0d not taken in %0d cycles", power_ups, beat, BEAT_TIMEOUT));
          finish_run();
        end
      end while (!taken);
      beats_in++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Write START, see that the core takes it, and run the block to DONE.
  task automatic run_block(output string outcome);
    logic [31:0] status;
    logic [31:0] cycles_value;
    logic [31:0] unused;
    int polls = 0;

    draw_block();
    reg_access(1'b1, ADDR_DIMS, {16'd0, cols[7:0], rows[7:0]}, unused);
    beats_in = 0;
    beats_out = 0;
    beats_due = cols * SYMBOL_BEATS;
    block_open = 1'b1;
    quiet_watch = 1'b0;
    reg_access(1'b1, ADDR_CTRL, 32'h1, unused);

    // taken: busy in the load with no beat offered yet
    reg_access(1'b0, ADDR_STATUS, 32'd0, status);
    check(status === STATUS_LOADING, $sformatf("power-up %0d: STATUS 0x%08x after the first START, expected 0x%08x",
                                               power_ups, status, STATUS_LOADING));

    send_block();
    do begin
      reg_access(1'b0, ADDR_STATUS, 32'd0, status);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("power-up %0d: no DONE in %0d polls, STATUS 0x%08x", power_ups, POLL_LIMIT, status));
        finish_run();
      end
    end while (status[1] !== 1'b1);
    reg_access(1'b0, ADDR_CYCLES, 32'd0, cycles_value);
    block_open = 1'b0;
    check(status === STATUS_DONE, $sformatf("power-up %0d: final STATUS 0x%08x, expected 0x%08x", power_ups, status,
                                            STATUS_DONE));
    check(beats_out == beats_due, $sformatf("power-up %0d: %0d of %0d beats unloaded", power_ups, beats_out,
                                            beats_due));
    check(cycles_value > 0 && cycles_value < 32'd10000, $sformatf("power-up %0d: CYCLES %0d after a %0d x %0d block",
                                                                  power_ups, cycles_value, rows, cols));
    outcome = $sformatf("%0d x %0d block, %0d beats in, %0d out, CYCLES %0d", rows, cols, beats_in, beats_out,
                        cycles_value);
  endtask

  // ---------------------------------------------------------------------------------------------
  // power-up

  // Give the register side and its crossing a power-on state, with the request standing, then pulse both
  // resets at their minimum lengths, rst_n first and released first.
  task automatic power_up(input real offset);
    realtime base;
    logic [1:0] kind;
    logic [7:0] rows_value;
    logic [7:0] cols_value;
    logic [1:0] state_value;
    logic [1:0] ack_stages;
    logic [1:0] reset_stages;
    logic [31:0] status;
    string outcome = "block skipped";

    // start on a clk_reg period boundary, 0.6 ns before a clk edge, as at time 0
    if ($realtime > 0) begin
      base = (real'($rtoi($realtime / REG_PERIOD)) + 1.0) * REG_PERIOD;
      #(base - $realtime);
    end
    errors_before = errors;
    quiet_missed = 1'b0;
    reg_watch = 1'b0;
    reg_missed = 1'b0;

    // draw the power-on payload and register side
    kind = chance(60) ? hdpc_pkg::KIND_START : 2'(random_word());
    rows_value = random_size();
    cols_value = random_size();
    state_value = 2'(random_word());
    ack_stages = 2'(random_word());

    // Hold the port's reset synchroniser idle in half the power-ups. Any other value resets the port before the
    // core leaves its reset, which hides what follows.
    reset_stages = chance(50) ? 2'b11 : 2'(random_word());
    if (kind == hdpc_pkg::KIND_START) begin
      stale_starts++;
      if (rows_value == 0 || cols_value == 0) stale_zero++;
      else if (rows_value > 128 || cols_value > 128) stale_large++;
      else stale_legal++;
    end

    // deposit it
    dut.u_regport.state = type(dut.u_regport.state)'(state_value);
    dut.u_regport.cross_req = 1'b1;
    dut.u_regport.cross_kind = kind;
    dut.u_regport.cross_rows = rows_value;
    dut.u_regport.cross_cols = cols_value;
    dut.u_regport.dims = 16'(random_word());
    dut.u_regport.dims_error = chance(50);
    dut.u_regport.reg_ack = chance(50);
    dut.u_regport.reg_rdata = random_word();
    dut.u_regport.u_ack_sync.first_stage = ack_stages[1];
    dut.u_regport.u_ack_sync.second_stage = ack_stages[0];
    dut.u_reg_reset.first_stage = reset_stages[1];
    dut.u_reg_reset.second_stage = reset_stages[0];
    #(0.01);
    check(dut.u_regport.cross_req === 1'b1 && dut.u_regport.cross_kind === kind &&
          dut.u_regport.cross_rows === rows_value && dut.u_regport.cross_cols === cols_value &&
          {dut.u_reg_reset.first_stage, dut.u_reg_reset.second_stage} === reset_stages,
          $sformatf("power-up %0d: power-on state not deposited", power_ups));
    #(CORE_FALL - 0.01);

    // pulse both resets, rst_reg_n falling `offset` ns after rst_n
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        #(offset);
        rst_reg_n = 1'b0;
        #(REG_RESET_CYCLES * REG_PERIOD);
        rst_reg_n = 1'b1;
      end

      // watch the core's ports once its reset has cleared them
      begin
        repeat (5) @(posedge clk);
        quiet_watch = 1'b1;
      end

      // Watch reg_ack from the edge after the one at which the port's reset acts. At that edge itself the
      // monitor may still see an acknowledge left by the power-on state.
      begin
        #(offset);
        repeat (4) @(posedge clk_reg);
        reg_watch = 1'b1;
      end
    join

    // let both internal resets end and any stale block show
    repeat (3) @(posedge clk_reg);
    repeat (SETTLE_CYCLES) @(posedge clk);
    check(quiet_watch && reg_watch, "port monitors not armed");

    // registers after the resets
    reg_access(1'b0, ADDR_STATUS, 32'd0, status);
    check(status === 32'h0, $sformatf("power-up %0d: STATUS 0x%08x after the resets, expected 0", power_ups, status));
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after the resets");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after the resets");

    // Skip the block after a miss, because the engine may be running one of its own. The next power-up resets it.
    if (errors == errors_before) run_block(outcome);
    quiet_watch = 1'b0;
    if (errors != errors_before) missed++;
    $display("%t power-up %0d: rst_reg_n %0.1f ns after rst_n; %s; STATUS 0x%08x; %s; %s", $realtime, power_ups,
             offset, $sformatf("port state %0d, reset stages %b, ack stages %b, request kind %0d, %0d x %0d",
                               state_value, reset_stages, ack_stages, kind, rows_value, cols_value),
             status, outcome, errors == errors_before ? "pass" : "FAIL");
    power_ups++;
  endtask

  // ---------------------------------------------------------------------------------------------
  // main sequence

  initial begin : main
    $timeformat(-9, 2, " ns", 12);

    // inputs at power-on, both resets high
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // run settings
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("draws=%d", draws)) draws = 16;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase)) reg_phase = CLK_PHASE;
    rng = longint'(seed);
    planned = OFFSETS * draws;
    $display("%t power-up run, seed %0d, clk %0.1f ns from %0.2f ns, clk_reg %0.1f ns from %0.2f ns, MUL_OCTETS %0d",
             $realtime, seed, CLK_PERIOD, CLK_PHASE, REG_PERIOD, reg_phase, hdpc_pkg::MUL_OCTETS);
    $display("%t %0d power-ups, rst_reg_n falling %0.1f to %0.1f ns after rst_n", $realtime, planned, OFFSET_FIRST,
             OFFSET_FIRST + OFFSET_STEP * (OFFSETS - 1));

    build_tables();
    fork
      run_core_clock();
      run_register_clock();
      begin
        #(POWER_UP_LIMIT * planned);
        fail($sformatf("watchdog: run exceeded %0.0f ns", POWER_UP_LIMIT * planned));
        finish_run();
      end
    join_none

    // each round sweeps every offset
    for (int n = 0; n < draws; n++) begin
      for (int k = 0; k < OFFSETS; k++) power_up(OFFSET_FIRST + OFFSET_STEP * k);
    end
    finish_run();
  end

endmodule
