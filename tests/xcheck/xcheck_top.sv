module xcheck_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic dsp_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;

  logic [7:0] dec_valid;
  logic [7:0][63:0] dec_data;
  logic cfg_rx_ready;
  logic [31:0] cfg_tx_data;
  logic cfg_tx_valid;
  logic [7:0] lpi_quiet;
  logic [35:0] scan_out;

  int dsp_samples;
  int mgmt_samples;
  int dec_valid_unknown [8];
  int dec_data_unknown [8];
  int lpi_quiet_unknown;
  int scan_out_unknown;
  int rx_ready_unknown;
  int tx_valid_unknown;
  int tx_data_unknown;
  int passed;
  int failed;

  // functional clocks, 900 MHz and 250 MHz
  always #0.5555 dsp_clk = ~dsp_clk;
  always #2 mgmt_clk = ~mgmt_clk;

  // idle inputs
  // data inputs stay unknown, because nothing may take them while their valid
  // is low, and responses are always taken
  vdfe_top dut (
    .dsp_clk      (dsp_clk),
    .mgmt_clk     (mgmt_clk),
    .dsp_rst_n    (rst_n),
    .mgmt_rst_n   (rst_n),
    .sym0_valid   (1'b0),
    .sym0_data    ('x),
    .sym1_valid   (1'b0),
    .sym1_data    ('x),
    .sym2_valid   (1'b0),
    .sym2_data    ('x),
    .sym3_valid   (1'b0),
    .sym3_data    ('x),
    .sym4_valid   (1'b0),
    .sym4_data    ('x),
    .sym5_valid   (1'b0),
    .sym5_data    ('x),
    .sym6_valid   (1'b0),
    .sym6_data    ('x),
    .sym7_valid   (1'b0),
    .sym7_data    ('x),
    .dec0_valid   (dec_valid[0]),
    .dec0_data    (dec_data[0]),
    .dec1_valid   (dec_valid[1]),
    .dec1_data    (dec_data[1]),
    .dec2_valid   (dec_valid[2]),
    .dec2_data    (dec_data[2]),
    .dec3_valid   (dec_valid[3]),
    .dec3_data    (dec_data[3]),
    .dec4_valid   (dec_valid[4]),
    .dec4_data    (dec_data[4]),
    .dec5_valid   (dec_valid[5]),
    .dec5_data    (dec_data[5]),
    .dec6_valid   (dec_valid[6]),
    .dec6_data    (dec_data[6]),
    .dec7_valid   (dec_valid[7]),
    .dec7_data    (dec_data[7]),
    .cfg_rx_data  ('x),
    .cfg_rx_valid (1'b0),
    .cfg_rx_ready (cfg_rx_ready),
    .cfg_tx_data  (cfg_tx_data),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_ready (1'b1),
    .lpi_req      ('0),
    .lpi_quiet    (lpi_quiet),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('x),
    .scan_out     (scan_out)
  );

  always @(negedge dsp_clk)
    if (checking) begin
      dsp_samples++;
      for (int p = 0; p < 8; p++) begin
        dec_valid_unknown[p] += $isunknown(dec_valid[p]);
        dec_data_unknown[p] += dec_valid[p] !== 1'b0 && $isunknown(dec_data[p]);
      end
      lpi_quiet_unknown += $isunknown(lpi_quiet);
      scan_out_unknown += $isunknown(scan_out);
    end

  always @(negedge mgmt_clk)
    if (checking) begin
      mgmt_samples++;
      rx_ready_unknown += $isunknown(cfg_rx_ready);
      tx_valid_unknown += $isunknown(cfg_tx_valid);
      tx_data_unknown += cfg_tx_valid !== 1'b0 && $isunknown(cfg_tx_data);
    end

  function automatic string column(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic report(string name, string rule, int samples, int unknown, bit checked);
    string result;
    result = !checked ? "excepted" : unknown == 0 ? "pass" : "FAIL";
    $display("%s %s %7d %7d  %s", column(name, 16), column(rule, 28), samples, unknown, result);
    if (checked && unknown == 0)
      passed++;
    else if (checked)
      failed++;
  endtask

  initial begin
    // both resets from the unknown start
    // the pins are released between clock edges, as they are asynchronous
    repeat (RESET_CYCLES)
      @(posedge mgmt_clk);
    #0.3;
    rst_n = 1'b1;
    checking = 1'b1;

    // idle after release
    repeat (IDLE_CYCLES)
      @(posedge mgmt_clk);
    @(posedge mgmt_clk);
    checking = 1'b0;

    $display("%s %s %7s %7s  %s", column("output", 16), column("rule", 28), "samples", "unknown", "result");
    for (int p = 0; p < 8; p++)
      report($sformatf("dec%0d_valid", p), "control", dsp_samples, dec_valid_unknown[p], 1'b1);
    report("lpi_quiet", "control", dsp_samples, lpi_quiet_unknown, 1'b1);
    report("cfg_rx_ready", "control", mgmt_samples, rx_ready_unknown, 1'b1);
    report("cfg_tx_valid", "control", mgmt_samples, tx_valid_unknown, 1'b1);
    report("cfg_tx_data", "data, free while valid low", mgmt_samples, tx_data_unknown, 1'b1);
    for (int p = 0; p < 8; p++)
      report($sformatf("dec%0d_data", p), "data, free while valid low", dsp_samples, dec_data_unknown[p], 1'b1);
    report("scan_out", "last chain flop, no reset", dsp_samples, scan_out_unknown, 1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "unknown outputs after reset on %0d ports", failed);
    $finish;
  end

endmodule
