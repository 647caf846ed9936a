module cfg_cdc_dsp (
  input  logic        clk,
  input  logic        rst,
  input  logic        mgmt_in_reset,

  input  logic        req,
  input  logic [3:0]  req_target,
  input  logic        req_write,
  input  logic [10:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        busy,
  output logic        ack,
  output logic [2:0]  ack_status,
  output logic [31:0] ack_rdata,
  output logic        settling,
  input  logic        settle_ack,

  output logic        access_valid,
  output logic [3:0]  access_target,
  output logic        access_write,
  output logic [10:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic [2:0]  answer_status,
  input  logic [31:0] answer_rdata
);

  typedef enum logic [2:0] {
    CLEAR,
    SETTLE,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   settle_ack_sync;
  logic   req_seen;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_settle_ack_sync (
    .clk (clk),
    .d   (settle_ack),
    .q   (settle_ack_sync)
  );

  // a management half in reset may hold any request, so none is taken
  assign req_seen = req_sync && !mgmt_in_reset;

  // request fields, taken while req is up
  always_ff @(posedge clk)
    if (state == IDLE && req_seen) begin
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
  // After a reset the half takes no request until the management half has
  // answered settling with settle_ack, because a request raised before that
  // half saw the reset belongs to an abandoned access. An acknowledgement
  // left from an earlier reset must fall first. busy stays up until the
  // half is idle again, which keeps busy and ack from changing in opposite
  // directions.
  always_ff @(posedge clk)
    if (rst) begin
      state <= CLEAR;
      busy <= 1'b1;
      ack <= 1'b0;
      settling <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        CLEAR:
          if (!settle_ack_sync) begin
            settling <= 1'b1;
            state <= SETTLE;
          end
        SETTLE:
          if (settle_ack_sync && !req_sync && !mgmt_in_reset) begin
            settling <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        IDLE:
          if (req_seen) begin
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
          state <= CLEAR;
      endcase
    end

endmodule
