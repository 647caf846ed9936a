module cfg_fabric
  import vdfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             access_valid,
  input  logic [3:0]       access_target,
  input  logic             access_write,
  input  logic [10:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             answer_valid,
  output logic [2:0]       answer_status,
  output logic [31:0]      answer_rdata,

  output logic [7:0]       port_req_valid,
  output logic             port_req_write,
  output logic [10:0]      port_req_addr,
  output logic [31:0]      port_req_wdata,
  input  logic [7:0]       port_ack_valid,
  input  logic [7:0][2:0]  port_ack_status,
  input  logic [7:0][31:0] port_ack_rdata,

  output logic             top_req_valid,
  input  logic             top_ack_valid,
  input  logic [2:0]       top_ack_status,
  input  logic [31:0]      top_ack_rdata
);

  logic [3:0]  select;
  logic        port_answer_valid;
  logic [2:0]  port_answer_status;
  logic [31:0] port_answer_rdata;

  // request stage
  always_ff @(posedge clk)
    if (rst) begin
      port_req_valid <= '0;
      top_req_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++)
        port_req_valid[p] <= access_valid && access_target == 4'(p);
      top_req_valid <= access_valid && access_target == TARGET_TOP;
    end

  // one payload register serves the ports and the top registers, because
  // only the addressed one sees a request strobe
  always_ff @(posedge clk)
    if (rst)
      select <= 4'd0;
    else if (access_valid)
      select <= access_target;

  always_ff @(posedge clk)
    if (access_valid) begin
      port_req_write <= access_write;
      port_req_addr <= access_addr;
      port_req_wdata <= access_wdata;
    end

  // acknowledge stage
  always_ff @(posedge clk)
    if (rst)
      port_answer_valid <= 1'b0;
    else
      port_answer_valid <= !select[3] && port_ack_valid[select[2:0]];

  always_ff @(posedge clk) begin
    port_answer_status <= port_ack_status[select[2:0]];
    port_answer_rdata <= port_ack_rdata[select[2:0]];
  end

  assign answer_valid = port_answer_valid || top_ack_valid;
  assign answer_status = select[3] ? top_ack_status : port_answer_status;
  assign answer_rdata = select[3] ? top_ack_rdata : port_answer_rdata;

endmodule
