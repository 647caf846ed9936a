module cfg_engine
  import vdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        settled,

  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [31:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  output logic        access_valid,
  output logic [3:0]  access_target,
  output logic        access_write,
  output logic [10:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic [2:0]  answer_status,
  input  logic [31:0] answer_rdata
);

  localparam int BUFFER_WORDS = PACKET_MAX_LENGTH + 2;

  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    RESPOND,
    DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [31:0] buffer [BUFFER_WORDS];
  logic [3:0]  fill;
  logic [3:0]  fill_next;
  logic [3:0]  position;
  logic [3:0]  position_next;
  logic        hunting;
  logic [3:0]  target;
  logic        write;
  logic [3:0]  length;
  logic [10:0] address;
  logic [3:0]  last_position;
  logic [15:0] crc;
  logic [9:0]  wait_cycles;
  logic [3:0]  discard;
  logic        issued;
  logic [31:0] read_data [PACKET_MAX_LENGTH];

  logic [3:0]  response_target;
  logic        response_write;
  logic [3:0]  response_count;
  logic [2:0]  response_status;
  logic [23:0] response_fields;
  logic [7:0]  response_check;
  logic [3:0]  tx_step;
  logic [31:0] tx_word;
  logic [15:0] tx_crc;
  logic [15:0] tx_crc_next;

  logic        replaying;
  logic [31:0] buffered;
  logic [31:0] word;
  logic        word_present;
  logic [7:0]  word_check;
  logic        header_ok;
  logic [15:0] word_crc;

  logic        start_packet;
  logic        skip_word;
  logic        header_error;
  logic        take_word;
  logic        crc_good;
  logic        crc_error;
  logic        timeout;
  logic        append;
  logic        shift;
  logic        access_done;
  logic        access_last;
  logic        access_failed;
  logic        tx_load;
  logic        tx_finished;

  // word at the parser
  // Words left in the buffer after an error are parsed again before new
  // words are taken, so the parser reads the buffer until it catches up.
  assign replaying = position != fill;

  // a position past the buffer never occurs and reads 0
  always_comb begin
    buffered = '0;
    for (int i = 0; i < BUFFER_WORDS; i++)
      if (position == 4'(i))
        buffered = buffer[i];
  end

  assign word = replaying ? buffered : rx_data;
  assign word_present = state == RECEIVE && (replaying || (rx_valid && rx_ready));

  crc8 u_header_check (
    .data    (word[31:8]),
    .crc_out (word_check)
  );

  assign header_ok = word[31:28] == PACKET_SYNC
                     && word[7:0] == word_check
                     && word[27:24] <= TARGET_TOP
                     && word[22:19] != 4'd0
                     && word[22:19] <= 4'(PACKET_MAX_LENGTH);

  crc16 u_packet_crc (
    .crc_in  (position == 4'd0 ? CRC16_INIT : crc),
    .data    (word),
    .crc_out (word_crc)
  );

  assign last_position = write ? length + 4'd1 : 4'd1;

  // parsing
  always_comb begin
    start_packet = 1'b0;
    skip_word = 1'b0;
    header_error = 1'b0;
    take_word = 1'b0;
    crc_good = 1'b0;
    crc_error = 1'b0;
    timeout = 1'b0;
    if (word_present) begin
      if (position == 4'd0) begin
        if (header_ok)
          start_packet = 1'b1;
        else if (hunting)
          skip_word = 1'b1;
        else
          header_error = 1'b1;
      end else if (position == last_position) begin
        if (word == {16'd0, crc})
          crc_good = 1'b1;
        else
          crc_error = 1'b1;
      end else begin
        take_word = 1'b1;
      end
    end else if (state == RECEIVE && position != 4'd0) begin
      timeout = wait_cycles == 10'(PACKET_TIMEOUT_CYCLES - 1);
    end
  end

  assign append = word_present && !replaying && !skip_word && !header_error;

  // execution
  assign access_done = state == EXECUTE && issued && answer_valid;
  assign access_failed = answer_status != STATUS_OK;
  assign access_last = position == length;

  // response words
  assign response_fields = {PACKET_SYNC, response_target, response_write, response_count, response_status, 8'd0};

  crc8 u_response_check (
    .data    (response_fields),
    .crc_out (response_check)
  );

  always_comb
    if (tx_step == 4'd0)
      tx_word = {response_fields, response_check};
    else if (tx_step <= response_count)
      tx_word = read_data[3'(tx_step - 4'd1)];
    else
      tx_word = {16'd0, tx_crc};

  crc16 u_response_crc (
    .crc_in  (tx_step == 4'd0 ? CRC16_INIT : tx_crc),
    .data    (tx_word),
    .crc_out (tx_crc_next)
  );

  assign tx_load = state == RESPOND && (tx_step == 4'd0 || (tx_valid && tx_ready && !tx_finished));
  assign tx_finished = tx_step == response_count + 4'd2;

  // next state
  always_comb begin
    state_next = state;
    position_next = position;
    fill_next = fill;
    shift = 1'b0;
    case (state)
      RECEIVE: begin
        if (append)
          fill_next = fill + 4'd1;
        if (start_packet || take_word)
          position_next = position + 4'd1;
        if (skip_word && replaying) begin
          shift = 1'b1;
          fill_next = fill - 4'd1;
        end
        if (crc_good) begin
          position_next = 4'd1;
          state_next = EXECUTE;
        end
        if (header_error || crc_error || timeout)
          state_next = RESPOND;
      end
      EXECUTE:
        if (access_done) begin
          if (access_failed || access_last)
            state_next = RESPOND;
          else
            position_next = position + 4'd1;
        end
      RESPOND:
        if (tx_valid && tx_ready && tx_finished)
          state_next = DISCARD;
      DISCARD: begin
        position_next = 4'd0;
        if (discard == 4'd0) begin
          state_next = RECEIVE;
        end else if (discard == fill) begin
          fill_next = 4'd0;
          state_next = RECEIVE;
        end else begin
          shift = 1'b1;
          fill_next = fill - 4'd1;
        end
      end
      default:
        state_next = RECEIVE;
    endcase
  end

  // control registers
  always_ff @(posedge clk)
    if (rst) begin
      state <= RECEIVE;
      position <= 4'd0;
      fill <= 4'd0;
      hunting <= 1'b0;
      rx_ready <= 1'b0;
      issued <= 1'b0;
      access_valid <= 1'b0;
      tx_valid <= 1'b0;
      tx_step <= 4'd0;
      wait_cycles <= 10'd0;
    end else begin
      state <= state_next;
      position <= position_next;
      fill <= fill_next;
      rx_ready <= settled && state_next == RECEIVE && position_next == fill_next;

      if (start_packet)
        hunting <= 1'b0;
      if (header_error || crc_error || timeout)
        hunting <= 1'b1;

      if (state != RECEIVE || word_present)
        wait_cycles <= 10'd0;
      else if (position != 4'd0)
        wait_cycles <= wait_cycles + 10'd1;

      access_valid <= state == EXECUTE && !issued;
      if (state == EXECUTE && !issued)
        issued <= 1'b1;
      if (access_done)
        issued <= 1'b0;

      if (tx_load) begin
        tx_valid <= 1'b1;
        tx_step <= tx_step + 4'd1;
      end else if (tx_valid && tx_ready && tx_finished) begin
        tx_valid <= 1'b0;
        tx_step <= 4'd0;
      end
    end

  // word buffer
  // A shift leaves the last entry beyond the fill, so it may take any value.
  always_ff @(posedge clk)
    for (int i = 0; i < BUFFER_WORDS; i++)
      if (shift)
        buffer[i] <= buffer[(i + 1) % BUFFER_WORDS];
      else if (append && fill == 4'(i))
        buffer[i] <= rx_data;

  // packet fields and check
  always_ff @(posedge clk) begin
    if (start_packet) begin
      target <= word[27:24];
      write <= word[23];
      length <= word[22:19];
      address <= word[18:8];
    end
    if (start_packet || take_word)
      crc <= word_crc;
  end

  // accesses
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !issued) begin
      access_target <= target;
      access_write <= write;
      access_addr <= address + 11'(position - 4'd1);
      access_wdata <= word;
    end
    if (access_done && !write)
      read_data[3'(position - 4'd1)] <= answer_rdata;
  end

  // response fields
  always_ff @(posedge clk) begin
    if (header_error) begin
      response_target <= 4'd0;
      response_write <= 1'b0;
      response_count <= 4'd0;
      response_status <= STATUS_HEADER;
      discard <= replaying ? 4'd1 : 4'd0;
    end
    if (crc_error || timeout) begin
      response_target <= target;
      response_write <= write;
      response_count <= 4'd0;
      response_status <= crc_error ? STATUS_CRC : STATUS_TIMEOUT;
      discard <= 4'd1;
    end
    if (access_done && (access_failed || access_last)) begin
      response_target <= target;
      response_write <= write;
      response_status <= answer_status;
      discard <= last_position + 4'd1;
      if (write)
        response_count <= 4'd0;
      else if (access_failed)
        response_count <= position - 4'd1;
      else
        response_count <= position;
    end
    if (state == DISCARD && discard != 4'd0 && discard != fill)
      discard <= discard - 4'd1;
  end

  // response stream
  always_ff @(posedge clk)
    if (tx_load) begin
      tx_data <= tx_word;
      tx_crc <= tx_crc_next;
    end

endmodule
