module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_in_reset;
  logic second_released;
  logic settle;
  logic synced;

  // asynchronous assertion, synchronous release
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_in_reset)
  );

  // SETN of this cell forces QN low, so the second stage reads 0 while the
  // pin is low and the pair needs no inverter between the stages
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_in_reset),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_released)
  );

  always_ff @(posedge clk) begin
    settle <= !second_released;
    synced <= settle;
  end

  // test drives the reset from the pin
  assign rst = scan_mode ? !rst_n : synced;

endmodule
