module port_regs
  import vdfe_pkg::*;
#(
  parameter int NUM_TAPS = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [10:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_ack_valid,
  output logic [2:0]  cfg_ack_status,
  output logic [31:0] cfg_ack_rdata,
  output logic        active,

  output logic        set_start,
  output logic [2:0]  set_index,
  input  logic        set_pending,
  input  logic        set_reading,
  input  logic [2:0]  active_set,
  input  logic        set_read,
  input  logic [6:0]  set_read_address,
  input  logic [15:0] switch_count,
  input  logic [31:0] symbol_count,

  output logic        capture_start,
  output logic        capture_read,
  output logic [7:0]  capture_read_address,
  input  logic        capture_running,
  input  logic        capture_done,
  input  logic        capture_ended_by_idle,
  input  logic        capture_none_since_reset,
  input  logic [8:0]  capture_words,
  input  logic [63:0] capture_read_data,

  output logic        coef_enable,
  output logic        coef_write,
  output logic [6:0]  coef_address,
  output logic [63:0] coef_write_data,
  input  logic [63:0] coef_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACCESS,
    READ
  } state_t;

  state_t state;
  state_t next_state;
  logic request;
  logic write;
  logic [10:0] address;
  logic [31:0] write_data;
  logic [31:0] holding;
  logic holding_load;
  logic answer;
  logic [2:0] answer_status;
  logic [31:0] answer_data;
  logic in_registers;
  logic in_coef;
  logic in_capture;
  logic [63:0] memory_word;

  // request capture
  always_ff @(posedge clk)
    if (rst)
      request <= 1'b0;
    else
      request <= cfg_req_valid;

  always_ff @(posedge clk)
    if (cfg_req_valid) begin
      write <= cfg_req_write;
      address <= cfg_req_addr;
      write_data <= cfg_req_wdata;
    end

  // address decode
  assign in_registers = address[10:3] == ADDR_PORT_ID[10:3];
  assign in_coef = address[10:8] == ADDR_COEF_BASE[10:8];
  assign in_capture = address[10:9] == ADDR_CAP_BASE[10:9];
  assign set_index = write_data[2:0];

  assign memory_word = in_capture ? capture_read_data : coef_read_data;

  // access sequence
  always_comb begin
    next_state = state;
    answer = 1'b0;
    answer_status = STATUS_OK;
    answer_data = '0;
    holding_load = 1'b0;
    set_start = 1'b0;
    capture_start = 1'b0;

    case (state)
      IDLE:
        if (request) begin
          answer = 1'b1;
          answer_status = STATUS_ADDR;
          if (in_registers)
            case (address[2:0])
              ADDR_PORT_ID[2:0]:
                if (!write) begin
                  answer_status = STATUS_OK;
                  answer_data = {20'd0, 4'(NUM_TAPS), PORT_ID_CODE};
                end
              ADDR_SET_SWITCH[2:0]:
                if (write && set_index < 3'(SET_COUNT)) begin
                  if (set_pending)
                    answer_status = STATUS_BUSY;
                  else begin
                    answer_status = STATUS_OK;
                    set_start = 1'b1;
                  end
                end
              ADDR_SET_STATUS[2:0]:
                if (!write) begin
                  answer_status = STATUS_OK;
                  answer_data = {switch_count, 12'd0, set_pending, active_set};
                end
              ADDR_CAPTURE_START[2:0]:
                if (write) begin
                  if (capture_running)
                    answer_status = STATUS_BUSY;
                  else begin
                    answer_status = STATUS_OK;
                    capture_start = 1'b1;
                  end
                end
              ADDR_CAPTURE_STATUS[2:0]:
                if (!write) begin
                  answer_status = STATUS_OK;
                  answer_data = {7'd0, capture_words, 12'd0, capture_none_since_reset, capture_ended_by_idle, capture_done, capture_running};
                end
              ADDR_SYMBOL_COUNT[2:0]:
                if (!write) begin
                  answer_status = STATUS_OK;
                  answer_data = symbol_count;
                end
              default: ;
            endcase
          else if (in_coef) begin
            if (write && !address[0]) begin
              answer_status = STATUS_OK;
              holding_load = 1'b1;
            end else begin
              answer = 1'b0;
              next_state = set_reading ? WAIT : ACCESS;
            end
          end else if (in_capture && !write) begin
            if (capture_running)
              answer_status = STATUS_BUSY;
            else begin
              answer = 1'b0;
              next_state = ACCESS;
            end
          end
        end
      WAIT:
        if (!set_reading)
          next_state = ACCESS;
      ACCESS:
        if (write) begin
          answer = 1'b1;
          next_state = IDLE;
        end else
          next_state = READ;
      READ: begin
        answer = 1'b1;
        answer_data = address[0] ? memory_word[63:32] : memory_word[31:0];
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk)
    if (rst)
      state <= IDLE;
    else
      state <= next_state;

  always_ff @(posedge clk)
    if (rst)
      holding <= '0;
    else if (holding_load)
      holding <= write_data;

  // acknowledge
  always_ff @(posedge clk)
    if (rst) begin
      cfg_ack_valid <= 1'b0;
      cfg_ack_status <= STATUS_OK;
      cfg_ack_rdata <= '0;
    end else begin
      cfg_ack_valid <= answer;
      cfg_ack_status <= answer_status;
      cfg_ack_rdata <= answer_data;
    end

  assign active = request || state != IDLE || cfg_ack_valid;

  // memory ports
  // set reads never meet an access here, because a request that finds a set
  // read running waits in WAIT
  assign coef_enable = set_read || state == ACCESS && in_coef;
  assign coef_write = state == ACCESS && in_coef && write;
  assign coef_address = set_read ? set_read_address : address[7:1];
  assign coef_write_data = {write_data, holding};

  assign capture_read = state == ACCESS && in_capture;
  assign capture_read_address = address[8:1];

endmodule
