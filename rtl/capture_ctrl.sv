module capture_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic       lpi_idle,
  input  logic       dec_valid,
  input  logic       read_request,
  input  logic [7:0] read_address,

  output logic       ram_enable,
  output logic       ram_write,
  output logic [7:0] ram_address,

  output logic       running,
  output logic       done,
  output logic       ended_by_idle,
  output logic       none_since_reset,
  output logic [8:0] words
);

  logic idle_now;
  logic idle_before;
  logic idle_rise;

  // idle edge
  always_ff @(posedge clk) begin
    idle_now <= lpi_idle;
    idle_before <= idle_now;
  end

  assign idle_rise = idle_now && !idle_before;

  // memory port
  assign ram_write = running && dec_valid;
  assign ram_enable = ram_write || read_request;
  assign ram_address = ram_write ? words[7:0] : read_address;

  // capture state
  always_ff @(posedge clk)
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      ended_by_idle <= 1'b0;
      none_since_reset <= 1'b1;
      words <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      ended_by_idle <= 1'b0;
      none_since_reset <= 1'b0;
      words <= '0;
    end else if (running) begin
      if (ram_write)
        words <= words + 9'd1;
      if (ram_write && words[7:0] == 8'hFF) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (idle_rise) begin
        running <= 1'b0;
        ended_by_idle <= 1'b1;
      end
    end

endmodule
