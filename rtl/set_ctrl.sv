module set_ctrl
  import vdfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                start,
  input  logic [2:0]          start_index,
  output logic                reading,
  output logic                pending,
  output logic [2:0]          active_set,

  output logic                mem_read,
  output logic [6:0]          mem_address,
  input  logic [63:0]         mem_data,

  output logic [SET_BITS-1:0] set_bank,
  output logic                set_armed,
  input  logic                set_tagged,
  input  logic                set_done
);

  logic loading;
  logic committing;
  logic last_fill;
  logic [2:0] target;
  logic [4:0] issued;
  logic fill_valid;
  logic bank_clk;

  // switch sequence
  // each phase has a register of its own, so set_armed leaves a flop straight
  // into the datapath's load selects
  assign last_fill = fill_valid && issued == 5'(SET_WORDS);

  always_ff @(posedge clk)
    if (rst)
      loading <= 1'b0;
    else if (start)
      loading <= 1'b1;
    else if (last_fill)
      loading <= 1'b0;

  always_ff @(posedge clk)
    if (rst)
      set_armed <= 1'b0;
    else if (last_fill)
      set_armed <= 1'b1;
    else if (set_tagged)
      set_armed <= 1'b0;

  always_ff @(posedge clk)
    if (rst)
      committing <= 1'b0;
    else if (set_armed && set_tagged)
      committing <= 1'b1;
    else if (set_done)
      committing <= 1'b0;

  assign pending = loading || set_armed || committing;

  always_ff @(posedge clk)
    if (rst)
      active_set <= SET_NONE;
    else if (set_armed && set_tagged)
      active_set <= target;

  // word reads
  // the set is read from its last word down, so that the words shift into the
  // bank from the bottom and the short top word is the first one read
  assign mem_read = loading && issued != 5'(SET_WORDS);
  assign reading = mem_read;

  always_ff @(posedge clk)
    if (start) begin
      target <= start_index;
      mem_address <= 7'(start_index * SET_WORDS + SET_WORDS - 1);
      issued <= '0;
    end else if (mem_read) begin
      mem_address <= mem_address - 7'd1;
      issued <= issued + 5'd1;
    end

  // shadow bank
  always_ff @(posedge clk)
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= mem_read;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk)
    set_bank <= {set_bank[SET_BITS-MEMORY_BITS-1:0], mem_data};

endmodule
