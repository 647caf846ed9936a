module vdfe_top (
  input  logic        dsp_clk,
  input  logic        mgmt_clk,
  input  logic        dsp_rst_n,
  input  logic        mgmt_rst_n,

  input  logic        sym0_valid,
  input  logic [47:0] sym0_data,
  input  logic        sym1_valid,
  input  logic [47:0] sym1_data,
  input  logic        sym2_valid,
  input  logic [47:0] sym2_data,
  input  logic        sym3_valid,
  input  logic [47:0] sym3_data,
  input  logic        sym4_valid,
  input  logic [47:0] sym4_data,
  input  logic        sym5_valid,
  input  logic [47:0] sym5_data,
  input  logic        sym6_valid,
  input  logic [47:0] sym6_data,
  input  logic        sym7_valid,
  input  logic [47:0] sym7_data,

  output logic        dec0_valid,
  output logic [63:0] dec0_data,
  output logic        dec1_valid,
  output logic [63:0] dec1_data,
  output logic        dec2_valid,
  output logic [63:0] dec2_data,
  output logic        dec3_valid,
  output logic [63:0] dec3_data,
  output logic        dec4_valid,
  output logic [63:0] dec4_data,
  output logic        dec5_valid,
  output logic [63:0] dec5_data,
  output logic        dec6_valid,
  output logic [63:0] dec6_data,
  output logic        dec7_valid,
  output logic [63:0] dec7_data,

  input  logic [31:0] cfg_rx_data,
  input  logic        cfg_rx_valid,
  output logic        cfg_rx_ready,
  output logic [31:0] cfg_tx_data,
  output logic        cfg_tx_valid,
  input  logic        cfg_tx_ready,

  input  logic [7:0]  lpi_req,
  output logic [7:0]  lpi_quiet,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  logic                  dsp_rst;
  logic                  mgmt_rst;
  logic                  dsp_in_reset;
  logic                  mgmt_in_reset;

  logic [7:0]            sym_valid;
  logic [7:0][47:0]      sym_data;
  logic [7:0]            dec_valid;
  logic [7:0][63:0]      dec_data;

  logic [7:0]            retime_clk;
  logic [7:0]            retime_en;
  logic [7:0]            closed;
  logic [7:0]            dropped;
  logic [7:0]            hist_clear;
  logic [7:0]            dp_clk_en;
  logic [7:0][15:0]      drop_count;

  logic [7:0]            port_rst;
  logic [7:0]            port_sym_valid;
  logic [7:0][47:0]      port_sym_data;
  logic [7:0]            port_dec_valid;
  logic [7:0][63:0]      port_dec_data;
  logic [7:0]            port_busy;
  logic [7:0]            port_req_valid;
  logic                  port_req_write;
  logic [10:0]           port_req_addr;
  logic [31:0]           port_req_wdata;
  logic [7:0]            port_ack_valid;
  logic [7:0][2:0]       port_ack_status;
  logic [7:0][31:0]      port_ack_rdata;

  logic                  engine_access_valid;
  logic [3:0]            engine_access_target;
  logic                  engine_access_write;
  logic [10:0]           engine_access_addr;
  logic [31:0]           engine_access_wdata;
  logic                  engine_answer_valid;
  logic [2:0]            engine_answer_status;
  logic [31:0]           engine_answer_rdata;
  logic                  crossing_settled;

  logic                  cross_req;
  logic [3:0]            cross_req_target;
  logic                  cross_req_write;
  logic [10:0]           cross_req_addr;
  logic [31:0]           cross_req_wdata;
  logic                  cross_busy;
  logic                  cross_ack;
  logic                  cross_settling;
  logic                  cross_settle_ack;
  logic [2:0]            cross_ack_status;
  logic [31:0]           cross_ack_rdata;

  logic                  fabric_access_valid;
  logic [3:0]            fabric_access_target;
  logic                  fabric_access_write;
  logic [10:0]           fabric_access_addr;
  logic [31:0]           fabric_access_wdata;
  logic                  fabric_answer_valid;
  logic [2:0]            fabric_answer_status;
  logic [31:0]           fabric_answer_rdata;

  logic                  top_req_valid;
  logic                  top_ack_valid;
  logic [2:0]            top_ack_status;
  logic [31:0]           top_ack_rdata;

  logic [3:0]            mse_window;
  logic                  mse_enable;
  logic                  mse_restart;
  logic [4:0]            mse_read_pair;
  logic [31:0]           mse_read_data;
  logic [4:0]            tap_pair;
  logic                  tap_valid;
  logic [11:0]           tap_residual;

  // resets
  reset_sync u_rst_dsp (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst       (dsp_rst)
  );

  reset_sync u_rst_mgmt (
    .clk       (mgmt_clk),
    .rst_n     (mgmt_rst_n),
    .scan_mode (scan_mode),
    .rst       (mgmt_rst)
  );

  reset_sync u_rst_dsp_in_mgmt (
    .clk       (mgmt_clk),
    .rst_n     (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst       (dsp_in_reset)
  );

  reset_sync u_rst_mgmt_in_dsp (
    .clk       (dsp_clk),
    .rst_n     (mgmt_rst_n),
    .scan_mode (scan_mode),
    .rst       (mgmt_in_reset)
  );

  // port buses
  assign sym_valid[0] = sym0_valid;
  assign sym_data[0] = sym0_data;
  assign sym_valid[1] = sym1_valid;
  assign sym_data[1] = sym1_data;
  assign sym_valid[2] = sym2_valid;
  assign sym_data[2] = sym2_data;
  assign sym_valid[3] = sym3_valid;
  assign sym_data[3] = sym3_data;
  assign sym_valid[4] = sym4_valid;
  assign sym_data[4] = sym4_data;
  assign sym_valid[5] = sym5_valid;
  assign sym_data[5] = sym5_data;
  assign sym_valid[6] = sym6_valid;
  assign sym_data[6] = sym6_data;
  assign sym_valid[7] = sym7_valid;
  assign sym_data[7] = sym7_data;

  assign dec0_valid = dec_valid[0];
  assign dec0_data = dec_data[0];
  assign dec1_valid = dec_valid[1];
  assign dec1_data = dec_data[1];
  assign dec2_valid = dec_valid[2];
  assign dec2_data = dec_data[2];
  assign dec3_valid = dec_valid[3];
  assign dec3_data = dec_data[3];
  assign dec4_valid = dec_valid[4];
  assign dec4_data = dec_data[4];
  assign dec5_valid = dec_valid[5];
  assign dec5_data = dec_data[5];
  assign dec6_valid = dec_valid[6];
  assign dec6_data = dec_data[6];
  assign dec7_valid = dec_valid[7];
  assign dec7_data = dec_data[7];

  // retiming
  sym_retime u_sym_retime (
    .dsp_clk        (dsp_clk),
    .rst            (dsp_rst),
    .scan_en        (scan_en),
    .retime_en      (retime_en),
    .closed         (closed),
    .retime_clk     (retime_clk),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .port_rst       (port_rst),
    .port_sym_valid (port_sym_valid),
    .port_sym_data  (port_sym_data),
    .dropped        (dropped)
  );

  dec_retime u_dec_retime (
    .dsp_clk        (dsp_clk),
    .rst            (dsp_rst),
    .retime_clk     (retime_clk),
    .port_dec_valid (port_dec_valid),
    .port_dec_data  (port_dec_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .tap_pair       (tap_pair),
    .tap_valid      (tap_valid),
    .tap_residual   (tap_residual)
  );

  // idle sequencing
  for (genvar p = 0; p < 8; p++) begin : g_lpi
    lpi_seq u_lpi_seq (
      .clk        (dsp_clk),
      .rst        (dsp_rst),
      .lpi_req    (lpi_req[p]),
      .lpi_quiet  (lpi_quiet[p]),
      .in_valid   (port_sym_valid[p]),
      .dp_busy    (port_busy[p]),
      .out_valid  (dec_valid[p]),
      .dropped    (dropped[p]),
      .closed     (closed[p]),
      .hist_clear (hist_clear[p]),
      .dp_clk_en  (dp_clk_en[p]),
      .retime_en  (retime_en[p]),
      .drop_count (drop_count[p])
    );
  end

  // configuration
  cfg_engine u_cfg_engine (
    .clk           (mgmt_clk),
    .rst           (mgmt_rst),
    .settled       (crossing_settled),
    .rx_data       (cfg_rx_data),
    .rx_valid      (cfg_rx_valid),
    .rx_ready      (cfg_rx_ready),
    .tx_data       (cfg_tx_data),
    .tx_valid      (cfg_tx_valid),
    .tx_ready      (cfg_tx_ready),
    .access_valid  (engine_access_valid),
    .access_target (engine_access_target),
    .access_write  (engine_access_write),
    .access_addr   (engine_access_addr),
    .access_wdata  (engine_access_wdata),
    .answer_valid  (engine_answer_valid),
    .answer_status (engine_answer_status),
    .answer_rdata  (engine_answer_rdata)
  );

  cfg_cdc_mgmt u_cfg_cdc_mgmt (
    .clk           (mgmt_clk),
    .rst           (mgmt_rst),
    .dsp_in_reset  (dsp_in_reset),
    .access_valid  (engine_access_valid),
    .access_target (engine_access_target),
    .access_write  (engine_access_write),
    .access_addr   (engine_access_addr),
    .access_wdata  (engine_access_wdata),
    .answer_valid  (engine_answer_valid),
    .answer_status (engine_answer_status),
    .answer_rdata  (engine_answer_rdata),
    .settled       (crossing_settled),
    .req           (cross_req),
    .req_target    (cross_req_target),
    .req_write     (cross_req_write),
    .req_addr      (cross_req_addr),
    .req_wdata     (cross_req_wdata),
    .busy          (cross_busy),
    .ack           (cross_ack),
    .ack_status    (cross_ack_status),
    .ack_rdata     (cross_ack_rdata),
    .settling      (cross_settling),
    .settle_ack    (cross_settle_ack)
  );

  cfg_cdc_dsp u_cfg_cdc_dsp (
    .clk           (dsp_clk),
    .rst           (dsp_rst),
    .mgmt_in_reset (mgmt_in_reset),
    .req           (cross_req),
    .req_target    (cross_req_target),
    .req_write     (cross_req_write),
    .req_addr      (cross_req_addr),
    .req_wdata     (cross_req_wdata),
    .busy          (cross_busy),
    .ack           (cross_ack),
    .ack_status    (cross_ack_status),
    .ack_rdata     (cross_ack_rdata),
    .settling      (cross_settling),
    .settle_ack    (cross_settle_ack),
    .access_valid  (fabric_access_valid),
    .access_target (fabric_access_target),
    .access_write  (fabric_access_write),
    .access_addr   (fabric_access_addr),
    .access_wdata  (fabric_access_wdata),
    .answer_valid  (fabric_answer_valid),
    .answer_status (fabric_answer_status),
    .answer_rdata  (fabric_answer_rdata)
  );

  cfg_fabric u_cfg_fabric (
    .clk             (dsp_clk),
    .rst             (dsp_rst),
    .access_valid    (fabric_access_valid),
    .access_target   (fabric_access_target),
    .access_write    (fabric_access_write),
    .access_addr     (fabric_access_addr),
    .access_wdata    (fabric_access_wdata),
    .answer_valid    (fabric_answer_valid),
    .answer_status   (fabric_answer_status),
    .answer_rdata    (fabric_answer_rdata),
    .port_req_valid  (port_req_valid),
    .port_req_write  (port_req_write),
    .port_req_addr   (port_req_addr),
    .port_req_wdata  (port_req_wdata),
    .port_ack_valid  (port_ack_valid),
    .port_ack_status (port_ack_status),
    .port_ack_rdata  (port_ack_rdata),
    .top_req_valid   (top_req_valid),
    .top_ack_valid   (top_ack_valid),
    .top_ack_status  (top_ack_status),
    .top_ack_rdata   (top_ack_rdata)
  );

  top_regs u_top_regs (
    .clk           (dsp_clk),
    .rst           (dsp_rst),
    .req_valid     (top_req_valid),
    .req_write     (port_req_write),
    .req_addr      (port_req_addr),
    .req_wdata     (port_req_wdata[8:0]),
    .ack_valid     (top_ack_valid),
    .ack_status    (top_ack_status),
    .ack_rdata     (top_ack_rdata),
    .lpi_quiet     (lpi_quiet),
    .input_closed  (closed),
    .drop_count    (drop_count),
    .mse_window    (mse_window),
    .mse_enable    (mse_enable),
    .mse_restart   (mse_restart),
    .mse_read_pair (mse_read_pair),
    .mse_read_data (mse_read_data)
  );

  // monitor
  mse_mon u_mse_mon (
    .clk          (dsp_clk),
    .rst          (dsp_rst),
    .window       (mse_window),
    .enable       (mse_enable),
    .restart      (mse_restart),
    .quiet        (lpi_quiet),
    .tap_pair     (tap_pair),
    .tap_valid    (tap_valid),
    .tap_residual (tap_residual),
    .read_pair    (mse_read_pair),
    .read_data    (mse_read_data)
  );

  // partitions
  vdfe_port u_port0 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[0]),
    .dp_clk_en      (dp_clk_en[0]),
    .lpi_idle       (closed[0]),
    .hist_clear     (hist_clear[0]),
    .sym_valid      (port_sym_valid[0]),
    .sym_data       (port_sym_data[0]),
    .dec_valid      (port_dec_valid[0]),
    .dec_data       (port_dec_data[0]),
    .dp_busy        (port_busy[0]),
    .cfg_req_valid  (port_req_valid[0]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[0]),
    .cfg_ack_status (port_ack_status[0]),
    .cfg_ack_rdata  (port_ack_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  vdfe_port u_port1 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[1]),
    .dp_clk_en      (dp_clk_en[1]),
    .lpi_idle       (closed[1]),
    .hist_clear     (hist_clear[1]),
    .sym_valid      (port_sym_valid[1]),
    .sym_data       (port_sym_data[1]),
    .dec_valid      (port_dec_valid[1]),
    .dec_data       (port_dec_data[1]),
    .dp_busy        (port_busy[1]),
    .cfg_req_valid  (port_req_valid[1]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[1]),
    .cfg_ack_status (port_ack_status[1]),
    .cfg_ack_rdata  (port_ack_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  vdfe_port u_port2 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[2]),
    .dp_clk_en      (dp_clk_en[2]),
    .lpi_idle       (closed[2]),
    .hist_clear     (hist_clear[2]),
    .sym_valid      (port_sym_valid[2]),
    .sym_data       (port_sym_data[2]),
    .dec_valid      (port_dec_valid[2]),
    .dec_data       (port_dec_data[2]),
    .dp_busy        (port_busy[2]),
    .cfg_req_valid  (port_req_valid[2]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[2]),
    .cfg_ack_status (port_ack_status[2]),
    .cfg_ack_rdata  (port_ack_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  vdfe_port u_port3 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[3]),
    .dp_clk_en      (dp_clk_en[3]),
    .lpi_idle       (closed[3]),
    .hist_clear     (hist_clear[3]),
    .sym_valid      (port_sym_valid[3]),
    .sym_data       (port_sym_data[3]),
    .dec_valid      (port_dec_valid[3]),
    .dec_data       (port_dec_data[3]),
    .dp_busy        (port_busy[3]),
    .cfg_req_valid  (port_req_valid[3]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[3]),
    .cfg_ack_status (port_ack_status[3]),
    .cfg_ack_rdata  (port_ack_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  vdfe_port u_port4 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[4]),
    .dp_clk_en      (dp_clk_en[4]),
    .lpi_idle       (closed[4]),
    .hist_clear     (hist_clear[4]),
    .sym_valid      (port_sym_valid[4]),
    .sym_data       (port_sym_data[4]),
    .dec_valid      (port_dec_valid[4]),
    .dec_data       (port_dec_data[4]),
    .dp_busy        (port_busy[4]),
    .cfg_req_valid  (port_req_valid[4]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[4]),
    .cfg_ack_status (port_ack_status[4]),
    .cfg_ack_rdata  (port_ack_rdata[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  vdfe_port u_port5 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[5]),
    .dp_clk_en      (dp_clk_en[5]),
    .lpi_idle       (closed[5]),
    .hist_clear     (hist_clear[5]),
    .sym_valid      (port_sym_valid[5]),
    .sym_data       (port_sym_data[5]),
    .dec_valid      (port_dec_valid[5]),
    .dec_data       (port_dec_data[5]),
    .dp_busy        (port_busy[5]),
    .cfg_req_valid  (port_req_valid[5]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[5]),
    .cfg_ack_status (port_ack_status[5]),
    .cfg_ack_rdata  (port_ack_rdata[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  vdfe_port u_port6 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[6]),
    .dp_clk_en      (dp_clk_en[6]),
    .lpi_idle       (closed[6]),
    .hist_clear     (hist_clear[6]),
    .sym_valid      (port_sym_valid[6]),
    .sym_data       (port_sym_data[6]),
    .dec_valid      (port_dec_valid[6]),
    .dec_data       (port_dec_data[6]),
    .dp_busy        (port_busy[6]),
    .cfg_req_valid  (port_req_valid[6]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[6]),
    .cfg_ack_status (port_ack_status[6]),
    .cfg_ack_rdata  (port_ack_rdata[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  vdfe_port u_port7 (
    .dsp_clk        (dsp_clk),
    .rst            (port_rst[7]),
    .dp_clk_en      (dp_clk_en[7]),
    .lpi_idle       (closed[7]),
    .hist_clear     (hist_clear[7]),
    .sym_valid      (port_sym_valid[7]),
    .sym_data       (port_sym_data[7]),
    .dec_valid      (port_dec_valid[7]),
    .dec_data       (port_dec_data[7]),
    .dp_busy        (port_busy[7]),
    .cfg_req_valid  (port_req_valid[7]),
    .cfg_req_write  (port_req_write),
    .cfg_req_addr   (port_req_addr),
    .cfg_req_wdata  (port_req_wdata),
    .cfg_ack_valid  (port_ack_valid[7]),
    .cfg_ack_status (port_ack_status[7]),
    .cfg_ack_rdata  (port_ack_rdata[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // top chains are stitched in the layout
  assign scan_out[35:32] = 4'd0;

endmodule
