module lpi_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        lpi_req,
  output logic        lpi_quiet,

  input  logic        in_valid,
  input  logic        dp_busy,
  input  logic        out_valid,
  input  logic        dropped,

  output logic        closed,
  output logic        hist_clear,
  output logic        dp_clk_en,
  output logic        retime_en,
  output logic [15:0] drop_count
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    CLEAR,
    HOLD,
    QUIET,
    WAKE
  } state_t;

  state_t     state;
  logic       empty;
  logic       empty_seen;
  logic [2:0] wake_cycles;

  assign empty = !in_valid && !dp_busy && !out_valid;

  // sequence
  // The path counts as empty only on two cycles in a row, so a symbol that
  // dp_busy shows one cycle late is not missed.
  always_ff @(posedge clk)
    if (rst) begin
      state <= RUN;
      closed <= 1'b0;
      hist_clear <= 1'b0;
      dp_clk_en <= 1'b1;
      retime_en <= 1'b1;
      lpi_quiet <= 1'b0;
      empty_seen <= 1'b0;
      wake_cycles <= 3'd0;
    end else begin
      hist_clear <= 1'b0;
      empty_seen <= 1'b0;
      case (state)
        RUN:
          if (lpi_req) begin
            closed <= 1'b1;
            state <= DRAIN;
          end
        DRAIN: begin
          empty_seen <= empty;
          if (empty && empty_seen) begin
            hist_clear <= 1'b1;
            state <= CLEAR;
          end
        end
        CLEAR:
          state <= HOLD;
        HOLD: begin
          dp_clk_en <= 1'b0;
          retime_en <= 1'b0;
          lpi_quiet <= 1'b1;
          state <= QUIET;
        end
        QUIET:
          if (!lpi_req) begin
            dp_clk_en <= 1'b1;
            retime_en <= 1'b1;
            wake_cycles <= 3'd0;
            state <= WAKE;
          end
        WAKE: begin
          wake_cycles <= wake_cycles + 3'd1;
          if (wake_cycles == 3'd7) begin
            lpi_quiet <= 1'b0;
            closed <= 1'b0;
            state <= RUN;
          end
        end
        default:
          state <= RUN;
      endcase
    end

  // dropped symbols
  always_ff @(posedge clk)
    if (rst)
      drop_count <= 16'd0;
    else if (dropped)
      drop_count <= drop_count + 16'd1;

endmodule
