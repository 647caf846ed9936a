module port_lane
  import vdfe_pkg::*;
#(
  parameter int NUM_TAPS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic hist_clear,

  input  logic [SAMPLE_BITS-1:0] entry_sample,
  input  logic entry_fresh,
  input  logic [7:0] far_decisions,
  input  logic partial_valid,
  input  logic candidate_valid,

  input  logic partial_load,
  input  logic closing_load,
  input  logic [3:0] bank_count,
  input  logic [COEF_BITS*(NUM_TAPS-1)-1:0] bank_taps,
  input  logic [COEF_BITS*16-1:0] bank_mult,
  input  logic [COEF_BITS-1:0] bank_near,
  input  logic [COEF_BITS*2-1:0] bank_far,

  input  logic [3:0] near_decision,
  input  logic [2:0] near_ones,

  output logic [3:0] cross_decision,
  output logic [2:0] cross_ones,
  output logic [3:0] decision,
  output logic [SAMPLE_BITS-1:0] residual
);

  // coefficient C scaled for decision bit i, as C >>> (5 - i)
  function automatic logic [SUM_BITS-1:0] scaled(logic [COEF_BITS-1:0] coef, int step);
    logic signed [SUM_BITS-1:0] wide;
    wide = SUM_BITS'(signed'(coef));
    return wide >>> (5 - step);
  endfunction

  function automatic logic [2:0] ones(logic [3:0] value);
    return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b,
                                                     logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-2:0] carry;
    carry = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0])
            | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // working coefficients, partial stage
  logic [COEF_BITS-1:0] taps_work [3:NUM_TAPS];
  logic [COEF_BITS-1:0] far_work [2];
  logic [3:0] count_work;

  always_ff @(posedge clk) begin
    if (partial_load) begin
      for (int t = 3; t <= NUM_TAPS; t++)
        taps_work[t] <= bank_taps[COEF_BITS*(t-2) +: COEF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      far_work[0] <= '0;
      far_work[1] <= '0;
      count_work <= '0;
    end else if (partial_load) begin
      far_work[0] <= bank_far[0 +: COEF_BITS];
      far_work[1] <= bank_far[COEF_BITS +: COEF_BITS];
      count_work <= bank_count;
    end
  end

  // working coefficients, closing stage
  logic [COEF_BITS-1:0] second_work;
  logic [COEF_BITS-1:0] near_work;
  logic [COEF_BITS-1:0] mult_work [16];

  always_ff @(posedge clk) begin
    if (closing_load) begin
      second_work <= bank_taps[0 +: COEF_BITS];
      for (int v = 0; v < 16; v++)
        mult_work[v] <= bank_mult[COEF_BITS*v +: COEF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      near_work <= '0;
    else if (closing_load)
      near_work <= bank_near;
  end

  // valid decisions since the history was last invalidated
  logic partial_fresh;
  logic [3:0] history_count;
  logic [3:0] count_ahead;
  logic [3:0] entry_count;

  always_comb begin
    count_ahead = history_count;
    if (partial_valid && partial_fresh)
      count_ahead = 4'd1;
    else if (partial_valid && history_count != 4'(NUM_TAPS))
      count_ahead = history_count + 4'd1;
  end

  assign entry_count = entry_fresh ? 4'd0 : count_ahead;

  always_ff @(posedge clk) begin
    if (rst || hist_clear)
      history_count <= '0;
    else
      history_count <= count_ahead;
  end

  // decision history, entry 1 is the latest valid decision
  logic [3:0] history [1:NUM_TAPS];
  logic [1:0] ahead;

  assign ahead = 2'(partial_valid) + 2'(candidate_valid);

  // partial sum: sample less far cross terms, and taps 3 and up
  logic [SUM_BITS-1:0] base_sum;
  logic [SUM_BITS-1:0] history_sum;
  logic [3:0] tap_decision;
  logic [COEF_BITS-1:0] tap_coef;

  always_comb begin
    base_sum = SUM_BITS'(signed'(entry_sample));
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 4; i++)
        base_sum = base_sum + (scaled(far_work[j], i) ^ {SUM_BITS{far_decisions[4*j+i]}})
                   + SUM_BITS'(far_decisions[4*j+i]);
  end

  // tap t of the entering symbol reads history entry t less the valid symbols still ahead of it
  always_comb begin
    history_sum = '0;
    tap_decision = '0;
    tap_coef = '0;
    for (int t = 3; t <= NUM_TAPS; t++) begin
      tap_decision = history[t - int'(ahead)];
      tap_coef = (t <= int'(entry_count) && t <= int'(count_work)) ? taps_work[t] : '0;
      for (int i = 0; i < 4; i++)
        history_sum = history_sum + (scaled(tap_coef, i) ^ {SUM_BITS{tap_decision[i]}})
                      + SUM_BITS'(tap_decision[i]);
    end
  end

  logic [SUM_BITS-1:0] partial_base;
  logic [SUM_BITS-1:0] partial_history;
  logic partial_first;
  logic partial_second;

  always_ff @(posedge clk) begin
    partial_base <= base_sum;
    partial_history <= history_sum;
    partial_first <= entry_count != 0 && count_work != 0;
    partial_second <= entry_count >= 2 && count_work >= 2;
    partial_fresh <= entry_fresh;
  end

  // closing stage, rows of tap 2 and the near cross product in carry-save form
  logic [3:0] second_decision;
  logic [2:0] second_ones;
  logic [COEF_BITS-1:0] second_coef;
  logic [SUM_BITS-1:0] rows [8];
  logic [SUM_BITS-1:0] ones_sum;

  assign second_coef = partial_second ? second_work : '0;
  assign ones_sum = SUM_BITS'(second_ones) + SUM_BITS'(near_ones);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rows[i] = scaled(second_coef, i) ^ {SUM_BITS{second_decision[i]}};
      rows[4+i] = scaled(near_work, i) ^ {SUM_BITS{near_decision[i]}};
    end
  end

  logic [SUM_BITS-1:0] early_sum, early_carry;
  logic [SUM_BITS-1:0] first_sum [3];
  logic [SUM_BITS-1:0] first_carry [3];
  logic [SUM_BITS-1:0] second_sum [2];
  logic [SUM_BITS-1:0] second_carry [2];
  logic [SUM_BITS-1:0] third_sum, third_carry;
  logic [SUM_BITS-1:0] fourth_sum, fourth_carry;
  logic [SUM_BITS-1:0] closing_sum, closing_carry;

  assign {early_carry, early_sum} = compress(partial_base, partial_history, ones_sum);
  assign {first_carry[0], first_sum[0]} = compress(rows[0], rows[1], rows[2]);
  assign {first_carry[1], first_sum[1]} = compress(rows[3], rows[4], rows[5]);
  assign {first_carry[2], first_sum[2]} = compress(rows[6], rows[7], early_sum);
  assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_carry[0], first_sum[1]);
  assign {second_carry[1], second_sum[1]} = compress(first_carry[1], first_sum[2], first_carry[2]);
  assign {third_carry, third_sum} = compress(second_sum[0], second_carry[0], second_sum[1]);
  assign {fourth_carry, fourth_sum} = compress(third_sum, third_carry, second_carry[1]);
  assign {closing_carry, closing_sum} = compress(fourth_sum, fourth_carry, early_carry);

  // sixteen candidates, one for each previous decision
  logic [SUM_BITS-1:0] candidate [16];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++)
      candidate[v] <= closing_sum + closing_carry - (partial_first ? SUM_BITS'(signed'(mult_work[v])) : '0);
  end

  // select and slice
  logic [3:0] select_decision;
  logic [3:0] slice_decision;
  logic [SAMPLE_BITS-1:0] slice_residual;

  lane_slicer u_slicer (
    .sum(candidate[select_decision]),
    .decision(slice_decision),
    .residual(slice_residual)
  );

  // decision copies: select, tap 2, next lane, history and output
  always_ff @(posedge clk) begin
    if (rst) begin
      select_decision <= '0;
      cross_decision <= '0;
      cross_ones <= '0;
      for (int t = 1; t <= NUM_TAPS; t++)
        history[t] <= '0;
    end else if (candidate_valid) begin
      select_decision <= slice_decision;
      cross_decision <= slice_decision;
      cross_ones <= ones(slice_decision);
      history[1] <= slice_decision;
      for (int t = 2; t <= NUM_TAPS; t++)
        history[t] <= history[t-1];
    end
  end

  // the tap-2 copy holds the decision two valid symbols before the one in the partial register
  logic [3:0] second_next;

  always_comb begin
    if (partial_valid && candidate_valid)
      second_next = slice_decision;
    else if (partial_valid || candidate_valid)
      second_next = history[1];
    else
      second_next = history[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_decision <= '0;
      second_ones <= '0;
    end else begin
      second_decision <= second_next;
      second_ones <= ones(second_next);
    end
  end

  always_ff @(posedge clk)
    residual <= slice_residual;

  assign decision = history[1];

endmodule
