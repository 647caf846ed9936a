module port_datapath
  import vdfe_pkg::*;
#(
  parameter int NUM_TAPS = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic hist_clear,

  input  logic sym_valid,
  input  logic [SYM_BITS-1:0] sym_data,

  input  logic [SET_BITS-1:0] set_bank,
  input  logic set_armed,
  output logic set_tagged,
  output logic set_done,

  output logic dec_valid,
  output logic [DEC_BITS-1:0] dec_data,
  output logic dp_busy,
  output logic [31:0] symbol_count,
  output logic [15:0] switch_count
);

  // stage e holds the symbol that entered the input register e - 2 cycles ago
  logic [10:2] stage_valid;
  logic [10:2] stage_tag;

  // set arming
  // While armed, the input stage and the partial stage of lane 0 read the bank directly, because
  // the tagged symbol passes them in the cycle in which it enters. They may go on reading it in the
  // cycle after the tag, which already belongs to the new set.
  logic tag_placed;
  logic tag_enable;

  assign tag_enable = set_armed && !tag_placed;

  always_ff @(posedge clk) begin
    if (rst)
      tag_placed <= 1'b0;
    else
      tag_placed <= set_armed && (tag_placed || sym_valid);
  end

  // ordering of the input and output stages
  logic [1:0] input_order [PAIRS];
  logic [1:0] output_order [PAIRS];
  logic [1:0] bank_order [PAIRS];
  logic [PAIRS-1:0] order_change;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      bank_order[k] = set_bank[set_order_offset(k) +: 2];
      order_change[k] = bank_order[k] != output_order[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < PAIRS; k++)
        input_order[k] <= 2'(k);
    end else if (set_armed) begin
      for (int k = 0; k < PAIRS; k++)
        input_order[k] <= bank_order[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < PAIRS; k++)
        output_order[k] <= 2'(k);
    end else if (stage_tag[9]) begin
      for (int k = 0; k < PAIRS; k++)
        output_order[k] <= bank_order[k];
    end
  end

  // pair permutation
  logic [1:0] entry_order [PAIRS];
  logic [SAMPLE_BITS-1:0] entry_sample [PAIRS];

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      entry_order[k] = set_armed ? bank_order[k] : input_order[k];
      entry_sample[k] = sym_data[SAMPLE_BITS*entry_order[k] +: SAMPLE_BITS];
    end
  end

  // symbol valid and tag
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[9:2], sym_valid};
      stage_tag <= {stage_tag[9:2], sym_valid && tag_enable};
    end
  end

  assign set_tagged = stage_tag[2];

  // samples and fresh flags of positions 1 to 3, waiting for their lanes
  logic [SAMPLE_BITS-1:0] sample_line [1:3][2:7];
  logic fresh_line [1:3][2:7];

  always_ff @(posedge clk) begin
    for (int k = 1; k < PAIRS; k++) begin
      sample_line[k][2] <= entry_sample[k];
      fresh_line[k][2] <= tag_enable && order_change[k];
      for (int e = 3; e <= 2*k + 1; e++) begin
        sample_line[k][e] <= sample_line[k][e-1];
        fresh_line[k][e] <= fresh_line[k][e-1];
      end
    end
  end

  // lanes
  logic [3:0] lane_decision [PAIRS];
  logic [SAMPLE_BITS-1:0] lane_residual [PAIRS];
  logic [3:0] cross_decision [PAIRS];

  // decisions and residuals on their way to the output register, by edge
  logic [3:0] decision_line [PAIRS][5:10];
  logic [SAMPLE_BITS-1:0] residual_line [PAIRS][5:10];

  for (genvar k = 0; k < PAIRS; k++) begin : g_lane
    localparam int BASE_BITS = k < 2 ? SAMPLE_BITS : SUM_BITS;

    logic [BASE_BITS-1:0] base;
    logic fresh;
    logic [COEF_BITS-1:0] near_coef;
    logic [3:0] near_decision;
    logic partial_direct;
    logic partial_load;
    logic closing_load;

    if (k == 0) begin : g_first
      assign fresh = tag_enable && order_change[0];
      assign partial_direct = set_armed;
      assign partial_load = set_armed;
      assign closing_load = set_armed;
    end else begin : g_later
      assign fresh = fresh_line[k][2*k+1];
      assign partial_direct = 1'b0;
      assign partial_load = stage_tag[2*k];
      assign closing_load = stage_tag[2*k+1];
    end

    // cross terms of positions k-2 and earlier join the sample before the lane
    if (k == 0) begin : g_input
      assign base = entry_sample[0];
    end else if (k == 1) begin : g_no_far
      assign base = sample_line[1][3];
    end else begin : g_far
      logic [COEF_BITS-1:0] far_work [k-1];

      always_ff @(posedge clk) begin
        if (rst) begin
          for (int j = 0; j < k - 1; j++)
            far_work[j] <= '0;
        end else if (partial_load) begin
          for (int j = 0; j < k - 1; j++)
            far_work[j] <= set_bank[set_matrix_offset(k, j) +: COEF_BITS];
        end
      end

      always_comb begin
        base = SUM_BITS'(signed'(sample_line[k][2*k+1]));
        for (int j = 0; j < k - 1; j++)
          base = base + minus_product(far_work[j], decision_line[j][2*k+1]);
      end
    end

    // cross term of position k-1 closes in the lane
    if (k == 0) begin : g_no_near
      assign near_coef = '0;
      assign near_decision = '0;
    end else begin : g_near
      logic [COEF_BITS-1:0] near_work;

      always_ff @(posedge clk) begin
        if (rst)
          near_work <= '0;
        else if (closing_load)
          near_work <= set_bank[set_matrix_offset(k, k-1) +: COEF_BITS];
      end

      assign near_coef = near_work;
      assign near_decision = cross_decision[k-1];
    end

    port_lane #(
      .NUM_TAPS(NUM_TAPS),
      .BASE_BITS(BASE_BITS)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .hist_clear(hist_clear),
      .entry_base(base),
      .entry_fresh(fresh),
      .partial_valid(stage_valid[2*k+2]),
      .candidate_valid(stage_valid[2*k+3]),
      .partial_direct(partial_direct),
      .partial_load(partial_load),
      .closing_load(closing_load),
      .bank_count(set_bank[SET_COUNT_BASE +: SET_COUNT_BITS]),
      .bank_taps(set_bank[set_tap_offset(k, 2) +: COEF_BITS*(NUM_TAPS-1)]),
      .bank_mult(set_bank[set_mult_offset(k, 0) +: COEF_BITS*16]),
      .near_coef(near_coef),
      .near_decision(near_decision),
      .cross_decision(cross_decision[k]),
      .decision(lane_decision[k]),
      .residual(lane_residual[k])
    );

    if (k < PAIRS - 1) begin : g_delay
      always_ff @(posedge clk) begin
        decision_line[k][2*k+5] <= lane_decision[k];
        residual_line[k][2*k+5] <= lane_residual[k];
        for (int e = 2*k + 6; e <= 10; e++) begin
          decision_line[k][e] <= decision_line[k][e-1];
          residual_line[k][e] <= residual_line[k][e-1];
        end
      end
    end else begin : g_last
      assign decision_line[k][10] = lane_decision[k];
      assign residual_line[k][10] = lane_residual[k];
    end
  end

  // un-permute into the output register
  logic [DEC_BITS-1:0] output_next;

  always_comb begin
    output_next = '0;
    for (int p = 0; p < PAIRS; p++)
      for (int k = 0; k < PAIRS; k++)
        if (output_order[k] == 2'(p)) begin
          output_next[DECISION_BITS*p +: DECISION_BITS] = decision_line[k][10];
          output_next[DEC_RESIDUAL_BASE + SAMPLE_BITS*p +: SAMPLE_BITS] = residual_line[k][10];
        end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      set_done <= 1'b0;
    end else begin
      dec_valid <= stage_valid[10];
      set_done <= stage_tag[10];
      if (stage_valid[10])
        dec_data <= output_next;
    end
  end

  // busy covers the input register through the output register
  always_ff @(posedge clk) begin
    if (rst)
      dp_busy <= 1'b0;
    else
      dp_busy <= sym_valid || (|stage_valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= '0;
      switch_count <= '0;
    end else begin
      if (stage_valid[2])
        symbol_count <= symbol_count + 32'd1;
      if (stage_tag[2])
        switch_count <= symbol_count[15:0];
    end
  end

endmodule
