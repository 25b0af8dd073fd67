// Murun-HDPC engine top level

module hdpc_top
  import hdpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  // load stream
  input  logic [255:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,

  // unload stream
  output logic [255:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,

  // register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // scan: chains 0 to 7 thread the partitions, 8 and 10 are the spine's core chains, 9 the register port's
  input  logic scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic rst_sync;
  logic rst;
  logic [PAIRS-1:0] pair_rst_n;
  logic rst_reg;
  logic reg_rst_sync;
  logic cross_rst;
  logic cross_req;
  logic [1:0] cross_kind;
  logic [7:0] cross_rows;
  logic [7:0] cross_cols;
  logic cross_ack;
  logic [31:0] cross_data;
  logic start;
  logic [7:0] start_rows;
  logic [7:0] start_cols;
  logic load_start;
  logic [7:0] rows;
  logic load_done;
  logic load_error;
  logic issue_valid;
  logic [1:0] issue_op;
  logic [ROW_BITS-1:0] issue_row;
  logic [6:0] issue_column;
  logic [SLICES-1:0] cand_valid;
  logic [ROW_BITS-1:0] cand_row [SLICES];
  logic [7:0] coef_data [SLICES];
  logic [SLICES-1:0] coef_valid;
  logic [PAIRS-1:0] cmd_valid;
  logic [1:0] cmd_op [PAIRS];
  logic [ROW_BITS-1:0] cmd_row [PAIRS];
  logic [7:0] mul_data [PAIRS];
  logic [PAIRS-1:0] mul_valid;
  logic [PAIRS-1:0] ld_valid;
  logic [ROW_BITS-1:0] ld_row [PAIRS];
  logic [2:0] ld_sel [PAIRS];
  logic [255:0] ld_data [PAIRS];
  logic unload_hold;
  logic unload_valid;
  logic [ROW_BITS-1:0] unload_row;
  logic [1:0] unload_chunk;
  logic unload_start;
  logic beat_taken;
  logic [PAIRS-1:0] ul_req;
  logic [ROW_BITS-1:0] ul_row [PAIRS];
  logic [1:0] ul_chunk [PAIRS];
  logic [PAIRS-1:0] ul_hold;
  logic [PAIRS-1:0] ul_valid;
  logic [255:0] ul_data [PAIRS];
  logic [SLICES-1:0] slice_ul_valid;
  logic [127:0] slice_ul_data [SLICES];
  logic [SCAN_CHAINS-1:0] slice_scan_out [SLICES];
  logic busy;
  logic done;
  logic rank_deficient;
  logic [7:0] rank_column;
  logic load_error_flag;
  logic [1:0] phase;
  logic [31:0] solve_cycles;
  logic [31:0] status;

  // synchronise both resets in their own domains
  hdpc_reset_sync u_core_reset (
    .clk(clk),
    .pin_rst_n(rst_n),
    .rst(rst_sync)
  );

  hdpc_reset_sync u_reg_reset (
    .clk(clk_reg),
    .pin_rst_n(rst_reg_n),
    .rst(rst_reg)
  );

  // The core side of the register crossing is reset by either reset. Held by rst_reg_n too, it cannot take the
  // register side's request from before that side's reset when rst_n is released first.
  hdpc_reset_sync u_reg_reset_core (
    .clk(clk),
    .pin_rst_n(rst_reg_n),
    .rst(reg_rst_sync)
  );

  // distribute the core reset through one register for the spine and one for each pair
  always_ff @(posedge clk) begin
    rst <= rst_sync;
    cross_rst <= rst_sync || reg_rst_sync;
    pair_rst_n <= {PAIRS{!rst_sync}};
  end

  // register port and its crossing
  hdpc_regport u_regport (
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cross_req(cross_req),
    .cross_kind(cross_kind),
    .cross_rows(cross_rows),
    .cross_cols(cross_cols),
    .cross_ack(cross_ack),
    .cross_data(cross_data)
  );

  assign status = {14'd0, phase, rank_column, 3'd0, 1'b0, load_error_flag, rank_deficient, done, busy};

  hdpc_core_if u_core_if (
    .clk(clk),
    .rst(cross_rst),
    .cross_req(cross_req),
    .cross_kind(cross_kind),
    .cross_rows(cross_rows),
    .cross_cols(cross_cols),
    .cross_ack(cross_ack),
    .cross_data(cross_data),
    .start(start),
    .start_rows(start_rows),
    .start_cols(start_cols),
    .status(status),
    .solve_cycles(solve_cycles)
  );

  // pivot sequencer
  hdpc_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .start(start),
    .start_rows(start_rows),
    .start_cols(start_cols),
    .load_start(load_start),
    .rows(rows),
    .load_done(load_done),
    .load_error(load_error),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .cand_valid(cand_valid),
    .cand_row(cand_row),
    .unload_hold(unload_hold),
    .unload_valid(unload_valid),
    .unload_row(unload_row),
    .unload_chunk(unload_chunk),
    .unload_start(unload_start),
    .beat_taken(beat_taken),
    .busy(busy),
    .done(done),
    .rank_deficient(rank_deficient),
    .rank_column(rank_column),
    .load_error_flag(load_error_flag),
    .phase(phase),
    .solve_cycles(solve_cycles)
  );

  // column select and broadcast
  hdpc_colsel u_colsel (
    .clk(clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_row(cmd_row),
    .mul_data(mul_data),
    .mul_valid(mul_valid)
  );

  // load and unload chains
  hdpc_load_chain u_load_chain (
    .clk(clk),
    .rst(rst),
    .load_start(load_start),
    .rows(rows),
    .load_done(load_done),
    .load_error(load_error),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .ld_valid(ld_valid),
    .ld_row(ld_row),
    .ld_sel(ld_sel),
    .ld_data(ld_data)
  );

  hdpc_unload_chain u_unload_chain (
    .clk(clk),
    .rst(rst),
    .request_valid(unload_valid),
    .request_row(unload_row),
    .request_chunk(unload_chunk),
    .unload_start(unload_start),
    .hold_centre(unload_hold),
    .beat_taken(beat_taken),
    .ul_req(ul_req),
    .ul_row(ul_row),
    .ul_chunk(ul_chunk),
    .ul_hold(ul_hold),
    .ul_valid(ul_valid),
    .ul_data(ul_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast)
  );

  // join the halves of each pair; both partitions answer in the same cycle
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign ul_valid[pair] = slice_ul_valid[2*pair];
    assign ul_data[pair] = {slice_ul_data[2*pair+1], slice_ul_data[2*pair]};
  end

  // The partitions' chains are joined in the layout. Their outputs are held low outside shift, because the
  // chains end in the north pair and the south-bound wire to the ports would otherwise toggle with the logic.
  assign scan_out = {3'b000, slice_scan_out[SLICES-1] & {SCAN_CHAINS{scan_en}}};

  // partitions: pair j holds 2j (west) and 2j+1 (east)
  hdpc_slice u_slice_0 (
    .clk(clk),
    .rst_n(pair_rst_n[0]),
    .slice_id(3'd0),
    .coef_data(coef_data[0]),
    .coef_valid(coef_valid[0]),
    .cand_row(cand_row[0]),
    .cand_valid(cand_valid[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cmd_row(cmd_row[0]),
    .mul_data(mul_data[0]),
    .mul_valid(mul_valid[0]),
    .ld_valid(ld_valid[0]),
    .ld_row(ld_row[0]),
    .ld_sel(ld_sel[0]),
    .ld_data(ld_data[0][127:0]),
    .ul_req(ul_req[0]),
    .ul_row(ul_row[0]),
    .ul_chunk(ul_chunk[0]),
    .ul_hold(ul_hold[0]),
    .ul_data(slice_ul_data[0]),
    .ul_valid(slice_ul_valid[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS-1:0]),
    .scan_out(slice_scan_out[0])
  );

  hdpc_slice u_slice_1 (
    .clk(clk),
    .rst_n(pair_rst_n[0]),
    .slice_id(3'd1),
    .coef_data(coef_data[1]),
    .coef_valid(coef_valid[1]),
    .cand_row(cand_row[1]),
    .cand_valid(cand_valid[1]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cmd_row(cmd_row[0]),
    .mul_data(mul_data[0]),
    .mul_valid(mul_valid[0]),
    .ld_valid(ld_valid[0]),
    .ld_row(ld_row[0]),
    .ld_sel(ld_sel[0]),
    .ld_data(ld_data[0][255:128]),
    .ul_req(ul_req[0]),
    .ul_row(ul_row[0]),
    .ul_chunk(ul_chunk[0]),
    .ul_hold(ul_hold[0]),
    .ul_data(slice_ul_data[1]),
    .ul_valid(slice_ul_valid[1]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[0]),
    .scan_out(slice_scan_out[1])
  );

  hdpc_slice u_slice_2 (
    .clk(clk),
    .rst_n(pair_rst_n[1]),
    .slice_id(3'd2),
    .coef_data(coef_data[2]),
    .coef_valid(coef_valid[2]),
    .cand_row(cand_row[2]),
    .cand_valid(cand_valid[2]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1]),
    .cmd_row(cmd_row[1]),
    .mul_data(mul_data[1]),
    .mul_valid(mul_valid[1]),
    .ld_valid(ld_valid[1]),
    .ld_row(ld_row[1]),
    .ld_sel(ld_sel[1]),
    .ld_data(ld_data[1][127:0]),
    .ul_req(ul_req[1]),
    .ul_row(ul_row[1]),
    .ul_chunk(ul_chunk[1]),
    .ul_hold(ul_hold[1]),
    .ul_data(slice_ul_data[2]),
    .ul_valid(slice_ul_valid[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[1]),
    .scan_out(slice_scan_out[2])
  );

  hdpc_slice u_slice_3 (
    .clk(clk),
    .rst_n(pair_rst_n[1]),
    .slice_id(3'd3),
    .coef_data(coef_data[3]),
    .coef_valid(coef_valid[3]),
    .cand_row(cand_row[3]),
    .cand_valid(cand_valid[3]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1]),
    .cmd_row(cmd_row[1]),
    .mul_data(mul_data[1]),
    .mul_valid(mul_valid[1]),
    .ld_valid(ld_valid[1]),
    .ld_row(ld_row[1]),
    .ld_sel(ld_sel[1]),
    .ld_data(ld_data[1][255:128]),
    .ul_req(ul_req[1]),
    .ul_row(ul_row[1]),
    .ul_chunk(ul_chunk[1]),
    .ul_hold(ul_hold[1]),
    .ul_data(slice_ul_data[3]),
    .ul_valid(slice_ul_valid[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[2]),
    .scan_out(slice_scan_out[3])
  );

  hdpc_slice u_slice_4 (
    .clk(clk),
    .rst_n(pair_rst_n[2]),
    .slice_id(3'd4),
    .coef_data(coef_data[4]),
    .coef_valid(coef_valid[4]),
    .cand_row(cand_row[4]),
    .cand_valid(cand_valid[4]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2]),
    .cmd_row(cmd_row[2]),
    .mul_data(mul_data[2]),
    .mul_valid(mul_valid[2]),
    .ld_valid(ld_valid[2]),
    .ld_row(ld_row[2]),
    .ld_sel(ld_sel[2]),
    .ld_data(ld_data[2][127:0]),
    .ul_req(ul_req[2]),
    .ul_row(ul_row[2]),
    .ul_chunk(ul_chunk[2]),
    .ul_hold(ul_hold[2]),
    .ul_data(slice_ul_data[4]),
    .ul_valid(slice_ul_valid[4]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[3]),
    .scan_out(slice_scan_out[4])
  );

  hdpc_slice u_slice_5 (
    .clk(clk),
    .rst_n(pair_rst_n[2]),
    .slice_id(3'd5),
    .coef_data(coef_data[5]),
    .coef_valid(coef_valid[5]),
    .cand_row(cand_row[5]),
    .cand_valid(cand_valid[5]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2]),
    .cmd_row(cmd_row[2]),
    .mul_data(mul_data[2]),
    .mul_valid(mul_valid[2]),
    .ld_valid(ld_valid[2]),
    .ld_row(ld_row[2]),
    .ld_sel(ld_sel[2]),
    .ld_data(ld_data[2][255:128]),
    .ul_req(ul_req[2]),
    .ul_row(ul_row[2]),
    .ul_chunk(ul_chunk[2]),
    .ul_hold(ul_hold[2]),
    .ul_data(slice_ul_data[5]),
    .ul_valid(slice_ul_valid[5]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[4]),
    .scan_out(slice_scan_out[5])
  );

  hdpc_slice u_slice_6 (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .slice_id(3'd6),
    .coef_data(coef_data[6]),
    .coef_valid(coef_valid[6]),
    .cand_row(cand_row[6]),
    .cand_valid(cand_valid[6]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3]),
    .cmd_row(cmd_row[3]),
    .mul_data(mul_data[3]),
    .mul_valid(mul_valid[3]),
    .ld_valid(ld_valid[3]),
    .ld_row(ld_row[3]),
    .ld_sel(ld_sel[3]),
    .ld_data(ld_data[3][127:0]),
    .ul_req(ul_req[3]),
    .ul_row(ul_row[3]),
    .ul_chunk(ul_chunk[3]),
    .ul_hold(ul_hold[3]),
    .ul_data(slice_ul_data[6]),
    .ul_valid(slice_ul_valid[6]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[5]),
    .scan_out(slice_scan_out[6])
  );

  hdpc_slice u_slice_7 (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .slice_id(3'd7),
    .coef_data(coef_data[7]),
    .coef_valid(coef_valid[7]),
    .cand_row(cand_row[7]),
    .cand_valid(cand_valid[7]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3]),
    .cmd_row(cmd_row[3]),
    .mul_data(mul_data[3]),
    .mul_valid(mul_valid[3]),
    .ld_valid(ld_valid[3]),
    .ld_row(ld_row[3]),
    .ld_sel(ld_sel[3]),
    .ld_data(ld_data[3][255:128]),
    .ul_req(ul_req[3]),
    .ul_row(ul_row[3]),
    .ul_chunk(ul_chunk[3]),
    .ul_hold(ul_hold[3]),
    .ul_data(slice_ul_data[7]),
    .ul_valid(slice_ul_valid[7]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[6]),
    .scan_out(slice_scan_out[7])
  );

endmodule
