// Reset window and latency testbench

`timescale 1ns / 1ps

module reset_windows_tb;

  import hdpc_tb_pkg::*;

  localparam real REG_PERIOD = 4.0;
  localparam real REG_START = 0.6;
  localparam real CLK_START = 0.3;
  localparam real DRIVE_FRACTION = 0.2;
  localparam real PHASE_STEP = 0.37;
  localparam int MAX_ERRORS = 200;
  localparam int ROW_BEATS = 20;
  localparam int SYMBOL_BEATS = 16;
  localparam int BEAT_OCTETS = 32;

  // documented figures
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_CORE_CYCLES = 10;
  localparam int LOCAL_LATENCY = 2;
  localparam int RATED_LATENCY_LOW = 5;
  localparam int RATED_LATENCY_HIGH = 6;
  localparam int LATENCY_REG_CYCLES = 5;
  localparam int LATENCY_CORE_CYCLES = 10;
  localparam int WINDOW_CORE_CYCLES = 4;
  localparam int WINDOW_REG_CYCLES = 3;

  // CYCLES of a 128 x 128 block, about 16,500
  localparam int SOLVE_CYCLES_LOW = 15675;
  localparam int SOLVE_CYCLES_HIGH = 17325;

  // sweeps
  localparam int OFFSETS = 24;
  localparam int LATENCY_PHASES = 16;
  localparam int FALL_CYCLES = 4;
  localparam int READ_LEAD_FIRST = 8;
  localparam int READ_LEAD_LAST = 18;
  localparam int CORE_PHASES = 4;
  localparam int SHORT_HOLD = 8;
  localparam int LONG_HOLD = 30;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_DIMS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4844_5043;
  localparam logic [31:0] DIMS_RESET = 32'h0000_8080;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0000;
  localparam logic [31:0] STATUS_LOADING = 32'h0001_0001;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;

  // access kinds for the latency tally
  localparam int KIND_START_TAKEN = 0;
  localparam int KIND_START_IGNORED = 1;
  localparam int KIND_STATUS = 2;
  localparam int KIND_CYCLES = 3;
  localparam int KIND_LOCAL = 4;
  localparam int KINDS = 5;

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
  string test_name;
  real clk_period;
  real reg_reset_hold;
  real reg_reset_minimum;
  bit below_minimum;
  longint unsigned rng;

  // verdict
  bit finished = 1'b0;
  int errors = 0;
  longint checks = 0;
  int trials = 0;
  int planned = 0;
  string summary = "";

  // edges and port history
  realtime reg_edge_time = 0;
  realtime ack_rise_time = -1;
  realtime ready_rise_time = -1;
  bit req_at_edge = 1'b0;
  bit ack_last = 1'b0;
  bit watch_ports = 1'b0;
  bit quiet_reg = 1'b0;

  // register transfer in flight
  realtime drive_edge = 0;
  realtime present_time = 0;
  bit abandon = 1'b0;

  // timed waits and clock shifts
  int wait_id = 0;
  bit timed_out = 1'b0;
  real clk_stretch = 0.0;

  // latency tally in clk_reg cycles
  string kind_names [KINDS] = '{"START taken", "START ignored", "STATUS", "CYCLES", "local"};
  int latency_low [KINDS];
  int latency_high [KINDS];
  int latency_count [KINDS];

  // block for the full run
  logic [7:0] block_in [MAX_ROWS][ROW_OCTETS];
  logic [7:0] expect_symbol [MAX_ROWS][SYMBOL_OCTETS];
  bit block_open = 1'b0;
  int beats_out = 0;
  int beats_due = 0;
  int beat_errors = 0;

  // ---------------------------------------------------------------------------------------------
  // verdict and random numbers

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%t summary: %0d of %0d trials run, %0d checks, %0d errors; %s", $realtime, trials, planned, checks,
             errors, summary);
    if (errors == 0 && checks > 0 && trials == planned) begin
      $display("RESET WINDOWS PASS");
      $finish;
    end else begin
      $display("RESET WINDOWS FAIL");
      $fatal(1, "reset window run failed");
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

  // Pick between two strings in a function, because a conditional operator on two literals pads the shorter one.
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic real larger(real a, real b);
    return a > b ? a : b;
  endfunction

  function automatic int cycles_of(realtime span);
    return $rtoi(span / REG_PERIOD + 0.5);
  endfunction

  function automatic void tally(int kind, int latency);
    if (latency_count[kind] == 0 || latency < latency_low[kind]) latency_low[kind] = latency;
    if (latency_count[kind] == 0 || latency > latency_high[kind]) latency_high[kind] = latency;
    latency_count[kind]++;
  endfunction

  function automatic string tally_text(int kind);
    if (latency_count[kind] == 0) return $sformatf("%s none", kind_names[kind]);
    return $sformatf("%s %0d to %0d (%0d)", kind_names[kind], latency_low[kind], latency_high[kind],
                     latency_count[kind]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  // A stretch lengthens one low phase of clk, which moves its edges against clk_reg.
  task automatic run_core_clock();
    real stretch;
    clk = 1'b0;
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      stretch = clk_stretch;
      clk_stretch = 0.0;
      #(clk_period / 2.0 + stretch);
    end
  endtask

  task automatic run_register_clock();
    clk_reg = 1'b0;
    #(REG_START);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  task automatic shift_core_clock(input real amount);
    clk_stretch = amount;
    repeat (2) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // port monitors

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    req_at_edge = reg_req === 1'b1;
  end

  always @(posedge reg_ack) ack_rise_time = $realtime;

  always @(posedge s_axis_tready) ready_rise_time = $realtime;

  // one acknowledge cycle per transfer, never without a request or inside the register port's reset
  always @(negedge clk_reg) begin
    if (watch_ports) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack is %b", reg_ack));
      end else if (reg_ack === 1'b1) begin
        checks++;
        if (!req_at_edge) fail("reg_ack high with no request");
        else if (ack_last) fail("reg_ack high for two cycles");
        if (quiet_reg) fail("reg_ack high while the register port is in reset");
        if (!ack_last && ack_rise_time != reg_edge_time) begin
          fail($sformatf("reg_ack rose at %t, off the clk_reg edge at %t", ack_rise_time, reg_edge_time));
        end
      end
      ack_last = reg_ack === 1'b1;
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

  // Check unload beats in the middle of the cycle, where the outputs of the last edge stand until the next one.
  always @(negedge clk) begin
    if (watch_ports) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        checks++;
        if (!block_open || beats_out >= beats_due) begin
          fail($sformatf("m_axis beat %0d offered with %0d due", beats_out, block_open ? beats_due : 0));
        end else if (m_axis_tdata !== output_beat(beats_out) ||
                     m_axis_tlast !== (beats_out % SYMBOL_BEATS == SYMBOL_BEATS - 1)) begin
          beat_errors++;
          fail($sformatf("m_axis beat %0d (column %0d) differs from the reference", beats_out,
                         beats_out / SYMBOL_BEATS));
        end
        beats_out++;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // register port

  // Raise a request `gap` clk_reg cycles after the last edge. With a gap of 0 the request follows the one just
  // acknowledged, in the cycle after its acknowledge.
  task automatic present(input bit write, input logic [11:0] address, input logic [31:0] data, input int gap = 1);
    if (gap == 0) begin
      drive_edge = reg_edge_time;
    end else begin
      repeat (gap) @(posedge clk_reg);
      drive_edge = $realtime;
      #(REG_PERIOD * DRIVE_FRACTION);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    present_time = $realtime;
  endtask

  // Sample reg_ack in the middle of each clk_reg cycle, and drop the request after the edge that completes the
  // transfer unless the next one follows at once. A reset that sets abandon drops it unanswered.
  task automatic await_ack(input real limit, output bit acked, output logic [31:0] value, output realtime ack_edge,
                           input bit keep = 1'b0);
    realtime deadline = $realtime + limit;
    acked = 1'b0;
    value = 'x;
    ack_edge = -1;
    while (!acked && !abandon && $realtime < deadline) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        value = reg_rdata;
        ack_edge = reg_edge_time;
      end
    end
    if (acked) begin
      @(posedge clk_reg);
      #(REG_PERIOD * DRIVE_FRACTION);
    end
    if (!acked || !keep) begin
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end
  endtask

  function automatic real access_limit();
    return 100.0 * REG_PERIOD + 100.0 * clk_period;
  endfunction

  // Make one transfer and give its latency in clk_reg cycles from the edge before the request was raised.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value, output int latency, input int gap = 1, input bit keep = 1'b0);
    bit acked;
    realtime ack_edge;
    present(write, address, data, gap);
    await_ack(access_limit(), acked, value, ack_edge, keep);
    if (!acked) begin
      fail($sformatf("register %s of 0x%03x not acknowledged in %0.0f ns", choose(write, "write", "read"), address,
                     access_limit()));
      finish_run();
    end
    latency = cycles_of(ack_edge - drive_edge);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int latency;
    access(1'b0, address, 32'd0, value, latency);
    check(value === expected, $sformatf("%s reads 0x%08x, expected 0x%08x", what, value, expected));
  endtask

  function automatic real latency_bound();
    return LATENCY_REG_CYCLES * REG_PERIOD + LATENCY_CORE_CYCLES * clk_period;
  endfunction

  function automatic int latency_bound_cycles();
    return $rtoi(latency_bound() / REG_PERIOD + 0.001);
  endfunction

  // Check a START, STATUS or CYCLES latency against the bound at any clocks and at the rated ones.
  function automatic void check_core_latency(int kind, int latency, string what);
    tally(kind, latency);
    check(latency * REG_PERIOD <= latency_bound() + 0.001,
          $sformatf("%s acknowledged %0d clk_reg cycles (%0.1f ns) after it was first sampled, beyond %0.1f ns",
                    what, latency, latency * REG_PERIOD, latency_bound()));
    if (clk_period == 1.0 && REG_PERIOD == 4.0) begin
      check(latency >= RATED_LATENCY_LOW && latency <= RATED_LATENCY_HIGH,
            $sformatf("%s acknowledged %0d cycles after it was first sampled, expected %0d or %0d at the rated clocks",
                      what, latency, RATED_LATENCY_LOW, RATED_LATENCY_HIGH));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic reset_both();
    real hold = larger(CORE_RESET_CYCLES * clk_period, reg_reset_minimum);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(hold);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk);
    repeat (3) @(posedge clk_reg);
  endtask

  task automatic reset_core();
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Wait for s_axis_tready, giving up after `limit` ns.
  task automatic wait_ready(input real limit, output bit seen);
    int id;
    wait_id++;
    id = wait_id;
    timed_out = 1'b0;
    fork
      begin
        #(limit);
        if (wait_id == id) timed_out = 1'b1;
      end
    join_none
    wait (s_axis_tready === 1'b1 || timed_out);
    seen = s_axis_tready === 1'b1;
    wait_id++;
  endtask

  // ---------------------------------------------------------------------------------------------
  // block

  function automatic void draw_block(int rows, int cols);
    int attempts = 0;
    do begin
      for (int r = 0; r < MAX_ROWS; r++) begin
        for (int j = 0; j < ROW_OCTETS; j++) begin
          work[r][j] = (r < rows) ? 8'(random_word()) : 8'h00;
          block_in[r][j] = work[r][j];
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

  // Offer `count` load beats from the first and count the cycles in which one waited.
  task automatic send_beats(input int count, output int stalls);
    bit ready;
    stalls = 0;
    @(posedge clk);
    #(clk_period * DRIVE_FRACTION);
    for (int beat = 0; beat < count; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_beat(beat);
      s_axis_tlast = (beat % ROW_BEATS) == ROW_BEATS - 1;
      forever begin
        @(negedge clk);
        ready = s_axis_tready === 1'b1;
        @(posedge clk);
        #(clk_period * DRIVE_FRACTION);
        if (ready) break;
        stalls++;
        if (stalls > 100) begin
          fail($sformatf("load beat %0d not taken in 100 cycles", beat));
          beat = count;
          break;
        end
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Load, solve and unload the drawn 128 x 128 block after its START was taken.
  task automatic finish_full_block(output string outcome);
    logic [31:0] status;
    logic [31:0] cycles_value;
    int stalls;
    int latency;
    int waited = 0;
    beats_out = 0;
    beats_due = MAX_ROWS * SYMBOL_BEATS;
    beat_errors = 0;
    block_open = 1'b1;
    send_beats(MAX_ROWS * ROW_BEATS, stalls);
    check(stalls == 0, $sformatf("full block: %0d load cycles waited", stalls));
    while (beats_out < beats_due && waited < 2 * SOLVE_CYCLES_HIGH + beats_due) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    block_open = 1'b0;
    check(beats_out == beats_due, $sformatf("full block: %0d of %0d beats unloaded", beats_out, beats_due));
    expect_register(ADDR_STATUS, STATUS_DONE, "full block: STATUS after the unload");
    access(1'b0, ADDR_CYCLES, 32'd0, cycles_value, latency);
    check(cycles_value >= SOLVE_CYCLES_LOW && cycles_value <= SOLVE_CYCLES_HIGH,
          $sformatf("full block: CYCLES %0d, expected about 16,500", cycles_value));
    outcome = $sformatf("128 x 128 block unloaded, %0d of %0d beats, %0d differ, CYCLES %0d", beats_out, beats_due,
                        beat_errors, cycles_value);
  endtask

  // ---------------------------------------------------------------------------------------------
  // rst_reg_n while a read is in flight, then a START in the first cycle after it

  int reads_before = 0;
  int reads_first_edge = 0;
  int reads_second_edge = 0;
  int reads_dropped = 0;
  int starts_taken = 0;
  int starts_unanswered = 0;
  int starts_empty = 0;
  int starts_odd = 0;
  real start_delay_low = 0;
  real start_delay_high = 0;
  string full_block_outcome = "full block not run";

  task automatic reg_reset_trial(input int index, input real offset, input bit cycles_read, input bit full_block);
    logic [11:0] address = cycles_read ? ADDR_CYCLES : ADDR_STATUS;
    logic [31:0] value;
    logic [31:0] status;
    bit read_acked;
    bit start_acked;
    realtime read_ack_edge;
    realtime start_ack_edge;
    realtime fall_time;
    realtime first_edge;
    realtime second_edge;
    realtime rise_time;
    realtime start_time;
    real start_delay;
    int stalls = 0;
    int latency;
    bit ready_first;
    string read_outcome;
    string start_outcome;
    int errors_before = errors;
    int taken_before = starts_taken;

    // start clean at a new clk phase
    shift_core_clock(clk_period * PHASE_STEP);
    reset_both();
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after both resets");
    expect_register(ADDR_DIMS, DIMS_RESET, "DIMS after both resets");

    // present the read and pull rst_reg_n `offset` ns later
    present(1'b0, address, 32'd0);
    abandon = 1'b0;
    fork
      begin
        #(offset);
        rst_reg_n = 1'b0;
        fall_time = $realtime;
        @(posedge clk_reg);
        first_edge = $realtime;
        @(posedge clk_reg);
        second_edge = $realtime;

        // The port's reset starts at the second edge and holds its flops from the third, so an acknowledge may
        // still rise at the second.
        @(posedge clk_reg);
        abandon = 1'b1;
        quiet_reg = 1'b1;
        if (fall_time + reg_reset_hold > $realtime) #(fall_time + reg_reset_hold - $realtime);
        rst_reg_n = 1'b1;
        rise_time = $realtime;
      end
      await_ack(access_limit(), read_acked, value, read_ack_edge);
    join
    abandon = 1'b0;
    if (read_acked) begin
      check(value === 32'd0, $sformatf("trial %0d: %s read 0x%08x before the reset, expected 0", index,
                                       choose(cycles_read, "CYCLES", "STATUS"), value));
      if (read_ack_edge < fall_time) begin
        reads_before++;
        read_outcome = $sformatf("read acknowledged %0.1f ns before the fall", fall_time - read_ack_edge);
      end else begin
        if (read_ack_edge == first_edge) reads_first_edge++;
        else reads_second_edge++;
        read_outcome = $sformatf("read acknowledged at the %s clk_reg edge after the fall, %0.1f ns after it",
                                 choose(read_ack_edge == first_edge, "first", "second"), read_ack_edge - fall_time);
      end
    end else begin
      reads_dropped++;
      read_outcome = "read dropped";
    end

    // START with the reset value of DIMS in the first clk_reg cycle after the rise
    ready_rise_time = -1;
    present(1'b1, ADDR_CTRL, 32'h1);
    start_time = present_time;
    quiet_reg = 1'b0;
    await_ack(access_limit(), start_acked, value, start_ack_edge);
    ready_first = ready_rise_time > start_time && ready_rise_time <= start_ack_edge;
    access(1'b0, ADDR_STATUS, 32'd0, status, latency);

    if (start_acked && status === STATUS_LOADING && ready_first) begin
      starts_taken++;
      start_delay = start_ack_edge - rise_time;
      if (starts_taken == 1 || start_delay < start_delay_low) start_delay_low = start_delay;
      if (starts_taken == 1 || start_delay > start_delay_high) start_delay_high = start_delay;
      start_outcome = $sformatf("START acknowledged %0.1f ns after the rise and taken", start_delay);
      if (full_block) begin
        finish_full_block(full_block_outcome);
        start_outcome = {start_outcome, "; ", full_block_outcome};
      end else begin
        send_beats(ROW_BEATS, stalls);
        check(stalls == 0, $sformatf("trial %0d: %0d load cycles waited in the first row", index, stalls));
        start_outcome = {start_outcome, $sformatf(", first row loaded with %0d waits", stalls)};
      end
    end else begin
      if (!start_acked) begin
        starts_unanswered++;
        start_outcome = "START LOST, not acknowledged";
      end else if (status === STATUS_IDLE && ready_rise_time < start_time) begin
        starts_empty++;
        start_outcome = "START LOST, acknowledged with no block";
      end else begin
        starts_odd++;
        start_outcome = $sformatf("START acknowledged, s_axis_tready %s, STATUS 0x%08x",
                                  choose(ready_first, "before the acknowledge", "not before the acknowledge"), status);
      end
    end
    if (!below_minimum) begin
      check(starts_taken > taken_before,
            $sformatf("trial %0d: %s after rst_reg_n held %0.1f ns from %0.1f ns into the %s read", index,
                      start_outcome, reg_reset_hold, offset, choose(cycles_read, "CYCLES", "STATUS")));
    end

    $display("%t trial %0d: %s read, rst_reg_n low %0.1f ns from %0.1f ns after it; %s; %s; STATUS 0x%08x; %s",
             $realtime, index, choose(cycles_read, "CYCLES", "STATUS"), reg_reset_hold, offset, read_outcome,
             start_outcome, status, choose(errors == errors_before, "pass", "FAIL"));
    trials++;
  endtask

  task automatic test_reg_reset();
    real span = (LATENCY_REG_CYCLES + 1) * REG_PERIOD + LATENCY_CORE_CYCLES * clk_period;
    int index = 0;
    planned = 2 * OFFSETS;
    draw_block(MAX_ROWS, MAX_ROWS);
    $display("%t rst_reg_n held %0.1f ns (minimum %0.1f ns%s), %0d offsets from 0 to %0.1f ns into a read", $realtime,
             reg_reset_hold, reg_reset_minimum, choose(below_minimum, ", below it, misses counted only", ""), OFFSETS,
             span);
    for (int k = 0; k < OFFSETS; k++) begin
      for (int read = 0; read < 2; read++) begin
        reg_reset_trial(index, span * (real'(k) + 0.5) / OFFSETS, read == 1, index == 0);
        index++;
      end
    end
    summary = $sformatf("%s; reads acknowledged before the fall %0d, at the first clk_reg edge after it %0d, ",
                        choose(below_minimum, "below the minimum", "at the minimum"), reads_before, reads_first_edge);
    summary = {summary, $sformatf("at the second %0d, dropped %0d; ", reads_second_edge, reads_dropped)};
    summary = {summary, $sformatf("STARTs taken %0d of %0d, %0d lost unanswered, %0d lost answered with no block, ",
                                  starts_taken, planned, starts_unanswered, starts_empty)};
    summary = {summary, $sformatf("%0d other; START acknowledged %0.1f to %0.1f ns after the rise; %s", starts_odd,
                                  start_delay_low, start_delay_high, full_block_outcome)};
  endtask

  // ---------------------------------------------------------------------------------------------
  // acknowledge window at rst_n

  real window;
  int answered_before = 0;
  int answered_late = 0;
  real early_low = 0;
  real early_high = 0;
  int early_count = 0;
  real after_low = 0;
  real after_high = 0;
  int after_count = 0;

  function automatic void note_early(real delay);
    if (early_count == 0 || delay < early_low) early_low = delay;
    if (early_count == 0 || delay > early_high) early_high = delay;
    early_count++;
  endfunction

  function automatic void note_after(real delay);
    if (after_count == 0 || delay < after_low) after_low = delay;
    if (after_count == 0 || delay > after_high) after_high = delay;
    after_count++;
  endfunction

  // Hold rst_n low for `hold` cycles from now and check that s_axis_tready is low by the end.
  task automatic pulse_core_reset(input int hold, output realtime fall_time, output realtime rise_time);
    rst_n = 1'b0;
    fall_time = $realtime;
    #(hold * clk_period);
    check(s_axis_tready === 1'b0, $sformatf("s_axis_tready %b at the end of rst_n", s_axis_tready));
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  // A START taken by the core, then rst_n `lead` cycles after s_axis_tready rose.
  task automatic start_window_trial(input int index, input int lead, input real fraction, input int hold);
    logic [31:0] value;
    logic [31:0] status;
    bit acked;
    bit seen;
    realtime ack_edge;
    realtime fall_time = -1;
    realtime rise_time = -1;
    real delay;
    string outcome;
    int errors_before = errors;
    int latency;

    shift_core_clock(clk_period * PHASE_STEP);
    reset_core();
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS before the START");
    ready_rise_time = -1;
    present(1'b1, ADDR_CTRL, 32'h1);
    fork
      await_ack(access_limit(), acked, value, ack_edge);
      begin
        wait_ready(access_limit(), seen);
        if (seen) begin
          #((lead + fraction) * clk_period);
          pulse_core_reset(hold, fall_time, rise_time);
        end
      end
    join
    repeat (4) @(posedge clk);
    repeat (2) @(posedge clk_reg);
    access(1'b0, ADDR_STATUS, 32'd0, status, latency);

    delay = ack_edge - fall_time;
    if (!seen) begin
      fail($sformatf("trial %0d: START not taken, s_axis_tready stayed low", index));
      outcome = "START not taken";
    end else if (!acked) begin
      fail($sformatf("trial %0d: START not acknowledged", index));
      outcome = "START not acknowledged";
    end else begin
      outcome = classify(index, "START", delay, ack_edge, rise_time, status === STATUS_IDLE,
                         status === STATUS_LOADING && ready_rise_time > rise_time && ready_rise_time <= ack_edge);
    end
    check(status === STATUS_IDLE || status === STATUS_LOADING,
          $sformatf("trial %0d: STATUS 0x%08x after the reset", index, status));
    $display("%t trial %0d: START, rst_n low %0d cycles from %0.1f cycles after s_axis_tready rose; %s; %s; %s",
             $realtime, index, hold, lead + fraction, outcome, $sformatf("STATUS after 0x%08x", status),
             choose(errors == errors_before, "pass", "FAIL"));
    trials++;
  endtask

  // A STATUS read while the block loads, then rst_n `lead` cycles after it was presented.
  task automatic read_window_trial(input int index, input real lead, input int hold);
    logic [31:0] value;
    logic [31:0] status;
    bit acked;
    realtime ack_edge;
    realtime fall_time;
    realtime rise_time;
    real delay;
    string outcome;
    int errors_before = errors;
    int latency;

    shift_core_clock(clk_period * PHASE_STEP);
    reset_core();
    access(1'b1, ADDR_CTRL, 32'h1, value, latency);
    expect_register(ADDR_STATUS, STATUS_LOADING, "STATUS after the START");
    present(1'b0, ADDR_STATUS, 32'd0);
    fork
      await_ack(access_limit(), acked, value, ack_edge);
      begin
        #(lead * clk_period);
        pulse_core_reset(hold, fall_time, rise_time);
      end
    join
    repeat (4) @(posedge clk);
    repeat (2) @(posedge clk_reg);
    access(1'b0, ADDR_STATUS, 32'd0, status, latency);

    delay = ack_edge - fall_time;
    if (!acked) begin
      fail($sformatf("trial %0d: STATUS read not acknowledged", index));
      outcome = "STATUS read not acknowledged";
    end else begin
      outcome = classify(index, "STATUS read", delay, ack_edge, rise_time, value === STATUS_LOADING,
                         value === STATUS_IDLE);
      outcome = {outcome, $sformatf(" with 0x%08x", value)};
    end
    check(status === STATUS_IDLE, $sformatf("trial %0d: STATUS 0x%08x after the reset, expected 0", index, status));
    $display("%t trial %0d: STATUS read, rst_n low %0d cycles from %0.1f cycles after it; %s; STATUS after 0x%08x; %s",
             $realtime, index, hold, lead, outcome, status, choose(errors == errors_before, "pass", "FAIL"));
    trials++;
  endtask

  // Sort an acknowledge into answered before the reset, which must come inside the window, or after it.
  function automatic string classify(int index, string what, real delay, realtime ack_edge, realtime rise_time,
                                     bit before_reset, bit after_reset);
    checks++;
    if (before_reset) begin
      if (delay < 0) begin
        answered_before++;
        return $sformatf("%s acknowledged %0.1f ns before the fall", what, -delay);
      end
      note_early(delay);
      if (delay <= window + 0.001) begin
        return $sformatf("%s acknowledged %0.1f ns after the fall, answered before it", what, delay);
      end
      answered_late++;
      fail($sformatf("trial %0d: %s answered before rst_n but acknowledged %0.1f ns after its fall, beyond %0.1f ns",
                     index, what, delay, window));
      return $sformatf("%s acknowledged %0.1f ns after the fall, LATE", what, delay);
    end
    if (after_reset && ack_edge > rise_time) begin
      note_after(ack_edge - rise_time);
      return $sformatf("%s acknowledged %0.1f ns after the fall, served after the reset", what, delay);
    end
    fail($sformatf("trial %0d: %s acknowledged %0.1f ns after the fall with the wrong outcome", index, what, delay));
    return $sformatf("%s acknowledged %0.1f ns after the fall, WRONG", what, delay);
  endfunction

  // Give the tally of one sweep and clear it for the next.
  function automatic string window_text();
    string text;
    text = $sformatf("%0d answered before the reset, %0d of them acknowledged before the fall; ",
                     early_count + answered_before, answered_before);
    text = {text, $sformatf("reg_ack rising %0.1f to %0.1f ns after the fall, completing by %0.1f ns; ", early_low,
                            early_high, early_high + REG_PERIOD)};
    text = {text, $sformatf("%0d served after the reset", after_count)};
    if (after_count > 0) text = {text, $sformatf(", %0.1f to %0.1f ns after the rise", after_low, after_high)};
    early_count = 0;
    after_count = 0;
    answered_before = 0;
    return text;
  endfunction

  task automatic test_core_reset();
    int index = 0;
    int holds [2] = '{SHORT_HOLD, LONG_HOLD};
    real fractions [2] = '{0.1, 0.6};
    string start_text;
    planned = CORE_PHASES * FALL_CYCLES * 2 * 2 + CORE_PHASES * (2 * (READ_LEAD_LAST - READ_LEAD_FIRST) + 1) * 2;
    window = WINDOW_CORE_CYCLES * clk_period + WINDOW_REG_CYCLES * REG_PERIOD;
    $display("%t acknowledge window at rst_n: %0d clk and %0d clk_reg cycles (%0.1f ns)", $realtime,
             WINDOW_CORE_CYCLES, WINDOW_REG_CYCLES, window);
    reset_both();

    // START taken, then rst_n
    for (int p = 0; p < CORE_PHASES; p++) begin
      for (int lead = 0; lead < FALL_CYCLES; lead++) begin
        foreach (holds[h]) begin
          foreach (fractions[f]) begin
            start_window_trial(index, lead, fractions[f], holds[h]);
            index++;
          end
        end
      end
    end
    start_text = {"START: ", window_text()};

    // STATUS read in flight, then rst_n
    for (int p = 0; p < CORE_PHASES; p++) begin
      for (int step = 0; step <= 2 * (READ_LEAD_LAST - READ_LEAD_FIRST); step++) begin
        foreach (holds[h]) begin
          read_window_trial(index, READ_LEAD_FIRST + 0.5 * step, holds[h]);
          index++;
        end
      end
    end
    summary = $sformatf("window %0.1f ns; %s; STATUS: %s; %0d late", window, start_text, window_text(), answered_late);
  endtask

  // ---------------------------------------------------------------------------------------------
  // latency

  task automatic latency_access(input int kind, input bit write, input logic [11:0] address,
                                input logic [31:0] data, input logic [31:0] expected, input string what,
                                input int gap, input bit keep, output int latency);
    logic [31:0] value;
    access(write, address, data, value, latency, gap, keep);
    check(value === expected, $sformatf("%s reads 0x%08x, expected 0x%08x", what, value, expected));
    if (kind == KIND_LOCAL) begin
      tally(kind, latency);
      check(latency == LOCAL_LATENCY, $sformatf("%s acknowledged %0d cycles after it was first sampled, expected %0d",
                                                what, latency, LOCAL_LATENCY));
    end else begin
      check_core_latency(kind, latency, what);
    end
  endtask

  // Each phase makes the same nine accesses, with 0 to 3 idle cycles before each. A gap of 0 presents the access
  // in the cycle after the last acknowledge.
  task automatic test_latency();
    int latencies [9];
    int gaps [9];
    real phase;
    realtime register_edge;
    string gap_text;
    planned = LATENCY_PHASES;
    $display("%t latency bound %0d clk_reg and %0d clk cycles (%0.1f ns, %0d clk_reg cycles)%s", $realtime,
             LATENCY_REG_CYCLES, LATENCY_CORE_CYCLES, latency_bound(), latency_bound_cycles(),
             choose(clk_period == 1.0, $sformatf(", %0d or %0d at the rated clocks", RATED_LATENCY_LOW,
                                                 RATED_LATENCY_HIGH), ""));
    reset_both();
    for (int p = 0; p < LATENCY_PHASES; p++) begin
      int errors_before = errors;

      // move clk against clk_reg and idle the core
      shift_core_clock(clk_period / LATENCY_PHASES);
      @(posedge clk_reg);
      register_edge = $realtime;
      @(posedge clk);
      phase = $realtime - register_edge;
      reset_core();

      // draw the gaps, the first after the reset at least 1
      gap_text = "";
      foreach (gaps[i]) begin
        gaps[i] = (p + 3 * i) % 4;
        if (i == 0 && gaps[i] == 0) gaps[i] = 1;
        gap_text = {gap_text, $sformatf("%0d", gaps[i])};
      end

      latency_access(KIND_STATUS, 1'b0, ADDR_STATUS, 32'd0, STATUS_IDLE, "STATUS idle", gaps[0], gaps[1] == 0,
                     latencies[0]);
      latency_access(KIND_CYCLES, 1'b0, ADDR_CYCLES, 32'd0, 32'd0, "CYCLES idle", gaps[1], gaps[2] == 0,
                     latencies[1]);
      ready_rise_time = -1;
      latency_access(KIND_START_TAKEN, 1'b1, ADDR_CTRL, 32'h1, 32'd0, "START idle", gaps[2], gaps[3] == 0,
                     latencies[2]);
      check(ready_rise_time > drive_edge && ready_rise_time <= drive_edge + latencies[2] * REG_PERIOD,
            "s_axis_tready did not rise before the START was acknowledged");
      latency_access(KIND_STATUS, 1'b0, ADDR_STATUS, 32'd0, STATUS_LOADING, "STATUS loading", gaps[3], gaps[4] == 0,
                     latencies[3]);
      latency_access(KIND_START_IGNORED, 1'b1, ADDR_CTRL, 32'h1, 32'd0, "START busy", gaps[4], gaps[5] == 0,
                     latencies[4]);
      latency_access(KIND_STATUS, 1'b0, ADDR_STATUS, 32'd0, STATUS_LOADING, "STATUS after START busy", gaps[5],
                     gaps[6] == 0, latencies[5]);
      latency_access(KIND_CYCLES, 1'b0, ADDR_CYCLES, 32'd0, 32'd0, "CYCLES loading", gaps[6], gaps[7] == 0,
                     latencies[6]);
      latency_access(KIND_LOCAL, 1'b1, ADDR_DIMS, DIMS_RESET, 32'd0, "DIMS write", gaps[7], gaps[8] == 0,
                     latencies[7]);
      latency_access(KIND_LOCAL, 1'b0, ADDR_ID, 32'd0, ID_VALUE, "ID", gaps[8], 1'b0, latencies[8]);
      $display("%t phase %0d, clk edge %0.2f ns after a clk_reg edge, gaps %s: %s; %s", $realtime, p, phase, gap_text,
               $sformatf("STATUS %0d, CYCLES %0d, START %0d, STATUS %0d, START busy %0d, STATUS %0d, CYCLES %0d, %s",
                         latencies[0], latencies[1], latencies[2], latencies[3], latencies[4], latencies[5],
                         latencies[6], $sformatf("DIMS %0d, ID %0d", latencies[7], latencies[8])),
               choose(errors == errors_before, "pass", "FAIL"));
      trials++;
    end
    summary = $sformatf("latency in clk_reg cycles, bound %0d: %s, %s, %s, %s, %s", latency_bound_cycles(),
                        tally_text(KIND_START_TAKEN), tally_text(KIND_START_IGNORED), tally_text(KIND_STATUS),
                        tally_text(KIND_CYCLES), tally_text(KIND_LOCAL));
  endtask

  // ---------------------------------------------------------------------------------------------
  // main sequence

  initial begin : main
    real limit;
    $timeformat(-9, 1, " ns", 12);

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("clk_ns=%f", clk_period)) clk_period = 1.0;
    reg_reset_minimum = larger(REG_RESET_REG_CYCLES * REG_PERIOD, REG_RESET_CORE_CYCLES * clk_period);
    if (!$value$plusargs("reg_reset_ns=%f", reg_reset_hold)) reg_reset_hold = reg_reset_minimum;
    below_minimum = reg_reset_hold < reg_reset_minimum - 0.001;
    rng = 64'd7;
    $display("%t reset window run %s, clk %0.1f ns, clk_reg %0.1f ns, MUL_OCTETS %0d", $realtime, test_name,
             clk_period, REG_PERIOD, hdpc_pkg::MUL_OCTETS);

    build_tables();
    limit = 200000.0 * (REG_PERIOD + clk_period) + 40000.0 * clk_period;
    fork
      run_core_clock();
      run_register_clock();
      begin
        #(limit);
        fail($sformatf("watchdog: run exceeded %0.0f ns", limit));
        finish_run();
      end
    join_none

    // power on with both resets
    reset_both();
    watch_ports = 1'b1;

    case (test_name)
      "latency": test_latency();
      "reg_reset": test_reg_reset();
      "core_reset": test_core_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
