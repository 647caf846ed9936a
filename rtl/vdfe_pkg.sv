package vdfe_pkg;

  // number formats
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 12;
  localparam int SUM_BITS = 16;
  localparam int DECISION_BITS = 4;
  localparam int PAIRS = 4;
  localparam int MAX_TAPS = 10;

  // symbol and decision buses
  localparam int SYM_BITS = PAIRS * SAMPLE_BITS;
  localparam int DEC_BITS = PAIRS * (DECISION_BITS + SAMPLE_BITS);
  localparam int DEC_RESIDUAL_BASE = PAIRS * DECISION_BITS;

  // feedback set layout
  localparam int SET_COUNT = 6;
  localparam int SET_WORDS = 21;
  localparam int SET_BITS = 1284;
  localparam int SET_MULT_BASE = 0;
  localparam int SET_TAP_BASE = 768;
  localparam int SET_MATRIX_BASE = 1200;
  localparam int SET_ORDER_BASE = 1272;
  localparam int SET_COUNT_BASE = 1280;
  localparam int SET_COUNT_BITS = 4;
  localparam int SET_TAPS_STORED = 9;
  localparam int SET_MATRIX_ENTRIES = 6;

  function automatic int set_mult_offset(int position, int level);
    return SET_MULT_BASE + COEF_BITS * (16 * position + level);
  endfunction

  function automatic int set_tap_offset(int position, int tap);
    return SET_TAP_BASE + COEF_BITS * (SET_TAPS_STORED * position + tap - 2);
  endfunction

  // entries run (1,0), (2,0), (2,1), (3,0), (3,1), (3,2)
  function automatic int set_matrix_index(int position, int source);
    return position * (position - 1) / 2 + source;
  endfunction

  function automatic int set_matrix_offset(int position, int source);
    return SET_MATRIX_BASE + COEF_BITS * set_matrix_index(position, source);
  endfunction

  function automatic int set_order_offset(int position);
    return SET_ORDER_BASE + 2 * position;
  endfunction

  localparam logic [2:0] SET_NONE = 3'd7;

  // decision products
  // Row i is C >>> (5 - i), inverted where decision bit i is 1. The four rows and the count of ones in
  // the decision add up to minus prod(C, v), so a product needs neither a multiplier nor a negation.
  function automatic logic [SUM_BITS-1:0] product_row(logic [COEF_BITS-1:0] coef, logic [3:0] decision,
                                                      int step);
    logic signed [SUM_BITS-1:0] wide;
    logic [SUM_BITS-1:0] scaled;
    wide = SUM_BITS'(signed'(coef));
    scaled = wide >>> (5 - step);
    return scaled ^ {SUM_BITS{decision[step]}};
  endfunction

  function automatic logic [SUM_BITS-1:0] minus_product(logic [COEF_BITS-1:0] coef, logic [3:0] decision);
    return product_row(coef, decision, 0) + product_row(coef, decision, 1) + product_row(coef, decision, 2)
           + product_row(coef, decision, 3) + SUM_BITS'(decision[0]) + SUM_BITS'(decision[1])
           + SUM_BITS'(decision[2]) + SUM_BITS'(decision[3]);
  endfunction

  // status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_ADDR = 3'd2;
  localparam logic [2:0] STATUS_RESET = 3'd3;
  localparam logic [2:0] STATUS_HEADER = 3'd4;
  localparam logic [2:0] STATUS_CRC = 3'd5;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd6;

  // packet format
  localparam logic [3:0] PACKET_SYNC = 4'hA;
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam int PACKET_MAX_LENGTH = 8;
  localparam int PACKET_TIMEOUT_CYCLES = 1024;
  localparam logic [7:0] CRC8_POLY = 8'h07;
  localparam logic [7:0] CRC8_INIT = 8'h00;
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // port registers
  localparam int ADDR_BITS = 11;
  localparam logic [10:0] ADDR_PORT_ID = 11'h000;
  localparam logic [10:0] ADDR_SET_SWITCH = 11'h001;
  localparam logic [10:0] ADDR_SET_STATUS = 11'h002;
  localparam logic [10:0] ADDR_CAPTURE_START = 11'h003;
  localparam logic [10:0] ADDR_CAPTURE_STATUS = 11'h004;
  localparam logic [10:0] ADDR_SYMBOL_COUNT = 11'h005;
  localparam logic [10:0] ADDR_COEF_BASE = 11'h200;
  localparam logic [10:0] ADDR_COEF_LAST = 11'h2FF;
  localparam logic [10:0] ADDR_CAP_BASE = 11'h400;
  localparam logic [10:0] ADDR_CAP_LAST = 11'h5FF;
  localparam logic [7:0] PORT_ID_CODE = 8'hD5;

  // top registers
  localparam logic [10:0] ADDR_TOP_ID = 11'h000;
  localparam logic [10:0] ADDR_LPI_STATUS = 11'h001;
  localparam logic [10:0] ADDR_DROP_COUNT_BASE = 11'h008;
  localparam logic [10:0] ADDR_MSE_CTRL = 11'h010;
  localparam logic [10:0] ADDR_MSE_BASE = 11'h020;
  localparam logic [7:0] TOP_ID_CODE = 8'hD7;
  localparam logic [3:0] MSE_WINDOW_MIN = 4'd4;
  localparam logic [3:0] MSE_WINDOW_MAX = 4'd12;
  localparam logic [3:0] MSE_WINDOW_RESET = 4'd8;

  // memories
  localparam int COEF_WORDS = 128;
  localparam int CAPTURE_WORDS = 256;
  localparam int MEMORY_BITS = 64;

endpackage
