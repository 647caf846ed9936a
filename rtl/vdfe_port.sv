module vdfe_port
  import vdfe_pkg::*;
#(
  parameter int NUM_TAPS = 10
) (
  input  logic        dsp_clk,
  input  logic        rst,
  input  logic        dp_clk_en,
  input  logic        lpi_idle,
  input  logic        hist_clear,

  input  logic        sym_valid,
  input  logic [47:0] sym_data,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        dp_busy,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [10:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_ack_valid,
  output logic [2:0]  cfg_ack_status,
  output logic [31:0] cfg_ack_rdata,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic datapath_rst;
  logic config_rst;
  logic datapath_clk;
  logic config_clk;
  logic config_busy;
  logic config_enable;

  logic regs_active;

  logic set_start;
  logic [2:0] set_index;
  logic set_reading;
  logic set_pending;
  logic [2:0] active_set;
  logic set_read;
  logic [6:0] set_read_address;
  logic [SET_BITS-1:0] set_bank;
  logic set_armed;
  logic set_tagged;
  logic set_done;
  logic [31:0] symbol_count;
  logic [15:0] switch_count;

  logic capture_start;
  logic capture_read;
  logic [7:0] capture_read_address;
  logic capture_running;
  logic capture_done;
  logic capture_ended_by_idle;
  logic capture_none_since_reset;
  logic [8:0] capture_words;
  logic capture_ram_enable;
  logic capture_ram_write;
  logic [7:0] capture_ram_address;
  logic [63:0] capture_read_data;

  logic coef_enable;
  logic coef_write;
  logic [6:0] coef_address;
  logic [63:0] coef_write_data;
  logic [63:0] coef_read_data;

  // reset registers
  // rst is retimed here on the free clock, one copy for each gated domain, so
  // that its fan-out trees start from a flop and get a whole cycle
  always_ff @(posedge dsp_clk) begin
    datapath_rst <= rst;
  end

  always_ff @(posedge dsp_clk) begin
    config_rst <= rst;
  end

  // clock gates
  // the request strobe and the reset open the configuration gate in their own
  // cycle, because the registers that take them sit behind it
  assign config_busy = regs_active || set_pending || capture_running;
  assign config_enable = config_rst || cfg_req_valid || config_busy;

  clock_gate u_datapath_gate (
    .clk         (dsp_clk),
    .enable      (dp_clk_en),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_config_gate (
    .clk         (dsp_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // datapath
  port_datapath #(
    .NUM_TAPS (NUM_TAPS)
  ) u_datapath (
    .clk          (datapath_clk),
    .rst          (datapath_rst),
    .hist_clear   (hist_clear),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .set_bank     (set_bank),
    .set_armed    (set_armed),
    .set_tagged   (set_tagged),
    .set_done     (set_done),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dp_busy      (dp_busy),
    .symbol_count (symbol_count),
    .switch_count (switch_count)
  );

  // configuration port
  port_regs #(
    .NUM_TAPS (NUM_TAPS)
  ) u_regs (
    .clk                      (config_clk),
    .rst                      (config_rst),
    .cfg_req_valid            (cfg_req_valid),
    .cfg_req_write            (cfg_req_write),
    .cfg_req_addr             (cfg_req_addr),
    .cfg_req_wdata            (cfg_req_wdata),
    .cfg_ack_valid            (cfg_ack_valid),
    .cfg_ack_status           (cfg_ack_status),
    .cfg_ack_rdata            (cfg_ack_rdata),
    .active                   (regs_active),
    .set_start                (set_start),
    .set_index                (set_index),
    .set_pending              (set_pending),
    .set_reading              (set_reading),
    .active_set               (active_set),
    .set_read                 (set_read),
    .set_read_address         (set_read_address),
    .switch_count             (switch_count),
    .symbol_count             (symbol_count),
    .capture_start            (capture_start),
    .capture_read             (capture_read),
    .capture_read_address     (capture_read_address),
    .capture_running          (capture_running),
    .capture_done             (capture_done),
    .capture_ended_by_idle    (capture_ended_by_idle),
    .capture_none_since_reset (capture_none_since_reset),
    .capture_words            (capture_words),
    .capture_read_data        (capture_read_data),
    .coef_enable              (coef_enable),
    .coef_write               (coef_write),
    .coef_address             (coef_address),
    .coef_write_data          (coef_write_data),
    .coef_read_data           (coef_read_data)
  );

  // set switch
  set_ctrl u_set (
    .clk         (config_clk),
    .rst         (config_rst),
    .scan_en     (scan_en),
    .start       (set_start),
    .start_index (set_index),
    .reading     (set_reading),
    .pending     (set_pending),
    .active_set  (active_set),
    .mem_read    (set_read),
    .mem_address (set_read_address),
    .mem_data    (coef_read_data),
    .set_bank    (set_bank),
    .set_armed   (set_armed),
    .set_tagged  (set_tagged),
    .set_done    (set_done)
  );

  // capture
  capture_ctrl u_capture (
    .clk              (config_clk),
    .rst              (config_rst),
    .start            (capture_start),
    .lpi_idle         (lpi_idle),
    .dec_valid        (dec_valid),
    .read_request     (capture_read),
    .read_address     (capture_read_address),
    .ram_enable       (capture_ram_enable),
    .ram_write        (capture_ram_write),
    .ram_address      (capture_ram_address),
    .running          (capture_running),
    .done             (capture_done),
    .ended_by_idle    (capture_ended_by_idle),
    .none_since_reset (capture_none_since_reset),
    .words            (capture_words)
  );

  // memories
  sram_coef u_coef_ram (
    .clk        (config_clk),
    .enable     (coef_enable),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data)
  );

  sram_capture u_capture_ram (
    .clk        (config_clk),
    .enable     (capture_ram_enable),
    .write      (capture_ram_write),
    .address    (capture_ram_address),
    .write_data (dec_data),
    .read_data  (capture_read_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
