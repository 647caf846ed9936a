module mse_mon
  import vdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  window,
  input  logic        enable,
  input  logic        restart,
  input  logic [7:0]  quiet,

  output logic [4:0]  tap_pair,
  input  logic        tap_valid,
  input  logic [11:0] tap_residual,

  input  logic [4:0]  read_pair,
  output logic [31:0] read_data
);

  logic [4:0]  pair;
  logic [4:0]  tap_tag;
  logic        tap_tag_valid;
  logic        square_valid;
  logic signed [5:0]  residual_high;
  logic [5:0]  residual_low;
  logic        partial_valid;
  logic [4:0]  partial_tag;
  logic [10:0] high_square;
  logic signed [12:0] high_low;
  logic [11:0] low_square;
  logic [4:0]  square_tag;
  logic [22:0] square;
  logic [23:0] sum_low;
  logic [10:0] sum_high;
  logic        carry;
  logic [23:0] low_next;
  logic        low_carry;
  logic [11:0] count;
  logic [11:0] count_last;
  logic        take;
  logic        skip;
  logic        finish;
  logic        store;
  logic [4:0]  store_pair;
  logic        store_kept;
  logic [23:0] mean;
  logic [23:0] result [32];
  logic [31:0] result_valid;

  assign tap_pair = pair;

  // tag of the tap register
  // Samples taken before a change of pair or a restart carry a stale tag
  // and are dropped at the sum.
  always_ff @(posedge clk)
    if (rst || restart)
      tap_tag_valid <= 1'b0;
    else
      tap_tag_valid <= 1'b1;

  always_ff @(posedge clk)
    tap_tag <= pair;

  // square, in two stages
  // r = 64 high + low with a signed high half and an unsigned low half, so
  // r^2 = 4096 high^2 + 128 high low + low^2 from three 6-bit products.
  assign residual_high = tap_residual[11:6];
  assign residual_low = tap_residual[5:0];

  always_ff @(posedge clk)
    if (rst || restart) begin
      partial_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      partial_valid <= tap_valid && tap_tag_valid;
      square_valid <= partial_valid;
    end

  always_ff @(posedge clk) begin
    partial_tag <= tap_tag;
    high_square <= 11'(residual_high * residual_high);
    high_low <= residual_high * signed'({1'b0, residual_low});
    low_square <= residual_low * residual_low;
  end

  always_ff @(posedge clk) begin
    square_tag <= partial_tag;
    square <= 23'({high_square, 12'd0} + 23'(signed'({high_low, 7'd0})) + 23'(low_square));
  end

  // sum over the window
  // The sum is kept in two parts with the carry between them registered, so
  // the upper part takes each carry one cycle late and a result is complete
  // one cycle after its last square. A skip waits until that result is stored.
  assign count_last = 12'((13'd1 << window) - 13'd1);
  assign skip = enable && quiet[pair[4:2]] && !finish && !store;
  assign take = enable && !skip && square_valid && square_tag == pair;
  assign {low_carry, low_next} = {1'b0, sum_low} + 25'(square);

  always_ff @(posedge clk)
    if (rst || restart) begin
      pair <= 5'd0;
      sum_low <= 24'd0;
      sum_high <= 11'd0;
      carry <= 1'b0;
      count <= 12'd0;
      finish <= 1'b0;
      store <= 1'b0;
    end else begin
      finish <= 1'b0;
      store <= finish;
      carry <= 1'b0;
      sum_high <= sum_high + 11'(carry);
      if (store || skip) begin
        sum_low <= 24'd0;
        sum_high <= 11'd0;
      end
      if (skip) begin
        pair <= {pair[4:2] + 3'd1, 2'd0};
        count <= 12'd0;
      end else if (take) begin
        sum_low <= low_next;
        carry <= low_carry;
        count <= count + 12'd1;
        if (count == count_last) begin
          finish <= 1'b1;
          store_pair <= pair;
          pair <= pair + 5'd1;
          count <= 12'd0;
        end
      end
    end

  // results
  // Values are not reset, the valid bit masks them until the first store.
  // A restart changes the window in the cycle that it arrives, so a sum
  // that would be stored in that cycle is dropped rather than shifted by
  // the new window.
  assign mean = 24'({sum_high, sum_low} >> window);
  assign store_kept = store && !restart;

  always_ff @(posedge clk)
    if (store_kept)
      result[store_pair] <= mean[23:0];

  always_ff @(posedge clk)
    if (rst)
      result_valid <= 32'd0;
    else if (store_kept)
      result_valid[store_pair] <= 1'b1;

  assign read_data = result_valid[read_pair] ? {1'b1, 7'd0, result[read_pair]} : 32'd0;

endmodule
