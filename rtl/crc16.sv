module crc16
  import vdfe_pkg::*;
(
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  logic feedback;

  // bit-serial definition, most significant data bit first
  always_comb begin
    crc_out = crc_in;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc_out[15] ^ data[bit_index];
      crc_out = {crc_out[14:0], 1'b0};
      if (feedback)
        crc_out = crc_out ^ CRC16_POLY;
    end
  end

endmodule
