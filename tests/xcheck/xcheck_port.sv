module xcheck_port;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic dsp_clk = 1'b0;
  logic rst = 1'b1;
  logic checking = 1'b0;

  logic dec_valid;
  logic [63:0] dec_data;
  logic dp_busy;
  logic cfg_ack_valid;
  logic [2:0] cfg_ack_status;
  logic [31:0] cfg_ack_rdata;
  logic [3:0] scan_out;

  int samples;
  int dec_valid_unknown;
  int dp_busy_unknown;
  int ack_valid_unknown;
  int ack_status_unknown;
  int ack_rdata_unknown;
  int dec_data_unknown;
  int scan_out_unknown;
  int passed;
  int failed;

  always #0.5555 dsp_clk = ~dsp_clk;

  // idle inputs
  // data and address inputs stay unknown, because nothing may take them
  // while their valid is low
  vdfe_port dut (
    .dsp_clk        (dsp_clk),
    .rst            (rst),
    .dp_clk_en      (1'b1),
    .lpi_idle       (1'b0),
    .hist_clear     (1'b0),
    .sym_valid      (1'b0),
    .sym_data       ('x),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dp_busy        (dp_busy),
    .cfg_req_valid  (1'b0),
    .cfg_req_write  (1'bx),
    .cfg_req_addr   ('x),
    .cfg_req_wdata  ('x),
    .cfg_ack_valid  (cfg_ack_valid),
    .cfg_ack_status (cfg_ack_status),
    .cfg_ack_rdata  (cfg_ack_rdata),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  always @(negedge dsp_clk)
    if (checking) begin
      samples++;
      dec_valid_unknown += $isunknown(dec_valid);
      dp_busy_unknown += $isunknown(dp_busy);
      ack_valid_unknown += $isunknown(cfg_ack_valid);
      ack_status_unknown += $isunknown(cfg_ack_status);
      ack_rdata_unknown += $isunknown(cfg_ack_rdata);
      dec_data_unknown += dec_valid !== 1'b0 && $isunknown(dec_data);
      scan_out_unknown += $isunknown(scan_out);
    end

  function automatic string column(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic report(string name, string rule, int unknown, bit checked);
    string result;
    result = !checked ? "excepted" : unknown == 0 ? "pass" : "FAIL";
    $display("%s %s %7d %7d  %s", column(name, 16), column(rule, 28), samples, unknown, result);
    if (checked && unknown == 0)
      passed++;
    else if (checked)
      failed++;
  endtask

  initial begin
    // reset from the unknown start
    repeat (RESET_CYCLES)
      @(posedge dsp_clk);
    @(negedge dsp_clk);
    rst = 1'b0;
    checking = 1'b1;

    // idle after release
    repeat (IDLE_CYCLES)
      @(posedge dsp_clk);
    @(posedge dsp_clk);
    checking = 1'b0;

    $display("%s %s %7s %7s  %s", column("output", 16), column("rule", 28), "samples", "unknown", "result");
    report("dec_valid", "control", dec_valid_unknown, 1'b1);
    report("dp_busy", "control", dp_busy_unknown, 1'b1);
    report("cfg_ack_valid", "control", ack_valid_unknown, 1'b1);
    report("cfg_ack_status", "control", ack_status_unknown, 1'b1);
    report("cfg_ack_rdata", "data", ack_rdata_unknown, 1'b1);
    report("dec_data", "data, free while valid low", dec_data_unknown, 1'b1);
    report("scan_out", "last chain flop, no reset", scan_out_unknown, 1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "unknown outputs after reset on %0d ports", failed);
    $finish;
  end

endmodule
