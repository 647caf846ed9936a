`timescale 1ns/1ps

module vdfe_tb;

  localparam int PORTS = 8;
  localparam int SLOTS = 4;
  localparam int SLOT_LINES = 8192;
  localparam int LOG_DEPTH = 8192;
  localparam int FLIGHT_DEPTH = 64;
  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_LATE_START = 100.0;
  localparam real DSP_RELEASE_EARLY = 20.0;

  localparam int LATENCY = 12;
  localparam int QUIET_BOUND = 24;
  localparam int WAKE_CYCLES = 8;
  localparam int RESET_HOLD = 4;
  localparam int TIMEOUT_CYCLES = 1024;
  localparam int VECTOR_TAPS = 10;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_ADDR = 3'd2;
  localparam logic [2:0] STATUS_RESET = 3'd3;
  localparam logic [2:0] STATUS_HEADER = 3'd4;
  localparam logic [2:0] STATUS_CRC = 3'd5;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd6;

  localparam logic [3:0] TOP = 4'd8;

  localparam logic [10:0] PORT_ID = 11'h000;
  localparam logic [10:0] SET_SWITCH = 11'h001;
  localparam logic [10:0] SET_STATUS = 11'h002;
  localparam logic [10:0] CAPTURE_START = 11'h003;
  localparam logic [10:0] CAPTURE_STATUS = 11'h004;
  localparam logic [10:0] SYMBOL_COUNT = 11'h005;
  localparam logic [10:0] COEF = 11'h200;
  localparam logic [10:0] CAP = 11'h400;

  localparam logic [10:0] TOP_ID = 11'h000;
  localparam logic [10:0] LPI_STATUS = 11'h001;
  localparam logic [10:0] DROP_COUNT = 11'h008;
  localparam logic [10:0] MSE_CTRL = 11'h010;
  localparam logic [10:0] MSE = 11'h020;

  localparam int CHECK_OFF = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_SUFFIX = 2;
  localparam int CHECK_PLAIN = 3;

  // clocks
  real dsp_period = 1.111;
  logic dsp_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  // the high phase is rounded down to a picosecond and the low phase takes the rest, so the period is exact.
  // A run may change dsp_period between cycles.
  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", dsp_period))
      dsp_period = 1.111;
    forever begin
      high_time = $floor(dsp_period * 500.0) / 1000.0;
      #(dsp_period - high_time) dsp_clk = 1'b1;
      #(high_time) dsp_clk = 1'b0;
    end
  end

  // odd phase so that the two clocks never line up
  bit mgmt_clock_late = 1'b0;

  initial begin
    #1.37;
    if (mgmt_clock_late)
      #(MGMT_LATE_START - 1.37);
    forever #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
  end

  int dsp_cycle = 0;
  int mgmt_cycle = 0;

  always @(posedge dsp_clk)
    dsp_cycle <= dsp_cycle + 1;

  always @(posedge mgmt_clk)
    mgmt_cycle <= mgmt_cycle + 1;

  // design under test
  logic dsp_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [7:0] sym_valid = '0;
  logic [47:0] sym_data [PORTS] = '{default: '0};
  wire [7:0] dec_valid;
  wire [63:0] dec_data [PORTS];
  logic [31:0] cfg_rx_data = '0;
  logic cfg_rx_valid = 1'b0;
  wire cfg_rx_ready;
  wire [31:0] cfg_tx_data;
  wire cfg_tx_valid;
  logic cfg_tx_ready = 1'b1;
  logic [7:0] lpi_req = '0;
  wire [7:0] lpi_quiet;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  vdfe_top dut (
    .dsp_clk(dsp_clk),
    .mgmt_clk(mgmt_clk),
    .dsp_rst_n(dsp_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .sym0_valid(sym_valid[0]),
    .sym0_data(sym_data[0]),
    .sym1_valid(sym_valid[1]),
    .sym1_data(sym_data[1]),
    .sym2_valid(sym_valid[2]),
    .sym2_data(sym_data[2]),
    .sym3_valid(sym_valid[3]),
    .sym3_data(sym_data[3]),
    .sym4_valid(sym_valid[4]),
    .sym4_data(sym_data[4]),
    .sym5_valid(sym_valid[5]),
    .sym5_data(sym_data[5]),
    .sym6_valid(sym_valid[6]),
    .sym6_data(sym_data[6]),
    .sym7_valid(sym_valid[7]),
    .sym7_data(sym_data[7]),
    .dec0_valid(dec_valid[0]),
    .dec0_data(dec_data[0]),
    .dec1_valid(dec_valid[1]),
    .dec1_data(dec_data[1]),
    .dec2_valid(dec_valid[2]),
    .dec2_data(dec_data[2]),
    .dec3_valid(dec_valid[3]),
    .dec3_data(dec_data[3]),
    .dec4_valid(dec_valid[4]),
    .dec4_data(dec_data[4]),
    .dec5_valid(dec_valid[5]),
    .dec5_data(dec_data[5]),
    .dec6_valid(dec_valid[6]),
    .dec6_data(dec_data[6]),
    .dec7_valid(dec_valid[7]),
    .dec7_data(dec_data[7]),
    .cfg_rx_data(cfg_rx_data),
    .cfg_rx_valid(cfg_rx_valid),
    .cfg_rx_ready(cfg_rx_ready),
    .cfg_tx_data(cfg_tx_data),
    .cfg_tx_valid(cfg_tx_valid),
    .cfg_tx_ready(cfg_tx_ready),
    .lpi_req(lpi_req),
    .lpi_quiet(lpi_quiet),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "";
  int failures = 0;
  int watchdog_cycles = 200000;

  task automatic end_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
      $error("bench run %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (%0.3f ns, dsp cycle %0d, mgmt cycle %0d)", test_name, message, $realtime, dsp_cycle, mgmt_cycle);
    if (failures >= 16)
      end_run();
  endtask

  always @(posedge dsp_clk) begin
    if (dsp_cycle >= watchdog_cycles) begin
      fail("watchdog expired");
      end_run();
    end
  end

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_mgmt(input int cycles);
    repeat (cycles) @(negedge mgmt_clk);
  endtask

  // check codes
  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ bits[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(input logic [15:0] start, input logic [31:0] word);
    logic [15:0] crc;
    crc = start;
    for (int i = 31; i >= 0; i--) begin
      if (crc[15] ^ word[i])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [31:0] header_word(input logic [3:0] target, input logic write, input int length, input logic [10:0] address);
    logic [31:0] word;
    word = {4'hA, target, write, 4'(length), address, 8'h00};
    word[7:0] = crc8(word[31:8]);
    return word;
  endfunction

  // management clock driver
  logic [31:0] rx_queue [$];
  int rx_taken = 0;
  int rx_last_taken_cycle = 0;
  bit rx_ready_seen = 1'b0;
  bit tx_valid_seen = 1'b0;
  logic [31:0] tx_data_seen = '0;
  int tx_stall = 0;
  logic [15:0] tx_lfsr = 16'hACE1;
  bit mgmt_judge = 1'b0;
  bit tx_forbidden = 1'b0;
  int mgmt_reset_edges = 0;

  typedef struct packed {
    logic [31:0] header;
    logic [255:0] data;
    logic [31:0] cycle;
  } response_t;

  response_t responses [$];
  logic [31:0] tx_log [$];
  int tx_state = 0;
  int tx_index = 0;
  logic [31:0] tx_header = '0;
  logic [255:0] tx_words = '0;
  logic [15:0] tx_crc = '0;
  bit tx_header_pending = 1'b0;
  int tx_header_cycle = 0;

  function automatic string status_name(input logic [2:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_BUSY: return "BUSY";
      STATUS_ADDR: return "ADDR";
      STATUS_RESET: return "RESET";
      STATUS_HEADER: return "HEADER";
      STATUS_CRC: return "CRC";
      STATUS_TIMEOUT: return "TIMEOUT";
      default: return "ILLEGAL";
    endcase
  endfunction

  task automatic receive_word(input logic [31:0] word);
    response_t response;
    case (tx_state)
      0: begin
        if (word[31:28] !== 4'hA || word[15:8] !== 8'h00 || word[7:0] !== crc8(word[31:8]) || word[22:19] > 4'd8)
          fail($sformatf("malformed response header %08h", word));
        tx_header = word;
        tx_words = '0;
        tx_index = 0;
        tx_crc = crc16(16'hFFFF, word);
        tx_state = (word[22:19] == 4'd0) ? 2 : 1;
      end
      1: begin
        tx_words[32 * tx_index +: 32] = word;
        tx_crc = crc16(tx_crc, word);
        tx_index++;
        if (tx_index == int'(tx_header[22:19]))
          tx_state = 2;
      end
      default: begin
        if (word !== {16'h0000, tx_crc})
          fail($sformatf("response CRC word %08h, expected %08h", word, {16'h0000, tx_crc}));
        response.header = tx_header;
        response.data = tx_words;
        response.cycle = tx_header_cycle;
        responses.push_back(response);
        tx_state = 0;
      end
    endcase
  endtask

  task automatic reset_receiver();
    tx_state = 0;
    tx_header_pending = 1'b0;
    responses.delete();
  endtask

  always @(negedge mgmt_clk) begin
    if (cfg_rx_valid === 1'b1 && rx_ready_seen && rx_queue.size() > 0) begin
      void'(rx_queue.pop_front());
      rx_taken++;
      rx_last_taken_cycle = mgmt_cycle;
    end
    if (tx_valid_seen && cfg_tx_ready && mgmt_judge) begin
      tx_header_pending = 1'b0;
      tx_log.push_back(tx_data_seen);
      receive_word(tx_data_seen);
    end

    if (rx_queue.size() > 0) begin
      cfg_rx_valid = 1'b1;
      cfg_rx_data = rx_queue[0];
    end else begin
      cfg_rx_valid = 1'b0;
    end

    // back-pressure: one cycle in four low, or held low while tx_stall is set
    tx_lfsr = {tx_lfsr[14:0], tx_lfsr[15] ^ tx_lfsr[13] ^ tx_lfsr[12] ^ tx_lfsr[10]};
    cfg_tx_ready = (tx_stall == 0) && (tx_lfsr[1:0] != 2'b00);

    #(MGMT_PERIOD / 4.0);
    rx_ready_seen = (cfg_rx_ready === 1'b1);
    tx_valid_seen = (cfg_tx_valid === 1'b1);
    tx_data_seen = cfg_tx_data;
    if (mgmt_judge) begin
      if (cfg_rx_ready !== 1'b0 && cfg_rx_ready !== 1'b1)
        fail("cfg_rx_ready unknown");
      if (cfg_tx_valid !== 1'b0 && cfg_tx_valid !== 1'b1)
        fail("cfg_tx_valid unknown");
      // data words may carry unknowns from SRAM words never written, headers never
      if (tx_valid_seen && tx_state == 0 && (^cfg_tx_data === 1'bx))
        fail("cfg_tx_data unknown in a response header");
    end
    if (mgmt_judge && tx_valid_seen && tx_state == 0 && !tx_header_pending) begin
      tx_header_pending = 1'b1;
      tx_header_cycle = mgmt_cycle;
    end
    if (tx_forbidden && tx_valid_seen && !(mgmt_rst_n === 1'b0 && mgmt_reset_edges <= RESET_HOLD))
      fail("response word offered while none may be sent");
    if (mgmt_rst_n === 1'b0) begin
      mgmt_reset_edges++;
      if (mgmt_reset_edges > RESET_HOLD && mgmt_judge) begin
        if (cfg_rx_ready !== 1'b0)
          fail("cfg_rx_ready high during management reset");
        if (cfg_tx_valid !== 1'b0)
          fail("cfg_tx_valid high during management reset");
      end
    end else begin
      mgmt_reset_edges = 0;
    end
  end

  // packet building
  logic [31:0] packet [$];

  task automatic build_packet(input logic [3:0] target, input logic write, input logic [10:0] address, input int length, input logic [255:0] wdata);
    logic [15:0] crc;
    packet.delete();
    packet.push_back(header_word(target, write, length, address));
    if (write) begin
      for (int i = 0; i < length; i++)
        packet.push_back(wdata[32 * i +: 32]);
    end
    crc = 16'hFFFF;
    foreach (packet[i])
      crc = crc16(crc, packet[i]);
    packet.push_back({16'h0000, crc});
  endtask

  task automatic push_packet();
    foreach (packet[i])
      rx_queue.push_back(packet[i]);
  endtask

  task automatic push_words(input logic [31:0] word);
    rx_queue.push_back(word);
  endtask

  // one packet at a time from the test processes
  bit cfg_lock = 1'b0;

  task automatic lock_cfg();
    while (cfg_lock)
      @(negedge mgmt_clk);
    cfg_lock = 1'b1;
  endtask

  task automatic unlock_cfg();
    cfg_lock = 1'b0;
  endtask

  task automatic await_response(output response_t response, input int limit, input string what);
    int start;
    start = mgmt_cycle;
    response = '0;
    while (responses.size() == 0) begin
      @(negedge mgmt_clk);
      if (mgmt_cycle - start > limit) begin
        fail($sformatf("no response to %s within %0d mgmt cycles", what, limit));
        return;
      end
    end
    response = responses.pop_front();
  endtask

  task automatic await_taken();
    while (rx_queue.size() > 0)
      @(negedge mgmt_clk);
  endtask

  function automatic string access_name(input logic [3:0] target, input logic write, input logic [10:0] address, input int length);
    return $sformatf("%s of %0d words at target %0d address %03h", write ? "write" : "read", length, target, address);
  endfunction

  // checks the echo, the count and the response time of one answer
  task automatic check_response(input response_t response, input logic [3:0] target, input logic write, input logic [10:0] address, input int length, input int taken_cycle);
    int count;
    string name;
    name = access_name(target, write, address, length);
    count = int'(response.header[22:19]);
    if (response.header[27:24] !== target || response.header[23] !== write)
      fail($sformatf("response header %08h does not echo the %s", response.header, name));
    if (write && count != 0)
      fail($sformatf("response to the %s carries %0d words", name, count));
    if (!write && response.header[18:16] == STATUS_OK && count != length)
      fail($sformatf("OK response to the %s carries %0d words", name, count));
    if (!write && response.header[18:16] != STATUS_OK && count >= length)
      fail($sformatf("%s response to the %s carries %0d words", status_name(response.header[18:16]), name, count));
    if (int'(response.cycle) - taken_cycle > 16 + 32 * length)
      fail($sformatf("response to the %s after %0d mgmt cycles, bound %0d", name, int'(response.cycle) - taken_cycle, 16 + 32 * length));
  endtask

  task automatic access_unlocked(input logic [3:0] target, input logic write, input logic [10:0] address, input int length, input logic [255:0] wdata, output response_t response);
    build_packet(target, write, address, length, wdata);
    push_packet();
    await_taken();
    await_response(response, 64 + 32 * length, access_name(target, write, address, length));
    check_response(response, target, write, address, length, rx_last_taken_cycle);
  endtask

  // one process serves and checks every access, so that a call stays small wherever it is made
  typedef struct packed {
    logic [3:0] target;
    logic write;
    logic [10:0] address;
    logic [3:0] length;
    logic [255:0] wdata;
    logic check_status;
    logic [2:0] status;
    logic check_value;
    logic [31:0] mask;
    logic [31:0] expected;
  } request_t;

  localparam int ANSWER_DEPTH = 16;

  request_t requests [$];
  string request_notes [$];
  response_t answers [ANSWER_DEPTH];
  int requests_made = 0;
  int requests_served = 0;

  initial begin
    request_t request;
    response_t response;
    string note;
    string name;
    forever begin
      while (requests_made == requests_served)
        @(requests_made);
      request = requests.pop_front();
      note = request_notes.pop_front();
      lock_cfg();
      access_unlocked(request.target, request.write, request.address, int'(request.length), request.wdata, response);
      unlock_cfg();
      name = access_name(request.target, request.write, request.address, int'(request.length));
      if (request.check_status && response.header[18:16] !== request.status)
        fail($sformatf("%s answered %s, expected %s", name, status_name(response.header[18:16]), status_name(request.status)));
      if (request.check_value && (response.data[31:0] & request.mask) !== (request.expected & request.mask))
        fail($sformatf("%s: %s reads %08h, expected %08h under mask %08h", note, name, response.data[31:0], request.expected, request.mask));
      answers[requests_served % ANSWER_DEPTH] = response;
      requests_served++;
    end
  end

  task automatic request(input request_t item, input string note, output response_t response);
    int ticket;
    ticket = requests_made;
    requests.push_back(item);
    request_notes.push_back(note);
    requests_made++;
    while (requests_served <= ticket)
      @(requests_served);
    response = answers[ticket % ANSWER_DEPTH];
  endtask

  task automatic access(input logic [3:0] target, input logic write, input logic [10:0] address, input int length, input logic [255:0] wdata, output response_t response);
    request({target, write, address, 4'(length), wdata, 1'b0, 3'd0, 1'b0, 32'h0, 32'h0}, "", response);
  endtask

  task automatic expect_access(input logic [3:0] target, input logic write, input logic [10:0] address, input int length, input logic [255:0] wdata, input logic [2:0] status, output response_t response);
    request({target, write, address, 4'(length), wdata, 1'b1, status, 1'b0, 32'h0, 32'h0}, "", response);
  endtask

  task automatic read_register(input logic [3:0] target, input logic [10:0] address, output logic [31:0] value);
    response_t response;
    request({target, 1'b0, address, 4'd1, 256'h0, 1'b1, STATUS_OK, 1'b0, 32'h0, 32'h0}, "", response);
    value = response.data[31:0];
  endtask

  task automatic write_register(input logic [3:0] target, input logic [10:0] address, input logic [31:0] value);
    response_t response;
    request({target, 1'b1, address, 4'd1, {224'h0, value}, 1'b1, STATUS_OK, 1'b0, 32'h0, 32'h0}, "", response);
  endtask

  task automatic expect_register(input logic [3:0] target, input logic [10:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    response_t response;
    request({target, 1'b0, address, 4'd1, 256'h0, 1'b1, STATUS_OK, 1'b1, mask, expected}, what, response);
  endtask

  // vectors from the reference model
  logic [63:0] sym_memory [SLOTS * SLOT_LINES];
  logic [63:0] dec_memory [SLOTS * SLOT_LINES];
  logic [63:0] coef_memory [SLOTS * 128];
  logic [31:0] count_memory [1];
  int dec_count [SLOTS] = '{default: 0};
  string slot_name [SLOTS] = '{default: ""};

  localparam logic [63:0] ABSENT = 64'hD0D0_D0D0_D0D0_D0D0;

  task automatic load_case(input int slot, input string name);
    int end_line;
    sym_memory[slot * SLOT_LINES] = ABSENT;
    coef_memory[slot * 128 + 127] = ABSENT;
    count_memory[0] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, ".sym.hex"}, sym_memory, slot * SLOT_LINES);
    $readmemh({"tests/cases/", name, ".coef.hex"}, coef_memory, slot * 128);
    $readmemh({"tests/cases/", name, ".count.hex"}, count_memory);
    if (sym_memory[slot * SLOT_LINES] === ABSENT || coef_memory[slot * 128 + 127] === ABSENT || count_memory[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("vectors of case %s missing", name));
      end_run();
    end
    if (count_memory[0] > SLOT_LINES) begin
      fail($sformatf("case %s holds %0d vectors, more than the bench takes", name, count_memory[0]));
      end_run();
    end
    dec_count[slot] = int'(count_memory[0]);
    dec_memory[slot * SLOT_LINES + dec_count[slot] - 1] = ABSENT;
    $readmemh({"tests/cases/", name, ".dec.hex"}, dec_memory, slot * SLOT_LINES);
    if (dec_memory[slot * SLOT_LINES + dec_count[slot] - 1] === ABSENT) begin
      fail($sformatf("decision vectors of case %s shorter than its count", name));
      end_run();
    end
    end_line = -1;
    for (int i = 0; i < SLOT_LINES && end_line < 0; i++) begin
      if (sym_memory[slot * SLOT_LINES + i][63:60] == 4'hF)
        end_line = i;
    end
    if (end_line < 0) begin
      fail($sformatf("symbol stream of case %s has no end", name));
      end_run();
    end
    slot_name[slot] = name;
  endtask

  function automatic logic [63:0] sym_line(input int slot, input int line);
    return sym_memory[slot * SLOT_LINES + line];
  endfunction

  // symbol players, one per port
  int play_slot [PORTS] = '{default: 0};
  int play_line [PORTS] = '{default: 0};
  bit play_done [PORTS] = '{default: 1'b1};
  bit play_abort [PORTS] = '{default: 1'b0};
  int pause_before [PORTS] = '{default: -1};
  bit paused [PORTS] = '{default: 1'b0};
  bit idle_with_traffic [PORTS] = '{default: 1'b0};
  bit drain_before_idle [PORTS] = '{default: 1'b0};
  int valid_sent [PORTS] = '{default: 0};
  int junk_sent [PORTS] = '{default: 0};
  logic [47:0] junk_data = 48'h5A5_A5A_123_FED;

  // decision checking and logs
  int check_mode [PORTS] = '{default: CHECK_OFF};
  int expect_slot [PORTS] = '{default: 0};
  int expect_index [PORTS] = '{default: 0};
  int suffix_low [PORTS] = '{default: 0};
  int suffix_high [PORTS] = '{default: 0};
  int suffix_start [PORTS] = '{default: -1};
  bit track_latency [PORTS] = '{default: 1'b0};
  logic [63:0] plain_expected [PORTS][FLIGHT_DEPTH];
  int plain_head [PORTS] = '{default: 0};
  int plain_tail [PORTS] = '{default: 0};
  int flight_cycle [PORTS][FLIGHT_DEPTH];
  int flight_head [PORTS] = '{default: 0};
  int flight_tail [PORTS] = '{default: 0};
  int latency_seen = 0;
  int latency_low = 1000;
  int latency_high = 0;
  logic [63:0] out_log [PORTS][LOG_DEPTH];
  int out_total [PORTS] = '{default: 0};
  bit dsp_judge = 1'b0;
  int dsp_reset_edges = 0;

  task automatic note_flight(input int p);
    if (track_latency[p] && flight_tail[p] - flight_head[p] >= FLIGHT_DEPTH)
      fail($sformatf("port %0d: %0d symbols in flight without a decision vector", p, flight_tail[p] - flight_head[p]));
    if (track_latency[p]) begin
      flight_cycle[p][flight_tail[p] % FLIGHT_DEPTH] = dsp_cycle;
      flight_tail[p]++;
    end
  endtask

  task automatic clear_flight(input int p);
    flight_head[p] = 0;
    flight_tail[p] = 0;
  endtask

  task automatic drive_symbol(input int p, input logic valid, input logic [47:0] data);
    sym_valid[p] = valid;
    sym_data[p] = data;
    if (valid)
      valid_sent[p]++;
  endtask

  function automatic string vector_text(input logic [63:0] vector);
    string text;
    text = "";
    for (int q = 0; q < 4; q++)
      text = {text, $sformatf(" pair %0d: %0d/%0d", q, vector[4 * q +: 4], $signed(vector[16 + 12 * q +: 12]))};
    return text;
  endfunction

  task automatic observe_output(input int p, input logic [63:0] vector);
    logic [63:0] expected;
    int index;
    out_log[p][out_total[p] % LOG_DEPTH] = vector;
    out_total[p]++;
    if (track_latency[p]) begin
      if (flight_head[p] == flight_tail[p]) begin
        fail($sformatf("port %0d: decision vector with no symbol in flight", p));
      end else begin
        latency_seen = dsp_cycle - flight_cycle[p][flight_head[p] % FLIGHT_DEPTH];
        flight_head[p]++;
        if (latency_seen < latency_low)
          latency_low = latency_seen;
        if (latency_seen > latency_high)
          latency_high = latency_seen;
        if (latency_seen != LATENCY)
          fail($sformatf("port %0d: decision vector %0d cycles after its symbol, expected %0d", p, latency_seen, LATENCY));
      end
    end
    if (check_mode[p] == CHECK_SUFFIX && suffix_start[p] < 0) begin
      for (int i = suffix_low[p]; i <= suffix_high[p] && suffix_start[p] < 0; i++) begin
        if (dec_memory[expect_slot[p] * SLOT_LINES + i] === vector)
          suffix_start[p] = i;
      end
      if (suffix_start[p] < 0) begin
        for (int i = 0; i < dec_count[expect_slot[p]] && suffix_start[p] < 0; i++) begin
          if (dec_memory[expect_slot[p] * SLOT_LINES + i] === vector)
            suffix_start[p] = i;
        end
        fail($sformatf("port %0d: first vector after the reset is valid symbol %0d of case %s, expected %0d or %0d", p, suffix_start[p], slot_name[expect_slot[p]], suffix_low[p], suffix_high[p]));
      end
      if (suffix_start[p] < 0)
        check_mode[p] = CHECK_OFF;
      else
        expect_index[p] = suffix_start[p];
    end
    if (check_mode[p] == CHECK_PLAIN) begin
      if (plain_head[p] == plain_tail[p]) begin
        fail($sformatf("port %0d: vector %016h with no symbol of the plain stream outstanding", p, vector));
      end else begin
        expected = plain_expected[p][plain_head[p] % FLIGHT_DEPTH];
        plain_head[p]++;
        if (vector !== expected) begin
          fail($sformatf("port %0d plain stream: got %016h, expected %016h", p, vector, expected));
          $display("  got     %s", vector_text(vector));
          $display("  expected%s", vector_text(expected));
        end
      end
    end else if (check_mode[p] != CHECK_OFF) begin
      index = expect_index[p];
      if (index >= dec_count[expect_slot[p]]) begin
        fail($sformatf("port %0d: vector %016h beyond the %0d of case %s", p, vector, dec_count[expect_slot[p]], slot_name[expect_slot[p]]));
      end else begin
        expected = dec_memory[expect_slot[p] * SLOT_LINES + index];
        if (vector !== expected) begin
          fail($sformatf("port %0d case %s vector %0d: got %016h, expected %016h", p, slot_name[expect_slot[p]], index, vector, expected));
          $display("  got     %s", vector_text(vector));
          $display("  expected%s", vector_text(expected));
        end
      end
      expect_index[p]++;
    end
  endtask

  always @(negedge dsp_clk) begin
    if (dsp_rst_n === 1'b0)
      dsp_reset_edges++;
    else
      dsp_reset_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (dsp_judge) begin
        if (dec_valid[p] !== 1'b0 && dec_valid[p] !== 1'b1)
          fail($sformatf("dec%0d_valid unknown", p));
        if (lpi_quiet[p] !== 1'b0 && lpi_quiet[p] !== 1'b1)
          fail($sformatf("lpi_quiet[%0d] unknown", p));
        if (lpi_quiet[p] === 1'b1 && dec_valid[p] === 1'b1)
          fail($sformatf("dec%0d_valid high while port %0d is quiet", p, p));
        if (dsp_reset_edges > RESET_HOLD && (dec_valid[p] !== 1'b0 || lpi_quiet[p] !== 1'b0))
          fail($sformatf("port %0d: dec_valid or lpi_quiet high during DSP reset", p));
      end
      if (dsp_judge && dec_valid[p] === 1'b1)
        observe_output(p, dec_data[p]);
    end
  end

  task automatic start_checking(input int p, input int slot);
    check_mode[p] = CHECK_CASE;
    expect_slot[p] = slot;
    expect_index[p] = 0;
  endtask

  task automatic check_complete(input int p);
    if (check_mode[p] == CHECK_CASE && expect_index[p] != dec_count[expect_slot[p]])
      fail($sformatf("port %0d: %0d of %0d vectors of case %s seen", p, expect_index[p], dec_count[expect_slot[p]], slot_name[expect_slot[p]]));
  endtask

  // symbols offered while the input is closed, never part of a case
  task automatic drive_junk(input int p);
    sym_valid[p] = 1'b1;
    sym_data[p] = junk_data;
    junk_sent[p]++;
    junk_data = {junk_data[46:0], junk_data[47] ^ junk_data[40]};
  endtask

  // idle entry and wake on one port, with the input closed at the rising edge
  task automatic idle_cycle(input int p, input bit with_traffic);
    int rise;
    int quiet_at;
    int fall;
    lpi_req[p] = 1'b1;
    rise = dsp_cycle;
    quiet_at = -1;
    while (quiet_at < 0 && !play_abort[p]) begin
      @(negedge dsp_clk);
      if (with_traffic) begin
        drive_junk(p);
      end else begin
        drive_symbol(p, 1'b0, sym_data[p]);
      end
      if (lpi_quiet[p] === 1'b1)
        quiet_at = dsp_cycle;
      if (dsp_cycle - rise > 4 * QUIET_BOUND) begin
        fail($sformatf("port %0d never quiet after lpi_req", p));
        quiet_at = dsp_cycle;
      end
    end
    if (quiet_at - rise > QUIET_BOUND)
      fail($sformatf("port %0d quiet %0d cycles after lpi_req, bound %0d", p, quiet_at - rise, QUIET_BOUND));
    wait_quiet_time(p, with_traffic);
    lpi_req[p] = 1'b0;
    if (play_abort[p])
      return;
    fall = dsp_cycle;
    while (lpi_quiet[p] === 1'b1 && dsp_cycle - fall <= 4 * WAKE_CYCLES) begin
      @(negedge dsp_clk);
      if (with_traffic && lpi_quiet[p] === 1'b1) begin
        drive_junk(p);
      end else begin
        drive_symbol(p, 1'b0, sym_data[p]);
      end
    end
    if (dsp_cycle - fall != WAKE_CYCLES + 1)
      fail($sformatf("port %0d: lpi_quiet fell %0d cycles after the edge that sampled lpi_req low, expected %0d", p, dsp_cycle - fall - 1, WAKE_CYCLES));
  endtask

  // how long a port stays quiet, and what a test does meanwhile
  int quiet_hold [PORTS] = '{default: 16};
  bit quiet_keep [PORTS] = '{default: 1'b0};

  task automatic wait_quiet_time(input int p, input bit with_traffic);
    int held;
    held = 0;
    while ((held < quiet_hold[p] || quiet_keep[p]) && !play_abort[p]) begin
      held++;
      @(negedge dsp_clk);
      if (with_traffic) begin
        drive_junk(p);
      end
    end
  endtask

  // coefficient words of every set a case switches to
  task automatic load_coefficients(input int p, input int slot);
    bit used [6];
    response_t response;
    logic [255:0] words;
    int base;
    for (int s = 0; s < 6; s++)
      used[s] = 1'b0;
    for (int i = 0; i < SLOT_LINES; i++) begin
      if (sym_line(slot, i)[63:60] == 4'h1 && sym_line(slot, i)[50:48] < 3'd6)
        used[sym_line(slot, i)[50:48]] = 1'b1;
      if (sym_line(slot, i)[63:60] == 4'hF)
        break;
    end
    for (int s = 0; s < 6; s++) begin
      if (used[s]) begin
        base = 21 * s;
        for (int w = 0; w < 21; w += 4) begin
          words = '0;
          for (int k = 0; k < 4 && w + k < 21; k++)
            words[64 * k +: 64] = coef_memory[slot * 128 + base + w + k];
          expect_access(4'(p), 1'b1, COEF + 11'(2 * (base + w)), (w + 4 <= 21) ? 8 : 2 * (21 - w), words, STATUS_OK, response);
        end
      end
    end
  endtask

  task automatic switch_set(input int p, input logic [2:0] set);
    response_t response;
    expect_access(4'(p), 1'b1, SET_SWITCH, 1, {253'h0, set}, STATUS_OK, response);
  endtask

  task automatic switch_set_unlocked(input int p, input logic [2:0] set);
    response_t response;
    access_unlocked(4'(p), 1'b1, SET_SWITCH, 1, {253'h0, set}, response);
    if (response.header[18:16] !== STATUS_OK)
      fail($sformatf("set switch of port %0d answered %s", p, status_name(response.header[18:16])));
  endtask

  // the leading set switches of a case, so that all ports can start together
  task automatic prepare_port(input int p, input int slot);
    play_slot[p] = slot;
    play_line[p] = 0;
    valid_sent[p] = 0;
    junk_sent[p] = 0;
    load_coefficients(p, slot);
    while (sym_line(slot, play_line[p])[63:60] == 4'h1) begin
      switch_set(p, sym_line(slot, play_line[p])[50:48]);
      play_line[p]++;
    end
  endtask

  task automatic prepare_plain(input int p, input int slot);
    play_slot[p] = slot;
    play_line[p] = 0;
    valid_sent[p] = 0;
    junk_sent[p] = 0;
  endtask

  // called at a falling edge; every step drives at once and then waits for the next falling edge
  task automatic play(input int p);
    logic [63:0] line;
    logic [63:0] next;
    bit running;
    play_done[p] = 1'b0;
    play_abort[p] = 1'b0;
    running = 1'b1;
    while (running && !play_abort[p]) begin
      line = sym_line(play_slot[p], play_line[p]);
      case (line[63:60])
        4'h0: begin
          if (line[48] && pause_before[p] == valid_sent[p]) begin
            drive_symbol(p, 1'b0, sym_data[p]);
            paused[p] = 1'b1;
            while (pause_before[p] == valid_sent[p] && !play_abort[p])
              @(negedge dsp_clk);
            paused[p] = 1'b0;
          end else begin
            next = sym_line(play_slot[p], play_line[p] + 1);
            drive_symbol(p, line[48], line[47:0]);
            if (line[48])
              note_flight(p);
            play_line[p]++;
            // the symbol at the rising lpi_req edge is still taken
            if (idle_with_traffic[p] && next[63:60] == 4'h2) begin
              idle_cycle(p, 1'b1);
              play_line[p]++;
            end else begin
              @(negedge dsp_clk);
            end
          end
        end
        4'h1: begin
          drive_symbol(p, 1'b0, sym_data[p]);
          lock_cfg();
          if (!play_abort[p])
            switch_set_unlocked(p, line[50:48]);
          unlock_cfg();
          @(negedge dsp_clk);
          wait_dsp(63);
          play_line[p]++;
        end
        4'h2: begin
          drive_symbol(p, 1'b0, sym_data[p]);
          if (drain_before_idle[p])
            wait_dsp(LATENCY + 4);
          idle_cycle(p, idle_with_traffic[p]);
          play_line[p]++;
        end
        4'hF: begin
          drive_symbol(p, 1'b0, sym_data[p]);
          running = 1'b0;
        end
        default: begin
          fail($sformatf("case %s line %0d: unknown command %016h", slot_name[play_slot[p]], play_line[p], line));
          drive_symbol(p, 1'b0, sym_data[p]);
          running = 1'b0;
        end
      endcase
    end
    drive_symbol(p, 1'b0, sym_data[p]);
    play_done[p] = 1'b1;
  endtask

  // one player process per port, started by a count so that a start takes effect in the same time step
  int play_starts [PORTS] = '{default: 0};
  int play_taken [PORTS] = '{default: 0};
  bit play_is_plain [PORTS] = '{default: 1'b0};

  int start_epoch = 0;

  // the waits use an event on one scalar, which every simulator wakes for each waiting process
  task automatic player(input int p);
    int seen;
    seen = 0;
    forever begin
      while (start_epoch == seen)
        @(start_epoch);
      seen = start_epoch;
      if (play_starts[p] != play_taken[p]) begin
        play_taken[p] = play_starts[p];
        if (play_is_plain[p])
          play_plain(p);
        else
          play(p);
      end
    end
  endtask

  task automatic start_player(input int p);
    play_done[p] = 1'b0;
    play_is_plain[p] = 1'b0;
    play_starts[p]++;
    start_epoch++;
  endtask

  task automatic wait_players();
    for (int p = 0; p < PORTS; p++) begin
      while (!play_done[p])
        @(negedge dsp_clk);
    end
  endtask

  task automatic wait_paused(input int p);
    int start;
    start = dsp_cycle;
    while (!paused[p]) begin
      @(negedge dsp_clk);
      if (dsp_cycle - start > 50000) begin
        fail($sformatf("port %0d never reached its pause", p));
        return;
      end
    end
  endtask

  // all decision vectors of the symbols sent so far have left
  task automatic wait_drained(input int p);
    wait_dsp(LATENCY + 4);
  endtask

  // resets
  task automatic apply_resets();
    dsp_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    wait_dsp(16);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    dsp_judge = 1'b1;
    @(negedge mgmt_clk);
    mgmt_judge = 1'b1;
    wait_ready(200);
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = mgmt_cycle;
    while (!rx_ready_seen) begin
      @(negedge mgmt_clk);
      if (mgmt_cycle - start > limit) begin
        fail("cfg_rx_ready never rose");
        end_run();
      end
    end
  endtask

  // known answers of the check codes
  task automatic check_codes();
    logic [15:0] crc;
    logic [71:0] digits;
    logic [7:0] crc_byte;
    digits = "123456789";
    crc_byte = 8'h00;
    crc = 16'hFFFF;
    for (int i = 8; i >= 0; i--) begin
      for (int b = 7; b >= 0; b--) begin
        if (crc_byte[7] ^ digits[8 * i + b])
          crc_byte = {crc_byte[6:0], 1'b0} ^ 8'h07;
        else
          crc_byte = {crc_byte[6:0], 1'b0};
        if (crc[15] ^ digits[8 * i + b])
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        else
          crc = {crc[14:0], 1'b0};
      end
    end
    if (crc_byte !== 8'hF4 || crc !== 16'h29B1)
      fail($sformatf("check codes of \"123456789\" are %02h and %04h", crc_byte, crc));
    if (header_word(4'd0, 1'b0, 1, PORT_ID) !== 32'hA00800E0)
      fail("known PORT_ID read header differs");
    if (crc16(16'hFFFF, 32'hA00800E0) !== 16'h3A39)
      fail("known PORT_ID read CRC differs");
    build_packet(4'd3, 1'b1, COEF, 2, {192'h0, 32'h01234567, 32'h89ABCDEF});
    if (packet.size() != 4 || packet[0] !== 32'hA392003E || packet[3] !== 32'h00007D42)
      fail("known COEF write packet differs");
    if (crc16(crc16(16'hFFFF, 32'hA00800E0), 32'h00000AD5) !== 16'h6B65)
      fail("known PORT_ID response CRC differs");
    if (crc16(16'hFFFF, 32'hA004001C) !== 16'h61CB || crc8(24'hA00400) !== 8'h1C)
      fail("known header error response differs");
  endtask

  int num_taps = 0;

  task automatic read_num_taps();
    logic [31:0] value;
    read_register(4'd0, PORT_ID, value);
    num_taps = int'(value[11:8]);
    if (value !== {20'h0, value[11:8], 8'hD5} || num_taps < 4 || num_taps > 10)
      fail($sformatf("PORT_ID reads %08h", value));
  endtask

  int sparse_dropped = 0;
  logic [31:0] mse_seen [32];
  logic [10:0] bad_port_reads [8] = '{11'h001, 11'h003, 11'h006, 11'h007, 11'h1FF, 11'h300, 11'h600, 11'h7FF};
  logic [10:0] bad_port_writes [7] = '{11'h000, 11'h002, 11'h004, 11'h005, 11'h006, 11'h400, 11'h5FF};
  logic [10:0] bad_top_reads [6] = '{11'h002, 11'h007, 11'h011, 11'h01F, 11'h040, 11'h7FF};
  logic [10:0] bad_top_writes [5] = '{11'h000, 11'h001, 11'h008, 11'h020, 11'h03F};

  // plain streams, decided by slicing alone while no set or a zero set is active
  bit plain_stop [PORTS] = '{default: 1'b0};
  bit plain_hold [PORTS] = '{default: 1'b0};
  int plain_pattern [PORTS] = '{default: 0};
  int plain_period [PORTS] = '{default: 16};
  bit plain_constant [PORTS] = '{default: 1'b0};

  // a constant residual on every pair, distinct over the 32 pairs
  function automatic int constant_residual(input int pair);
    return 20 + pair;
  endfunction

  function automatic logic [11:0] plain_residual(input int p, input int q, input int n, input int pattern, input int period);
    int pair;
    pair = 4 * p + q;
    return 12'(((pair * 29 + pattern * 17 + (n % period) * (pair + 7) * 13) % 121) - 60);
  endfunction

  task automatic play_plain(input int p);
    logic [47:0] data;
    logic [63:0] vector;
    logic [3:0] level;
    logic [11:0] residual;
    int n;
    play_done[p] = 1'b0;
    play_abort[p] = 1'b0;
    plain_stop[p] = 1'b0;
    n = 0;
    while (!plain_stop[p] && !play_abort[p]) begin
      if (plain_hold[p]) begin
        drive_symbol(p, 1'b0, sym_data[p]);
        paused[p] = 1'b1;
      end else begin
        paused[p] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          level = 4'((n * 5 + q * 3 + p + plain_pattern[p]) % 16);
          if (plain_constant[p])
            residual = 12'(constant_residual(4 * p + q));
          else
            residual = plain_residual(p, q, n, plain_pattern[p], plain_period[p]);
          data[12 * q +: 12] = 12'(128 * int'(level) - 960) + residual;
          vector[4 * q +: 4] = level;
          vector[16 + 12 * q +: 12] = residual;
        end
        drive_symbol(p, 1'b1, data);
        note_flight(p);
        plain_expected[p][plain_tail[p] % FLIGHT_DEPTH] = vector;
        plain_tail[p]++;
        n++;
      end
      @(negedge dsp_clk);
    end
    drive_symbol(p, 1'b0, sym_data[p]);
    paused[p] = 1'b0;
    play_done[p] = 1'b1;
  endtask

  task automatic start_plain(input int p);
    @(negedge dsp_clk);
    check_mode[p] = CHECK_PLAIN;
    plain_head[p] = 0;
    plain_tail[p] = 0;
    track_latency[p] = 1'b1;
    clear_flight(p);
    plain_hold[p] = 1'b0;
    play_done[p] = 1'b0;
    play_is_plain[p] = 1'b1;
    play_starts[p]++;
    start_epoch++;
  endtask

  task automatic stop_plain(input int p);
    plain_stop[p] = 1'b1;
    while (!play_done[p])
      @(negedge dsp_clk);
  endtask

  task automatic settle();
    #0.01;
  endtask

  task automatic finish_ports();
    wait_players();
    wait_dsp(LATENCY + 8);
    for (int p = 0; p < PORTS; p++) begin
      check_complete(p);
      if (check_mode[p] == CHECK_PLAIN && plain_head[p] != plain_tail[p])
        fail($sformatf("port %0d: %0d symbols of the plain stream never decided", p, plain_tail[p] - plain_head[p]));
    end
  endtask

  task automatic begin_run(input int limit);
    watchdog_cycles = limit;
    apply_resets();
    read_num_taps();
    if (num_taps != VECTOR_TAPS)
      fail($sformatf("the vectors hold for NUM_TAPS %0d, PORT_ID reports %0d", VECTOR_TAPS, num_taps));
  endtask

  // a silent port gets neither a player nor a check
  bit silent [PORTS] = '{default: 1'b0};

  task automatic start_cases();
    @(negedge dsp_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (!silent[p]) begin
        start_checking(p, play_slot[p]);
        track_latency[p] = 1'b1;
        clear_flight(p);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!silent[p])
        start_player(p);
    end
  endtask

  task automatic collect_responses(input int count, input int limit);
    int start;
    start = mgmt_cycle;
    while (responses.size() < count && mgmt_cycle - start <= limit)
      @(negedge mgmt_clk);
    if (responses.size() < count)
      fail($sformatf("%0d of %0d responses within %0d mgmt cycles", responses.size(), count, limit));
  endtask

  task automatic expect_silence(input int cycles, input string what);
    wait_mgmt(cycles);
    if (responses.size() != 0 || tx_state != 0) begin
      fail($sformatf("%s: %0d responses beyond those expected, the first with header %08h", what, responses.size(), responses.size() > 0 ? responses[0].header : tx_header));
      responses.delete();
    end
  endtask

  task automatic take_response(input logic [2:0] status, input logic [3:0] target, input int count, input logic [31:0] first_word, input string what);
    response_t response;
    if (responses.size() == 0) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    response = responses.pop_front();
    if (response.header[18:16] !== status || response.header[27:24] !== target || int'(response.header[22:19]) != count)
      fail($sformatf("%s: response header %08h, expected status %s, target %0d and %0d words", what, response.header, status_name(status), target, count));
    else if (count > 0 && response.data[31:0] !== first_word)
      fail($sformatf("%s: response word %08h, expected %08h", what, response.data[31:0], first_word));
  endtask

  task automatic read_words(input logic [3:0] target, input logic [10:0] address, input int length, output logic [255:0] words);
    response_t response;
    expect_access(target, 1'b0, address, length, '0, STATUS_OK, response);
    words = response.data;
  endtask

  task automatic write_coef_word(input int p, input int word, input logic [63:0] value);
    response_t response;
    expect_access(4'(p), 1'b1, COEF + 11'(2 * word), 2, {192'h0, value}, STATUS_OK, response);
  endtask

  task automatic read_coef_word(input int p, input int word, output logic [63:0] value);
    logic [255:0] words;
    read_words(4'(p), COEF + 11'(2 * word), 2, words);
    value = words[63:0];
  endtask

  task automatic compare_capture(input int p, input int first, input int word, input int count);
    logic [255:0] words;
    for (int w = word; w < word + count; w += 4) begin
      read_words(4'(p), CAP + 11'(2 * w), (w + 4 <= word + count) ? 8 : 2 * (word + count - w), words);
      for (int k = 0; k < 4 && w + k < word + count; k++) begin
        if (words[64 * k +: 64] !== out_log[p][(first + w + k) % LOG_DEPTH])
          fail($sformatf("port %0d capture word %0d is %016h, decision vector was %016h", p, w + k, words[64 * k +: 64], out_log[p][(first + w + k) % LOG_DEPTH]));
      end
    end
  endtask

  // a set switch with a coefficient write to that set close behind it
  task automatic switch_with_write(input int p, input logic [2:0] set, input int word, input logic [63:0] value);
    lock_cfg();
    build_packet(4'(p), 1'b1, SET_SWITCH, 1, {253'h0, set});
    push_packet();
    build_packet(4'(p), 1'b1, COEF + 11'(2 * word), 2, {192'h0, value});
    push_packet();
    collect_responses(2, 400);
    take_response(STATUS_OK, 4'(p), 0, '0, "set switch ahead of a coefficient write");
    take_response(STATUS_OK, 4'(p), 0, '0, "coefficient write behind a set switch");
    unlock_cfg();
  endtask

  task automatic run_workload();
    int start;
    int rise;
    int fall;
    int counted;
    int rate;
    real full_start;
    real full_end;
    real quiet_start;
    real quiet_end;
    begin_run(40000);
    load_case(0, "base");
    for (int p = 0; p < PORTS; p++)
      prepare_port(p, 0);
    wait_dsp(64);
    start = dsp_cycle;
    start_cases();

    // full load on every port, inside the first set's segment
    wait_dsp(100);
    settle();
    full_start = $realtime;
    counted = out_total[0];
    wait_dsp(400);
    full_end = $realtime;
    wait_dsp(100);
    settle();
    rate = (out_total[0] - counted) * 1000 / 500;
    if (rate != 1000)
      fail($sformatf("port 0 gave %0d decision vectors in 500 cycles of full load", out_total[0] - counted));
    finish_ports();

    // every port quiet
    @(negedge dsp_clk);
    lpi_req = 8'hFF;
    rise = dsp_cycle;
    while (lpi_quiet !== 8'hFF && dsp_cycle - rise <= 4 * QUIET_BOUND)
      @(negedge dsp_clk);
    if (dsp_cycle - rise > QUIET_BOUND)
      fail($sformatf("ports quiet %0d cycles after lpi_req, bound %0d", dsp_cycle - rise, QUIET_BOUND));
    expect_register(TOP, LPI_STATUS, 32'hFFFF_FFFF, 32'h0000_FFFF, "every port quiet");
    @(negedge dsp_clk);
    quiet_start = $realtime;
    wait_dsp(400);
    quiet_end = $realtime;
    lpi_req = 8'h00;
    fall = dsp_cycle;
    while (lpi_quiet !== 8'h00 && dsp_cycle - fall <= 4 * WAKE_CYCLES)
      @(negedge dsp_clk);
    if (dsp_cycle - fall != WAKE_CYCLES + 1)
      fail($sformatf("ports woke %0d cycles after the edge that sampled lpi_req low", dsp_cycle - fall - 1));

    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE symbols_per_kcycle %0d", rate);
    $display("FIGURE full_start_ns %0d", $rtoi(full_start));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end));
    $display("FIGURE quiet_start_ns %0d", $rtoi(quiet_start));
    $display("FIGURE quiet_end_ns %0d", $rtoi(quiet_end));
    if (latency_low != LATENCY || latency_high != LATENCY)
      fail($sformatf("latency from %0d to %0d cycles", latency_low, latency_high));
  endtask

  task automatic run_mixed(input string main_case, input logic [7:0] main_ports, input string other_case, input int limit);
    begin_run(limit);
    load_case(0, main_case);
    load_case(1, other_case);
    for (int p = 0; p < PORTS; p++) begin
      if (main_ports[p])
        prepare_port(p, 0);
      else
        prepare_port(p, 1);
    end
    wait_dsp(64);
    start_cases();
    finish_ports();
  endtask

  task automatic run_baud();
    run_mixed("baud", 8'hFF, "reset_state", 80000);
  endtask

  task automatic run_headroom();
    run_mixed("headroom", 8'h04, "reset_state", 30000);
  endtask

  // the first switch meets a write of its own set, which the shadow bank must not see
  task automatic run_reorder();
    logic [63:0] original;
    logic [2:0] set;
    int word;
    begin_run(40000);
    load_case(0, "reorder");
    load_case(1, "reset_state");
    for (int p = 0; p < PORTS; p++) begin
      if (p != 5)
        prepare_port(p, 1);
    end
    play_slot[5] = 0;
    play_line[5] = 0;
    valid_sent[5] = 0;
    load_coefficients(5, 0);
    set = sym_line(0, 0)[50:48];
    word = 21 * int'(set) + 19;
    original = coef_memory[word];
    switch_with_write(5, set, word, ~original);
    play_line[5] = 1;
    wait_dsp(64);
    start_cases();

    // the active set keeps its working registers until the next switch to it
    wait_dsp(150);
    write_coef_word(5, word, original);
    finish_ports();
  endtask

  task automatic run_capture_idle();
    response_t response;
    int first;
    begin_run(60000);
    load_case(0, "wake");
    load_case(1, "base");
    load_case(2, "reset_state");
    for (int p = 0; p < PORTS; p++) begin
      if (p == 1)
        prepare_port(p, 0);
      else if (p == 6)
        prepare_port(p, 1);
      else
        prepare_port(p, 2);
    end
    wait_dsp(64);
    pause_before[1] = valid_before_idle(0) - 100;
    pause_before[6] = 150;
    drain_before_idle[1] = 1'b1;
    quiet_keep[1] = 1'b1;

    // the other ports capture from their first symbol up to their own idle entry
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1 && p != 6) begin
        drain_before_idle[p] = 1'b1;
        expect_access(4'(p), 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
      end
    end
    start_cases();

    // capture ended by idle entry after 100 symbols
    wait_paused(1);
    wait_drained(1);
    settle();
    first = out_total[1];
    expect_access(4'd1, 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
    expect_register(4'd1, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "capture running");
    expect_access(4'd1, 1'b0, CAP, 2, '0, STATUS_BUSY, response);
    expect_access(4'd1, 1'b1, CAPTURE_START, 1, '0, STATUS_BUSY, response);
    pause_before[1] = -1;
    while (lpi_quiet[1] !== 1'b1)
      @(negedge dsp_clk);
    expect_register(4'd1, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0064_0004, "capture ended by idle entry");
    expect_access(4'd1, 1'b0, CAP, 2, '0, STATUS_OK, response);
    if (response.data[63:0] !== out_log[1][first % LOG_DEPTH])
      fail($sformatf("capture word 0 reads %016h, decision vector was %016h", response.data[63:0], out_log[1][first % LOG_DEPTH]));
    expect_register(4'd2, PORT_ID, 32'hFFFF_FFFF, {20'h0, 4'(num_taps), 8'hD5}, "port 2 after a capture read");
    compare_capture(1, first, 96, 4);
    if (lpi_quiet[1] !== 1'b1)
      fail("port 1 left quiet during configuration access");
    quiet_keep[1] = 1'b0;

    // capture run to completion
    wait_paused(6);
    wait_drained(6);
    settle();
    first = out_total[6];
    expect_access(4'd6, 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
    pause_before[6] = -1;
    while (out_total[6] < first + 256)
      @(negedge dsp_clk);
    wait_dsp(4);
    expect_register(4'd6, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0100_0002, "capture done");
    compare_capture(6, first, 0, 256);
    finish_ports();
    first = valid_before_idle(2);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1 && p != 6) begin
        expect_register(4'(p), CAPTURE_STATUS, 32'hFFFF_FFFF, {7'h0, 9'(first), 16'h0004}, "capture ended by the case's idle entry");
        compare_capture(p, 0, 0, 2);
        compare_capture(p, 0, first - 2, 2);
      end
    end
  endtask

  task automatic play_packet_file();
    logic [63:0] lines [512];
    logic [31:0] expected [$];
    int mismatches;
    int start;
    lines[0] = ABSENT;
    $readmemh("tests/cases/packets.hex", lines);
    if (lines[0] === ABSENT) begin
      fail("packet file missing");
      end_run();
    end
    lock_cfg();
    tx_log.delete();
    for (int i = 0; i < 512; i++) begin
      if (lines[i][63:60] == 4'h1) begin
        push_words(lines[i][31:0]);
      end else if (lines[i][63:60] == 4'h2) begin
        expected.push_back(lines[i][31:0]);
      end else if (lines[i][63:60] == 4'h3) begin
        await_taken();
        wait_mgmt(1100);
      end else if (lines[i][63:60] == 4'hF) begin
        break;
      end else begin
        fail($sformatf("packet file line %0d unreadable", i + 1));
        break;
      end
    end
    await_taken();
    start = mgmt_cycle;
    while (tx_log.size() < expected.size() && mgmt_cycle - start < 2000)
      @(negedge mgmt_clk);
    wait_mgmt(100);
    if (tx_log.size() != expected.size())
      fail($sformatf("%0d response words to the packet file, expected %0d", tx_log.size(), expected.size()));
    mismatches = 0;
    for (int i = 0; i < expected.size() && i < tx_log.size(); i++) begin
      if (tx_log[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("response word %0d to the packet file is %08h, expected %08h", i, tx_log[i], expected[i]));
      end
    end
    responses.delete();
    unlock_cfg();
  endtask

  function automatic logic [31:0] crc_word_of(input logic [31:0] words [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (words[i])
      crc = crc16(crc, words[i]);
    return {16'h0000, crc};
  endfunction

  // a good read queued straight after an error
  task automatic push_read(input logic [3:0] target, input logic [10:0] address);
    build_packet(target, 1'b0, address, 1, '0);
    push_packet();
  endtask

  task automatic framing_cases();
    logic [31:0] words [$];
    logic [31:0] header;
    logic [31:0] mse_ctrl;
    logic [63:0] coef_before;
    logic [63:0] coef_after;
    logic [31:0] port_id;
    int taken;
    port_id = {20'h0, 4'(num_taps), 8'hD5};
    read_register(TOP, MSE_CTRL, mse_ctrl);
    write_coef_word(4, 124, 64'h4444_1240_0421_4444);
    read_coef_word(4, 124, coef_before);
    lock_cfg();

    // illegal target, lengths, sync and check
    push_words(header_word(4'd9, 1'b0, 1, TOP_ID));
    push_words(32'h0000_1234);
    push_read(TOP, TOP_ID);
    header = {4'hA, TOP, 1'b0, 4'd0, TOP_ID, 8'h00};
    header[7:0] = crc8(header[31:8]);
    push_words(header);
    push_words(32'h0000_1234);
    push_read(TOP, TOP_ID);
    header = {4'hA, 4'd2, 1'b1, 4'd9, COEF, 8'h00};
    header[7:0] = crc8(header[31:8]);
    push_words(header);
    for (int i = 0; i < 9; i++)
      push_words(32'h1111_1111 * (i + 1));
    push_words(32'h0000_4321);
    push_read(TOP, TOP_ID);
    header = header_word(TOP, 1'b0, 1, TOP_ID);
    header[31:28] = 4'h5;
    header[7:0] = crc8(header[31:8]);
    push_words(header);
    push_words(32'h0000_1234);
    push_read(TOP, TOP_ID);
    push_words(header_word(TOP, 1'b0, 1, TOP_ID) ^ 32'h0000_0001);
    push_words(32'h0000_1234);
    push_read(TOP, TOP_ID);
    collect_responses(10, 1000);
    for (int i = 0; i < 5; i++) begin
      take_response(STATUS_HEADER, 4'd0, 0, '0, $sformatf("illegal header %0d", i));
      take_response(STATUS_OK, TOP, 1, 32'h0000_00D7, $sformatf("read after illegal header %0d", i));
    end
    expect_silence(100, "illegal headers");

    // one flipped length bit, with the header check left as it was
    build_packet(4'd4, 1'b1, COEF + 11'(2 * 124), 2, {192'h0, 64'h1357_2468_0BAD_F00D});
    packet[0] = packet[0] ^ 32'h0008_0000;
    push_packet();
    push_read(TOP, TOP_ID);
    collect_responses(2, 400);
    take_response(STATUS_HEADER, 4'd0, 0, '0, "flipped length bit");
    take_response(STATUS_OK, TOP, 1, 32'h0000_00D7, "read after a flipped length bit");
    expect_silence(100, "flipped length bit");

    // a longer length with a matching header check swallows the next packets, which the replay buffer gives back
    build_packet(4'd4, 1'b1, COEF + 11'(2 * 124), 2, {192'h0, 64'h1357_2468_0BAD_F00D});
    packet[0] = header_word(4'd4, 1'b1, 6, COEF + 11'(2 * 124));
    push_packet();
    push_read(TOP, TOP_ID);
    push_read(4'd3, PORT_ID);
    push_read(TOP, MSE_CTRL);
    collect_responses(4, 800);
    take_response(STATUS_CRC, 4'd4, 0, '0, "length raised to 6");
    take_response(STATUS_OK, TOP, 1, 32'h0000_00D7, "first read after a raised length");
    take_response(STATUS_OK, 4'd3, 1, port_id, "second read after a raised length");
    take_response(STATUS_OK, TOP, 1, mse_ctrl, "third read after a raised length");
    expect_silence(100, "raised length");

    // a truncated packet followed at once by good packets
    build_packet(4'd4, 1'b1, COEF + 11'(2 * 124), 4, {128'h0, 128'h2222_2222_3333_3333_4444_4444_5555_5555});
    while (packet.size() > 3)
      void'(packet.pop_back());
    push_packet();
    push_read(TOP, TOP_ID);
    push_read(4'd3, PORT_ID);
    collect_responses(3, 800);
    take_response(STATUS_CRC, 4'd4, 0, '0, "truncated packet");
    take_response(STATUS_OK, TOP, 1, 32'h0000_00D7, "first read after a truncated packet");
    take_response(STATUS_OK, 4'd3, 1, port_id, "second read after a truncated packet");
    expect_silence(100, "truncated packet");

    // a truncated packet followed by silence
    build_packet(4'd4, 1'b1, COEF + 11'(2 * 124), 2, {192'h0, 64'h6666_6666_7777_7777});
    while (packet.size() > 2)
      void'(packet.pop_back());
    push_packet();
    await_taken();
    taken = rx_last_taken_cycle;
    collect_responses(1, TIMEOUT_CYCLES + 100);
    if (responses.size() > 0 && (int'(responses[0].cycle) - taken < TIMEOUT_CYCLES || int'(responses[0].cycle) - taken > TIMEOUT_CYCLES + 16))
      fail($sformatf("TIMEOUT response %0d mgmt cycles after the last word", int'(responses[0].cycle) - taken));
    take_response(STATUS_TIMEOUT, 4'd4, 0, '0, "packet cut short by a pause");
    push_read(TOP, TOP_ID);
    collect_responses(1, 200);
    take_response(STATUS_OK, TOP, 1, 32'h0000_00D7, "read after a timeout");
    expect_silence(100, "timeout");

    // bad CRC words, never executed
    build_packet(TOP, 1'b1, MSE_CTRL, 1, {224'h0, 32'h0000_0105});
    packet[2] = packet[2] ^ 32'h0000_0001;
    push_packet();
    push_read(TOP, MSE_CTRL);
    build_packet(TOP, 1'b1, MSE_CTRL, 1, {224'h0, 32'h0000_0106});
    packet[2] = packet[2] | 32'h0001_0000;
    push_packet();
    push_read(TOP, MSE_CTRL);
    collect_responses(4, 800);
    take_response(STATUS_CRC, TOP, 0, '0, "flipped CRC bit");
    take_response(STATUS_OK, TOP, 1, mse_ctrl, "read after a flipped CRC bit");
    take_response(STATUS_CRC, TOP, 0, '0, "CRC word with its upper half set");
    take_response(STATUS_OK, TOP, 1, mse_ctrl, "read after a CRC word with its upper half set");
    expect_silence(100, "bad CRC words");

    // data words that form a valid packet are taken as one from the replay buffer, and the failed
    // packet's own CRC word after it then stands in header position
    build_packet(TOP, 1'b0, TOP_ID, 1, '0);
    header = packet[0];
    taken = int'(packet[1]);
    build_packet(4'd4, 1'b1, COEF + 11'(2 * 124), 2, {192'h0, 32'(taken), header});
    packet[3] = packet[3] ^ 32'h0000_8000;
    push_packet();
    collect_responses(3, 400);
    take_response(STATUS_CRC, 4'd4, 0, '0, "bad CRC around a packet");
    take_response(STATUS_OK, TOP, 1, 32'h0000_00D7, "packet found in the data of a failed one");
    take_response(STATUS_HEADER, 4'd0, 0, '0, "replayed CRC word in header position");
    expect_silence(100, "packet inside a failed one");
    unlock_cfg();

    read_coef_word(4, 124, coef_after);
    if (coef_after !== coef_before)
      fail($sformatf("coefficient word 124 of port 4 changed from %016h to %016h by failed packets", coef_before, coef_after));
    expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, mse_ctrl, "MSE_CTRL after failed writes");
  endtask

  task automatic run_framing();
    begin_run(60000);
    play_packet_file();
    framing_cases();
  endtask

  // management reset with a request at several points of its way
  task automatic mgmt_reset_trial(input int trial, input int offset);
    response_t response;
    lock_cfg();
    case (trial % 4)
      0: begin
        build_packet(4'd3, 1'b0, COEF + 11'(2 * 120), 8, '0);
        push_packet();
      end
      1: begin
        build_packet(4'd4, 1'b1, SET_SWITCH, 1, {253'h0, 3'd0});
        push_packet();
        build_packet(4'd4, 1'b1, COEF + 11'(2 * 21), 2, {192'h0, 64'hFEED_FACE_CAFE_BEEF});
        push_packet();
      end
      2: begin
        build_packet(4'd4, 1'b1, COEF + 11'(2 * 125), 2, {192'h0, 64'hDEAD_DEAD_DEAD_DEAD});
        push_packet();
        void'(rx_queue.pop_back());
      end
      default: begin
        tx_stall = 1;
        build_packet(4'd3, 1'b0, COEF + 11'(2 * 124), 8, '0);
        push_packet();
      end
    endcase
    await_taken();
    if (trial % 4 == 3) begin
      while (!tx_valid_seen)
        @(negedge mgmt_clk);
    end
    wait_mgmt(offset);
    @(negedge mgmt_clk);
    #0.1;
    responses.delete();
    mgmt_rst_n = 1'b0;
    rx_queue.delete();
    cfg_rx_valid = 1'b0;
    reset_receiver();
    tx_forbidden = 1'b1;
    tx_stall = 1;
    wait_mgmt(6 + trial % 3);
    #0.1;

    // the first request goes in the first cycle after the release
    mgmt_rst_n = 1'b1;
    tx_stall = 0;
    build_packet(4'd3, 1'b0, COEF + 11'(2 * 127), 2, '0);
    push_packet();
    cfg_rx_valid = 1'b1;
    cfg_rx_data = rx_queue[0];
    await_taken();
    tx_forbidden = 1'b0;
    await_response(response, 200, "first read after a management reset");
    if (response.header !== {4'hA, 4'd3, 1'b0, 4'd2, STATUS_OK, 8'h00, crc8({4'hA, 4'd3, 1'b0, 4'd2, STATUS_OK, 8'h00})} || response.data[63:0] !== 64'h0123_4567_89AB_CDEF)
      fail($sformatf("trial %0d: first answer after a management reset is %08h with %016h", trial, response.header, response.data[63:0]));
    expect_silence(150, "management reset");
    unlock_cfg();
  endtask

  task automatic run_mgmt_reset();
    int offsets [12] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 13, 17, 22};
    logic [63:0] value;
    begin_run(60000);
    load_case(0, "base");
    load_case(1, "reset_state");
    prepare_port(0, 0);
    for (int p = 1; p < PORTS; p++) begin
      if (p != 4)
        prepare_port(p, 1);
    end
    silent[4] = 1'b1;
    write_coef_word(3, 126, 64'hFEDC_BA98_7654_3210);
    write_coef_word(3, 127, 64'h0123_4567_89AB_CDEF);
    write_coef_word(4, 125, 64'h5555_AAAA_5555_AAAA);
    wait_dsp(64);
    start_cases();
    for (int trial = 0; trial < 12; trial++)
      mgmt_reset_trial(trial, offsets[trial]);

    // a write cut off during reception never executes
    read_coef_word(4, 125, value);
    if (value !== 64'h5555_AAAA_5555_AAAA)
      fail($sformatf("coefficient word 125 of port 4 reads %016h after an abandoned write", value));
    finish_ports();
  endtask

  // port 6 offers a symbol every ten cycles, which must not hold off quiet
  task automatic sparse_idle(input int p);
    int rise;
    int offered;
    int taken;
    int fall;
    logic [47:0] data;
    offered = 0;
    for (int q = 0; q < 4; q++)
      data[12 * q +: 12] = 12'(128 * (3 + 4 * q) - 960 + 5 * q);
    for (int n = 0; n < 60; n++) begin
      @(negedge dsp_clk);
      if (n == 35) begin
        lpi_req[p] = 1'b1;
        rise = dsp_cycle;
      end
      drive_symbol(p, (n % 10) == 5, data);
      if ((n % 10) == 5)
        offered++;
    end
    @(negedge dsp_clk);
    drive_symbol(p, 1'b0, data);
    if (lpi_quiet[p] !== 1'b1)
      fail($sformatf("port %0d not quiet %0d cycles after lpi_req under sparse traffic", p, dsp_cycle - rise));
    lpi_req[p] = 1'b0;
    fall = dsp_cycle;
    while (lpi_quiet[p] === 1'b1 && dsp_cycle - fall <= 4 * WAKE_CYCLES)
      @(negedge dsp_clk);
    taken = out_total[p];
    if (taken != 4)
      fail($sformatf("port %0d decided %0d of the symbols offered before idle entry, expected 4", p, taken));
    for (int i = 0; i < taken && i < LOG_DEPTH; i++) begin
      if (out_log[p][i] !== {12'sd15, 12'sd10, 12'sd5, 12'sd0, 4'd15, 4'd11, 4'd7, 4'd3})
        fail($sformatf("port %0d sparse vector %0d is %016h", p, i, out_log[p][i]));
    end
    sparse_dropped = offered - taken;
  endtask

  // lpi_req dropped before quiet, and raised again during the wake
  task automatic short_requests(input int p);
    int rise;
    int quiet_at;
    int fall;
    @(negedge dsp_clk);
    lpi_req[p] = 1'b1;
    rise = dsp_cycle;
    wait_dsp(3);
    lpi_req[p] = 1'b0;
    while (lpi_quiet[p] !== 1'b1 && dsp_cycle - rise <= 4 * QUIET_BOUND)
      @(negedge dsp_clk);
    quiet_at = dsp_cycle;
    if (quiet_at - rise > QUIET_BOUND)
      fail($sformatf("port %0d quiet %0d cycles after a short lpi_req", p, quiet_at - rise));
    while (lpi_quiet[p] === 1'b1 && dsp_cycle - quiet_at <= 4 * WAKE_CYCLES)
      @(negedge dsp_clk);
    if (dsp_cycle - quiet_at != WAKE_CYCLES + 1)
      fail($sformatf("port %0d woke %0d cycles after quiet rose under a short lpi_req, expected %0d", p, dsp_cycle - quiet_at, WAKE_CYCLES + 1));

    wait_dsp(20);
    lpi_req[p] = 1'b1;
    while (lpi_quiet[p] !== 1'b1)
      @(negedge dsp_clk);
    wait_dsp(5);
    lpi_req[p] = 1'b0;
    fall = dsp_cycle;
    wait_dsp(3);
    lpi_req[p] = 1'b1;
    rise = dsp_cycle;
    while (lpi_quiet[p] === 1'b1 && dsp_cycle - fall <= 4 * WAKE_CYCLES)
      @(negedge dsp_clk);
    if (dsp_cycle - fall != WAKE_CYCLES + 1)
      fail($sformatf("port %0d: a request during the wake changed the wake to %0d cycles", p, dsp_cycle - fall - 1));
    while (lpi_quiet[p] !== 1'b1 && dsp_cycle - rise <= 4 * QUIET_BOUND)
      @(negedge dsp_clk);
    if (lpi_quiet[p] !== 1'b1 || dsp_cycle - rise > QUIET_BOUND + WAKE_CYCLES)
      fail($sformatf("port %0d not quiet again after a request during the wake", p));
    expect_register(TOP, LPI_STATUS, 32'h0000_0808, 32'h0000_0808, "quiet port in LPI_STATUS");
    lpi_req[p] = 1'b0;
    while (lpi_quiet[p] === 1'b1)
      @(negedge dsp_clk);
  endtask

  task automatic run_idle();
    logic [255:0] drops;
    begin_run(40000);
    load_case(0, "wake");
    load_case(1, "reset_state");
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5)
        prepare_port(p, 0);
      else if (p == 3 || p == 6)
        prepare_plain(p, 1);
      else
        prepare_port(p, 1);
    end
    silent[3] = 1'b1;
    silent[6] = 1'b1;
    idle_with_traffic[5] = 1'b1;
    idle_with_traffic[2] = 1'b1;
    quiet_hold[5] = 40;
    quiet_hold[2] = 25;
    wait_dsp(64);
    start_cases();
    fork
      sparse_idle(6);
      short_requests(3);
    join
    finish_ports();
    read_words(TOP, DROP_COUNT, 8, drops);
    for (int p = 0; p < PORTS; p++) begin
      if (drops[32 * p +: 32] !== 32'(p == 6 ? sparse_dropped : junk_sent[p]))
        fail($sformatf("DROP_COUNT[%0d] reads %0d, %0d symbols were offered while the input was closed", p, drops[32 * p +: 32], p == 6 ? sparse_dropped : junk_sent[p]));
    end
    if (junk_sent[5] == 0 || junk_sent[2] == 0)
      fail("no symbols offered during idle");
  endtask

  function automatic int valid_lines(input int slot, input int lines);
    int count;
    count = 0;
    for (int i = 0; i < lines; i++) begin
      if (sym_line(slot, i)[63:60] == 4'h0 && sym_line(slot, i)[48])
        count++;
    end
    return count;
  endfunction

  function automatic int valid_before_idle(input int slot);
    int count;
    count = 0;
    for (int i = 0; i < SLOT_LINES; i++) begin
      if (sym_line(slot, i)[63:60] == 4'h2 || sym_line(slot, i)[63:60] == 4'hF)
        return count;
      if (sym_line(slot, i)[63:60] == 4'h0 && sym_line(slot, i)[48])
        count++;
    end
    return count;
  endfunction

  // DSP reset with a read in flight, and the first symbol and access after it
  task automatic dsp_reset_trial(input int trial, input int offset, inout int reset_answers);
    response_t response;
    logic [255:0] expected;
    int count;
    for (int k = 0; k < 4; k++)
      expected[64 * k +: 64] = coef_memory[k];
    lock_cfg();
    build_packet(4'd0, 1'b0, COEF, 8, '0);
    push_packet();
    await_taken();
    wait_mgmt(offset);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      play_abort[p] = 1'b1;
    await_response(response, 400, "read in flight at a DSP reset");
    count = int'(response.header[22:19]);
    if (response.header[18:16] == STATUS_RESET)
      reset_answers++;
    else if (response.header[18:16] != STATUS_OK)
      fail($sformatf("read in flight at a DSP reset answered %s", status_name(response.header[18:16])));
    for (int k = 0; k < count; k++) begin
      if (response.data[32 * k +: 32] !== expected[32 * k +: 32])
        fail($sformatf("word %0d of a read cut by a DSP reset is %08h, expected %08h", k, response.data[32 * k +: 32], expected[32 * k +: 32]));
    end
    expect_silence(20, "read in flight at a DSP reset");
    wait_players();
    @(negedge dsp_clk);
    while (dsp_reset_edges < 12)
      @(negedge dsp_clk);

    // symbols from the first cycle after the release, and an access in the first management cycle
    for (int p = 0; p < PORTS; p++) begin
      if (p != 6) begin
        prepare_plain(p, 1);
        check_mode[p] = CHECK_SUFFIX;
        expect_slot[p] = 1;
        suffix_low[p] = valid_lines(1, 4);
        suffix_high[p] = valid_lines(1, 5);
        suffix_start[p] = -1;
        track_latency[p] = 1'b0;
      end
    end
    dsp_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (p != 6)
        start_player(p);
    end
    @(negedge mgmt_clk);
    push_read(4'd2, PORT_ID);
    await_taken();
    await_response(response, 200, "read in the first cycle after a DSP reset");
    if (response.header[18:16] == STATUS_OK) begin
      if (response.data[31:0] !== {20'h0, 4'(num_taps), 8'hD5})
        fail($sformatf("PORT_ID read after a DSP reset gave %08h", response.data[31:0]));
    end else if (response.header[18:16] != STATUS_RESET) begin
      fail($sformatf("read in the first cycle after a DSP reset answered %s", status_name(response.header[18:16])));
    end
    expect_silence(20, "read after a DSP reset");
    unlock_cfg();
  endtask

  task automatic run_dsp_reset();
    int offsets [3] = '{0, 3, 8};
    int reset_answers;
    int rise;
    response_t response;
    logic [63:0] value;
    begin_run(60000);
    load_case(0, "base");
    load_case(1, "reset_state");
    prepare_port(0, 0);
    for (int p = 1; p < PORTS; p++)
      prepare_plain(p, 1);
    silent[6] = 1'b1;
    silent[7] = 1'b1;
    expect_access(4'd7, 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
    wait_dsp(64);
    start_cases();
    wait_dsp(300);
    lpi_req[6] = 1'b1;
    wait_dsp(40);
    if (lpi_quiet[6] !== 1'b1)
      fail("port 6 not quiet before the DSP reset");

    reset_answers = 0;
    for (int trial = 0; trial < 3; trial++) begin
      dsp_reset_trial(trial, offsets[trial], reset_answers);
      if (trial == 0) begin
        rise = dsp_cycle;
        while (lpi_quiet[6] !== 1'b1 && dsp_cycle - rise <= 4 * QUIET_BOUND)
          @(negedge dsp_clk);
        if (lpi_quiet[6] !== 1'b1)
          fail("port 6 with lpi_req held through a DSP reset never quiet again");
        @(negedge dsp_clk);
        lpi_req[6] = 1'b0;
        expect_register(4'd7, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0000_0008, "capture after a DSP reset");
        expect_register(4'd0, SET_STATUS, 32'hFFFF_FFFF, 32'h0000_0007, "set after a DSP reset");
        expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, 32'h0000_0108, "monitor after a DSP reset");
      end
      wait_dsp(200);
    end
    if (reset_answers == 0)
      fail("no read was answered RESET");

    // an access made during the reset is answered at once
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      play_abort[p] = 1'b1;
    wait_dsp(8);
    expect_access(TOP, 1'b0, TOP_ID, 1, '0, STATUS_RESET, response);
    wait_players();
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++)
      check_mode[p] = CHECK_OFF;
    wait_dsp(20);

    // the SRAM keeps its contents, and the port works again
    read_coef_word(0, 0, value);
    if (value !== coef_memory[0])
      fail($sformatf("coefficient word 0 of port 0 reads %016h after DSP resets", value));
    prepare_port(0, 0);
    wait_dsp(64);
    start_checking(0, 0);
    track_latency[0] = 1'b1;
    clear_flight(0);
    start_player(0);
    finish_ports();
  endtask

  // MSE[i] must equal the sum over some 2^W consecutive vectors of the port since the monitor restarted
  task automatic check_mse(input int window_log2, input int from [PORTS], input logic [7:0] ports);
    logic [255:0] words;
    logic [31:0] value;
    int window;
    int low;
    int high;
    longint sum;
    bit found;
    int residual;
    int pair;
    window = 1 << window_log2;
    for (int block = 0; block < 4; block++) begin
      read_words(TOP, MSE + 11'(8 * block), 8, words);
      for (int k = 0; k < 8; k++)
        mse_seen[8 * block + k] = words[32 * k +: 32];
      for (int k = 0; k < 8; k++) begin
        pair = 8 * block + k;
        if (ports[pair / 4]) begin
          value = words[32 * k +: 32];
          low = from[pair / 4];
          if (out_total[pair / 4] - LOG_DEPTH > low)
            low = out_total[pair / 4] - LOG_DEPTH;
          high = out_total[pair / 4];
          found = 1'b0;
          sum = 0;
          for (int s = low; s < high; s++) begin
            residual = $signed(out_log[pair / 4][s % LOG_DEPTH][16 + 12 * (pair % 4) +: 12]);
            sum += residual * residual;
            if (s - low >= window) begin
              residual = $signed(out_log[pair / 4][(s - window) % LOG_DEPTH][16 + 12 * (pair % 4) +: 12]);
              sum -= residual * residual;
            end
            if (s - low + 1 >= window && value === {8'h80, 24'(sum >> window_log2)})
              found = 1'b1;
          end
          if (!found)
            fail($sformatf("MSE[%0d] reads %08h, which no window of %0d vectors of port %0d gives", pair, value, window, pair / 4));
        end
      end
    end
  endtask

  task automatic check_reset_values(input string when);
    logic [255:0] words;
    for (int p = 0; p < PORTS; p++) begin
      expect_register(4'(p), PORT_ID, 32'hFFFF_FFFF, {20'h0, 4'(num_taps), 8'hD5}, {"PORT_ID ", when});
      expect_register(4'(p), SET_STATUS, 32'hFFFF_FFFF, 32'h0000_0007, {"SET_STATUS ", when});
      read_words(4'(p), CAPTURE_STATUS, 2, words);
      if (words[63:0] !== 64'h0000_0000_0000_0008)
        fail($sformatf("port %0d CAPTURE_STATUS and SYMBOL_COUNT read %016h %s", p, words[63:0], when));
    end
    expect_register(TOP, TOP_ID, 32'hFFFF_FFFF, 32'h0000_00D7, {"TOP_ID ", when});
    expect_register(TOP, LPI_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, {"LPI_STATUS ", when});
    read_words(TOP, DROP_COUNT, 8, words);
    if (words !== '0)
      fail($sformatf("DROP_COUNT %s reads %064h", when, words));
    expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, 32'h0000_0108, {"MSE_CTRL ", when});
    for (int block = 0; block < 4; block++) begin
      read_words(TOP, MSE + 11'(8 * block), 8, words);
      if (words !== '0)
        fail($sformatf("MSE block %0d %s reads %064h", block, when, words));
    end
  endtask

  task automatic run_registers();
    response_t response;
    logic [255:0] words;
    logic [63:0] value;
    logic [63:0] zero_set [21];
    int from [PORTS];
    logic [31:0] kept [32];
    int count;
    begin_run(60000);
    check_reset_values("after reset");

    // unmapped addresses and wrong directions
    foreach (bad_port_reads[i])
      expect_access(4'd1, 1'b0, bad_port_reads[i], 1, '0, STATUS_ADDR, response);
    foreach (bad_port_writes[i])
      expect_access(4'd1, 1'b1, bad_port_writes[i], 1, {224'h0, 32'h0000_0001}, STATUS_ADDR, response);
    foreach (bad_top_reads[i])
      expect_access(TOP, 1'b0, bad_top_reads[i], 1, '0, STATUS_ADDR, response);
    foreach (bad_top_writes[i])
      expect_access(TOP, 1'b1, bad_top_writes[i], 1, {224'h0, 32'h0000_0108}, STATUS_ADDR, response);
    expect_access(4'd1, 1'b1, SET_SWITCH, 1, {224'h0, 32'h0000_0006}, STATUS_ADDR, response);
    expect_access(4'd1, 1'b1, SET_SWITCH, 1, {224'h0, 32'h0000_0007}, STATUS_ADDR, response);
    expect_access(TOP, 1'b1, MSE_CTRL, 1, {224'h0, 32'h0000_0103}, STATUS_ADDR, response);
    expect_access(TOP, 1'b1, MSE_CTRL, 1, {224'h0, 32'h0000_010D}, STATUS_ADDR, response);
    expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, 32'h0000_0108, "MSE_CTRL after illegal writes");

    // a packet stops at its first refused access
    expect_access(4'd1, 1'b0, PORT_ID, 8, '0, STATUS_ADDR, response);
    if (response.header[22:19] != 4'd1 || response.data[31:0] !== {20'h0, 4'(num_taps), 8'hD5})
      fail($sformatf("read of 8 from PORT_ID answered %08h with %08h", response.header, response.data[31:0]));
    expect_access(4'd1, 1'b0, SET_STATUS, 4, '0, STATUS_ADDR, response);
    if (response.header[22:19] != 4'd1 || response.data[31:0] !== 32'h0000_0007)
      fail($sformatf("read of 4 from SET_STATUS answered %08h", response.header));
    expect_access(TOP, 1'b0, MSE + 11'd30, 4, '0, STATUS_ADDR, response);
    if (response.header[22:19] != 4'd2)
      fail($sformatf("read of 4 from MSE[30] answered %08h", response.header));
    expect_access(4'd1, 1'b1, COEF + 11'h0FE, 4, '0, STATUS_ADDR, response);

    // holding register of the coefficient writes
    expect_access(4'd2, 1'b1, COEF + 11'(2 * 127 + 1), 1, {224'h0, 32'hC001_D00D}, STATUS_OK, response);
    read_coef_word(2, 127, value);
    if (value !== 64'hC001_D00D_0000_0000)
      fail($sformatf("high-half write after reset gave %016h", value));
    write_coef_word(2, 126, 64'hA5A5_A5A5_5A5A_5A5A);
    expect_access(4'd2, 1'b1, COEF + 11'(2 * 126), 1, {224'h0, 32'h1234_5678}, STATUS_OK, response);
    read_coef_word(2, 126, value);
    if (value !== 64'hA5A5_A5A5_5A5A_5A5A)
      fail($sformatf("low-half write alone changed the SRAM word to %016h", value));
    expect_access(4'd2, 1'b1, COEF + 11'(2 * 127 + 1), 1, {224'h0, 32'hBEEF_0001}, STATUS_OK, response);
    expect_access(4'd2, 1'b1, COEF + 11'(2 * 125 + 1), 1, {224'h0, 32'hBEEF_0002}, STATUS_OK, response);
    read_words(4'd2, COEF + 11'(2 * 125), 6, words);
    if (words[191:0] !== {64'hBEEF_0001_1234_5678, 64'hA5A5_A5A5_5A5A_5A5A, 64'hBEEF_0002_1234_5678})
      fail($sformatf("coefficient words 125 to 127 of port 2 read %048h", words[191:0]));
    expect_access(4'd3, 1'b1, COEF + 11'(2 * 127 + 1), 1, {224'h0, 32'h0000_0003}, STATUS_OK, response);
    read_coef_word(3, 127, value);
    if (value !== 64'h0000_0003_0000_0000)
      fail($sformatf("holding register shared between ports: word 127 of port 3 reads %016h", value));

    // a zero set with the identity order keeps plain slicing
    for (int w = 0; w < 21; w++)
      zero_set[w] = (w == 19) ? 64'hE400_0000_0000_0000 : 64'h0;
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 21; w += 4) begin
        words = '0;
        for (int k = 0; k < 4 && w + k < 21; k++)
          words[64 * k +: 64] = zero_set[w + k];
        expect_access(4'(p), 1'b1, COEF + 11'(2 * (105 + w)), (w + 4 <= 21) ? 8 : 2 * (21 - w), words, STATUS_OK, response);
      end
    end

    // busy cases on a port without traffic
    switch_with_write(1, 3'd5, 105 + 19, 64'hE47F_F7FF_7FF7_FF7F);
    expect_register(4'd1, SET_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, "switch pending");
    expect_access(4'd1, 1'b1, SET_SWITCH, 1, {224'h0, 32'h0000_0002}, STATUS_BUSY, response);
    expect_access(4'd1, 1'b1, SET_SWITCH, 1, {224'h0, 32'h0000_0006}, STATUS_ADDR, response);
    expect_register(4'd1, SET_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, "switch still pending");
    expect_access(4'd1, 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
    expect_access(4'd1, 1'b1, CAPTURE_START, 1, '0, STATUS_BUSY, response);
    expect_access(4'd1, 1'b0, CAP + 11'd6, 2, '0, STATUS_BUSY, response);
    expect_register(4'd1, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "capture waiting for symbols");

    // a switch after some symbols counts them
    start_plain(0);
    wait_dsp(37);
    plain_hold[0] = 1'b1;
    wait_drained(0);
    count = plain_tail[0];
    switch_set(0, 3'd5);
    wait_dsp(40);
    plain_hold[0] = 1'b0;
    wait_dsp(20);
    expect_register(4'd0, SET_STATUS, 32'hFFFF_FFFF, {16'(count), 16'h0005}, "switch count");

    // the monitor over every port, in windows of 16
    for (int p = 0; p < PORTS; p++) begin
      plain_period[p] = 16;
      if (p != 0)
        start_plain(p);
      from[p] = out_total[p];
    end
    write_register(TOP, MSE_CTRL, 32'h0000_0104);
    wait_dsp(800);
    expect_register(4'd1, SET_STATUS, 32'hFFFF_FFFF, 32'h0000_0005, "switch committed on the first symbol");
    check_mse(4, from, 8'hFF);

    // the capture that waited for symbols
    wait_dsp(100);
    expect_register(4'd1, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0100_0002, "capture after 256 symbols");
    compare_capture(1, 0, 0, 4);
    compare_capture(1, 0, 252, 4);

    // a quiet port answers, keeps quiet, and is skipped by the monitor
    plain_hold[6] = 1'b1;
    wait_drained(6);
    @(negedge dsp_clk);
    lpi_req[6] = 1'b1;
    while (lpi_quiet[6] !== 1'b1)
      @(negedge dsp_clk);
    read_register(4'd6, SYMBOL_COUNT, kept[0]);
    if (kept[0] !== 32'(plain_tail[6]))
      fail($sformatf("SYMBOL_COUNT of quiet port 6 reads %0d, %0d symbols were sent", kept[0], plain_tail[6]));
    expect_register(4'd6, PORT_ID, 32'hFFFF_FFFF, {20'h0, 4'(num_taps), 8'hD5}, "PORT_ID of a quiet port");
    write_coef_word(6, 126, 64'h0606_0606_6060_6060);
    read_coef_word(6, 126, value);
    if (value !== 64'h0606_0606_6060_6060)
      fail($sformatf("coefficient word 126 of quiet port 6 reads %016h", value));
    expect_access(4'd6, 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
    switch_set(6, 3'd5);
    wait_dsp(40);
    expect_register(4'd6, SET_STATUS, 32'h0000_000F, 32'h0000_000F, "switch loaded while quiet");
    expect_register(TOP, LPI_STATUS, 32'h0000_4040, 32'h0000_4040, "quiet port 6");
    if (lpi_quiet[6] !== 1'b1)
      fail("port 6 left quiet during configuration access");

    for (int p = 0; p < PORTS; p++) begin
      plain_pattern[p] = 3;
      plain_period[p] = 32;
      from[p] = out_total[p];
    end
    write_register(TOP, MSE_CTRL, 32'h0000_0105);
    wait_dsp(1200);
    for (int i = 0; i < 32; i++)
      kept[i] = mse_seen[i];
    check_mse(5, from, 8'hBF);
    for (int i = 24; i < 28; i++) begin
      if (mse_seen[i] !== kept[i])
        fail($sformatf("MSE[%0d] of quiet port 6 changed from %08h to %08h", i, kept[i], mse_seen[i]));
    end

    // a stopped monitor keeps its results
    write_register(TOP, MSE_CTRL, 32'h0000_0005);
    for (int i = 0; i < 32; i++)
      kept[i] = mse_seen[i];
    for (int p = 0; p < PORTS; p++)
      plain_pattern[p] = 7;
    wait_dsp(600);
    for (int block = 0; block < 4; block++) begin
      read_words(TOP, MSE + 11'(8 * block), 8, words);
      for (int k = 0; k < 8; k++) begin
        if (words[32 * k +: 32] !== kept[8 * block + k])
          fail($sformatf("MSE[%0d] changed from %08h to %08h while the monitor was stopped", 8 * block + k, kept[8 * block + k], words[32 * k +: 32]));
      end
    end
    expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, 32'h0000_0005, "MSE_CTRL stopped");

    // a capture to completion on every other port
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1 && p != 6)
        plain_hold[p] = 1'b1;
    end
    wait_drained(0);
    settle();
    for (int p = 0; p < PORTS; p++) begin
      from[p] = out_total[p];
      if (p != 1 && p != 6)
        expect_access(4'(p), 1'b1, CAPTURE_START, 1, '0, STATUS_OK, response);
    end
    for (int p = 0; p < PORTS; p++)
      plain_hold[p] = (p == 6);
    wait_dsp(300);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1 && p != 6) begin
        expect_register(4'(p), CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0100_0002, "capture after 256 symbols");
        compare_capture(p, from[p], 0, 2);
        compare_capture(p, from[p], 254, 2);
      end
    end

    // wake of port 6 commits its switch and starts its capture
    count = plain_tail[6];
    lpi_req[6] = 1'b0;
    while (lpi_quiet[6] === 1'b1)
      @(negedge dsp_clk);
    settle();
    from[6] = out_total[6];
    plain_hold[6] = 1'b0;
    wait_dsp(300);
    expect_register(4'd6, SET_STATUS, 32'hFFFF_FFFF, {16'(count), 16'h0005}, "switch committed after the wake");
    expect_register(4'd6, CAPTURE_STATUS, 32'hFFFF_FFFF, 32'h0100_0002, "capture started while quiet");
    compare_capture(6, from[6], 0, 4);
    for (int p = 0; p < PORTS; p++)
      stop_plain(p);
    finish_ports();
  endtask

  function automatic bit near_whole(input real value);
    return value - $floor(value + 0.5) < 0.01 && value - $floor(value + 0.5) > -0.01;
  endfunction

  // a monitor result of constant residuals is r^2 whatever window it was summed over, or 0 while none was written
  function automatic logic [31:0] constant_result(input int pair);
    return {8'h80, 24'(constant_residual(pair) * constant_residual(pair))};
  endfunction

  int wrong_results = 0;
  int valid_results = 0;

  task automatic check_constant_results(input logic [255:0] words, input int first, input int count, input int done_below, input string what);
    logic [31:0] value;
    int pair;
    for (int k = 0; k < count; k++) begin
      pair = first + k;
      value = words[32 * k +: 32];
      if (value === constant_result(pair))
        valid_results++;
      if (!(value === constant_result(pair) || (value === '0 && pair >= done_below))) begin
        wrong_results++;
        if (wrong_results <= 8)
          fail($sformatf("%s: MSE[%0d] reads %08h, expected %08h%s", what, pair, value, constant_result(pair), pair >= done_below ? " or 0" : ""));
      end
    end
  endtask

  // first of eight consecutive pairs around pair, as a read may not run past MSE[31]
  function automatic int block_around(input int pair);
    if (pair < 4)
      return 0;
    if (pair > 28)
      return 24;
    return pair - 4;
  endfunction

  // an MSE_CTRL write whose CRC word is taken at the rising mgmt_clk edge that starts management cycle target, and a
  // read of eight results queued straight behind it
  task automatic control_write_at(input logic [31:0] control, input int target, input int first, input string what, output logic [255:0] words);
    response_t response;
    int count;
    lock_cfg();
    do
      @(negedge mgmt_clk);
    while (mgmt_cycle < target - 4);
    #0.1;
    if (mgmt_cycle != target - 4)
      fail($sformatf("%s: the bench reached management cycle %0d, after the one planned for the write", what, mgmt_cycle));
    count = rx_taken;
    build_packet(TOP, 1'b1, MSE_CTRL, 1, {224'h0, control});
    push_packet();
    while (rx_taken < count + 3)
      @(negedge mgmt_clk);
    if (rx_last_taken_cycle != target)
      fail($sformatf("%s: CRC word taken in management cycle %0d, planned %0d", what, rx_last_taken_cycle, target));
    build_packet(TOP, 1'b0, MSE + 11'(first), 8, '0);
    push_packet();
    collect_responses(2, 600);
    take_response(STATUS_OK, TOP, 0, '0, what);
    words = '0;
    if (responses.size() > 0) begin
      response = responses.pop_front();
      words = response.data;
      if (response.header[18:16] !== STATUS_OK || response.header[22:19] != 4'd8)
        fail($sformatf("%s: read of MSE[%0d] to MSE[%0d] answered %08h", what, first, first + 7, response.header));
    end
    unlock_cfg();
  endtask

  // MSE_CTRL writes that alternate the window between 16 and 32 vectors while every port sends in every cycle. Each
  // write takes effect a fixed number of dsp_clk cycles after its CRC word as long as the two clocks keep the same
  // phase at that edge, so the distance between two CRC words, taken in steps of whole dsp_clk cycles, sets the
  // phase of the pair sum that the later write meets. Every phase of both windows is met, then random ones.
  task automatic run_mse_restart();
    localparam int RANDOM_WRITES = 12;
    bit covered [2][35];
    int uncovered [2];
    real ratio;
    int step;
    int previous;
    int window_log2;
    int period;
    int side;
    int earliest;
    int spacing;
    int interval;
    int phase;
    int pair;
    int first;
    int writes;
    int randoms;
    bit found;
    logic [31:0] control;
    logic [255:0] words;
    string what;
    begin_run(100000);
    for (int p = 0; p < PORTS; p++) begin
      plain_constant[p] = 1'b1;
      start_plain(p);
    end
    wait_dsp(100);

    // spacing in management cycles that spans a whole number of dsp_clk cycles
    ratio = MGMT_PERIOD / dsp_period;
    step = 1;
    while (step < 10 && !near_whole(step * ratio))
      step++;
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 35; j++)
        covered[s][j] = 1'b0;
    end
    uncovered[0] = 19;
    uncovered[1] = 35;

    control_write_at(32'h0000_0104, mgmt_cycle + 8, 0, "first MSE_CTRL write", words);
    check_constant_results(words, 0, 8, 0, "after the first MSE_CTRL write");
    previous = rx_last_taken_cycle;
    window_log2 = 4;
    writes = 0;
    randoms = 0;
    while (randoms < RANDOM_WRITES) begin
      period = (1 << window_log2) + 3;
      side = window_log2 - 4;
      control = (window_log2 == 4) ? 32'h0000_0105 : 32'h0000_0104;
      earliest = mgmt_cycle + 6 - previous;

      // the nearest spacing that meets a phase not met yet, else a random one
      found = 1'b0;
      if (uncovered[0] + uncovered[1] > 0) begin
        spacing = (earliest + step - 1) / step * step;
        for (int n = 0; n < 2 * period && !found; n++) begin
          interval = $rtoi(spacing * ratio + 0.5);
          if (!covered[side][interval % period])
            found = 1'b1;
          else
            spacing += step;
        end
        if (!found)
          spacing = (earliest + step - 1) / step * step;
      end else begin
        spacing = earliest + $urandom_range(0, 2 * period);
        randoms++;
      end
      interval = $rtoi(spacing * ratio + 0.5);
      phase = interval % period;
      if (!covered[side][phase] && (uncovered[0] + uncovered[1] > 0)) begin
        covered[side][phase] = 1'b1;
        uncovered[side]--;
      end

      // the pair in progress when the write lands, give or take one
      pair = ((interval - 1) / period) % 32;
      first = block_around(pair);
      what = $sformatf("MSE_CTRL write %03h %0d dsp cycles after the write %03h (phase %0d of %0d)", control[8:0], interval,
                       window_log2 == 4 ? 12'h104 : 12'h105, phase, period);
      control_write_at(control, previous + spacing, first, what, words);
      check_constant_results(words, first, 8, interval >= 32 * period ? 32 : pair - 1, what);
      if (pair == 0 || pair == 31) begin
        read_words(TOP, MSE + 11'(pair == 0 ? 24 : 0), 8, words);
        check_constant_results(words, pair == 0 ? 24 : 0, 8, 0, what);
      end
      previous = rx_last_taken_cycle;
      window_log2 = int'(control[3:0]);
      writes++;
      if (writes > 4 * (19 + 35) && uncovered[0] + uncovered[1] > 0) begin
        fail($sformatf("%0d phases not met after %0d writes at %0.3f ns", uncovered[0] + uncovered[1], writes, dsp_period));
        uncovered[0] = 0;
        uncovered[1] = 0;
      end
    end
    $display("mse_restart: %0d MSE_CTRL writes at %0.3f ns, every phase of both windows met, %0d of them at random", writes + 1, dsp_period, RANDOM_WRITES);

    // every result at the end
    wait_dsp(100);
    for (int block = 0; block < 4; block++) begin
      read_words(TOP, MSE + 11'(8 * block), 8, words);
      check_constant_results(words, 8 * block, 8, 0, "at the end");
    end
    expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, {23'h0, 9'(window_log2 == 4 ? 12'h104 : 12'h105)}, "MSE_CTRL after the last write");
    if (wrong_results > 8)
      fail($sformatf("%0d wrong results in all, the first 8 shown", wrong_results));
    if (valid_results < 2 * writes)
      fail($sformatf("only %0d valid results read back after %0d writes", valid_results, writes));
    for (int p = 0; p < PORTS; p++)
      stop_plain(p);
    finish_ports();
  endtask

  // power-up order: dsp_clk runs and the DSP reset is released early while mgmt_clk has not started and the
  // management domain holds whatever it powered up with
  task automatic power_up_resets();
    int start;
    dsp_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    while ($realtime < DSP_RELEASE_EARLY)
      @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    dsp_judge = 1'b1;
    wait_mgmt(RESET_HOLD + 2);
    mgmt_rst_n = 1'b1;
    mgmt_judge = 1'b1;
    start = mgmt_cycle;
    while (!rx_ready_seen && mgmt_cycle - start <= 200)
      @(negedge mgmt_clk);

    // a crossing that never settles takes both resets again, so that the rest of the run can go on
    if (!rx_ready_seen) begin
      fail("cfg_rx_ready never rose after the power-up");
      apply_resets();
    end
  endtask

  // coefficient holding register of every port, seen through a high-half write of a spare word
  task automatic check_holding_registers(input string when);
    response_t response;
    logic [63:0] value;
    for (int p = 0; p < PORTS; p++) begin
      expect_access(4'(p), 1'b1, COEF + 11'(2 * 127 + 1), 1, {224'h0, 32'h7E7E_0000 | 32'(p)}, STATUS_OK, response);
      read_coef_word(p, 127, value);
      if (value !== {32'h7E7E_0000 | 32'(p), 32'h0})
        fail($sformatf("port %0d holding register %s: a high-half write gave %016h", p, when, value));
    end
  endtask

  // a one-word write meets a DSP reset that falls delay dsp_clk cycles after its CRC word and lasts width cycles
  localparam int WRITE_KINDS = 5;
  localparam logic [63:0] COEF_KEPT = 64'hC0EF_7E01_4B1D_7E02;

  string kind_names [WRITE_KINDS] = '{"MSE_CTRL", "SET_SWITCH", "CAPTURE_START", "COEF low half", "COEF high half"};
  int kind_cases [WRITE_KINDS];
  int kind_resets [WRITE_KINDS];
  int kind_wrong [WRITE_KINDS];
  int kind_kept [WRITE_KINDS];

  task automatic reset_write_case(input int kind, input int delay, input int width, input int index);
    logic [3:0] target;
    logic [10:0] address;
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] reset_value;
    logic [63:0] written_value;
    logic [63:0] late_value;
    bit late_legal;
    logic [31:0] word;
    logic [2:0] status;
    real crc_time;
    int start;
    int release_cycle;
    int p;
    bit legal;
    string what;
    response_t response;
    p = index % PORTS;
    target = 4'(p);
    data = 32'h5A00_0000 | 32'(index);
    late_value = '0;
    late_legal = 1'b0;
    case (kind)
      0: begin
        target = TOP;
        address = MSE_CTRL;
        data = 32'h0000_0105;
        reset_value = 64'h0108;
        written_value = 64'h0105;
      end
      1: begin
        address = SET_SWITCH;
        data = 32'h0000_0001;
        reset_value = 64'h0007;
        written_value = 64'h000F;
      end
      2: begin
        address = CAPTURE_START;
        reset_value = 64'h0008;
        written_value = 64'h0001;
      end
      3: begin
        address = COEF + 11'(2 * 126);
        reset_value = 64'h0;
        written_value = {32'h0, data};
      end
      default: begin
        address = COEF + 11'(2 * 126 + 1);
        write_coef_word(p, 126, COEF_KEPT);
        reset_value = COEF_KEPT;
        written_value = {data, COEF_KEPT[31:0]};
        late_value = {data, 32'h0};
        late_legal = 1'b1;
      end
    endcase
    what = $sformatf("%s write to target %0d, DSP reset %0d cycles after its CRC word for %0d cycles at %0.3f ns", kind_names[kind], target, delay, width, dsp_period);

    // the CRC word goes at the fourth rising mgmt_clk edge after the packet is queued
    lock_cfg();
    @(negedge mgmt_clk);
    #0.1;
    start = mgmt_cycle;
    crc_time = $realtime - 0.1 + MGMT_PERIOD / 2.0 + 3.0 * MGMT_PERIOD;
    build_packet(target, 1'b1, address, 1, {224'h0, data});
    push_packet();
    while ($realtime < crc_time)
      @(negedge dsp_clk);
    repeat (delay)
      @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    repeat (width)
      @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    release_cycle = mgmt_cycle;
    await_taken();
    if (rx_last_taken_cycle != start + 4)
      fail($sformatf("%s: CRC word taken in management cycle %0d, planned %0d", what, rx_last_taken_cycle, start + 4));
    await_response(response, 200, what);
    check_response(response, target, 1'b1, address, 1, rx_last_taken_cycle);
    status = response.header[18:16];
    if (status !== STATUS_OK && status !== STATUS_RESET)
      fail($sformatf("%s answered %s", what, status_name(status)));
    while (mgmt_cycle < release_cycle + 4)
      @(negedge mgmt_clk);
    expect_silence(4, what);
    unlock_cfg();

    // what the write left behind
    case (kind)
      0: begin
        read_register(TOP, MSE_CTRL, word);
        value = {32'h0, word};
      end
      1: begin
        read_register(target, SET_STATUS, word);
        value = {32'h0, word};
      end
      2: begin
        read_register(target, CAPTURE_STATUS, word);
        value = {32'h0, word};
      end
      3: begin
        expect_access(target, 1'b1, COEF + 11'(2 * 127 + 1), 1, {224'h0, 32'h7E7E_0000 | 32'(index)}, STATUS_OK, response);
        read_coef_word(p, 127, value);
        value[63:32] = '0;
      end
      default: begin
        read_coef_word(p, 126, value);
      end
    endcase

    // after a RESET answer a register holds its reset value and the SRAM word its old contents, or the new ones where
    // the write was performed before the reset, because the SRAM is not reset. After an OK answer the write was
    // performed before the reset, which cleared a register, or after the release.
    kind_cases[kind]++;
    if (status === STATUS_RESET) begin
      kind_resets[kind]++;
      legal = (value === reset_value || (kind == 4 && value === written_value));
    end else begin
      legal = (value === written_value || (late_legal && value === late_value) || (kind < 4 && value === reset_value));
    end
    if (!legal) begin
      kind_wrong[kind]++;
      if (kind_wrong[kind] <= 3)
        $display("  %s: answered %s, then reads %0h", what, status_name(status), value);
    end
    if (kind < 3 && value !== reset_value) begin
      kind_kept[kind]++;
      @(negedge dsp_clk);
      dsp_rst_n = 1'b0;
      wait_dsp(8);
      dsp_rst_n = 1'b1;
      wait_mgmt(8);
    end
  endtask

  task automatic reset_write_grid();
    int index;
    for (int kind = 0; kind < WRITE_KINDS; kind++) begin
      kind_cases[kind] = 0;
      kind_resets[kind] = 0;
      kind_wrong[kind] = 0;
      kind_kept[kind] = 0;
    end

    // two kinds at each point, so that every kind meets every delay at two widths or more
    index = 0;
    for (int delay = 0; delay <= 12; delay++) begin
      for (int width = 3; width <= 8; width++) begin
        reset_write_case((delay + width) % WRITE_KINDS, delay, width, index);
        reset_write_case((delay + width + 2) % WRITE_KINDS, delay, width, index + 1);
        index += 2;
      end
    end
    for (int kind = 0; kind < WRITE_KINDS; kind++) begin
      $display("reset_write at %0.3f ns: %s writes, %0d cases, %0d answered RESET, %0d left the written value", dsp_period, kind_names[kind], kind_cases[kind], kind_resets[kind], kind_kept[kind]);
      if (kind_wrong[kind] > 0)
        fail($sformatf("%s writes met by a DSP reset at %0.3f ns: %0d of %0d cases leave a value that their answer does not allow", kind_names[kind], dsp_period, kind_wrong[kind], kind_cases[kind]));
    end
  endtask

  // the power-up order, then the grid at both grade periods
  task automatic run_reset_write();
    real periods [2];
    watchdog_cycles = 150000;
    power_up_resets();
    wait_mgmt(40);
    if (responses.size() != 0 || tx_state != 0) begin
      fail($sformatf("%0d responses with no request after the power-up", responses.size()));
      reset_receiver();
    end
    read_num_taps();
    check_reset_values("after the power-up");
    check_holding_registers("after the power-up");

    // the run's own period, then the other grade's
    periods[0] = dsp_period;
    periods[1] = (dsp_period < 1.05) ? 1.111 : 1.0;
    for (int i = 0; i < 2; i++) begin
      @(negedge dsp_clk);
      dsp_period = periods[i];
      wait_dsp(20);
      reset_write_grid();
    end
    dsp_period = periods[0];
  endtask


  initial begin
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        player(port);
      join_none
    end
  end

  // each run is a process of its own, started once the run name is known
  bit run_go = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    check_codes();
    mgmt_clock_late = (test_name == "reset_write");
    if (!(test_name inside {"workload", "baud", "headroom", "reorder", "capture_idle", "framing", "mgmt_reset", "idle", "dsp_reset", "registers", "mse_restart", "reset_write"})) begin
      fail($sformatf("unknown run %s", test_name));
      end_run();
    end
    run_go = 1'b1;
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "baud") begin
      run_baud();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "headroom") begin
      run_headroom();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "reorder") begin
      run_reorder();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "capture_idle") begin
      run_capture_idle();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "framing") begin
      run_framing();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "mgmt_reset") begin
      run_mgmt_reset();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "idle") begin
      run_idle();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "dsp_reset") begin
      run_dsp_reset();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "mse_restart") begin
      run_mse_restart();
      end_run();
    end
  end

  initial begin
    while (!run_go)
      @(run_go);
    if (test_name == "reset_write") begin
      run_reset_write();
      end_run();
    end
  end

endmodule
