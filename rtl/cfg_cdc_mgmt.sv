module cfg_cdc_mgmt
  import vdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        dsp_in_reset,

  input  logic        access_valid,
  input  logic [3:0]  access_target,
  input  logic        access_write,
  input  logic [10:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        answer_valid,
  output logic [2:0]  answer_status,
  output logic [31:0] answer_rdata,
  output logic        settled,

  output logic        req,
  output logic [3:0]  req_target,
  output logic        req_write,
  output logic [10:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        busy,
  input  logic        ack,
  input  logic [2:0]  ack_status,
  input  logic [31:0] ack_rdata,
  input  logic        settling,
  output logic        settle_ack
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST
  } state_t;

  state_t state;
  logic   busy_sync;
  logic   ack_sync;
  logic   settling_sync;
  logic   dsp_down;
  logic   crossing_idle;
  logic   idle_seen;
  logic   idle_after_reset;
  logic   take_answer;
  logic   refuse;

  sync_2ff u_busy_sync (
    .clk (clk),
    .d   (busy),
    .q   (busy_sync)
  );

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_settling_sync (
    .clk (clk),
    .d   (settling),
    .q   (settling_sync)
  );

  assign crossing_idle = !busy_sync && !ack_sync;

  // The DSP half counts as down from the reset seen at the pin until it has
  // settled, since the pin's synchronizer can release before that half is
  // ready or even before it has been reset.
  assign dsp_down = dsp_in_reset || settling_sync;

  // request fields
  // These are not reset, so a management reset cannot change them while the
  // DSP half may still be taking the request that was up.
  always_ff @(posedge clk)
    if (access_valid) begin
      req_target <= access_target;
      req_write <= access_write;
      req_addr <= access_addr;
      req_wdata <= access_wdata;
    end

  // handshake
  assign take_answer = state == REQUEST && ack_sync;
  assign refuse = dsp_down
                  && (state == WAIT || (state == IDLE && access_valid) || (state == REQUEST && !ack_sync));

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= take_answer || refuse;
      case (state)
        IDLE:
          if (access_valid && !dsp_down)
            state <= WAIT;
        WAIT:
          if (dsp_down) begin
            state <= IDLE;
          end else if (crossing_idle) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        REQUEST:
          if (ack_sync || dsp_down) begin
            req <= 1'b0;
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end

  // an answer that has crossed wins over a reset seen in the same cycle
  always_ff @(posedge clk)
    if (take_answer) begin
      answer_status <= ack_status;
      answer_rdata <= ack_rdata;
    end else if (refuse) begin
      answer_status <= STATUS_RESET;
      answer_rdata <= '0;
    end

  // idle after reset
  // New words are taken during a DSP reset, whose accesses are refused, and
  // again once the crossing has been seen idle after either reset. Two idle
  // samples in a row are asked for because busy of a request taken just
  // before a reset can reach the synchronizer one cycle late. The engine
  // registers ready, so one word can still be taken in the cycle after a DSP
  // reset ends, and its accesses then wait for the idle crossing.
  always_ff @(posedge clk)
    if (rst) begin
      idle_seen <= 1'b0;
      idle_after_reset <= 1'b0;
    end else begin
      idle_seen <= crossing_idle;
      if (dsp_down)
        idle_after_reset <= 1'b0;
      else if (idle_seen && crossing_idle)
        idle_after_reset <= 1'b1;
    end

  assign settled = idle_after_reset || dsp_down;

  // settling answered
  // Raised a cycle after req is down, so that the DSP half sees req low
  // whenever it sees this high.
  always_ff @(posedge clk)
    if (rst)
      settle_ack <= 1'b0;
    else
      settle_ack <= settling_sync && !req;

endmodule
