module crc8
  import vdfe_pkg::*;
(
  input  logic [23:0] data,
  output logic [7:0]  crc_out
);

  logic feedback;

  // bit-serial definition, most significant data bit first
  always_comb begin
    crc_out = CRC8_INIT;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      feedback = crc_out[7] ^ data[bit_index];
      crc_out = {crc_out[6:0], 1'b0};
      if (feedback)
        crc_out = crc_out ^ CRC8_POLY;
    end
  end

endmodule
