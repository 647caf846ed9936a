module lane_slicer (
  input  logic [15:0] sum,
  output logic [3:0] decision,
  output logic [11:0] residual
);

  logic in_range;
  logic [15:0] above;
  logic [15:0] below;

  assign in_range = (sum[15:10] == 6'b000000) || (sum[15:10] == 6'b111111);
  assign above = sum - 16'd960;
  assign below = sum + 16'd960;

  // in_range the outer levels the residual is the low seven bits less half a level
  always_comb begin
    if (in_range) begin
      decision = {~sum[10], sum[9:7]};
      residual = {{6{~sum[6]}}, sum[5:0]};
    end else if (sum[15]) begin
      decision = 4'd0;
      residual = (below[15:11] == 5'b11111) ? below[11:0] : 12'h800;
    end else begin
      decision = 4'd15;
      residual = (above[15:11] == 5'b00000) ? above[11:0] : 12'h7ff;
    end
  end

endmodule
