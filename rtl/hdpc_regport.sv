// Register port in the clk_reg domain

module hdpc_regport
  import hdpc_pkg::*;
(
  input  logic clk_reg,
  input  logic rst_reg,

  // register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core
  output logic cross_req,
  (* fsm_encoding = "none" *) output logic [1:0] cross_kind,
  output logic [7:0] cross_rows,
  output logic [7:0] cross_cols,
  input  logic cross_ack,
  input  logic [31:0] cross_data
);

  typedef enum logic [1:0] {
    READY,
    REPLY,
    CROSS
  } state_t;

  state_t state;
  logic [15:0] dims;
  logic dims_error;
  logic ack_sync;
  logic [31:0] local_data;
  logic dims_legal;
  logic start_write;
  logic snapshot_read;

  hdpc_sync u_ack_sync (
    .clk(clk_reg),
    .rst(rst_reg),
    .async_in(cross_ack),
    .sync_out(ack_sync)
  );

  assign dims_legal = dims[7:0] != 8'd0 && dims[7:0] <= 8'd128 && dims[15:8] != 8'd0 && dims[15:8] <= 8'd128;
  assign start_write = reg_we && reg_addr == ADDR_CTRL && reg_wdata[0];
  assign snapshot_read = !reg_we && (reg_addr == ADDR_STATUS || reg_addr == ADDR_CYCLES);

  // read the registers held in this domain
  always_comb begin
    case (reg_addr)
      ADDR_ID: local_data = ID_VALUE;
      ADDR_DIMS: local_data = {16'd0, dims};
      default: local_data = 32'd0;
    endcase
  end

  // Serve one request at a time. START and snapshots wait for the core, and a new crossing waits until the
  // last acknowledge has fallen, while local registers answer at once.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      state <= READY;
      dims <= DIMS_RESET;
      dims_error <= 1'b0;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        READY: begin
          if (reg_req && !reg_ack) begin
            if (start_write && !dims_legal) begin
              dims_error <= 1'b1;
              state <= REPLY;
            end else if (start_write || snapshot_read) begin
              // wait for the handshake to be idle before the payload may change
              if (!ack_sync) begin
                state <= CROSS;
                cross_req <= 1'b1;
              end
            end else begin
              if (reg_we && reg_addr == ADDR_DIMS) begin
                dims <= reg_wdata[15:0];
              end
              state <= REPLY;
            end
          end
        end

        REPLY: begin
          reg_ack <= 1'b1;
          reg_rdata <= reg_we ? 32'd0 : local_data;
          state <= READY;
        end

        CROSS: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            if (reg_we) begin
              reg_rdata <= 32'd0;
            end else if (cross_kind == KIND_STATUS) begin
              reg_rdata <= {cross_data[31:5], dims_error, cross_data[3:0]};
            end else begin
              reg_rdata <= cross_data;
            end
            if (reg_we) begin
              dims_error <= 1'b0;
            end
            state <= READY;
          end
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // Hold the payload outside the reset, so that a reset during a handshake cannot change what the core copies.
  always_ff @(posedge clk_reg) begin
    if (state == READY && reg_req && !reg_ack && !ack_sync && !cross_req) begin
      cross_kind <= start_write ? KIND_START : ((reg_addr == ADDR_CYCLES) ? KIND_CYCLES : KIND_STATUS);
      cross_rows <= dims[7:0];
      cross_cols <= dims[15:8];
    end
  end

endmodule
