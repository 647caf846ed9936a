module set_ctrl
  import vdfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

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

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ARMED,
    COMMIT
  } state_t;

  state_t state;
  logic [2:0] target;
  logic [4:0] issued;
  logic fill_valid;
  logic [4:0] fill_word;

  // switch sequence
  always_ff @(posedge clk)
    if (rst)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (start)
            state <= READ;
        READ:
          if (fill_valid && fill_word == 5'(SET_WORDS - 1))
            state <= ARMED;
        ARMED:
          if (set_tagged)
            state <= COMMIT;
        COMMIT:
          if (set_done)
            state <= IDLE;
      endcase

  assign pending = state != IDLE;
  assign set_armed = state == ARMED;

  always_ff @(posedge clk)
    if (rst)
      active_set <= SET_NONE;
    else if (set_armed && set_tagged)
      active_set <= target;

  // word reads
  assign mem_read = state == READ && issued != 5'(SET_WORDS);
  assign reading = mem_read;

  always_ff @(posedge clk)
    if (start) begin
      target <= start_index;
      mem_address <= 7'(start_index * SET_WORDS);
      issued <= '0;
    end else if (mem_read) begin
      mem_address <= mem_address + 7'd1;
      issued <= issued + 5'd1;
    end

  // shadow bank fill
  always_ff @(posedge clk)
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= mem_read;

  always_ff @(posedge clk)
    fill_word <= issued;

  for (genvar word = 0; word < SET_WORDS; word++) begin : g_word
    localparam int LOW = MEMORY_BITS * word;
    localparam int WIDTH = SET_BITS - LOW < MEMORY_BITS ? SET_BITS - LOW : MEMORY_BITS;

    always_ff @(posedge clk)
      if (fill_valid && fill_word == 5'(word))
        set_bank[LOW +: WIDTH] <= mem_data[WIDTH-1:0];
  end

endmodule
