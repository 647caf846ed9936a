module scan_shift_top;

  timeunit 1ns;
  timeprecision 1ps;

  logic shift_clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // shift clock, 100 MHz on both clock pins
  always #5 shift_clk = ~shift_clk;

  // the resets are held released as on a tester, and every other functional
  // input is held unknown, because in shift the scan multiplexers must not let
  // it through
  vdfe_top dut (
    .dsp_clk      (shift_clk),
    .mgmt_clk     (shift_clk),
    .dsp_rst_n    (1'b1),
    .mgmt_rst_n   (1'b1),
    .sym0_valid   (1'bx),
    .sym0_data    ('x),
    .sym1_valid   (1'bx),
    .sym1_data    ('x),
    .sym2_valid   (1'bx),
    .sym2_data    ('x),
    .sym3_valid   (1'bx),
    .sym3_data    ('x),
    .sym4_valid   (1'bx),
    .sym4_data    ('x),
    .sym5_valid   (1'bx),
    .sym5_data    ('x),
    .sym6_valid   (1'bx),
    .sym6_data    ('x),
    .sym7_valid   (1'bx),
    .sym7_data    ('x),
    .dec0_valid   (),
    .dec0_data    (),
    .dec1_valid   (),
    .dec1_data    (),
    .dec2_valid   (),
    .dec2_data    (),
    .dec3_valid   (),
    .dec3_data    (),
    .dec4_valid   (),
    .dec4_data    (),
    .dec5_valid   (),
    .dec5_data    (),
    .dec6_valid   (),
    .dec6_data    (),
    .dec7_valid   (),
    .dec7_data    (),
    .cfg_rx_data  ('x),
    .cfg_rx_valid (1'bx),
    .cfg_rx_ready (),
    .cfg_tx_data  (),
    .cfg_tx_valid (),
    .cfg_tx_ready (1'bx),
    .lpi_req      ('x),
    .lpi_quiet    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (36)
  ) u_checker (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
