module port_lane
  import vdfe_pkg::*;
#(
  parameter int NUM_TAPS = 10,
  parameter int BASE_BITS = SUM_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic hist_clear,

  input  logic [BASE_BITS-1:0] entry_base,
  input  logic entry_fresh,
  input  logic partial_valid,
  input  logic candidate_valid,

  input  logic partial_direct,
  input  logic partial_load,
  input  logic closing_load,
  input  logic [3:0] bank_count,
  input  logic [COEF_BITS*(NUM_TAPS-1)-1:0] bank_taps,
  input  logic [COEF_BITS*16-1:0] bank_mult,

  input  logic [COEF_BITS-1:0] near_coef,
  input  logic [3:0] near_decision,

  output logic [3:0] cross_decision,
  output logic [3:0] decision,
  output logic [SAMPLE_BITS-1:0] residual
);

  // carry-save addition
  function automatic logic [SUM_BITS-2:0] majority(logic [SUM_BITS-2:0] a, logic [SUM_BITS-2:0] b,
                                                   logic [SUM_BITS-2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // the free lowest place of the carry word takes one extra bit
  function automatic logic [2*SUM_BITS-1:0] compress(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b,
                                                     logic [SUM_BITS-1:0] c, logic extra);
    return {majority(a[SUM_BITS-2:0], b[SUM_BITS-2:0], c[SUM_BITS-2:0]), extra, a ^ b ^ c};
  endfunction

  // working coefficients, partial stage
  logic [COEF_BITS-1:0] taps_work [3:NUM_TAPS];
  logic [NUM_TAPS:1] active_work;
  logic [NUM_TAPS:1] active_bank;

  // tap t is active when the set's tap count reaches it
  always_comb begin
    for (int t = 1; t <= NUM_TAPS; t++)
      active_bank[t] = int'(bank_count) >= t;
  end

  always_ff @(posedge clk) begin
    if (partial_load) begin
      for (int t = 3; t <= NUM_TAPS; t++)
        taps_work[t] <= bank_taps[COEF_BITS*(t-2) +: COEF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      active_work <= '0;
    else if (partial_load)
      active_work <= active_bank;
  end

  // working coefficients, closing stage
  logic [COEF_BITS-1:0] second_work;
  logic [COEF_BITS-1:0] mult_work [16];

  always_ff @(posedge clk) begin
    if (closing_load) begin
      second_work <= bank_taps[0 +: COEF_BITS];
      for (int v = 0; v < 16; v++)
        mult_work[v] <= bank_mult[COEF_BITS*v +: COEF_BITS];
    end
  end

  // the partial stage of lane 0 reads the bank while the tag waits for a symbol
  logic [COEF_BITS-1:0] taps_used [3:NUM_TAPS];
  logic [NUM_TAPS:1] active_used;

  always_comb begin
    for (int t = 3; t <= NUM_TAPS; t++)
      taps_used[t] = partial_direct ? bank_taps[COEF_BITS*(t-2) +: COEF_BITS] : taps_work[t];
  end

  assign active_used = partial_direct ? active_bank : active_work;

  // history validity
  // Bit t is set when entry t holds a valid decision for the symbol behind the partial register.
  logic partial_fresh;
  logic [NUM_TAPS:1] history_valid;
  logic [NUM_TAPS:1] valid_ahead;
  logic [NUM_TAPS:1] tap_enable;

  always_comb begin
    if (partial_valid && partial_fresh)
      valid_ahead = NUM_TAPS'(1);
    else if (partial_valid)
      valid_ahead = {history_valid[NUM_TAPS-1:1], 1'b1};
    else
      valid_ahead = history_valid;
  end

  assign tap_enable = entry_fresh ? '0 : valid_ahead & active_used;

  always_ff @(posedge clk) begin
    if (rst || hist_clear)
      history_valid <= '0;
    else
      history_valid <= valid_ahead;
  end

  // decision history, entry 1 is the latest valid decision
  logic [3:0] history [1:NUM_TAPS];

  // taps 3 and up
  // Tap t of the entering symbol reads history entry t less the valid symbols that are still
  // ahead of it in this lane, so bubbles never shift a tap.
  logic [SUM_BITS-1:0] history_sum;
  logic [3:0] tap_decision;
  logic [COEF_BITS-1:0] tap_coef;

  // The sum starts at one, which completes the inverted lookahead multiple of every candidate.
  always_comb begin
    history_sum = SUM_BITS'(1);
    tap_decision = '0;
    tap_coef = '0;
    for (int t = 3; t <= NUM_TAPS; t++) begin
      if (partial_valid && candidate_valid)
        tap_decision = history[t-2];
      else if (partial_valid || candidate_valid)
        tap_decision = history[t-1];
      else
        tap_decision = history[t];
      tap_coef = tap_enable[t] ? taps_used[t] : '0;
      history_sum = history_sum + minus_product(tap_coef, tap_decision);
    end
  end

  // partial sum
  logic [BASE_BITS-1:0] partial_base;
  logic [SUM_BITS-1:0] partial_history;
  logic partial_first;
  logic partial_second;

  always_ff @(posedge clk) begin
    partial_base <= entry_base;
    partial_history <= history_sum;
    partial_first <= tap_enable[1];
    partial_second <= tap_enable[2];
    partial_fresh <= entry_fresh;
  end

  // closing stage
  // The rows of tap 2 and of the near cross product are reduced in carry-save form. Their eight
  // correction bits ride in the free lowest place of the eight carry words.
  logic [3:0] second_decision;
  logic [COEF_BITS-1:0] second_coef;
  logic [SUM_BITS-1:0] rows [8];

  assign second_coef = partial_second ? second_work : '0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rows[i] = product_row(second_coef, second_decision, i);
      rows[4+i] = product_row(near_coef, near_decision, i);
    end
  end

  logic [SUM_BITS-1:0] first_sum [3];
  logic [SUM_BITS-1:0] first_carry [3];
  logic [SUM_BITS-1:0] second_sum [2];
  logic [SUM_BITS-1:0] second_carry [2];
  logic [SUM_BITS-1:0] third_sum, third_carry;
  logic [SUM_BITS-1:0] fourth_sum, fourth_carry;
  logic [SUM_BITS-1:0] closing_sum, closing_carry;

  assign {first_carry[0], first_sum[0]} = compress(rows[0], rows[1], rows[2], second_decision[0]);
  assign {first_carry[1], first_sum[1]} = compress(rows[3], rows[4], rows[5], second_decision[1]);
  assign {first_carry[2], first_sum[2]} = compress(rows[6], rows[7], SUM_BITS'(signed'(partial_base)),
                                                   second_decision[2]);
  assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_carry[0], first_sum[1],
                                                     second_decision[3]);
  assign {second_carry[1], second_sum[1]} = compress(first_carry[1], first_sum[2], first_carry[2],
                                                     near_decision[0]);
  assign {third_carry, third_sum} = compress(second_sum[0], second_carry[0], second_sum[1], near_decision[1]);
  assign {fourth_carry, fourth_sum} = compress(third_sum, third_carry, second_carry[1], near_decision[2]);
  assign {closing_carry, closing_sum} = compress(fourth_sum, fourth_carry, partial_history, near_decision[3]);

  // sixteen candidates, one for each previous decision, kept in carry-save form
  // The carry-propagate add of a candidate waits until after the select, so the tap-2 and cross
  // loops end in one level of carry-save addition and the select loop takes the carry chain.
  logic [SUM_BITS-1:0] offset [16];
  logic [SUM_BITS-1:0] candidate_sum [16];
  logic [SUM_BITS-1:1] candidate_carry [16];

  always_comb begin
    for (int v = 0; v < 16; v++)
      offset[v] = partial_first ? ~SUM_BITS'(signed'(mult_work[v])) : '1;
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++) begin
      candidate_sum[v] <= closing_sum ^ closing_carry ^ offset[v];
      candidate_carry[v] <= majority(closing_sum[SUM_BITS-2:0], closing_carry[SUM_BITS-2:0],
                                     offset[v][SUM_BITS-2:0]);
    end
  end

  // select and slice
  logic [3:0] select_decision;
  logic [3:0] slice_decision;
  logic [SAMPLE_BITS-1:0] slice_residual;
  logic [SUM_BITS-1:0] selected;

  assign selected = candidate_sum[select_decision] + {candidate_carry[select_decision], 1'b0};

  lane_slicer u_slicer (
    .sum(selected),
    .decision(slice_decision),
    .residual(slice_residual)
  );

  // decision copies for the select, the next lane, and the history and output
  always_ff @(posedge clk) begin
    if (rst) begin
      select_decision <= '0;
      cross_decision <= '0;
      for (int t = 1; t <= NUM_TAPS; t++)
        history[t] <= '0;
    end else if (candidate_valid) begin
      select_decision <= slice_decision;
      cross_decision <= slice_decision;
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
    if (rst)
      second_decision <= '0;
    else
      second_decision <= second_next;
  end

  always_ff @(posedge clk)
    residual <= slice_residual;

  assign decision = history[1];

endmodule
