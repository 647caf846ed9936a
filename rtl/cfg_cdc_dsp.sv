module cfg_cdc_dsp (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic [3:0]  req_target,
  input  logic        req_write,
  input  logic [10:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        busy,
  output logic        ack,
  output logic [2:0]  ack_status,
  output logic [31:0] ack_rdata,

  output logic        access_valid,
  output logic [3:0]  access_target,
  output logic        access_write,
  output logic [10:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic [2:0]  answer_status,
  input  logic [31:0] answer_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // request fields, taken while req is up
  always_ff @(posedge clk)
    if (state == IDLE && req_sync) begin
      access_target <= req_target;
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end

  // answer fields, held while ack is up
  // Not reset, so that a DSP reset cannot change them under a management
  // half that samples them on a late ack.
  always_ff @(posedge clk)
    if (state == ACCESS && answer_valid) begin
      ack_status <= answer_status;
      ack_rdata <= answer_rdata;
    end

  // handshake
  // After a reset the request still up belongs to an abandoned access, so
  // the half waits for it to fall. busy stays up until the half is idle
  // again, which keeps busy and ack from changing in opposite directions.
  always_ff @(posedge clk)
    if (rst) begin
      state <= SETTLE;
      busy <= 1'b1;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        SETTLE:
          if (!req_sync) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        IDLE:
          if (req_sync) begin
            busy <= 1'b1;
            access_valid <= 1'b1;
            state <= ACCESS;
          end
        ACCESS:
          if (answer_valid) begin
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        ACKNOWLEDGE:
          if (!req_sync) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        default:
          state <= SETTLE;
      endcase
    end

endmodule
