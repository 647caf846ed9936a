module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // SETN wins when both are low, as in the cell's Liberty
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule
