module scan_shift_port;

  timeunit 1ns;
  timeprecision 1ps;

  logic dsp_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift clock, 100 MHz
  always #5 dsp_clk = ~dsp_clk;

  // the functional inputs are held unknown, because in shift the scan
  // multiplexers must not let them through
  vdfe_port dut (
    .dsp_clk        (dsp_clk),
    .rst            (1'bx),
    .dp_clk_en      (1'bx),
    .lpi_idle       (1'bx),
    .hist_clear     (1'bx),
    .sym_valid      (1'bx),
    .sym_data       ('x),
    .dec_valid      (),
    .dec_data       (),
    .dp_busy        (),
    .cfg_req_valid  (1'bx),
    .cfg_req_write  (1'bx),
    .cfg_req_addr   ('x),
    .cfg_req_wdata  ('x),
    .cfg_ack_valid  (),
    .cfg_ack_status (),
    .cfg_ack_rdata  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (4)
  ) u_checker (
    .clk      (dsp_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
