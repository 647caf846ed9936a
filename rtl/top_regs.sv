module top_regs
  import vdfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             req_valid,
  input  logic             req_write,
  input  logic [10:0]      req_addr,
  input  logic [8:0]       req_wdata,
  output logic             ack_valid,
  output logic [2:0]       ack_status,
  output logic [31:0]      ack_rdata,

  input  logic [7:0]       lpi_quiet,
  input  logic [7:0]       input_closed,
  input  logic [7:0][15:0] drop_count,

  output logic [3:0]       mse_window,
  output logic             mse_enable,
  output logic             mse_restart,
  output logic [4:0]       mse_read_pair,
  input  logic [31:0]      mse_read_data
);

  logic        window_legal;
  logic [2:0] status;
  logic [31:0] rdata;

  assign mse_read_pair = req_addr[4:0];
  assign window_legal = req_wdata[3:0] >= MSE_WINDOW_MIN && req_wdata[3:0] <= MSE_WINDOW_MAX;

  // decode
  always_comb begin
    status = STATUS_OK;
    rdata = '0;
    if (req_addr == ADDR_TOP_ID && !req_write)
      rdata = {24'd0, TOP_ID_CODE};
    else if (req_addr == ADDR_LPI_STATUS && !req_write)
      rdata = {16'd0, input_closed, lpi_quiet};
    else if (req_addr[10:3] == ADDR_DROP_COUNT_BASE[10:3] && !req_write)
      rdata = {16'd0, drop_count[req_addr[2:0]]};
    else if (req_addr == ADDR_MSE_CTRL && !req_write)
      rdata = {23'd0, mse_enable, 4'd0, mse_window};
    else if (req_addr == ADDR_MSE_CTRL && req_write && window_legal)
      rdata = '0;
    else if (req_addr[10:5] == ADDR_MSE_BASE[10:5] && !req_write)
      rdata = mse_read_data;
    else
      status = STATUS_ADDR;
  end

  // answer
  always_ff @(posedge clk)
    if (rst)
      ack_valid <= 1'b0;
    else
      ack_valid <= req_valid;

  always_ff @(posedge clk)
    if (req_valid) begin
      ack_status <= status;
      ack_rdata <= rdata;
    end

  // monitor control
  always_ff @(posedge clk)
    if (rst) begin
      mse_window <= MSE_WINDOW_RESET;
      mse_enable <= 1'b1;
      mse_restart <= 1'b0;
    end else begin
      mse_restart <= 1'b0;
      if (req_valid && req_write && req_addr == ADDR_MSE_CTRL && window_legal) begin
        mse_window <= req_wdata[3:0];
        mse_enable <= req_wdata[8];
        mse_restart <= 1'b1;
      end
    end

endmodule
