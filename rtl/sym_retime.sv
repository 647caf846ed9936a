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

    assign port_sym_valid[p] = valid;
    assign port_sym_data[p] = data;

  end

  // partition reset stage and drop strobes
  // These stay on the free-running clock: a quiet port must still count
  // drops and take a reset.
  always_ff @(posedge dsp_clk)
    port_rst <= {8{rst}};

  always_ff @(posedge dsp_clk)
    if (rst)
      dropped <= 8'd0;
    else
      dropped <= sym_valid & closed;

endmodule
