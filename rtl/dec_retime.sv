module dec_retime
  import vdfe_pkg::*;
(
  input  logic             dsp_clk,
  input  logic             rst,
  input  logic [7:0]       retime_clk,

  input  logic [7:0]       port_dec_valid,
  input  logic [7:0][63:0] port_dec_data,

  output logic [7:0]       dec_valid,
  output logic [7:0][63:0] dec_data,

  input  logic [4:0]       tap_pair,
  output logic             tap_valid,
  output logic [11:0]      tap_residual
);

  logic [7:0][3:0][11:0] residual;

  for (genvar p = 0; p < 8; p++) begin : g_port

    logic        valid;
    logic [63:0] data;

    // output register
    always_ff @(posedge retime_clk[p])
      if (rst)
        valid <= 1'b0;
      else
        valid <= port_dec_valid[p];

    always_ff @(posedge retime_clk[p])
      data <= port_dec_data[p];

    assign dec_valid[p] = valid;
    assign dec_data[p] = data;
    assign residual[p] = data[DEC_BITS - 1:DEC_RESIDUAL_BASE];

  end

  // residual tap for the monitor
  always_ff @(posedge dsp_clk)
    if (rst)
      tap_valid <= 1'b0;
    else
      tap_valid <= dec_valid[tap_pair[4:2]];

  always_ff @(posedge dsp_clk)
    tap_residual <= residual[tap_pair[4:2]][tap_pair[1:0]];

endmodule
