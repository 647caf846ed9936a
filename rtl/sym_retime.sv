module sym_retime (
  input  logic             dsp_clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [7:0]       retime_en,
  input  logic [7:0]       closed,
  output logic [7:0]       retime_clk,

  input  logic [7:0]       sym_valid,
  input  logic [7:0][47:0] sym_data,

  output logic [7:0]       port_rst,
  output logic [7:0]       port_sym_valid,
  output logic [7:0][47:0] port_sym_data,
  output logic [7:0]       dropped
);

  for (genvar p = 0; p < 8; p++) begin : g_port

    logic        valid;
    logic [47:0] data;
    logic        partition_rst;
    logic        drop;

    clock_gate u_retime_gate (
      .clk         (dsp_clk),
      .enable      (retime_en[p]),
      .test_enable (scan_en),
      .gated_clk   (retime_clk[p])
    );

    // input register
    always_ff @(posedge retime_clk[p])
      if (rst)
        valid <= 1'b0;
      else
        valid <= sym_valid[p] && !closed[p];

    always_ff @(posedge retime_clk[p])
      data <= sym_data[p];

    // partition reset stage and drop strobe
    // These stay on the free-running clock, because a quiet port must still
    // count drops and take a reset.
    always_ff @(posedge dsp_clk)
      partition_rst <= rst;

    always_ff @(posedge dsp_clk)
      if (rst)
        drop <= 1'b0;
      else
        drop <= sym_valid[p] && closed[p];

    assign port_sym_valid[p] = valid;
    assign port_sym_data[p] = data;
    assign port_rst[p] = partition_rst;
    assign dropped[p] = drop;

  end

endmodule
